source flow/setup.tcl
source flow/backend.tcl
load_built_stage detail_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set stage_dir $flow_dir/eco
file mkdir $stage_dir
set block [ord::get_db_block]

# Timing ECO on the routed block
# The routed block's own extraction is read at both corners. Where setup at
# the slow corner or hold at the fast one misses, the resizer repairs it with
# a small margin, only the new and changed cells are legalized, the nets on
# their pins lose their wires, and the router rebuilds those alone. A block
# that meets both keeps its routing untouched.
read_spef -corner slow $flow_dir/detail_route/fhgw.spef
read_spef -corner fast $flow_dir/detail_route/fhgw.spef
write_stage_report $stage_dir before
set setup_before [sta::worst_slack -max -corner slow]
set hold_before [sta::worst_slack -min -corner fast]

# Cells as they stand, by name: master and location
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ECO_SKIP=1 passes the routed block on unchanged, for a run that cannot
# wait for the router; the report then says so.
set skip [expr {[info exists ::env(ECO_SKIP)] && $::env(ECO_SKIP) eq "1"}]
if {$skip} {
  file copy -force $flow_dir/detail_route/fhgw.odb $stage_dir/fhgw.odb
  file copy -force $flow_dir/detail_route/fhgw.spef $stage_dir/fhgw.spef
  file copy -force $stage_dir/before.rpt $stage_dir/eco.rpt
  file copy -force $stage_dir/before.timing.rpt $stage_dir/eco.timing.rpt
  set handle [open $stage_dir/eco.rpt a]
  puts $handle [format "setup_wns_before_ps %.1f" $setup_before]
  puts $handle [format "hold_wns_before_ps %.1f" $hold_before]
  puts $handle "eco_applied 0"
  puts $handle "eco_failure skipped by ECO_SKIP=1"
  close $handle
  puts [exec cat $stage_dir/eco.rpt]
  exit 0
}

set changed_nets 0
if {$setup_before < 0 || $hold_before < 0} {
  # The router keeps track of the changes from here.
  global_route -start_incremental
  # Setup is repaired by threshold voltage swaps, sizing and pin swaps only.
  # Buffer removal crashed on the extracted block in its slew estimate
  # (signal 11 in Resizer::stitchTrees), and rebuffering stopped on a net
  # whose global route lacked a branch (RSZ-0074).
  repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence "vt_swap,sizeup,swap"
  # Scan shift paths are repaired for hold as well, as at the earlier stages.
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_timing -hold -hold_margin 5 -max_buffer_percent 5
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]

  # Only new and resized cells move in legalization.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $standing $name]} continue
    if {[lindex [dict get $standing $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # The nets on every new, resized or moved cell are routed again. A
  # threshold voltage swap keeps the cell's footprint and pins, so its wires
  # stand. So are the nets on the cells beside a new or moved one: a first
  # trial on the first pass's routed block stopped on a pin without an access
  # point (DRT-1231) on an untouched register beside new hold buffers.
  proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} footprint
    return $footprint
  }
  set touched [dict create]
  set moved_boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $standing $name]} {
      lassign [dict get $standing $name] old_master old_x old_y
      if {[footprint $old_master] eq [footprint $master] && [list $old_x $old_y] eq [$inst getLocation]} continue
    }
    lappend moved_boxes [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  set margin [dbu 1]
  # Neighbours by a grid of rows: cells whose boxes come within 1 um
  set near [dict create]
  foreach box $moved_boxes {
    dict lappend near [expr {[$box yMin] / [dbu 0.27]}] $box
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    set row [expr {[$box yMin] / [dbu 0.27]}]
    set hit 0
    foreach r [list [expr {$row - 4}] [expr {$row - 3}] [expr {$row - 2}] [expr {$row - 1}] $row [expr {$row + 1}] [expr {$row + 2}] [expr {$row + 3}] [expr {$row + 4}]] {
      if {![dict exists $near $r]} continue
      foreach other [dict get $near $r] {
        if {[$box xMax] + $margin >= [$other xMin] && [$other xMax] + $margin >= [$box xMin] &&
            [$box yMax] + $margin >= [$other yMin] && [$other yMax] + $margin >= [$box yMin]} {
          set hit 1
          break
        }
      }
      if {$hit} break
    }
    if {!$hit} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed_nets
  }
  global_route -end_incremental

  # Should the router stop, the routed block goes on unchanged, and the
  # report says so.
  if {[catch {detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    puts "eco: detailed route stopped: $message"
    file copy -force $flow_dir/detail_route/fhgw.odb $stage_dir/fhgw.odb
    file copy -force $flow_dir/detail_route/fhgw.spef $stage_dir/fhgw.spef
    file copy -force $stage_dir/before.rpt $stage_dir/eco.rpt
    file copy -force $stage_dir/before.timing.rpt $stage_dir/eco.timing.rpt
    set handle [open $stage_dir/eco.rpt a]
    puts $handle [format "setup_wns_before_ps %.1f" $setup_before]
    puts $handle [format "hold_wns_before_ps %.1f" $hold_before]
    puts $handle "nets_rerouted [dict size $touched]"
    puts $handle "eco_applied 0"
    puts $handle "eco_failure [string map {\n { }} $message]"
    close $handle
    puts [exec cat $stage_dir/eco.rpt]
    exit 0
  }
}

# Violations left by the router
set violations 0
if {[file exists $stage_dir/drc.rpt]} {
  set handle [open $stage_dir/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}

# Net names, as after detailed routing
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}

save_stage eco
extract_corners $stage_dir/fhgw.spef
write_stage_report $stage_dir eco
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $standing [$inst getName]]} {
    incr added
  }
}
set handle [open $stage_dir/eco.rpt a]
puts $handle [format "setup_wns_before_ps %.1f" $setup_before]
puts $handle [format "hold_wns_before_ps %.1f" $hold_before]
puts $handle "cells_added $added"
puts $handle "nets_rerouted $changed_nets"
puts $handle "router_violations $violations"
puts $handle "eco_applied [expr {$setup_before < 0 || $hold_before < 0}]"
close $handle
puts [exec cat $stage_dir/eco.rpt]
