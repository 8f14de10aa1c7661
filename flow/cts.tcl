source flow/setup.tcl
source flow/backend.tcl
source flow/scan.tcl
read_corners
read_db $flow_dir/place/fhgw.odb
set_dont_use $dont_use
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set stage_dir $flow_dir/cts
file mkdir $stage_dir
set block [ord::get_db_block]

# Clock wires as routed (set_clock_wire_rc)
set_clock_wire_rc

# SRAM clocks off the tree
# The tree builder would put the macros on a tree of their own, clocked well
# before the registers, and every macro input would then need more hold
# buffers. The clock pins join the register tree once it is built.
set sram_clocks {}
foreach macro [find_macros] {
  set pin [$macro findITerm clk]
  lappend sram_clocks $pin
  $pin disconnect
}

# Trees from the clock pin
# The builder would hang every clock gate on one tree and start each gate's
# own tree where that one ends, about 250 ps after the pin, which leaves no
# room for the 9,184 registers behind u_datapath_gate. So the clk pin gets
# three trees of its own: the ungated registers and a feed to the other 238
# gates, whose trees are short, from the builder, and the datapath gate's
# registers, built here. The feed is taken off the clk net while the trees
# are built and named as a source by a generated clock that lives only in
# this session. The datapath gate stays off the clk net until then.
set clock_net [$block findNet clk]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set pin_rows {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMin] <= [[$block getCoreArea] xMin] + [dbu 10] && abs([$row_box yMin] - $pin_y) < [dbu 2]} {
    lappend pin_rows $row
  }
}

set datapath_gate [$block findInst u_datapath_gate/u_icg]
[$datapath_gate findITerm CLK] disconnect

set gate_feed [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clock_gate_feed]
set feed_net [odb::dbNet_create $block clock_gate_feed]
$feed_net setSigType CLOCK
[$gate_feed findITerm Y] connect $feed_net
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ne $datapath_gate} {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $feed_net
  }
}

