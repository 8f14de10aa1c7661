# Flat timing of the hops between two abutted instances, one corner a session
# Run by scripts/column/flat_hop.py in OpenSTA: reads the block's netlist
# view twice under the pair netlist, each instance with the SPEF view and
# the port nets stitched across the seam, and
# times every path through each seam net at the corner's libraries, with the
# functional view's clocks, uncertainty, OCV derates and case analysis. The
# two instances' clock trees meet only at the pair's clock port, so the
# derates apply to each tree in full and no common path is credited.
# Prints FLAT lines for flat_hop.py to read.

set corner $::env(FLAT_CORNER)
set views $::env(FLAT_VIEWS)
set work $::env(FLAT_WORK)
set kit_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
sta::set_thread_count $::env(FLAT_THREADS)
if {$corner ni {SS TT FF}} {
  error "FLAT_CORNER must be SS, TT or FF, not '$corner'"
}

# Libraries of the corner, as the timing views read them. The SRAMs have one
# typical view, which stands in at every corner.
suppress_msg 1212
foreach vt {L R SL} {
  foreach pattern [list AO_${vt}VT_${corner}_nldm_211120 INVBUF_${vt}VT_${corner}_nldm_220122 \
                     OA_${vt}VT_${corner}_nldm_211120 SIMPLE_${vt}VT_${corner}_nldm_211120 \
                     SEQ_${vt}VT_${corner}_nldm_220123] {
    set found [glob -nocomplain $kit_libs/asap7sc7p5t_${pattern}.lib*]
    if {[llength $found] != 1} {
      error "library $pattern found [llength $found] times"
    }
    read_liberty [lindex $found 0]
  }
}
foreach master {fakeram7_2048x39 fakeram7_256x256 fakeram7_64x256} {
  read_liberty $kit_libs/$master.lib
}

# With FLAT_LONE set, the session reads the block alone and lists the
# drivers that its SPEF leaves unannotated, to compare with the pair's.
read_verilog $views/fhgw.v
if {[info exists ::env(FLAT_LONE)] && $::env(FLAT_LONE) eq "1"} {
  link_design fhgw
  read_spef $views/fhgw.spef
  puts "FLAT NOTE parasitics:"
  report_parasitic_annotation -report_unannotated
  puts "FLAT NOTE end of parasitics"
  puts "FLAT DONE"
  exit
}
read_verilog $work/pair.v
link_design fhgw_pair
foreach instance {u_south u_north} {
  read_spef -path $instance $views/fhgw.spef
}
# The port nets, stitched into the pair's top-level nets by pair_spef.py,
# since OpenSTA leaves a port net unannotated when its driver lies outside
# the instance.
read_spef $work/pair.spef
read_sdc $work/pair.sdc
puts "FLAT NOTE parasitics:"
report_parasitic_annotation -report_unannotated
puts "FLAT NOTE end of parasitics"
puts "FLAT NOTE corner $corner, [llength [get_cells -hierarchical *]] cells"

# Every seam net must carry a timed path at both checks: a seam without one
# is a constraint or connection fault, not a pass.
# A path is found through the instances' port pins on a seam net, since
# OpenSTA finds none through a net that joins only hierarchical pins. The
# pins are kept as objects: a bus bit's name read back as a pattern would
# take its brackets for a character class.
set seam_nets [dict create]
foreach object [get_nets seam_*] {
  set pins [get_pins -of_objects $object]
  if {[llength $pins] != 2} {
    puts "FLAT NOTE seam net [get_full_name $object] has [llength $pins] port pins, expected 2"
  }
  dict set seam_nets [get_full_name $object] $pins
}
puts "FLAT NOTE [dict size $seam_nets] seam nets"
foreach net [lsort -dictionary [dict keys $seam_nets]] {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -through [dict get $seam_nets $net] -path_delay $delay \
                -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      puts "FLAT NONE $check $net"
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    set clock [get_name [get_property $end endpoint_clock]]
    puts "FLAT HOP $check $net $clock $slack $from $to"
  }
}

# The worst path of each check in full, for the record
foreach {check delay} {setup max hold min} {
  puts "FLAT NOTE worst $check path across the seam:"
  report_checks -through [concat {*}[dict values $seam_nets]] -path_delay $delay -format full_clock_expanded \
    -fields {input_pin slew cap} -digits 1
}
puts "FLAT DONE"
