source flow/setup.tcl

# One view a session
# VIEW is lef, netlist, spef, sdc or model. A timing model is written with
# only its own corner loaded, since with several corners in one session the
# fast model gets the slow corner's clock-to-output.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set view $::env(VIEW)
set corner [setting VIEW_CORNER SS]
set mode [setting VIEW_MODE func]
set parasitics [setting VIEW_PARASITICS extracted]
set_thread_count [setting VIEW_THREADS 4]
if {$view ni {lef netlist spef sdc model}} {
  error "VIEW must be lef, netlist, spef, sdc or model, not '$view'"
}
if {$corner ni {SS TT FF}} {
  error "VIEW_CORNER must be SS, TT or FF, not '$corner'"
}
if {$mode ni {func shift}} {
  error "VIEW_MODE must be func or shift, not '$mode'"
}
if {$parasitics ni {extracted estimated}} {
  error "VIEW_PARASITICS must be extracted or estimated, not '$parasitics'"
}
set database [setting VIEW_ODB $flow_dir/final/fhgw.odb]
set views_dir [setting VIEWS_DIR $flow_dir/views]
set work_dir $views_dir/work
file mkdir $work_dir

# Libraries of the corner
# The SRAMs have one typical view, which stands in at every corner.
suppress_message STA 1212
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
foreach master $macro_masters {
  read_liberty $kit_libs/$master.lib
}

read_db $database
set block [ord::get_db_block]
puts "views: $view from $database"

# Abstract
# Signals route on M2 to M7, so M1 to M7 are blocked over the whole block and
# the chip routes over it on nothing. The supply mesh takes M8 and M9: its
# straps on both become shapes of the VDD and VSS pins, so that the chip sees
# them as the block's supply and no layer above M7 needs an obstruction.
# write_abstract_lef blocks every occupied layer, implants and M8 to M9 too;
# those obstructions are taken out of the written file. flow/views_lef.py
# then checks the pins' layers and the obstructions.
if {$view eq "lef"} {
  set tech [[ord::get_db] getTech]
  set supply_layers {M8 M9}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$net eq "NULL" || $bterm eq "NULL"} {
      error "lef: no $name net or pin"
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      error "lef: the $name pin has no shape"
    }
    set bpin [lindex $bpins 0]
    set added 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        set layer [$sbox getTechLayer]
        if {[$layer getName] ne "M8"} {
          continue
        }
        odb::dbBox_create $bpin $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        incr added
      }
    }
    if {$added == 0} {
      error "lef: no M8 strap of $name"
    }
    puts "lef: $added M8 straps added to the $name pin"
  }
  set written $work_dir/fhgw.abstract.lef
  write_abstract_lef -bloat_occupied_layers $written

  # Obstructions on M1 to M7 and the cuts between them only
  set kept_layers {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
  set handle [open $written]
  set lines [split [read $handle] "\n"]
  close $handle
  set out {}
  set in_obs 0
  set keep 1
  set dropped {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set first [lindex $words 0]
    if {!$in_obs && $first eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $first eq "END"} {
      set in_obs 0
      set keep 1
    } elseif {$in_obs && $first eq "LAYER"} {
      set keep [expr {[lindex $words 1] in $kept_layers}]
      if {!$keep && [lindex $words 1] ni $dropped} {
        lappend dropped [lindex $words 1]
      }
    }
    if {!$in_obs || $first eq "OBS" || $keep} {
      lappend out $line
    }
  }
  if {[llength $dropped] == 0} {
    puts "lef: no obstruction outside M1 to M7 to take out"
  } else {
    puts "lef: obstructions on [join $dropped { }] taken out"
  }
  set handle [open $views_dir/fhgw.lef w]
  puts $handle "# Abstract of fhgw, written by make views (flow/views.tcl)"
  puts -nonewline $handle [join $out "\n"]
  close $handle
  exit
}

# Netlist
# Taps, fillers and decaps have no signal pins and no Liberty view, so they
# are left out. The final netlist keeps the taps.
if {$view eq "netlist"} {
  set physical {}
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      dict incr physical [$master getName]
      incr removed
    }
  }
  dict for {name count} $physical {
    puts "netlist: $count $name left out"
  }
  write_verilog -remove_cells [dict keys $physical] $views_dir/fhgw.v

  set handle [open $views_dir/fhgw.v]
  set text [read $handle]
  close $handle
  foreach name [dict keys $physical] {
    if {[regexp "\\m$name\\M" $text]} {
      error "netlist still has $name"
    }
  }
  puts "netlist: [expr {[llength [$block getInsts]] - $removed}] instances, $removed physical-only left out"
  exit
}