# The datapath gate and the feed sit at the middle of their loads, and a
# buffered spine brings clk there once the trees are built.
proc centroid {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach inst [list $datapath_gate $gate_feed] {
  set net [[$inst findITerm [expr {$inst eq $datapath_gate ? "GCLK" : "Y"}]] getNet]
  $inst setLocation {*}[centroid $net]
  $inst setPlacementStatus PLACED
}

# Clock buffers placed by hand
proc add_clock_buffer {name input x y} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::clock_buffer] $name]
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Own trees
# The builder's tree for the datapath gate put all its taps near the middle
# of the block and hung the registers in the channels between the north
# SRAMs 100 to 200 um away, 120 ps after the rest, and its tree for the
# ungated registers did the same to the port registers along the west edge.
# Both sets are split here instead at the median of their wider spread, into
# halves and then quarters at each level, so that every register sits the
# same number of buffers below the root, down to groups of at most 36. A
# group's buffer stands at its centre, outside the macros. At the last level
# a group is cut further where it spans more than 40 um (two channels, say),
# and each part gets its own leaf buffer on the same net, so that no level is
# added. A branch longer than 90 um gets a repeater every 90 um, since a
# BUFx12 stage costs 25 to 30 ps at the slow corner and 90 um of M5 less
# than 10.
proc legal_point {x y} {
  set halo [dbu 3]
  foreach macro [find_macros] {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                 [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    set core [[ord::get_db_block] getCoreArea]
    foreach move [lsort -integer -index 0 $moves] {
      lassign $move distance new_x new_y
      if {$new_x >= [$core xMin] && $new_x <= [$core xMax] - [dbu 2] && $new_y >= [$core yMin] && $new_y <= [$core yMax] - [dbu 1]} {
        return [list $new_x $new_y]
      }
    }
  }
  return [list $x $y]
}

proc spread {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
            [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc median_split {items} {
  lassign [spread $items] spread_x spread_y
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# A leaf group is cut at the widest gap along its wider spread until each
# part spans at most the limit.
proc compact_parts {items limit_um} {
  set done {}
  set todo [list $items]
  while {[llength $todo]} {
    set group [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    lassign [spread $group] spread_x spread_y
    if {[llength $group] < 2 || [microns [expr {$spread_x + $spread_y}]] <= $limit_um} {
      lappend done $group
      continue
    }
    set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
    set sorted [lsort -integer -index $axis $group]
    set cut 1
    set widest -1
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
    lappend todo [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]
  }
  return $done
}

proc centre {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# The point whose farthest sink is nearest, by Manhattan distance
proc minimax_centre {items} {
  set sums [lmap item $items {expr {[lindex $item 1] + [lindex $item 2]}}]
  set differences [lmap item $items {expr {[lindex $item 1] - [lindex $item 2]}}]
  set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2}]
  set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2}]
  return [list [expr {($sum + $difference) / 2}] [expr {($sum - $difference) / 2}]]
}

# A buffer at a group's centre, with repeaters on the way from its driver.
# Above the leaves the centre is the one nearest the group's farthest sink,
# so that the far corners are not left behind.
proc group_buffer {name driver_net driver_x driver_y items {place minimax_centre}} {
  lassign [legal_point {*}[$place $items]] x y
  set distance [microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  set steps [expr {max(1, int(ceil($distance / 90.0)))}]
  set net $driver_net
  for {set i 1} {$i < $steps} {incr i} {
    set point [legal_point [expr {$driver_x + ($x - $driver_x) * $i / $steps}] [expr {$driver_y + ($y - $driver_y) * $i / $steps}]]
    set net [add_clock_buffer ${name}_repeater_$i $net {*}$point]
    incr ::own_tree_buffers
  }
  incr ::own_tree_buffers
  return [list [add_clock_buffer $name $net $x $y] $x $y]
}

proc tree_group {name items levels driver_net driver_x driver_y} {
  if {$levels == 0} {
    set part 0
    foreach group [compact_parts $items 40] {
      set net [lindex [group_buffer ${name}_$part $driver_net $driver_x $driver_y $group centre] 0]
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr part
    }
    return
  }
  lassign [group_buffer $name $driver_net $driver_x $driver_y $items] net x y
  set splits [expr {$levels % 2 ? 1 : 2}]
  set groups [list $items]
  for {set i 0} {$i < $splits} {incr i} {
    set groups [concat {*}[lmap group $groups {median_split $group}]]
  }
  set index 0
  foreach group $groups {
    tree_group ${name}_$index $group [expr {$levels - $splits}] $net $x $y
    incr index
  }
}

proc own_tree {name sinks_net driver_net x y} {
  set sinks {}
  foreach iterm [$sinks_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[pin_centre $iterm]]
    }
  }
  set levels [expr {[llength $sinks] <= 36 ? 0 : int(ceil(log([llength $sinks] / 36.0) / log(2)))}]
  set ::own_tree_buffers 0
  tree_group $name $sinks $levels $driver_net $x $y
  puts "$name tree: [llength $sinks] sinks, $levels halvings, $::own_tree_buffers buffers"
}

set datapath_net [[$datapath_gate findITerm GCLK] getNet]
set datapath_sinks {}
foreach iterm [$datapath_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend datapath_sinks [list $iterm {*}[pin_centre $iterm]]
  }
}
$datapath_gate setLocation {*}[legal_point {*}[minimax_centre $datapath_sinks]]
own_tree clock_datapath $datapath_net $datapath_net {*}[$datapath_gate getLocation]

# The ungated registers wait on a net of their own while the builder runs,
# and get their tree from the root buffer once it stands.
set free_net [odb::dbNet_create $block clock_free_sinks]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $free_net
  }
}

create_generated_clock -name gate_feed -source [get_ports clk] -divide_by 1 [get_pins clock_gate_feed/Y]

# Trees
# With -no_insertion_delay a clock gate is a sink like a register, in place
# of a gate tree that the builder balances late.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -no_insertion_delay

delete_generated_clock gate_feed

# Balancing
# The pclk registers at the north and south edges end later than those beside
# the bridge. Each late or early leaf buffer is moved to the pclk net whose
# arrival brings its registers nearest their mean, within a short distance.
# Times are taken without the SDC's derates.
proc tree_nets {root} {
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] ne $::clock_buffer} continue
      set net [[[$iterm getInst] findITerm Y] getNet]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc arrival {iterm} {
  return [get_property [get_pins [$iterm getName /]] arrival_max_rise]
}

proc register_clocks {net} {
  set pins {}
  foreach tree_net [tree_nets $net] {
    foreach iterm [$tree_net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc drives_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $::clock_buffer} {
      return 1
    }
  }
  return 0
}

