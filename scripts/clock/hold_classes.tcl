# Hold misses of a tree-stage database by the kind of endpoint
#
# Reads HOLD_ODB (the tree stage's tree.odb, before its repair) with the
# flow's corners, constraints and placement estimate, frees the scan
# enable and test mode as the stage's hold repair does, and counts the
# endpoints that miss hold at the fast corner by kind: SRAM inputs, scan
# inputs (SI) of registers, register data (D) and other register pins, gate
# enables and output ports, with each kind's worst slack and total. For the
# runs record: where the tree's skew puts the hold misses.

source flow/setup.tcl
source flow/backend.tcl
set_thread_count 4
read_corners
read_db $::env(HOLD_ODB)
set_dont_use $dont_use
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_clock_wire_rc
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set counts [dict create]
foreach path [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set slack [get_property $path slack]
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set kind "output port"
  } else {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set port [get_property $pin lib_pin_name]
    if {[string match fakeram* $cell]} {
      set kind "SRAM input"
    } elseif {[string match ICG* $cell]} {
      set kind "gate enable"
    } elseif {[regexp {^(SDF|DFF)} $cell]} {
      set kind "register $port"
    } else {
      set kind "other ($cell/$port)"
    }
  }
  if {![dict exists $counts $kind]} {
    dict set counts $kind [list 0 0.0 0.0]
  }
  lassign [dict get $counts $kind] count worst total
  dict set counts $kind [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}
puts "HOLD kind endpoints worst_ps total_ps"
dict for {kind figures} $counts {
  lassign $figures count worst total
  puts [format "HOLD %-20s %6d %8.1f %10.1f" $kind $count $worst $total]
}
puts "HOLD DONE"
