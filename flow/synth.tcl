yosys -import

set flow_dir $::env(FLOW_DIR)
set stage_dir $flow_dir/synth
file mkdir $stage_dir
set carriers $::env(CARRIERS)
set platform $::env(FLOW_HOME)/platforms/asap7
set kit_libs $platform/lib/NLDM
file mkdir $flow_dir/lib

# Slow-corner libraries
# ABC reads no gzip, so the cell libraries are unpacked into the build folder.
set vts {L R SL}
set cell_libs {}
foreach vt $vts {
  foreach pattern [list AO_${vt}VT_SS_* INVBUF_${vt}VT_SS_* OA_${vt}VT_SS_* SIMPLE_${vt}VT_SS_nldm_211120* SEQ_${vt}VT_SS_*] {
    foreach packed [glob $kit_libs/asap7sc7p5t_$pattern.lib*] {
      set plain $flow_dir/lib/[file rootname [file tail $packed]]
      if {[file extension $packed] ne ".gz"} { set plain $flow_dir/lib/[file tail $packed] }
      if {![file exists $plain]} {
        if {[file extension $packed] eq ".gz"} {
          exec gzip -dc $packed > $plain
        } else {
          file copy $packed $plain
        }
      }
      lappend cell_libs $plain
    }
  }
}
set sequential_lib [lsearch -inline $cell_libs *SEQ_LVT_SS*]
set macros {fakeram7_2048x39 fakeram7_256x256 fakeram7_64x256}

foreach lib $cell_libs {
  read_liberty -lib -overwrite $lib
}
foreach macro $macros {
  read_liberty -lib $kit_libs/$macro.lib
}

# Elaboration
set slang_args [list --top fhgw -G CARRIERS=$carriers -D SYNTHESIS --keep-hierarchy --ignore-assertions]
foreach macro $macros {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top fhgw
# The revision field's tie modules become the kit's tie cells before any
# optimization can fold their constants into the read-back logic, and are
# kept (rtl/fhgw_tie.sv).
chtype -set TIEHIx1_ASAP7_75t_L t:fhgw_tie_high*
chtype -set TIELOx1_ASAP7_75t_L t:fhgw_tie_low*
setattr -set keep 1 t:TIEHIx1_ASAP7_75t_L t:TIELOx1_ASAP7_75t_L
select -assert-count 8 t:TIEHIx1_ASAP7_75t_L t:TIELOx1_ASAP7_75t_L
hierarchy -top fhgw
# Register arrays become one flop word each, as the RTL names them, before
# synth's memory passes can merge the words of an array into one wide word
# (memory_share, opt_mem_widen) or fold address flops into read ports
# (memory_dff): the flops would then bear another word's name, or none, and
# the sign-off's rtl check would pair them with the wrong RTL registers.
memory_collect
memory_map

# Generic synthesis, hierarchy kept. No FSM recoding: a one-hot recode keeps
# the name of the binary state register on other bits (state[0] would hold
# state == 0), which the rtl check pairs by name.
synth -top fhgw -noabc -nofsm -run :fine
opt -fast -full
memory_map
opt -full
# Carry chains as Han-Carlson prefix trees, as the starting structure that
# ABC then maps
techmap -map +/techmap.v -map +/choices/han-carlson.v
opt -fast
chformal -remove
delete t:\$print
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# Flip-flops
# DFFHQx4 is the only flop with Q, and it has no scan twin. The scan swap
# relies on every plain flop being a DFFHQN. The weakest drives crowd the
# routing.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $sequential_lib {*}$dont_use_args
opt
setundef -zero

# Logic mapping
set constraint_file $stage_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
# ABC maps to LVT alone. Left to choose, it takes RVT for most cells, since
# the flavours have the same area. Repair may still move cells to RVT or SLVT.
set liberty_args {}
foreach lib [lsearch -all -inline $cell_libs *_LVT_*] {
  lappend liberty_args -liberty $lib
}
# ABC's delay target leaves out clock-to-output, setup, uncertainty, OCV and
# wires: 941 - 28 - 70 - 30 - 47 - about 65 of wire gives 700 ps.
abc {*}$liberty_args {*}$dont_use_args -constr $constraint_file -D 700

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports
set stat_args {}
foreach lib $cell_libs {
  lappend stat_args -liberty $lib
}
foreach macro $macros {
  lappend stat_args -liberty $kit_libs/$macro.lib
}
tee -q -o $stage_dir/check.txt check -mapped
tee -q -o $stage_dir/stat.txt stat -top fhgw {*}$stat_args
tee -q -o $stage_dir/stat.json stat -json -top fhgw {*}$stat_args
check -assert -mapped

write_verilog -noexpr -nohex -nodec -noattr $stage_dir/fhgw.v