# Branches of a tree, each an input pin with the registers below it: clock
# gates, and leaf buffers where asked for
proc branches {root with_leaves} {
  set found {}
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend found [list $iterm [register_clocks [[$inst findITerm GCLK] getNet]]]
      } elseif {$with_leaves && $master eq $::clock_buffer} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ![drives_buffer $out]} {
          lappend found [list $iterm [register_clocks $out]]
        }
      }
    }
  }
  return $found
}

# Hook points: the tree's nets that drive buffers, or every net but the root
proc hook_points {root with_leaves} {
  set found {}
  foreach net [lrange [tree_nets $root] 1 end] {
    if {!$with_leaves && ![drives_buffer $net]} continue
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    lappend found [list $net $x $y [arrival $driver]]
  }
  return $found
}

# A hook net keeps a small fanout, so that its slew and its other sinks hold.
set hook_fanout 10

proc best_hook {iterm points wanted radius} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_cost 1e9
  foreach point $points {
    lassign $point net hook_x hook_y hook_arrival
    if {[llength [$net getITerms]] >= $::hook_fanout} continue
    set distance [microns [expr {abs($hook_x - $x) + abs($hook_y - $y)}]]
    if {$distance > $radius} continue
    # About 0.1 ps per micron of M5 from the hook to the branch
    set estimate [expr {$hook_arrival + 0.1 * $distance}]
    set cost [expr {abs($estimate - $wanted) + 0.05 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $estimate]
    }
  }
  return $best
}

proc balance {root with_leaves target tolerance radius} {
  set points [hook_points $root 0]
  set moved 0
  foreach branch [branches $root $with_leaves] {
    lassign $branch pin sinks
    if {![llength $sinks]} continue
    set input [arrival $pin]
    set times [lmap sink $sinks {arrival $sink}]
    set late [expr {[tcl::mathfunc::max {*}$times] - $input}]
    set early [expr {[tcl::mathfunc::min {*}$times] - $input}]
    if {$input + $late <= $target + $tolerance && $input + $early >= $target - $tolerance} continue
    set wanted [expr {$target - ($late + $early) / 2}]
    set hook [best_hook $pin $points $wanted $radius]
    if {![llength $hook] || abs([lindex $hook 1] - $wanted) > abs($input - $wanted) - 3} continue
    set net [lindex $hook 0]
    set output [[$pin getInst] findITerm Y]
    if {$net eq [$pin getNet] || ($output ne "NULL" && $net in [tree_nets [$output getNet]])} continue
    $pin disconnect
    $pin connect $net
    incr moved
  }
  return $moved
}


# Mean arrival of the registers below a gate's clock pin, or of an SRAM's
# own clock pin
proc branch_arrival {pin} {
  if {[[[$pin getInst] getMaster] isBlock]} {
    return [arrival $pin]
  }
  return [mean_arrival [register_clocks [[[$pin getInst] findITerm GCLK] getNet]]]
}

# Root and spine
# The port drives one buffer at the pin, so that its own wire stays short.
# That buffer drives the ungated registers' tree, and the datapath gate and
# the gate feed at the middle of their loads, about 100 um in. A spine
# buffer is added for every further 150 um, since 100 um of M5 costs only
# about 20 ps and each BUFx12 stage costs 30 ps at the slow corner.
set pin_x [expr {[[[lindex $pin_rows 0] getBBox] xMin] + [dbu 6]}]
set pin_row_y [[[lindex $pin_rows 2] getBBox] yMin]
set free_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend free_loads $iterm
  }
}
set root_net [add_clock_buffer clock_root $clock_net $pin_x $pin_row_y]
own_tree clock_free $free_net $root_net $pin_x $pin_row_y
odb::dbNet_destroy $free_net

