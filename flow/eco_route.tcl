# Rerouting repair of the ECO stage
# Run by flow/eco.tcl in a session of its own, on the block that the
# threshold-voltage swaps left (vt.odb), when those swaps did not close
# timing and ECO_ROUTE is 1 (off by default: flow/backend.mk). Buffers and
# sizing repair what is left, only the new and changed cells are legalized,
# and the router rebuilds the nets whose pins changed; every other net keeps
# its wires.
source flow/setup.tcl
source flow/backend.tcl
set stage_dir $flow_dir/eco
read_corners
read_db $stage_dir/vt.odb
set_dont_use $::dont_use
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_clock_wire_rc
# A swap changes no wire, so the routed block's extraction stands. It is read
# before the SDC, whose port budgets take their reference register on it.
read_spef -corner slow $flow_dir/detail_route/fhgw.spef
read_spef -corner fast $flow_dir/detail_route/fhgw.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
source $stage_dir/vt_figures.tcl

# Block passed on after a failed reroute
# The swapped block (vt.odb) goes on, since a swap changes no wire; its
# timing is read again at finishing, on that stage's extraction. The report
# keeps the figures after the swaps and says why.
proc keep_routed_block {failure {extra {}}} {
  global flow_dir stage_dir setup_before hold_before setup_vt hold_vt
  global slew_before vt_setup_swaps vt_slew_swaps vt_swaps vt_refused clock_swaps clock_data_swaps clock_undone tree_undone tree_before tree_after
  file copy -force $stage_dir/vt.odb $stage_dir/fhgw.odb
  file copy -force $flow_dir/detail_route/fhgw.spef $stage_dir/fhgw.spef
  file copy -force $stage_dir/before.timing.rpt $stage_dir/eco.timing.rpt
  set handle [open $stage_dir/eco.rpt w]
  puts $handle [format "setup_wns_ps %.1f" $setup_vt]
  puts $handle [format "hold_wns_ps %.1f" $hold_vt]
  puts $handle [format "setup_wns_before_ps %.1f" $setup_before]
  puts $handle [format "hold_wns_before_ps %.1f" $hold_before]
  puts $handle "slew_misses_before $slew_before"
  puts $handle "vt_setup_swaps $vt_setup_swaps"
  puts $handle "vt_slew_swaps $vt_slew_swaps"
  puts $handle "vt_hold_swaps $vt_swaps"
  puts $handle "vt_swaps_undone $vt_refused"
  puts $handle "clock_swaps $clock_swaps"
  puts $handle "clock_round_data_swaps $clock_data_swaps"
  puts $handle "clock_round_swaps_undone $clock_undone"
puts $handle "clock_swaps_undone_for_tree $tree_undone"
puts $handle "tree_before_clock_swaps $tree_before"
puts $handle "tree_after_clock_swaps $tree_after"
  puts $handle "clock_swaps_undone_for_tree $tree_undone"
  puts $handle "tree_before_clock_swaps $tree_before"
  puts $handle "tree_after_clock_swaps $tree_after"
  foreach {key value} $extra {
    puts $handle "$key $value"
  }
  puts $handle "eco_applied 1"
  puts $handle "vt_block_kept 1"
  puts $handle "eco_failure $failure"
  close $handle
  puts [exec cat $stage_dir/eco.rpt]
  exit 0
}

# The global router follows each change from here on.
global_route -start_incremental -allow_congestion
est::set_parasitics_src detailed_routing

# Cells as they stand: master, place and the net on each pin
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
}
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [cell_state $inst]
}

# Repair
# The resizer estimates the nets that it changes and reads the rest from the
# extraction.
# repair_design buffers on Steiner estimates, since a buffer tree built from
# the loaded global routes failed on u_expander/_01528_ (RSZ-0074). The
# timing repairs estimate from global routes, as repair_timing does by
# itself on a fully routed block: once repair_design has added nets the
# block no longer counts as routed, and a trial left on wire load models
# inserted 1,669 hold buffers, against 1,485 on global route estimates.
# It runs only where a slew limit misses on the extraction, since on
# placement estimates it would buffer nets that meet their limits as routed.
if {$slew_vt > 0} {
  est::set_parasitics_src placement
  repair_design
  est::set_parasitics_src detailed_routing
}

