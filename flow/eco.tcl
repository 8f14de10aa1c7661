source flow/setup.tcl
source flow/backend.tcl
# Hold is repaired at SS, TT and FF (Corners, flow/backend.tcl).
set stage_corners {slow typical fast}
load_built_stage detail_route $flow_dir/detail_route/fhgw.spef
set_routing_layers -signal $signal_layers -clock $clock_layers
set stage_dir $flow_dir/eco
file mkdir $stage_dir
file delete -force $stage_dir/vt.odb
set block [ord::get_db_block]

# Timing ECO on the routed block
# The routed block's own extraction is read at every corner. Where setup at
# the slow corner, hold at any corner or a slew limit misses, threshold-
# voltage swaps, which change no wire, repair it first. What they leave is
# repaired, only where ECO_ROUTE=1 asks for it (off by default, since it has
# not been seen to converge: flow/backend.mk), by buffers and sizing in flow/eco_route.tcl,
# where only the new and changed cells are legalized and the router rebuilds
# the nets whose pins changed. Every other net keeps its wires.
write_stage_report $stage_dir before
set setup_before [sta::worst_slack -max -corner slow]
set hold_before [sta::worst_slack -min]
set slew_before [sta::max_slew_violation_count]

# Routed block passed on unchanged
# Used for ECO_SKIP and for a block that needs no repair. The report keeps the before figures and says why.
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
# misses hold at any corner by less than vt_hold_target, the cells that
# drive its path (the launching register included, the capturing one not)
# are swapped one at a time to the next slower flavour, SLVT to LVT and LVT
# to RVT, until the endpoint meets it. A swap stands only while the setup
# slack through the cell's output stays at least vt_setup_margin at every
# corner and the swap adds no slew miss; otherwise it is undone. Clock-tree cells are left to the clock
# swaps below. Timing is in functional mode, where the scan inputs' hold
# checks are timed as well.
set vt_hold_target 4
set vt_setup_margin 10
# Each swap that stands, as cell and former master, in order
set swap_journal {}
proc slower_flavour {master} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return ${base}_ASAP7_75t_R
  }
  return ""
}
# Hold swaps by the kind of endpoint that they mend
set hold_swap_kinds [dict create scan_link 0 sram_input 0 port 0 register_input 0]
proc endpoint_kind {endpoint} {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $master]} {
    return sram_input
  }
  if {[string match SDFH* $master] && [get_property $pin lib_pin_name] eq "SI"} {
    return scan_link
  }
  return register_input
}
proc vt_hold_swaps {} {
  set swaps 0
  set refused 0
  set tried [dict create]
  for {set round 1} {$round <= 3} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $::vt_hold_target \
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
        if {[is_tree_cell $name] || [string match ICG* $master]} continue
        set slower [slower_flavour $master]
        if {$slower eq "" || [get_lib_cells -quiet */$slower] eq ""} continue
        set slew_old [sta::max_slew_violation_count]
        replace_cell $inst [lindex [get_lib_cells */$slower] 0]
        if {[get_property [get_pins $driver] slack_max] < $::vt_setup_margin ||
            [sta::max_slew_violation_count] > $slew_old} {
          replace_cell $inst [lindex [get_lib_cells */$master] 0]
          incr refused
          continue
        }
        lappend ::swap_journal [list $name $master]
        dict incr ::hold_swap_kinds [endpoint_kind $endpoint]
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
        if {[is_tree_cell [get_full_name $inst]] || [string match ICG* $master]} continue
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

# Slew by swaps to the next faster flavour
# The routed block can miss a slew limit by a few ps where the route's wire
# is longer than global route's estimate of it. In the eighth pass's release
# run a scan flop (SDFHx1, LVT) drove 15 loads and 25 fF, and its loads saw
# 323.8 ps at SS against the library's 320 ps, where global route had
# estimated no miss. A faster flavour of the driver has the same footprint
# and pins and a faster output edge, so the driver of each pin over its
# limit is swapped, up to twice (RVT to LVT to SLVT), while the hold slack
# through its output stays at least vt_hold_target and the number of slew
# misses falls. Clock-tree cells are left out. The hold swaps after it
# refuse any swap that adds a slew miss.
source flow/slew_report.tcl
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set pins [parse_slew_report [sta::redirect_string_end]]
  if {![llength $pins] && [sta::max_slew_violation_count]} {
    error "eco: [sta::max_slew_violation_count] slew misses counted and none read from the report"
  }
  return $pins
}
proc vt_slew_swaps {} {
  set swaps 0
  set tried [dict create]
  for {set round 1} {$round <= 2} {incr round} {
    set count [sta::max_slew_violation_count]
    if {!$count} break
    set drivers {}
    foreach name [slew_violators] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      if {[get_property $pin direction] eq "output"} {
        lappend drivers [get_full_name $pin]
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] == 1} {
        lappend drivers [get_full_name $driver]
      }
    }
    set round_swaps 0
    foreach driver [lsort -unique $drivers] {
      set inst [get_cells -of_objects [get_pins $driver]]
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {[dict exists $tried $name,$master]} continue
      dict set tried $name,$master 1
      if {[is_tree_cell $name] || [string match ICG* $master]} continue
      set faster [faster_flavour $master]
      if {$faster eq "" || [get_lib_cells -quiet */$faster] eq ""} continue
      set slew_old [sta::max_slew_violation_count]
      replace_cell $inst [lindex [get_lib_cells */$faster] 0]
      set slew_new [sta::max_slew_violation_count]
      if {[get_property [get_pins $driver] slack_min] < $::vt_hold_target || $slew_new >= $slew_old} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        continue
      }
      puts "slew swap $name $master to $faster: $slew_new slew misses"
      incr swaps
      incr round_swaps
    }
    puts "vt eco slew round $round: $count slew misses, $round_swaps swaps"
    if {!$round_swaps} break
  }
  return $swaps
}