# The builder may clone the feed buffer (clone_1_clock_gate_feed) to share
# out its gates. A clone has no input yet, like the feed itself. It stands
# by its gates, far from the spine, so it gets a chain of its own from a
# trunk buffer at the pin, with a buffer every 90 um: on the spine, a clone
# by the east edge lengthened the root net by 200 um and made every tree
# 48 ps later.
set feed_roots [list $feed_net]
set spine_loads [concat $free_loads [list [$datapath_gate findITerm CLK] [$gate_feed findITerm A]]]
set clones 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_buffer || $inst eq $gate_feed} continue
  set output [[$inst findITerm Y] getNet]
  if {[[$inst findITerm A] getNet] ne "NULL" || $output eq "NULL"} continue
  incr clones
  lappend feed_roots $output
  lassign [$inst getLocation] x y
  set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_row_y)}]]
  set route [expr {max(1, int(ceil($distance / 90.0)))}]
  set net [add_clock_buffer clock_trunk_clone_$clones $root_net $pin_x $pin_row_y]
  for {set i 1} {$i < $route} {incr i} {
    set point [legal_point [expr {$pin_x + ($x - $pin_x) * $i / $route}] [expr {$pin_row_y + ($y - $pin_row_y) * $i / $route}]]
    set net [add_clock_buffer clock_chain_clone_${clones}_$i $net {*}$point]
  }
  [$inst findITerm A] connect $net
  puts "feed clone [$inst getName] at [microns $x] [microns $y] chained from the pin"
}
# Gates without a tree
# The builder builds no tree behind the gates on its clone of the feed: in
# the third pass the 16 egress entry gates by the east edge each drove their
# 41 registers, spread over 70 um, straight from an ICGx2, and those clock
# pins saw 190 ps of slew at the typical corner against the constraints'
# 60 ps. A gate whose own output drives more than 36 registers, or registers
# that span more than 40 um, gets leaf buffers instead: the registers are cut
# at the widest gaps into parts of at most 40 um, halved further down to 36,
# and each part gets a buffer at its centre on the gate's output. The gate
# then drives a few buffers, so its registers come earlier, not later.
set gate_leaf_count 0
proc gate_leaves {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [list $iterm {*}[pin_centre $iterm]]
    }
  }
  if {![llength $sinks]} {
    return 0
  }
  lassign [spread $sinks] spread_x spread_y
  if {[llength $sinks] <= 36 && [microns [expr {$spread_x + $spread_y}]] <= 40} {
    return 0
  }
  set parts {}
  set todo [compact_parts $sinks 40]
  while {[llength $todo]} {
    set part [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[llength $part] > 36} {
      lappend todo {*}[median_split $part]
    } else {
      lappend parts $part
    }
  }
  foreach part $parts {
    lassign [legal_point {*}[centre $part]] x y
    set leaf_net [add_clock_buffer clock_gate_leaf_[incr ::gate_leaf_count] $net $x $y]
    foreach item $part {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
  }
  puts [format "gate %s: %d registers over %.1f um, %d leaf buffers" [$gate getName] \
    [llength $sinks] [microns [expr {$spread_x + $spread_y}]] [llength $parts]]
  return [llength $parts]
}
set leafed 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ne $datapath_gate && [gate_leaves $inst]} {
    incr leafed
  }
}
puts "gates given leaf buffers: $leafed"

set sum_x 0
set sum_y 0
foreach iterm $spine_loads {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set spine_x [expr {$sum_x / [llength $spine_loads]}]
set spine_y [expr {$sum_y / [llength $spine_loads]}]
set spine_steps [expr {int([microns [expr {abs($spine_x - $pin_x) + abs($spine_y - $pin_row_y)}]] / 150.0)}]
set spine_net $root_net
for {set i 1} {$i <= $spine_steps} {incr i} {
  set spine_net [add_clock_buffer clock_spine_$i $spine_net \
    [expr {$pin_x + ($spine_x - $pin_x) * $i / $spine_steps}] [expr {$pin_row_y + ($spine_y - $pin_row_y) * $i / $spine_steps}]]
}
foreach iterm $spine_loads {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $spine_net
}
set_propagated_clock [all_clocks]
puts "clock spine: $spine_steps buffers to [microns $spine_x] [microns $spine_y]"

unset_timing_derate
estimate_parasitics -placement
set clk_target [mean_arrival [register_clocks [[$datapath_gate findITerm GCLK] getNet]]]

proc branch_latest {pin} {
  return [tcl::mathfunc::max {*}[lmap sink [register_clocks [[[$pin getInst] findITerm GCLK] getNet]] {arrival $sink}]]
}

# Chains from the pin
# Gates whose own trees are deep (the PRB map rows, the slot tables, the
# delay-line staging) end up to 100 ps after the datapath registers when fed
# from the gate feed. They and the SRAM clock pins, which sit at the far
# ends of the macros, get chains from trunk buffers at the clock pin, with
# one buffer every 90 um along the way. A chained gate
# comes out about 100 ps early and takes five leaf pads, so only gates whose
# latest register ends more than 30 ps after the datapath's mean are chained.
set chained {}
foreach net [concat {*}[lmap root $feed_roots {tree_nets $root}]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] && [branch_latest $iterm] > $clk_target + 30} {
      lappend chained $iterm
    }
  }
}