# Extraction
# The kit has one set of extraction rules, so one SPEF serves every corner.
if {$view eq "spef"} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    error "the database has no signal wires to extract"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views_dir/fhgw.spef
  exit
}

# Parasitics
# Views come from the extracted SPEF. The placement estimate serves only to
# try the script on a database that is not routed yet.
source $platform/setRC.tcl
set_clock_wire_rc
if {$parasitics eq "extracted"} {
  read_spef $views_dir/fhgw.spef
} else {
  estimate_parasitics -placement
  puts "WARNING: parasitics estimated from placement, views are not for hand-off"
}

# Mode constraints
# The SDC is read with the tree built, so that port budgets count from the
# registers' mean clock arrival, and written out as plain commands.
if {$view eq "sdc"} {
  set mode_sdc [expr {$mode eq "func" ? $func_sdc : $::env(SHIFT_SDC)}]
  set ::clock_tree_built 1
  read_sdc $mode_sdc
  set_propagated_clock [all_clocks]
  set written $views_dir/fhgw_$mode.sdc
  write_sdc -no_timestamp -digits 3 $written
  # write_sdc gives the derates of a run of objects in the order of a hash
  # table, which differed between two builds of the same database. Derates
  # on different objects are independent, so within each run of
  # set_timing_derate lines the global ones keep their place at the head and
  # those on objects are sorted, and the view repeats.
  set handle [open $written]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  set out [list "# Written by make views (flow/views.tcl) from $mode_sdc, derates sorted"]
  set run {}
  foreach line [concat $lines [list ""]] {
    if {[string match "set_timing_derate *" $line]} {
      lappend run $line
      continue
    }
    lappend out {*}[lsearch -all -inline -not $run {*\[*}] {*}[lsort [lsearch -all -inline $run {*\[*}]]
    set run {}
    lappend out $line
  }
  set handle [open $written w]
  puts -nonewline $handle [join [lrange $out 0 end-1] "\n"]
  puts $handle ""
  close $handle
  exit
}

# Constraints of the timing models
# write_timing_model counts an input's driving cell into every arc, the
# clock port's too, so the functional SDC is read without set_driving_cell.
set model_sdc $work_dir/fhgw_func_model_$corner.sdc
set handle [open $func_sdc]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set dropped 0
set continued 0
foreach line $lines {
  if {$continued || [regexp {^\s*set_driving_cell\M} $line]} {
    if {!$continued} {
      incr dropped
    }
    set continued [regexp {\\$} $line]
    continue
  }
  lappend kept $line
}
set handle [open $model_sdc w]
puts $handle "# Generated by flow/views.tcl from $func_sdc without set_driving_cell"
puts -nonewline $handle [join $kept "\n"]
close $handle
puts "model constraints: $dropped set_driving_cell commands left out of $func_sdc"

# The port budgets are read against the clock ports, not the tree. The model
# replaces every port delay while it runs, and OpenSTA can crash after an
# input delay with a reference pin is removed.
set ::clock_tree_built 0
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Outcome of the edit, whatever shape the functional SDC takes
write_sdc -no_timestamp -digits 3 $work_dir/fhgw_func_model_${corner}_read.sdc
set handle [open $work_dir/fhgw_func_model_${corner}_read.sdc]
set written [read $handle]
close $handle
if {[regexp -line {^\s*set_driving_cell} $written]} {
  error "the model constraints still set a driving cell"
}

# Timing model
set written_model $work_dir/fhgw_$corner.written.lib
write_timing_model -library_name fhgw_$corner -cell_name fhgw $written_model

# Ports whose paths meet an SRAM
# Those arcs rest on the typical-only SRAM views and are estimates.
set srams [get_cells -filter "ref_name =~ fakeram7_*"]
if {![llength $srams]} {
  error "no SRAM instance found"
}
set sram_ports {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -to [get_pins -of_objects $srams -filter "direction == input"] \
               -path_delay min_max -group_path_count 10000 -endpoint_path_count 1] {
  set start [lindex [[$end path] pins] end]
  lappend sram_ports [get_full_name $start]
}
foreach end [find_timing_paths -from [get_pins -of_objects $srams -filter "direction == input"] -to [all_outputs] \
               -path_delay min_max -group_path_count 10000 -endpoint_path_count 1] {
  lappend sram_ports [get_full_name [$end pin]]
}
set sram_ports [lsort -unique $sram_ports]
puts "model: [llength $sram_ports] ports with a path to or from an SRAM: $sram_ports"

# Estimate note in the library
if {[llength $sram_ports]} {
  set listed "Arcs of [join $sram_ports {, }] pass an SRAM."
} else {
  set listed "No port arc passes an SRAM."
}
set note "Timing model of fhgw at $corner from $database with $parasitics parasitics,\
  written by make views (flow/views.tcl). The SRAM macros have typical-only views, so every\
  figure that rests on them is an estimate. $listed"
set handle [open $written_model]
set text [read $handle]
close $handle
if {[regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text] != 1} {
  error "no empty library comment in $written_model"
}
set handle [open $work_dir/fhgw_$corner.raw.lib w]
puts -nonewline $handle $text
close $handle
file delete $written_model

# Port timing that write_timing_model leaves out
# The figures are taken as the model was made: without derates and without
# external loads. flow/views_model.py puts them into the library.
unset_timing_derate
set_load 0 [all_outputs]
set ports_file $work_dir/fhgw_${corner}_ports.txt
set ports_handle [open $ports_file w]
puts $ports_handle "# Generated by flow/views.tcl from $database at $corner, times in ps"

# Footprint
# write_timing_model gives the cells' area. The chip places the block by its
# outline, so the model carries the die area.
set die [[ord::get_db_block] getDieArea]
puts $ports_handle [format "area %.3f" [expr {[microns [$die dx]] * [microns [$die dy]]}]]

# Ports under set_max_delay -ignore_clock_latency
# write_timing_model subtracts the capture clock latency from every setup
# arc, which such a bound does not count. Their setup arcs are written again
# as data delay plus setup time.
set bounded {}
foreach command [split [string map [list "\\\n" " "] $written] "\n"] {
  if {![regexp {^\s*set_max_delay\M} $command] || ![regexp {\s-ignore_clock_latency\M} $command]} {
    continue
  }
  if {![regexp {\s-from\s} $command] || ![regexp {get_ports} $command]} {
    continue
  }
  if {[regexp {\s-(to|through|rise_to|fall_to|rise_through|fall_through)\s} $command]} {
    error "set_max_delay -ignore_clock_latency from ports to named points is not handled: $command"
  }
  foreach {match name} [regexp -all -inline {get_ports \{([^\}]*)\}} $command] {
    lappend bounded $name
  }
}
set bounded [lsort -unique $bounded]
foreach name $bounded {
  set port [get_ports $name]
  if {[get_property $port direction] ne "input"} {
    error "$name is bounded by set_max_delay -ignore_clock_latency but is not an input"
  }
  set margins {}
  foreach rf {rise fall} {
    foreach end [find_timing_paths -${rf}_from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      if {![$end is_path_delay]} {
        error "$name: the worst $rf path ends at [get_full_name [$end pin]] outside the max delay bound"
      }
      set start [[[$end path] start_path] arrival]
      set margin [expr {([$end data_arrival_time] - $start + [$end margin]) * 1e12}]
      set clock [get_name [$end target_clk]]
      if {![dict exists $margins $clock $rf] || $margin > [dict get $margins $clock $rf]} {
        dict set margins $clock $rf $margin
      }
    }
  }
  if {![dict size $margins]} {
    error "$name is bounded by set_max_delay -ignore_clock_latency but has no timing path"
  }
  dict for {clock values} $margins {
    dict for {rf margin} $values {
      puts $ports_handle [format "setup %s %s %s %.5f" $name $clock $rf $margin]
      puts [format "model: %s setup to %s (%s) %.1f ps without clock latency" $name $clock $rf $margin]
    }
  }
}

# Earliest clock-to-output
# write_timing_model gives each output one clock-to-output, the latest. The
# earliest is read from the same arrivals, for every launching clock edge.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set outputs 0
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set arrivals {}
  foreach rf {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
          error "$name: arrival tag not understood: [$path tag]"
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
        set key [list $clock $edge $rf $side]
        if {![dict exists $arrivals $key]} {
          dict set arrivals $key $time
        } else {
          dict set arrivals $key [tcl::mathfunc::$side $time [dict get $arrivals $key]]
        }
      }
      $paths finish
    }
  }
  dict for {key earliest} $arrivals {
    lassign $key clock edge rf side
    if {$side ne "min"} {
      continue
    }
    set latest_key [list $clock $edge $rf max]
    if {![dict exists $arrivals $latest_key]} {
      error "$name: $clock $edge launches an earliest $rf arrival but no latest"
    }
    puts $ports_handle [format "clock_to_output %s %s %s %s %.5f %.5f" \
                          $name $clock $edge $rf $earliest [dict get $arrivals $latest_key]]
  }
  if {[dict size $arrivals]} {
    incr outputs
  }
}
close $ports_handle
puts "model: earliest clock-to-output of $outputs outputs, setup of [llength $bounded] bounded ports in $ports_file"
