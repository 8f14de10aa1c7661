source flow/setup.tcl
source flow/backend.tcl
load_built_stage detail_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set stage_dir $flow_dir/eco
file mkdir $stage_dir
set block [ord::get_db_block]

# Timing ECO on the routed block
# The routed block's own extraction is read at both corners. Where setup at
# the slow corner, hold at the fast one or a slew limit misses, the resizer
# repairs it, only the new and changed cells are legalized, and the router
# rebuilds the nets whose pins changed. Every other net keeps its wires.
read_spef -corner slow $flow_dir/detail_route/fhgw.spef
read_spef -corner fast $flow_dir/detail_route/fhgw.spef
write_stage_report $stage_dir before
set setup_before [sta::worst_slack -max -corner slow]
set hold_before [sta::worst_slack -min -corner fast]
set slew_before [sta::max_slew_violation_count]

# Routed block passed on unchanged
# Used for ECO_SKIP, for a block that needs no repair and for a failed
# reroute. The report keeps the before figures and says why.
proc keep_routed_block {failure {extra {}}} {
  global flow_dir stage_dir setup_before hold_before
  file copy -force $flow_dir/detail_route/fhgw.odb $stage_dir/fhgw.odb
  file copy -force $flow_dir/detail_route/fhgw.spef $stage_dir/fhgw.spef
  file copy -force $stage_dir/before.rpt $stage_dir/eco.rpt
  file copy -force $stage_dir/before.timing.rpt $stage_dir/eco.timing.rpt
  set handle [open $stage_dir/eco.rpt a]
  puts $handle [format "setup_wns_before_ps %.1f" $setup_before]
  puts $handle [format "hold_wns_before_ps %.1f" $hold_before]
  foreach {key value} $extra {
    puts $handle "$key $value"
  }
  puts $handle "eco_applied 0"
  if {$failure ne ""} {
    puts $handle "eco_failure $failure"
  }
  close $handle
  puts [exec cat $stage_dir/eco.rpt]
  exit 0
}

# ECO_SKIP=1 passes the routed block on unchanged, for a run that cannot
# wait for the router.
if {[info exists ::env(ECO_SKIP)] && $::env(ECO_SKIP) eq "1"} {
  keep_routed_block "skipped by ECO_SKIP=1"
}
if {$setup_before >= 0 && $hold_before >= 0 && $slew_before == 0} {
  keep_routed_block "" {cells_added 0 nets_rerouted 0 router_violations 0}
}

# Threshold-voltage ECO
# A cell's SLVT, LVT and RVT flavours share one layout but for the threshold
# implant, so a swap between them leaves every wire as routed. Setup misses
# are first repaired by such swaps alone. Then, for each endpoint that
# misses hold at the fast corner by less than vt_hold_target, the cells that
# drive its path (the launching register included, the capturing one not)
# are swapped one at a time to the next slower flavour, SLVT to LVT and LVT
# to RVT, until the endpoint meets it. A swap stands only while the setup
# slack through the cell's output stays at least vt_setup_margin at every
# corner; otherwise it is undone. Clock-tree cells are left alone. Timing is
# in functional mode, where the scan inputs' hold checks are timed as well.
set vt_hold_target 2
set vt_setup_margin 10
proc slower_flavour {master} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return ${base}_ASAP7_75t_R
  }
  return ""
}
proc vt_hold_swaps {} {
  set swaps 0
  set refused 0
  set tried [dict create]
  for {set round 1} {$round <= 3} {incr round} {
    set ends [find_timing_paths -path_delay min -corner fast -slack_max $::vt_hold_target \
                -group_path_count 20000 -endpoint_path_count 1]
    # Path objects do not outlive a change to the netlist, so the paths
    # are read out in full before the first swap.
    set misses {}
    foreach end $ends {
      set drivers {}
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          lappend drivers [get_full_name $pin]
        }
      }
      lappend misses [list [get_full_name [get_property $end endpoint]] $drivers]
    }
    set count [llength $ends]
    unset ends
    set round_swaps 0
    foreach miss $misses {
      lassign $miss endpoint drivers
      foreach driver $drivers {
        if {[get_property [get_pins $endpoint] slack_min] >= $::vt_hold_target} break
        set inst [get_cells -of_objects [get_pins $driver]]
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        if {[dict exists $tried $name,$master]} continue
        dict set tried $name,$master 1
        if {$master eq $::clock_buffer || [string match ICG* $master]} continue
        set slower [slower_flavour $master]
        if {$slower eq "" || [get_lib_cells -quiet */$slower] eq ""} continue
        replace_cell $inst [lindex [get_lib_cells */$slower] 0]
        if {[get_property [get_pins $driver] slack_max] < $::vt_setup_margin} {
          replace_cell $inst [lindex [get_lib_cells */$master] 0]
          incr refused
          continue
        }
        incr swaps
        incr round_swaps
      }
    }
    puts "vt eco round $round: $count endpoints under $::vt_hold_target ps, $round_swaps swaps"
    if {!$round_swaps} break
  }
  return [list $swaps $refused]
}
# Setup by swaps to the next faster flavour, RVT to LVT and LVT to SLVT,
# along the worst path to each endpoint under vt_setup_target, while the hold
# slack through the cell's output stays at least vt_hold_target. The
# resizer's own swap repair is not used here: on the third pass's routed
# block it rerouted the nets of the one cell it swapped and left them
# without wires.
set vt_setup_target 5
proc faster_flavour {master} {
  if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return ${base}_ASAP7_75t_SL
  }
  return ""
}
proc vt_setup_swaps {} {
  set swaps 0
  set tried [dict create]
  for {set round 1} {$round <= 3} {incr round} {
    set ends [find_timing_paths -path_delay max -corner slow -slack_max $::vt_setup_target \
                -group_path_count 20000 -endpoint_path_count 1]
    set misses {}
    foreach end $ends {
      set drivers {}
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          lappend drivers [get_full_name $pin]
        }
      }
      lappend misses [list [get_full_name [get_property $end endpoint]] $drivers]
    }
    set count [llength $ends]
    unset ends
    set round_swaps 0
    foreach miss $misses {
      lassign $miss endpoint drivers
      foreach driver $drivers {
        if {[get_property [get_pins $endpoint] slack_max] >= $::vt_setup_target} break
        set inst [get_cells -of_objects [get_pins $driver]]
        set master [get_property $inst ref_name]
        if {[dict exists $tried [get_full_name $inst],$master]} continue
        dict set tried [get_full_name $inst],$master 1
        if {$master eq $::clock_buffer || [string match ICG* $master]} continue
        set faster [faster_flavour $master]
        if {$faster eq "" || [get_lib_cells -quiet */$faster] eq ""} continue
        replace_cell $inst [lindex [get_lib_cells */$faster] 0]
        if {[get_property [get_pins $driver] slack_min] < $::vt_hold_target} {
          replace_cell $inst [lindex [get_lib_cells */$master] 0]
          continue
        }
        incr swaps
        incr round_swaps
      }
    }
    puts "vt eco setup round $round: $count endpoints under $::vt_setup_target ps, $round_swaps swaps"
    if {!$round_swaps} break
  }
  return $swaps
}