# Chained gates share chains by place
# In the fourth pass's first tree 188 gates were chained, each on a chain
# of its own, and the 188 chain nets that left the trunk buffers at the pin
# crowded the routing by the west edge: nets of u_symbol_buffer there took
# global routes of 240 to 330 um for 50 um of span, and setup on routed
# estimates fell to -159 ps. Gates within one square of 30 um now share one
# chain, up to 12 gates to a chain, whose last buffer drives their clock
# pins from the square's centre. Each SRAM keeps a chain of its own.
set squares [dict create]
foreach pin $chained {
  lassign [pin_centre $pin] x y
  dict lappend squares [list [expr {int([microns $x] / 30)}] [expr {int([microns $y] / 30)}]] $pin
}
set gate_groups {}
dict for {key pins} $squares {
  for {set i 0} {$i < [llength $pins]} {incr i 12} {
    lappend gate_groups [lrange $pins $i [expr {$i + 11}]]
  }
}

# Trunk buffers at the pin, one for every 12 gate chains and one for the
# SRAMs alone, keep each net's fanout small and the chains fast.
set trunks {}
for {set i 0} {$i < ([llength $gate_groups] + 11) / 12} {incr i} {
  lappend trunks [add_clock_buffer clock_trunk_$i $root_net $pin_x $pin_row_y]
}
set groups {}
set chain_roots {}
set index 0
foreach group $gate_groups {
  lappend groups $group
  lappend chain_roots [lindex $trunks [expr {$index / 12}]]
  incr index
}
set sram_trunk [add_clock_buffer clock_trunk_sram $root_net $pin_x $pin_row_y]
foreach pin $sram_clocks {
  lappend groups [list $pin]
  lappend chain_roots $sram_trunk
}
estimate_parasitics -placement

set chain 0
set gate_chain_ends [dict create]
foreach group $groups trunk_net $chain_roots {
  set pin [lindex $group 0]
  if {[[[$pin getInst] getMaster] isBlock]} {
    # Outside the macro's keep-out, beside its clock pin
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {$x + ([$box xMin] <= [[[$pin getInst] getBBox] xMin] ? -[dbu 3] : [dbu 3])}]
  } else {
    lassign [legal_point {*}[centre [lmap member $group {list $member {*}[pin_centre $member]}]]] x y
  }
  set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_row_y)}]]
  set route [expr {max(1, int(ceil($distance / 90.0)))}]
  set net $trunk_net
  incr chain
  for {set i 1} {$i <= $route} {incr i} {
    set point [legal_point [expr {$pin_x + ($x - $pin_x) * $i / $route}] [expr {$pin_row_y + ($y - $pin_row_y) * $i / $route}]]
    set net [add_clock_buffer clock_chain_${chain}_$i $net {*}$point]
  }
  foreach member $group {
    $member disconnect
    $member connect $net
  }
  if {![[[$pin getInst] getMaster] isBlock]} {
    dict set gate_chain_ends $chain $net
  }
}
estimate_parasitics -placement
puts "clock chains: $chain, for [llength $chained] gates and [llength $sram_clocks] SRAMs"
foreach pin $sram_clocks {
  puts [format "%s clock at %.1f ps, target %.1f ps" [[$pin getInst] getName] [arrival $pin] $clk_target]
}

# The pclk port drives one buffer at its pin as well.
set pclk_net [[$block findBTerm pclk] getNet]
set pclk_loads {}
foreach iterm [$pclk_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend pclk_loads $iterm
  }
}
set pclk_root [add_clock_buffer clock_root_pclk $pclk_net $pin_x [[[lindex $pin_rows 3] getBBox] yMin]]
foreach iterm $pclk_loads {
  $iterm disconnect
  $iterm connect $pclk_root
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set pclk_target [mean_arrival [register_clocks $pclk_net]]
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  set moved [balance $pclk_net 1 $pclk_target 20 60]
  puts "balancing pass $pass: $moved branches moved"
}