# Setup is repaired by threshold voltage swaps, sizing and pin swaps only.
# Buffer removal crashed on the extracted block in its slew estimate
# (signal 11 in Resizer::stitchTrees), and rebuffering stopped on a net
# whose global route lacked a branch (RSZ-0074).
# It runs only where setup still misses after the swaps, since each sized
# cell is one more to legalize and reroute.
if {$setup_vt < 0} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence "vt_swap,sizeup,swap"
}
# Scan shift paths are repaired for hold as well, as at the earlier stages.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
# The margin is the swaps' hold target plus 1 ps: on the third pass the
# stage's extraction and the sign-off run's read the same worst hold slack
# (-15.4 ps at FF), so a small margin suffices, and every endpoint under it
# costs buffers and rerouted nets.
repair_timing -hold -hold_margin [expr {$vt_hold_target + 1}] -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Legalization of new and resized cells
# A threshold voltage swap keeps the cell's footprint, so such a cell is
# held in place with the untouched ones.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} footprint
  return $footprint
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $standing $name]} continue
  set old_master [lindex [dict get $standing $name] 0]
  if {[footprint $old_master] ne [footprint [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental -allow_congestion

# Nets to reroute
# A net is routed again when one of its pins changed: every net of a new,
# moved or reshaped cell, and the nets that a hold buffer or a pin swap moved
# from one pin to another. A net whose pins all stand keeps its wires, and
# its global route guides are cleared, so that track assignment and the
# router's first iterations pass it by.
set reroute [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [cell_state $inst]
  set whole 1
  if {[dict exists $standing $name]} {
    set old [dict get $standing $name]
    if {$old eq $state} continue
    lassign $old old_master old_x old_y old_orient old_pins
    lassign $state master x y orient pins
    set whole [expr {[footprint $old_master] ne [footprint $master] ||
                     [list $old_x $old_y $old_orient] ne [list $x $y $orient]}]
  } else {
    incr added
  }
  if {$whole} {
    foreach {pin net_name} [lindex $state 4] {
      dict set reroute $net_name 1
    }
    continue
  }
  foreach {pin net_name} [lindex $state 4] {
    if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net_name} {
      dict set reroute $net_name 1
      if {[dict exists $old_pins $pin]} {
        dict set reroute [dict get $old_pins $pin] 1
      }
    }
  }
}

# Wires and guides
# The guides of the standing nets are kept aside, for a net that must be
# routed again after all.
set kept_guides [dict create]
set rerouted 0
set unguided {}
# Ending the incremental global route destroys the wires of every net that
# the repairs marked, so each signal net left without wires is routed again
# as well.
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $reroute $name] && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    dict set reroute $name 1
    incr unwired
  }
  if {[dict exists $reroute $name]} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} {
      lappend unguided $name
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::delete_Rect $box
  }
  if {$guides ne {}} {
    dict set kept_guides $name $guides
    $net clearGuides
  }
}
puts "eco: $added cells added, $rerouted nets to reroute ($unwired of them left without wires by the global router), [dict size $kept_guides] nets keep their wires without guides"
if {$unguided ne {}} {
  keep_routed_block "[llength $unguided] nets to reroute have no global route, first [lindex $unguided 0]" \
    [list cells_added $added nets_rerouted $rerouted]
}

# Detailed route
# A net that was not touched can stop the router on a pin without an access
# point (DRT-1231), next to a new cell. The nets on the named pins then lose
# their wires, get their guides back, and the route is tried once more.
# From iteration 17 the router's strategy includes passes that rip up every
# net, the standing ones without guides among them, so the route stops at
# iteration 15.
proc restore_net {net} {
  global kept_guides
  set name [$net getName]
  if {[dict exists $kept_guides $name]} {
    foreach guide [dict get $kept_guides $name] {
      lassign $guide layer via_layer x0 y0 x1 y1
      set box [odb::new_Rect $x0 $y0 $x1 $y1]
      odb::dbGuide_create $net $layer $via_layer $box 0
      odb::delete_Rect $box
    }
    dict unset kept_guides $name
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set route_log $stage_dir/route.log
set failure ""
for {set attempt 1} {$attempt <= 2} {incr attempt} {
  if {![catch {tee -file $route_log \
                 {detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 15 -verbose 1}} message]} {
    set failure ""
    break
  }
  set failure "detailed route stopped: [string map {\n { }} $message]"
  set handle [open $route_log]
  set pins [dict create]
  foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $handle]] {
    dict set pins $pin 1
  }
  close $handle
  if {$attempt == 2 || [dict size $pins] == 0} break
  set blocked 0
  foreach pin [dict keys $pins] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set net NULL
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $reroute [$net getName]]} continue
    restore_net $net
    dict set reroute [$net getName] 1
    incr blocked
    incr rerouted
  }
  puts "eco: $blocked nets on pins without access point lose their wires, route tried again"
  if {$blocked == 0} break
}

# Violations left by the router
set violations 0
if {$failure eq "" && [file exists $stage_dir/drc.rpt]} {
  set handle [open $stage_dir/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
if {$failure eq "" && $violations > 0} {
  set failure "router left $violations violations"
}
if {$failure ne ""} {
  puts "eco: $failure"
  keep_routed_block $failure \
    [list cells_added $added nets_rerouted $rerouted router_violations $violations]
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
set handle [open $stage_dir/eco.rpt a]
puts $handle [format "setup_wns_before_ps %.1f" $setup_before]
puts $handle [format "hold_wns_before_ps %.1f" $hold_before]
puts $handle "slew_misses_before $slew_before"
puts $handle "vt_setup_swaps $vt_setup_swaps"
puts $handle "vt_slew_swaps $vt_slew_swaps"
puts $handle "vt_hold_swaps $vt_swaps"
puts $handle "vt_swaps_undone $vt_refused"
puts $handle "clock_swaps $clock_swaps"
puts $handle "clock_round_data_swaps $clock_data_swaps"
puts $handle "clock_round_swaps_undone $clock_undone"
puts $handle "clock_swaps_undone_for_tree $tree_undone"
puts $handle "tree_before_clock_swaps $tree_before"
puts $handle "tree_after_clock_swaps $tree_after"
puts $handle "cells_added $added"
puts $handle "nets_rerouted $rerouted"
puts $handle "router_violations $violations"
puts $handle "eco_applied 1"
close $handle
puts [exec cat $stage_dir/eco.rpt]