# The global router is started before the first swap: a swap without it
# crashed in the router's callback (signal 11 in
# GRouteDbCbk::instItermsDirty). The extraction stands for the parasitics.
global_route -start_incremental -allow_congestion
est::set_parasitics_src detailed_routing
set vt_setup_swaps [vt_setup_swaps]
sta::find_timing_cmd 1
lassign [vt_hold_swaps] vt_swaps vt_refused
# The worst-slack cache can go stale across swaps (it read -1,077.5 ps
# where the paths showed +9.0 ps in a trial on the third pass's block), so
# timing is brought up to date in full before the figures are read.
sta::find_timing_cmd 1
set setup_vt [sta::worst_slack -max -corner slow]
set hold_vt [sta::worst_slack -min -corner fast]
set slew_vt [sta::max_slew_violation_count]
puts [format "vt eco: %d hold swaps, %d undone for setup; setup %.1f ps, hold %.1f ps, %d slew misses" \
        $vt_swaps $vt_refused $setup_vt $hold_vt $slew_vt]
# The swapped block is kept when it meets timing, or when ECO_ROUTE=0 asks
# for no rerouting; the report then names what still misses.
set vt_closed [expr {$setup_vt >= 0 && $hold_vt >= 0 && $slew_vt == 0}]
set no_reroute [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "0"}]
if {$vt_closed || $no_reroute} {
  # The incremental global route is left open: ending it reroutes every net
  # that a swap marked and destroys that net's wires (1,464 nets lost theirs
  # in a trial on the third pass's routed block, and hold then read -30.8
  # ps on the new extraction). A swap changes no wire.
  save_stage eco
  extract_corners $stage_dir/fhgw.spef
  write_stage_report $stage_dir eco
  set handle [open $stage_dir/eco.rpt a]
  puts $handle [format "setup_wns_before_ps %.1f" $setup_before]
  puts $handle [format "hold_wns_before_ps %.1f" $hold_before]
  puts $handle "vt_setup_swaps $vt_setup_swaps"
  puts $handle "vt_hold_swaps $vt_swaps"
  puts $handle "vt_swaps_undone $vt_refused"
  puts $handle "cells_added 0"
  puts $handle "nets_rerouted 0"
  puts $handle "router_violations 0"
  puts $handle "eco_applied 1"
  if {!$vt_closed} {
    puts $handle [format "eco_failure misses remain after the threshold-voltage swaps (setup %.1f ps, hold %.1f ps, %d slew), and ECO_ROUTE=0 ran no rerouting repair" \
                    $setup_vt $hold_vt $slew_vt]
  }
  close $handle
  puts [exec cat $stage_dir/eco.rpt]
  exit 0
}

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
# The global router has followed the changes since the swaps. The resizer estimates
# the nets that it changes and reads the rest from the extraction.
# repair_design buffers on Steiner estimates, since a buffer tree built from
# the loaded global routes failed on u_expander/_01528_ (RSZ-0074). The
# timing repairs estimate from global routes, as repair_timing does by
# itself on a fully routed block: once repair_design has added nets the
# block no longer counts as routed, and a trial left on wire load models
# inserted 1,669 hold buffers, against 1,485 on global route estimates.
est::set_parasitics_src placement
repair_design
est::set_parasitics_src detailed_routing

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
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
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
puts "eco: $added cells added, $rerouted nets to reroute, [dict size $kept_guides] nets keep their wires without guides"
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
puts $handle "cells_added $added"
puts $handle "nets_rerouted $rerouted"
puts $handle "router_violations $violations"
puts $handle "eco_applied 1"
close $handle
puts [exec cat $stage_dir/eco.rpt]