# Clock-buffer ECO
# On the fifth pass's routed block the swaps above left 75 endpoints short
# of hold at the fast corner, 73 of them SRAM inputs. Their launching
# registers hang on branches whose delay is mostly wire, and the SRAMs on
# chains of pad buffers whose delay is mostly cells: against the estimate at
# global route, memory_write_data[0][36]_reg was clocked 24.0 ps earlier
# once routed (202.6 to 178.6 ps at FF) and its SRAM 4.1 ps earlier (204.2
# to 200.1 ps), while the SRAM inputs' hold slack fell by 7.4 ps on average
# and the other endpoints' by 0.8 ps. The launching side is therefore
# slowed where it came out early: a clock buffer above the launching
# register of a missing endpoint, leaf first and up to five levels, is
# swapped to the next slower flavour, as the data cells are. Its footprint
# and wires stay as routed.
# A swap stands when setup at the slow corner stays at least
# clock_setup_floor (or where it was, if lower), the total hold miss over
# the corners shrinks, and the worst hold slack falls by no more than
# clock_hold_give: a leaf that mends many endpoints can bring a capture
# path below it a few ps under, which the data swaps of the same round then
# mend. Hold is counted against the swaps' target by raising the hold
# uncertainty by vt_hold_target during the rounds. After each round the
# figures are read again in full, since the worst-slack cache goes stale
# across the data swaps (it read -1,079.2 ps of setup where the full update
# read +5.2 ps in a trial on the fifth pass's block), and the swaps after
# the round with the best worst hold slack are undone at the end.
set clock_setup_floor 3
set clock_hold_give 3
# The constraints' hold uncertainty, to which the rounds add the target
set handle [open $func_sdc]
set found [regexp -line {^set_clock_uncertainty -hold (\S+) \[all_clocks\]$} [read $handle] -> hold_uncertainty]
close $handle
if {!$found} {
  error "eco: $func_sdc has no hold uncertainty for all clocks"
}
proc clock_drivers {register depth} {
  set found {}
  set pin [get_pins -quiet $register/CLK]
  for {set level 0} {$pin ne "" && $level < $depth} {incr level} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {![is_tree_cell [get_full_name $cell]] || ![string match BUFx* [get_property $cell ref_name]]} break
    lappend found [get_full_name $cell]
    set pin [get_pins -quiet [get_full_name $cell]/A]
  }
  return $found
}
# Tree limits
# A clock swap changes the tree, so it stands only while every clock keeps
# its insertion delay within clock_insertion_limit and its skew within
# clock_skew_limit at the slow and the fast corner, both as the own clock
# check measures them (no derates; 350 and 80 ps less a 2 ps guard). Late
# arrivals at the slow corner carry the constraints' late derate of 1.05 and
# early ones at the fast corner the early derate of 0.95, and both are taken
# off here. On the fifth pass's routed block the slow figures equalled the
# own check's (330.5 and 75.4 ps after the swaps), and the fast ones, from
# early arrivals, read 3% under its 220.7 and 50.4 ps, far inside the limits.
# The typical corner lies between the two. A swap slows only the
# sinks below it, so it is judged by their new latest arrival against the
# clock's earliest; the figures are read again in full after each round.
# The skew bound is 72 ps, not the 78 that the limit allows, so that the
# swaps leave the tree near the 70 ps aimed at and run-to-run variation
# short of 80. On the fifth pass's routed block a bound of 72 took the same
# number of swaps as 78, skew 71.0 against 75.4 ps, with hold and setup
# unchanged (seventh pass record, section "ECO clock swaps bounded by the tree").
set clock_insertion_limit 348
set clock_skew_limit 72
set tree_derate {slow 1.05 fast 0.95}
proc sinks_below {net} {
  set found {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] || ([regexp {^(SDF|DFF)} [$master getName]] && $pin eq "CLK")} {
        lappend found [get_pins [$iterm getName /]]
      } elseif {[regexp {^(BUF|HB|INV)} [$master getName]] || ([string match ICG* [$master getName]] && $pin eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
proc tree_arrival {pin corner} {
  if {$corner eq "slow"} {
    return [expr {[get_property $pin arrival_max_rise] / [dict get $::tree_derate slow]}]
  }
  return [expr {[get_property $pin arrival_min_rise] / [dict get $::tree_derate fast]}]
}
# Sinks of each clock, and the earliest and latest arrival at each corner
proc tree_figures {} {
  global tree_sinks tree_span
  if {![info exists tree_sinks]} {
    foreach port {clk pclk} {
      dict set tree_sinks $port [sinks_below [[[ord::get_db_block] findBTerm $port] getNet]]
    }
  }
  set tree_span {}
  foreach port {clk pclk} {
    foreach corner {slow fast} {
      set values [lmap pin [dict get $tree_sinks $port] {tree_arrival $pin $corner}]
      dict set tree_span $port $corner [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  return $tree_span
}
proc tree_report {} {
  set lines {}
  dict for {port corners} $::tree_span {
    dict for {corner span} $corners {
      lassign $span earliest latest
      lappend lines [format "%s %s insertion %.1f ps skew %.1f ps" $port $corner $latest [expr {$latest - $earliest}]]
    }
  }
  return [join $lines "; "]
}
proc tree_within {} {
  dict for {port corners} $::tree_span {
    dict for {corner span} $corners {
      lassign $span earliest latest
      if {$latest > $::clock_insertion_limit || $latest - $earliest > $::clock_skew_limit} {
        return 0
      }
    }
  }
  return 1
}
# Whether the sinks below a swapped buffer stay within the limits
proc swap_within {buffer} {
  set sinks [sinks_below [[[[ord::get_db_block] findInst $buffer] findITerm Y] getNet]]
  if {![llength $sinks]} {
    return 1
  }
  set port [expr {[lsearch -exact [dict get $::tree_sinks pclk] [lindex $sinks 0]] >= 0 ? "pclk" : "clk"}]
  foreach corner {slow fast} {
    lassign [dict get $::tree_span $port $corner] earliest latest
    foreach pin $sinks {
      set arrival [tree_arrival $pin $corner]
      if {$arrival > $::clock_insertion_limit || $arrival - $earliest > $::clock_skew_limit} {
        return 0
      }
    }
  }
  return 1
}
proc clock_round {} {
  set swaps 0
  sta::find_timing_cmd 1
  set ends [find_timing_paths -path_delay min -slack_max 0 \
              -group_path_count 20000 -endpoint_path_count 1]
  set starts {}
  foreach end $ends {
    set inst [get_cells -quiet -of_objects [get_property $end startpoint]]
    if {$inst ne ""} {
      lappend starts [get_full_name $inst]
    }
  }
  unset ends
  foreach start [lsort -unique $starts] {
    foreach buffer [clock_drivers $start 5] {
      set inst [get_cells $buffer]
      set master [get_property $inst ref_name]
      set slower [slower_flavour $master]
      if {$slower eq ""} continue
      set setup_old [sta::worst_slack -max -corner slow]
      set hold_old [sta::worst_slack -min]
      set tns_old [sta::total_negative_slack -min]
      replace_cell $inst [lindex [get_lib_cells */$slower] 0]
      set setup_new [sta::worst_slack -max -corner slow]
      set hold_new [sta::worst_slack -min]
      set tns_new [sta::total_negative_slack -min]
      if {$setup_new < min($setup_old, $::clock_setup_floor) ||
          $hold_new < $hold_old - $::clock_hold_give || $tns_new <= $tns_old + 0.05 ||
          ![swap_within $buffer]} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        continue
      }
      lappend ::swap_journal [list $buffer $master]
      puts [format "clock swap %s %s to %s: setup %.1f ps, hold %.1f ps, hold tns %.1f ps" \
              $buffer $master $slower $setup_new $hold_new $tns_new]
      incr swaps
      break
    }
  }
  return $swaps
}
proc clock_hold_swaps {} {
  set journal_start [llength $::swap_journal]
  set clock_swaps 0
  set data_swaps 0
  set tree_undone 0
  sta::find_timing_cmd 1
  tree_figures
  puts "clock eco: tree before the swaps: [tree_report]"
  set within_before [tree_within]
  set ::tree_before [tree_report]
  set target $::vt_hold_target
  set_clock_uncertainty -hold [expr {$::hold_uncertainty + $target}] [all_clocks]
  set ::vt_hold_target 0
  sta::find_timing_cmd 1
  set best [list [sta::worst_slack -min] [sta::total_negative_slack -min] \
              [llength $::swap_journal]]
  for {set round 1} {$round <= 8} {incr round} {
    set round_start [llength $::swap_journal]
    set round_clock [clock_round]
    sta::find_timing_cmd 1
    tree_figures
    # A swap also changes the load on the net above it, so the round's
    # clock swaps are undone from the last while the tree is past a limit.
    while {![tree_within] && [llength $::swap_journal] > $round_start} {
      lassign [lindex $::swap_journal end] name master
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      set ::swap_journal [lrange $::swap_journal 0 end-1]
      incr round_clock -1
      incr tree_undone
      sta::find_timing_cmd 1
      tree_figures
    }
    lassign [vt_hold_swaps] round_data
    incr clock_swaps $round_clock
    incr data_swaps $round_data
    sta::find_timing_cmd 1
    set hold [sta::worst_slack -min]
    set tns [sta::total_negative_slack -min]
    puts [format "clock eco round %d: %d clock swaps, %d data swaps; hold %.2f ps, hold tns %.2f ps past the target" \
            $round $round_clock $round_data $hold $tns]
    lassign $best best_hold best_tns
    if {$hold > $best_hold || ($hold == $best_hold && $tns > $best_tns)} {
      set best [list $hold $tns [llength $::swap_journal]]
    }
    if {$round_clock + $round_data == 0 || $hold >= 0} break
  }
  set undone 0
  while {[llength $::swap_journal] > [lindex $best 2]} {
    lassign [lindex $::swap_journal end] name master
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    set ::swap_journal [lrange $::swap_journal 0 end-1]
    incr undone
  }
  set ::vt_hold_target $target
  set_clock_uncertainty -hold $::hold_uncertainty [all_clocks]
  sta::find_timing_cmd 1
  tree_figures
  puts "clock eco: tree after the swaps: [tree_report]; $tree_undone clock swaps undone for the tree's limits"
  set ::tree_after [tree_report]
  set ::tree_undone $tree_undone
  if {$within_before && ![tree_within]} {
    error "eco: the clock swaps took the tree past its limits: [tree_report]"
  }
  set clock_kept 0
  foreach entry [lrange $::swap_journal $journal_start end] {
    if {[string match BUFx12_* [lindex $entry 1]]} {
      incr clock_kept
    }
  }
  return [list $clock_kept [expr {[llength $::swap_journal] - $journal_start - $clock_kept}] $undone]
}

# The global router is started before the first swap: a swap without it
# crashed in the router's callback (signal 11 in
# GRouteDbCbk::instItermsDirty). The extraction stands for the parasitics.
global_route -start_incremental -allow_congestion
est::set_parasitics_src detailed_routing
set vt_setup_swaps [vt_setup_swaps]
sta::find_timing_cmd 1
set vt_slew_swaps [vt_slew_swaps]
sta::find_timing_cmd 1
lassign [vt_hold_swaps] vt_swaps vt_refused
sta::find_timing_cmd 1
set clock_swaps 0
set clock_data_swaps 0
set clock_undone 0
set tree_before "no clock swaps"
set tree_after "no clock swaps"
set tree_undone 0
if {[sta::worst_slack -min] < $vt_hold_target} {
  lassign [clock_hold_swaps] clock_swaps clock_data_swaps clock_undone
}
# The worst-slack cache can go stale across swaps (it read -1,077.5 ps
# where the paths showed +9.0 ps in a trial on the third pass's block), so
# timing is brought up to date in full before the figures are read.
sta::find_timing_cmd 1
set setup_vt [sta::worst_slack -max -corner slow]
set hold_vt [sta::worst_slack -min]
set slew_vt [sta::max_slew_violation_count]
puts [format "vt eco: %d hold swaps, %d undone for setup; clock eco: %d clock and %d data swaps, %d undone; setup %.1f ps, hold %.1f ps, %d slew misses" \
        $vt_swaps $vt_refused $clock_swaps $clock_data_swaps $clock_undone $setup_vt $hold_vt $slew_vt]
# The swapped block is kept when it meets timing, or when the rerouting
# repair is off (ECO_ROUTE is not 1); the report then names what still misses.
# The rerouting repair is also left off when the detailed route itself left
# violations: its router is judged against a clean route, and it would spend
# its iterations on the standing ones.
set vt_closed [expr {$setup_vt >= 0 && $hold_vt >= 0 && $slew_vt == 0}]
set handle [open $flow_dir/detail_route/detail_route.rpt]
set found [regexp -line {^router_violations (\d+)$} [read $handle] -> route_violations]
close $handle
if {!$found} {
  error "eco: detail_route.rpt has no router_violations line"
}
set no_reroute [expr {!([info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "1") || $route_violations > 0}]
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
  puts $handle "slew_misses_before $slew_before"
  puts $handle "vt_setup_swaps $vt_setup_swaps"
  puts $handle "vt_slew_swaps $vt_slew_swaps"
  puts $handle "vt_hold_swaps $vt_swaps"
  puts $handle "vt_swaps_undone $vt_refused"
  dict for {kind swaps} $hold_swap_kinds {
    puts $handle "vt_hold_swaps_$kind $swaps"
  }
  puts $handle "clock_swaps $clock_swaps"
  puts $handle "clock_round_data_swaps $clock_data_swaps"
  puts $handle "clock_round_swaps_undone $clock_undone"
  puts $handle "clock_swaps_undone_for_tree $tree_undone"
  puts $handle "tree_before_clock_swaps $tree_before"
  puts $handle "tree_after_clock_swaps $tree_after"
  puts $handle "cells_added 0"
  puts $handle "nets_rerouted 0"
  puts $handle "router_violations $route_violations"
  puts $handle "eco_applied 1"
  if {!$vt_closed} {
    if {$route_violations > 0} {
      set why "the detailed route left $route_violations violations"
    } else {
      set why "the rerouting repair is off (ECO_ROUTE=1 turns it on)"
    }
    puts $handle [format "eco_failure misses remain after the threshold-voltage swaps (setup %.1f ps, hold %.1f ps, %d slew), and no rerouting repair ran (%s)" \
                    $setup_vt $hold_vt $slew_vt $why]
  }
  close $handle
  puts [exec cat $stage_dir/eco.rpt]
  exit 0
}

# Rerouting repair
# It runs in a session of its own (flow/eco_route.tcl) on the swapped block:
# in this session the global router holds every net that a swap marked, and
# ending its incremental route would destroy those nets' wires (1,464 nets
# on the third pass's block) and send them all to the router again.
write_db $stage_dir/vt.odb.tmp
file rename -force $stage_dir/vt.odb.tmp $stage_dir/vt.odb
set handle [open $stage_dir/vt_figures.tcl w]
foreach name {setup_before hold_before slew_before setup_vt hold_vt slew_vt vt_setup_swaps vt_slew_swaps vt_swaps vt_refused vt_hold_target
              clock_swaps clock_data_swaps clock_undone tree_undone tree_before tree_after} {
  puts $handle [list set $name [set $name]]
}
close $handle
exec openroad -no_init -no_splash -exit flow/eco_route.tcl >@ stdout 2>@ stderr
exit 0