# Long clock nets
# The first pass's tree had 32 nets with a load over 80 um from its driver:
# the datapath gate's sixth level up to 202 um, and pclk leaves whose
# registers lay up to 208 um apart. Their far loads saw clock slews of up to
# 176 ps and arrived late at the slow corner but not at the fast one. Such a
# net's loads are split into squares of 40 um; each square more than 30 um
# from the driver gets a chain of clock buffers from the driver to its centre,
# one every 60 um at most. The hand-built root, trunk, chain and own-tree
# nets are long by design and keep their buffers every 90 um.

set split_count 0
proc split_long_nets {root limit_um square_um step_um} {
  set split 0
  foreach net [clock_nets $root] {
    if {[regexp {^clock_(root|trunk|chain|datapath|free)} [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [pin_centre $driver] driver_x driver_y
    set loads {}
    set farthest 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [pin_centre $iterm] x y
      set distance [microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
      set farthest [expr {max($farthest, $distance)}]
      lappend loads [list $iterm $x $y]
    }
    if {$farthest <= $limit_um} continue
    set squares [dict create]
    foreach load $loads {
      lassign $load iterm x y
      dict lappend squares [list [expr {int([microns $x] / $square_um)}] [expr {int([microns $y] / $square_um)}]] $load
    }
    dict for {key members} $squares {
      set sum_x 0
      set sum_y 0
      foreach load $members {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set centre_x [expr {$sum_x / [llength $members]}]
      set centre_y [expr {$sum_y / [llength $members]}]
      set distance [microns [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]]
      if {$distance <= $square_um * 0.75} continue
      set steps [expr {max(1, int(ceil($distance / $step_um)))}]
      incr ::split_count
      set feed $net
      for {set i 1} {$i <= $steps} {incr i} {
        set feed [add_clock_buffer clock_split_${::split_count}_$i $feed \
          [expr {$driver_x + ($centre_x - $driver_x) * $i / $steps}] [expr {$driver_y + ($centre_y - $driver_y) * $i / $steps}]]
      }
      foreach load $members {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $feed
      }
    }
    incr split
  }
  return $split
}

# Leaf padding
# A leaf is a tree net whose loads are register or macro clock pins, and
# perhaps the builder's dummy loads. A leaf whose registers arrive early gets
# clock buffers in front of its driver, so that its mean arrival comes near
# the clock's 95th percentile. One pad is added per pass and the tree timed
# again, since a pad costs 16 to 30 ps depending on the wire it then drives,
# and a first trial that added several at once from a fixed estimate sent
# leaves up to 130 ps past the target. The pads are the tree's own buffer,
# so the net above sees the same load.
proc clock_nets {root} {
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq $::clock_buffer} {
        set out [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set out [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$out ne "NULL"} {
        lappend nets $out
      }
    }
  }
  return $nets
}

proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc leaves {root} {
  set found {}
  foreach net [clock_nets $root] {
    set sinks {}
    set pure 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[is_sink $iterm]} {
        lappend sinks $iterm
      } elseif {[$master getName] eq $::clock_buffer || [string match ICG* [$master getName]]} {
        set pure 0
      }
    }
    set driver [$net getFirstOutput]
    if {!$pure || ![llength $sinks] || $driver eq "NULL"} continue
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    lappend found [list $input $sinks]
  }
  return $found
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# Long nets are split before the leaves are padded.
foreach root [list $clock_net $pclk_net] {
  puts "long clock nets split under [$root getName]: [split_long_nets $root 80 40 60]"
}
estimate_parasitics -placement

# Registers on mixed nets
# Only a net whose loads are all registers or macros counts as a leaf and is
# padded. Registers on a net that also drives tree buffers or gates were
# left as they came: on the fourth pass's trial tree, four pclk registers
# (u_apb_bridge/u_core_reset_sync/data_out_reg among them) stood at 226 ps
# at SS while the padded pclk leaves began at 317 ps, 109 ps of skew against
# the 80 ps limit. Such registers now get a leaf buffer of their own, at
# their centre, and are padded with the other leaves.
set mixed_leaf_count 0
proc split_mixed_leaves {root} {
  set moved 0
  foreach net [clock_nets $root] {
    set sinks {}
    set tree 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[is_sink $iterm]} {
        lappend sinks [list $iterm {*}[pin_centre $iterm]]
      } elseif {[$master getName] eq $::clock_buffer || [string match ICG* [$master getName]]} {
        set tree 1
      }
    }
    if {!$tree || ![llength $sinks]} continue
    lassign [legal_point {*}[centre $sinks]] x y
    set leaf_net [add_clock_buffer clock_mixed_leaf_[incr ::mixed_leaf_count] $net $x $y]
    foreach item $sinks {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $leaf_net
      incr moved
    }
  }
  return $moved
}
foreach root [list $clock_net $pclk_net] {
  puts "registers on mixed nets under [$root getName] given leaf buffers: [split_mixed_leaves $root]"
}
estimate_parasitics -placement

set pad_count 0
# The SRAMs are padded to 30 ps ahead of the registers. Their views ask
# 50 ps of hold at every input, against a few ps at a register, and their
# inputs come straight from registers. The read data, 218 ps after the clock,
# gets the lead back. The lead counts in the tree's 80 ps of skew.
set sram_lead 30
#
# A pad may not carry a leaf's latest register past pad_cap: in the fourth
# pass's first tree, one pad sent a datapath leaf whose registers spread
# over 40 um from below the target to 353.7 ps, past the 350 ps insertion
# limit, while the latest unpadded leaves ended at 334 ps. Such a pad is
# taken out again once the tree is timed, and its leaf is left as it was.
set pad_cap 340
set pad_refused [dict create]
proc pad {root target margin} {
  set padded {}
  foreach leaf [leaves $root] {
    lassign $leaf input sinks
    set key [[$input getInst] getName]
    if {[dict exists $::pad_refused $key]} continue
    set wanted $target
    if {[[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
      set wanted [expr {$target - $::sram_lead}]
    }
    if {[mean_arrival $sinks] >= $wanted - $margin} continue
    lassign [[$input getInst] getLocation] x y
    set above [$input getNet]
    set name clock_pad_[incr ::pad_count]
    set net [add_clock_buffer $name $above $x $y]
    $input disconnect
    $input connect $net
    lappend padded [list $input $name $above $sinks]
  }
  return $padded
}

# Pads that overshoot come out, once the tree is timed with them.
proc unpad {padded} {
  set removed 0
  foreach entry $padded {
    lassign $entry input name above sinks
    set latest [tcl::mathfunc::max {*}[lmap sink $sinks {arrival $sink}]]
    if {$latest <= $::pad_cap} continue
    set pad [$::block findInst $name]
    set net [$::block findNet $name]
    $input disconnect
    $input connect $above
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    dict set ::pad_refused [[$input getInst] getName] 1
    incr removed
  }
  return $removed
}

# Chain pads
# The gates chained from the pin come out early, and in the fourth pass each
# of their leaves then took up to six pads of its own. By the west edge,
# where u_symbol_buffer's scale-entry gates sit near the pin, that put 1,313
# clock buffers, 1,552 hold buffers and 1,411 flops in a strip of 20 x 70 um
# (81% of it covered by cells), and the global routes of the logic there ran
# two to three times their span. A chain whose registers' mean arrival is
# more than 35 ps ahead of the target is now padded at its end, where one
# pad serves up to 12 gates and all their leaves; the leaves are padded
# after that for what is left. A chain pad that carries a register below it
# past pad_cap is taken out again, as a leaf pad is.
proc sinks_below {net} {
  set sinks {}
  foreach tree_net [clock_nets $net] {
    foreach iterm [$tree_net getITerms] {
      if {[$iterm isInputSignal] && [is_sink $iterm]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}
set chain_pads_refused [dict create]
proc pad_chains {target} {
  set padded 0
  set removed 0
  set added {}
  dict for {chain net} $::gate_chain_ends {
    if {[dict exists $::chain_pads_refused $chain]} continue
    set sinks [sinks_below $net]
    if {![llength $sinks] || [mean_arrival $sinks] >= $target - 35} continue
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set name clock_pad_[incr ::pad_count]
    set pad_net [add_clock_buffer $name $net $x $y]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $pad_net
    }
    dict set ::gate_chain_ends $chain $pad_net
    lappend added [list $chain $name $net $loads $sinks]
    incr padded
  }
  estimate_parasitics -placement
  foreach entry $added {
    lassign $entry chain name above loads sinks
    set latest [tcl::mathfunc::max {*}[lmap sink $sinks {arrival $sink}]]
    if {$latest <= $::pad_cap} continue
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $above
    }
    odb::dbInst_destroy [$::block findInst $name]
    odb::dbNet_destroy [$::block findNet $name]
    dict set ::gate_chain_ends $chain $above
    dict set ::chain_pads_refused $chain 1
    incr removed
  }
  if {$removed} {
    estimate_parasitics -placement
  }
  return [list $padded $removed]
}

foreach root [list $clock_net $pclk_net] {
  estimate_parasitics -placement
  set arrivals {}
  foreach leaf [leaves $root] {
    foreach sink [lindex $leaf 1] {
      lappend arrivals [arrival $sink]
    }
  }
  set target [percentile $arrivals 0.95]
  puts [format "leaf padding of %s: %d sinks from %.1f to %.1f ps, target %.1f ps" [$root getName] \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
  if {$root eq $clock_net} {
    for {set pass 1} {$pass <= 8} {incr pass} {
      lassign [pad_chains $target] padded removed
      puts "  chain pass $pass: $padded chains padded, $removed pads taken out past $pad_cap ps"
      if {$padded == $removed} break
    }
  }
  for {set pass 1} {$pass <= 10} {incr pass} {
    set padded [pad $root $target 10]
    estimate_parasitics -placement
    set removed [unpad $padded]
    if {$removed} {
      estimate_parasitics -placement
    }
    puts "  pass $pass: [llength $padded] leaves padded, $removed pads taken out past $pad_cap ps"
    if {[llength $padded] == $removed} break
  }
}
foreach root [list $clock_net $pclk_net] {
  set arrivals {}
  foreach leaf [leaves $root] {
    foreach sink [lindex $leaf 1] {
      lappend arrivals [arrival $sink]
    }
  }
  puts [format "after padding %s: %d sinks in leaves from %.1f to %.1f ps, 5%% at %.1f, 95%% at %.1f" [$root getName] \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [percentile $arrivals 0.05] [percentile $arrivals 0.95]]
}

# Latest sinks and their driver chains, for the clock-tree record
proc driver_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    lappend chain [format "%s(%.0f,%.0f)" [$inst getName] [microns $x] [microns $y]]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return [join [lreverse $chain] " > "]
}
foreach root [list $clock_net $pclk_net] {
  set timed {}
  foreach leaf [leaves $root] {
    set sink [lindex $leaf 1 0]
    lappend timed [list [arrival $sink] $sink]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $timed] 0 5] {
    lassign $entry time sink
    puts [format "late leaf %.1f ps: %s" $time [driver_chain $sink]]
  }
  foreach entry [lrange [lsort -real -increasing -index 0 $timed] 0 2] {
    lassign $entry time sink
    puts [format "early leaf %.1f ps: %s" $time [driver_chain $sink]]
  }
}

# Scan chains in clock order
# The chains are relinked from the latest-clocked registers to the earliest
# (see scan_restitch), and the new links are buffered for slew and load with
# the scan enable and test mode freed.
# Every scan flop must trace to a clock port. A flop cut off from the tree
# (behind a builder's clone of the feed without an input, say) is shown with
# its driver chain.
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[clock_source [$inst findITerm CLK]] eq ""} {
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    for {set depth 0} {$depth < 128 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      puts "  net [$net getName]: [llength [$net getITerms]] pins, [llength [$net getBTerms]] ports, driver [expr {$driver eq "NULL" ? "none" : "[[$driver getInst] getName] [[[$driver getInst] getMaster] getName]"}]"
      if {$driver eq "NULL"} break
      set driver_inst [$driver getInst]
      set input [$driver_inst findITerm [expr {[string match ICG* [[$driver_inst getMaster] getName]] ? "CLK" : "A"}]]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    error "[$inst getName] traces to no clock port"
  }
}
scan_restitch $stage_dir/scan_chains.rpt 7 15
puts [exec cat $stage_dir/scan_chains.rpt]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The tree before repair, for the clock-tree record
write_db $stage_dir/tree.odb

# Legal places for the tree and the moved gates
detailed_placement

# Constraints on the built tree
# Port paths are repaired to more hold slack than inner ones
# (port_hold_margin_before_route in flow/backend.tcl).
set ::clock_tree_built 1
set ::port_hold_margin $port_hold_margin_before_route
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_stage_report $stage_dir tree

# Timing repair
# Setup is repaired in functional mode. For hold the scan enable and test
# mode are freed, so that shift paths are repaired as well.
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Legal placement
# Mirroring follows in a session of its own (flow/cts_mirror.tcl).
detailed_placement
write_db $stage_dir/repaired.odb
