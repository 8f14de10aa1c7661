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

# The tree
# Release 1.0 balanced its branches with 1,492 BUFx12_SL pads in front of
# early leaves, which took 7.7 mW at SS, as much as the buffers that drive
# the tree. Its branches differed in level count: the ungated registers had
# 5.7 cells on the path against 7.5 behind the datapath gate, the gated
# registers' builder trees 6 to 10, and the SRAM clock pins 5 (runs/, Tenth
# pass: clock tree balanced by structure, The tree of release 1.0). This
# tree balances by structure instead:
#
# - Every register sees the same cells on its path: the root buffer at the
#   clk pin, a gate (the datapath gate, or a buffer in its place for the
#   other registers), four levels of a tree that halves its loads, a second
#   gate or a buffer in its place, and a leaf buffer sized to its load.
# - The datapath gate and the buffer in its place stand side by side, where
#   the root's wire ends, so both sides start together.
# - The other gates stand in the free side's tree in place of its
#   third-level buffers, and drive leaf buffers of their own, so their
#   registers are as deep as the ungated ones.
# - Each leaf buffer is then sized, among the SLVT buffers, so that its
#   registers' mean arrival comes nearest a common target; the SRAM clock
#   pins, which have leaf buffers of their own, are aimed 30 ps ahead.
#   Where the smallest size is still early, a BUFx2 of the same flavour
#   stands in front of the leaf, and is counted as a pad.
set tree_buffer BUFx12_ASAP7_75t_SL
set wide_buffer BUFx24_ASAP7_75t_SL
set leaf_sizes {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f} {
  lappend leaf_sizes BUFx${size}_ASAP7_75t_SL
}
set delay_cell BUFx2_ASAP7_75t_SL
# Clock-pin slew that a leaf size may give at the slow corner on the
# placement estimate, in ps. The constraints allow 60 ps at the typical
# corner once routed. A leaf read at 68.4 ps here came to 67.0 ps at TT
# after routing, since its routed wire was longer than the estimate, so the
# limit keeps 5 ps under the typical corner's bound.
set leaf_slew_limit 55
# Registers at most on one leaf buffer, and the span of one leaf, in um
set leaf_fanout 36
set leaf_span 40
# The SRAMs are clocked ahead of the registers. Their views ask 50 ps of
# hold at every input, against a few ps at a register, and their inputs
# come straight from registers. The read data, 218 ps after the clock, gets
# the lead back. The lead counts in the tree's 80 ps of skew.
set sram_lead 30

# SRAM clocks off the nets while the tree is built
set sram_clocks {}
# The macros, found once: legal_point asks for them at every buffer, and
# find_macros walks every instance of the block.
set macros [find_macros]
foreach macro $macros {
  set pin [$macro findITerm clk]
  lappend sram_clocks $pin
  $pin disconnect
}

proc add_clock_buffer {name input x y {master ""}} {
  if {$master eq ""} {
    set master $::tree_buffer
  }
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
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

proc is_register_clock {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]}]
}

proc legal_point {x y} {
  set halo [dbu 3]
  foreach macro $::macros {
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


# Loads are split at the weighted median of their wider spread. An item is
# {iterm x y weight kind}, kind reg, gate or sram.
proc median_split {items} {
  lassign [spread $items] spread_x spread_y
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $items]
  set total 0
  foreach item $sorted {
    incr total [lindex $item 3]
  }
  set sum 0
  set cut 0
  foreach item $sorted {
    if {$cut > 0 && 2 * ($sum + [lindex $item 3]) > $total + [lindex $item 3]} break
    incr sum [lindex $item 3]
    incr cut
  }
  set cut [expr {min(max($cut, 1), [llength $sorted] - 1)}]
  return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

# Nodes at most on one buffer above the leaves, and the span of a group at
# the first level above the leaves, in um
set level_fanout 8
set level_span 40

# Bottom-up tree
# The first trials halved the loads from the top, with each group's buffer
# at the middle of its group. On the free side, whose loads spread over the
# whole block, the paths zig-zagged (the egress entry gates by the east edge
# were reached through five buffers placed 40 to 80 um off their way) and
# came out 120 to 180 ps after the datapath's. The tree is built from the
# leaves up instead: the nodes of a level are cut at the median of their
# wider spread into groups of up to level_fanout that lie together, and
# each group gets a buffer at the point nearest its farthest member. A gate
# enters as a node of the level of its own tree: with leaf buffers below it,
# as a peer of the first level above the leaves; with a level of buffers
# between, of the second. Every register of a side then sees the same
# number of cells. Branches that still end early are delayed high in the
# tree (below), and each leaf is sized last.
# A node is {input pin, x, y, weight, kind}.
proc cluster {nodes size} {
  set groups [list $nodes]
  while {[tcl::mathfunc::max {*}[lmap group $groups {llength $group}]] > $size} {
    set next {}
    foreach group $groups {
      if {[llength $group] > $size} {
        lappend next {*}[median_split $group]
      } else {
        lappend next $group
      }
    }
    set groups $next
  }
  return $groups
}

set tree_buffers 0
set leaves {}
proc loose_buffer {name x y {master ""}} {
  if {$master eq ""} {
    set master $::tree_buffer
  }
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr ::tree_buffers
  return $buffer
}

# Leaf buffers of registers (parts of at most leaf_span um and leaf_fanout
# registers) and of SRAM clock pins (one each, beside the pin, outside the
# macro's halo), driven by driver_net, or left without a driver when it is
# empty. Returns the leaf nodes.
proc make_leaves {name items driver_net} {
  set registers {}
  set made {}
  set part 0
  foreach item $items {
    if {[lindex $item 4] eq "sram"} {
      set pin [lindex $item 0]
      set box [$pin getBBox]
      lassign [pin_centre $pin] x y
      set x [expr {$x + ([$box xMin] <= [[[$pin getInst] getBBox] xMin] ? -[dbu 3] : [dbu 3])}]
      set buffer [loose_buffer ${name}_sram$part $x $y]
      $pin connect [[$buffer findITerm Y] getNet]
      lappend ::leaves [list ${name}_sram$part sram]
      lappend made [list [$buffer findITerm A] $x $y 1 sram]
      incr part
    } else {
      lappend registers $item
    }
  }
  # Groups of at most leaf_fanout registers that lie together, each cut
  # further where it spans more than leaf_span (two channels, say). Cutting
  # the whole set at its gaps first made 1,588 leaves of a few registers
  # each, against 869 this way.
  set todo {}
  if {[llength $registers]} {
    foreach group [cluster $registers $::leaf_fanout] {
      lappend todo {*}[compact_parts $group $::leaf_span]
    }
  }
  while {[llength $todo]} {
    set group [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    lassign [legal_point {*}[centre $group]] x y
    set buffer [loose_buffer ${name}_$part $x $y]
    set net [[$buffer findITerm Y] getNet]
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend ::leaves [list ${name}_$part reg]
    lappend made [list [$buffer findITerm A] $x $y 1 node]
    incr part
  }
  if {$driver_net ne ""} {
    foreach node $made {
      [lindex $node 0] connect $driver_net
    }
  }
  return $made
}

# Levels above the leaves: entering is a dict of nodes by the level they
# stand at. Returns the top node.
proc build_up {name leaf_nodes entering {stop 1}} {
  set current $leaf_nodes
  set top_entry [expr {[dict size $entering] ? [tcl::mathfunc::max {*}[dict keys $entering]] : 0}]
  for {set level 1} {1} {incr level} {
    if {[llength $current] > 1 || $level <= $top_entry} {
      set parents {}
      set index 0
      if {[llength $current]} {
        # A group is also cut at its widest gaps until it spans at most
        # level_span um, doubled at each level: in the first whole tree
        # stage a level-2 group of eight spread over 136 um, and its BUFx24
        # took 107 ps to reach the far end.
        set groups {}
        foreach group [cluster $current $::level_fanout] {
          lappend groups {*}[compact_parts $group [expr {$::level_span * (1 << ($level - 1))}]]
        }
        foreach group $groups {
          lassign [legal_point {*}[minimax_centre $group]] x y
          # A buffer whose loads lie far apart drives their wire with a
          # BUFx24: in the third trial a BUFx12 at the top of the free
          # side drove eight branches of about 100 um each and took 117 ps.
          set reach 0
          foreach node $group {
            set reach [expr {max($reach, abs([lindex $node 1] - $x) + abs([lindex $node 2] - $y))}]
          }
          set buffer [loose_buffer ${name}_l${level}_$index $x $y [expr {[microns $reach] > 50 ? $::wide_buffer : ""}]]
          set net [[$buffer findITerm Y] getNet]
          foreach node $group {
            [lindex $node 0] connect $net
          }
          lappend parents [list [$buffer findITerm A] $x $y 1 node]
          incr index
        }
      }
      set current $parents
    }
    if {[dict exists $entering $level]} {
      lappend current {*}[dict get $entering $level]
    }
    if {[llength $current] <= $stop && $level >= $top_entry} {
      puts "$name: $level levels above the leaves, [llength $current] at the top"
      return $current
    }
  }
}

# Loads of the clk net
set clock_net [$block findNet clk]
set datapath_gate [$block findInst u_datapath_gate/u_icg]
set gates {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {$inst eq $datapath_gate} continue
  if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend gates $inst
  } elseif {![is_register_clock $iterm]} {
    error "clk drives [$inst getName]/[[$iterm getMTerm] getName], neither a register nor a gate"
  }
}

# Gates: each drives leaf buffers of its own, even where it could drive its
# registers alone, so that its registers sit as deep as the others. A gate
# whose leaves are more than four or span more than 80 um drives them
# through a level of buffers, each for up to four leaves at their centre:
# an ICGx2 that drove the eight leaves of a delay-line staging gate over
# 60 um itself took 90 ps, and its leaves 100 ps more. Each gate stands at
# the centre of what it drives.
set gate_registers 0
set entering [dict create]
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![is_register_clock $iterm]} {
      error "gate [$gate getName] drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], not a register"
    }
    lappend items [list $iterm {*}[pin_centre $iterm] 1 reg]
  }
  if {![llength $items]} {
    error "gate [$gate getName] drives no register"
  }
  incr gate_registers [llength $items]
  set prefix clock_gate_[llength $::leaves]
  set placed [make_leaves $prefix $items $net]
  lassign [spread $placed] spread_x spread_y
  set depth 1
  if {[llength $placed] > 4 || [microns [expr {$spread_x + $spread_y}]] > 80} {
    set depth 2
    set mids {}
    set index 0
    foreach group [cluster $placed 4] {
      lassign [legal_point {*}[minimax_centre $group]] x y
      set buffer [loose_buffer ${prefix}_mid$index $x $y]
      [$buffer findITerm A] connect $net
      foreach node $group {
        set iterm [lindex $node 0]
        $iterm disconnect
        $iterm connect [[$buffer findITerm Y] getNet]
      }
      lappend mids [list [$buffer findITerm A] $x $y 1 node]
      incr index
    }
    set placed $mids
  }
  lassign [legal_point {*}[minimax_centre $placed]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  dict lappend entering $depth [list [$gate findITerm CLK] $x $y 1 gate]
}
puts "gates: [llength $gates] with $gate_registers registers; by levels below them: [dict map {depth nodes} $entering {llength $nodes}]"

# Ungated registers and the SRAM clock pins
set free_items {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
    lappend free_items [list $iterm {*}[pin_centre $iterm] 1 reg]
  }
}
foreach pin $sram_clocks {
  lappend free_items [list $pin {*}[pin_centre $pin] 1 sram]
}
set datapath_net [[$datapath_gate findITerm GCLK] getNet]
set datapath_items {}
foreach iterm [$datapath_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {![is_register_clock $iterm]} {
    error "the datapath gate drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], not a register"
  }
  lappend datapath_items [list $iterm {*}[pin_centre $iterm] 1 reg]
}
puts "clk: [llength $datapath_items] registers behind the datapath gate, [llength $free_items] ungated registers and SRAMs"

# Root at the clk pin
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set pin_rows {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMin] <= [[$block getCoreArea] xMin] + [dbu 10] && abs([$row_box yMin] - $pin_y) < [dbu 2]} {
    lappend pin_rows $row
  }
}
set pin_x [expr {[[[lindex $pin_rows 0] getBBox] xMin] + [dbu 6]}]
set pin_row_y [[[lindex $pin_rows 2] getBBox] yMin]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}
set root_net [add_clock_buffer clock_root $clock_net $pin_x $pin_row_y $wide_buffer]

# The datapath side: its tree from the leaves up, and the gate at its top.
# The free side's top level, up to level_fanout buffers, hangs on the
# root's net beside the gate; the gate's delay is made up below (Delay
# where a whole branch is early). A head buffer sized to match the gate, as
# in the third to fifth trials, only made the free side, whose wires are
# longer, later still, and a single top buffer 62 um from the pin, in the
# eighth, sent the north-west gates through a 144 um hop that took 114 ps.
set top [lindex [build_up clock_datapath [make_leaves clock_datapath $datapath_items ""] {}] 0]
lassign $top top_pin head_x head_y
$top_pin connect $datapath_net
$datapath_gate setLocation $head_x $head_y
$datapath_gate setPlacementStatus PLACED
[$datapath_gate findITerm CLK] connect $root_net

# The free side: the ungated registers' and SRAMs' leaves, and the gates,
# from the leaves up, with a head in place of the gate.
# The SRAM clock pins are aimed 30 ps ahead of the registers, for the 50 ps
# of hold that the macros ask at every input. With their leaves at the
# level of the registers' leaves, sizing alone could not bring them ahead
# (first whole tree stage: SRAM clocks within 20 ps of the registers'
# median, and 693 SRAM inputs missing hold by up to 59.6 ps before repair,
# against 384 by 22.6 ps in release 1.0), so their leaves enter a level
# higher, and the branch delays bring them back to the lead.
set free_leaves {}
foreach node [make_leaves clock_free $free_items ""] {
  if {[lindex $node 4] eq "sram"} {
    dict lappend entering 1 $node
  } else {
    lappend free_leaves $node
  }
}
foreach node [build_up clock_free $free_leaves $entering $level_fanout] {
  [lindex $node 0] connect $root_net
}
puts "clk tree: $tree_buffers buffers, [llength $leaves] leaves"

# pclk: its own root at the pin and a tree of the same kind
set pclk_net [[$block findBTerm pclk] getNet]
set pclk_items {}
foreach iterm [$pclk_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {![is_register_clock $iterm]} {
    error "pclk drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], not a register"
  }
  lappend pclk_items [list $iterm {*}[pin_centre $iterm] 1 reg]
  $iterm disconnect
}
set clk_leaves $leaves
set leaves {}
set pclk_root [add_clock_buffer clock_root_pclk $pclk_net $pin_x [[[lindex $pin_rows 3] getBBox] yMin]]
set top [lindex [build_up clock_pclk [make_leaves clock_pclk $pclk_items ""] {}] 0]
[lindex $top 0] connect $pclk_root
set pclk_leaves $leaves
puts "pclk: [llength $pclk_items] registers, [llength $pclk_leaves] leaves"

# Legal places before the tree is timed
# The tree's cells stand where the build put them, many on one point. The
# first whole tree stage balanced them there and then legalized them with
# the stage's repair: the tree's skew at SS grew from 40.7 ps to 83.0 ps,
# and its latest registers from 304.0 to 328.1 ps (the tree before the
# legalization, tree.odb, measured 241.5 to 304.0 ps). The cells are
# legalized first, and the branches balanced on their legal places.
detailed_placement

set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement

# Leaf sizing
proc arrival {iterm} {
  return [get_property [get_pins [$iterm getName /]] arrival_max_rise]
}
proc slew {iterm} {
  return [get_property [get_pins [$iterm getName /]] slew_max]
}
proc leaf_sinks {name} {
  set sinks {}
  foreach iterm [[$::block findNet $name] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc leaf_figures {name} {
  set sinks [leaf_sinks $name]
  set sum 0.0
  set worst 0.0
  foreach sink $sinks {
    set sum [expr {$sum + [arrival $sink]}]
    set worst [expr {max($worst, [slew $sink])}]
  }
  return [list [expr {$sum / [llength $sinks]}] $worst]
}
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
# The target stands near the late end of the leaves as built, so that most
# leaves reach it with a smaller buffer.
set target_fraction 0.5

# Sizes are swapped in the database, which keeps the estimated parasitics
# of the nets (replace_cell drops them, and the arrivals then come without
# the wire).
proc swap_master {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# Driver chains, for the clock-tree record
proc driver_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    lappend chain [format "%s(%.0f,%.0f)%.0f" [$inst getName] [microns $x] [microns $y] [arrival $driver]]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return [join [lreverse $chain] " > "]
}
proc show_leaves {leaves count} {
  set timed {}
  foreach leaf $leaves {
    lassign $leaf name kind
    lappend timed [list [lindex [leaf_figures $name] 0] [lindex [leaf_sinks $name] 0]]
  }
  set timed [lsort -real -index 0 $timed]
  foreach entry [concat [lrange $timed end-[expr {$count - 1}] end] [lrange $timed 0 [expr {$count / 2}]]] {
    lassign $entry time sink
    puts [format "  leaf %.1f ps: %s" $time [driver_chain $sink]]
  }
}


# Leaf sizes are tried all leaves at once: every leaf takes one size, the
# tree is timed, and each leaf's mean and worst clock-pin slew are noted; a
# leaf then takes the size whose mean came nearest its target within the
# slew limit, a smaller size within 2 ps of the best winning. A leaf's
# parent sees its siblings' input pins at the tried size, not at their own,
# so later passes try again around each leaf's choice: the first pass tries
# every size, the second the two on either side, the third one.
# Both clocks' leaves are sized in the same passes, each clock toward its
# own target, since every try times the whole block.
proc size_leaves {clocks {passes {1 -1 2 2 3 1}}} {
  set leaves {}
  set targets [dict create]
  foreach {clock clock_leaves} $clocks {
    set means [register_means $clock_leaves]
    set target [percentile $means $::target_fraction]
    puts [format "%s leaves: %d, register means from %.1f to %.1f ps, target %.1f ps" $clock [llength $clock_leaves] \
            [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target]
    foreach leaf $clock_leaves {
      dict set targets [lindex $leaf 0] $target
    }
    lappend leaves {*}$clock_leaves
  }
  set count [llength $::leaf_sizes]
  set chosen [dict create]
  foreach leaf $leaves {
    dict set chosen [lindex $leaf 0] [lsearch $::leaf_sizes [[[$::block findInst [lindex $leaf 0]] getMaster] getName]]
  }
  foreach {pass reach} $passes {
    set started [clock seconds]
    set offsets {}
    if {$reach < 0} {
      for {set i 0} {$i < $count} {incr i} {
        lappend offsets $i
      }
    } else {
      for {set i -$reach} {$i <= $reach} {incr i} {
        lappend offsets $i
      }
    }
    set tried [dict create]
    foreach offset $offsets {
      set masters [dict create]
      foreach leaf $leaves {
        set name [lindex $leaf 0]
        set index [expr {$reach < 0 ? $offset : [dict get $chosen $name] + $offset}]
        if {$index < 0 || $index >= $count} continue
        dict set masters $name $index
        swap_master [$::block findInst $name] [lindex $::leaf_sizes $index]
      }
      # A swap leaves the arrivals below the swapped cell as they were until
      # the parasitics are estimated again (the first trials read leaves 30
      # ps early after the free side's head was resized).
      estimate_parasitics -placement
      dict for {name index} $masters {
        dict lappend tried $name [list $index {*}[leaf_figures $name]]
      }
    }
    set sizes [dict create]
    set early 0
    foreach leaf $leaves {
      lassign $leaf name kind
      set target [dict get $targets $name]
      set wanted [expr {$kind eq "sram" ? $target - $::sram_lead : $target}]
      set results {}
      foreach entry [dict get $tried $name] {
        lassign $entry index mean worst
        if {$worst <= $::leaf_slew_limit} {
          lappend results [list $index [expr {abs($mean - $wanted)}] $mean]
        }
      }
      if {![llength $results]} {
        set best [list [expr {$count - 1}] 0 0]
      } else {
        set best [lindex [lsort -real -index 1 $results] 0]
        foreach result [lsort -integer -index 0 $results] {
          if {[lindex $result 1] <= [lindex $best 1] + 2} {
            set best $result
            break
          }
        }
      }
      dict set chosen $name [lindex $best 0]
      swap_master [$::block findInst $name] [lindex $::leaf_sizes [lindex $best 0]]
      dict incr sizes [lindex $::leaf_sizes [lindex $best 0]]
      # Still early by more than a small cell's delay: a BUFx2 in front
      if {$pass < 3 && [llength $results] && [lindex $best 2] < $wanted - 12} {
        set inst [$::block findInst $name]
        set input [$inst findITerm A]
        set above [$input getNet]
        lassign [$inst getLocation] x y
        set pad [add_clock_buffer clock_delay_[incr ::pad_count] $above $x $y $::delay_cell]
        $input disconnect
        $input connect $pad
        incr early
      }
    }
    estimate_parasitics -placement
    set means {}
    foreach leaf $leaves {
      lassign $leaf name kind
      if {$kind eq "reg"} {
        lappend means [lindex [leaf_figures $name] 0]
      }
    }
    puts [format "  pass %d (%d s): sizes %s; %d delay cells added; register leaf means from %.1f to %.1f ps" \
            $pass [expr {[clock seconds] - $started}] \
            [join [lmap {master number} $sizes {format "%s %d" [regsub {_ASAP7_75t_SL} $master ""] $number}] ", "] \
            $early [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  }
}
puts "clk leaves as built:"
show_leaves $clk_leaves 6
proc side_figures {leaves} {
  set sides [dict create]
  foreach leaf $leaves {
    lassign $leaf name kind
    set chain [driver_chain [lindex [leaf_sinks $name] 0]]
    set side [expr {$kind eq "sram" ? "sram" : [string match *u_datapath_gate* $chain] ? "datapath" : [regexp {u_icg} $chain] ? "gated" : "ungated"}]
    dict lappend sides $side [lindex [leaf_figures $name] 0]
  }
  dict for {side means} $sides {
    puts [format "  %-9s %4d leaves: %.1f, 10%% %.1f, 50%% %.1f, 90%% %.1f, %.1f ps" $side [llength $means] \
            [percentile $means 0] [percentile $means 0.1] [percentile $means 0.5] [percentile $means 0.9] [percentile $means 1]]
  }
}
side_figures $clk_leaves

# Delay where a whole branch is early
# The branches of the tree end at different times, since their wires and
# loads differ. Walking down from the root, a branch whose latest register
# comes more than a delay cell's delay before the target gets delay cells
# in front of it, as high in the tree as it can, so that one cell serves
# every leaf below: the first such pass on the trial tree put two in front
# of the datapath gate for its 9,193 registers. The delay cell is a BUFx2 of
# the tree's own flavour, which drives one input; it costs about a fifth of
# a BUFx12 pad's power and gives about 20 ps at the slow corner. SRAM
# branches aim at the target less the SRAM lead.
set delay_step 20
set delay_refused [dict create]
proc sinks_below {iterm} {
  set inst [$iterm getInst]
  set out [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
  set sinks {}
  set nets [list [$out getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set load_inst [$load getInst]
      set master [$load_inst getMaster]
      if {[$master isBlock] || [is_register_clock $load]} {
        lappend sinks $load
      } elseif {[string match ICG* [$master getName]]} {
        lappend nets [[$load_inst findITerm GCLK] getNet]
      } else {
        lappend nets [[$load_inst findITerm Y] getNet]
      }
    }
  }
  return $sinks
}
proc delay_branches {root_net target} {
  set added 0
  set ::inserted {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [is_register_clock $load]} continue
      if {[dict exists $::delay_refused [$inst getName]]} {
        lappend nets [[$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]] getNet]
        continue
      }
      set latest -1e9
      foreach sink [sinks_below $load] {
        set lead [expr {[[[$sink getInst] getMaster] isBlock] ? $::sram_lead : 0}]
        set latest [expr {max($latest, [arrival $sink] + $lead)}]
      }
      # One cell a pass: a chain of BUFx2 gives more than 20 ps a cell, and
      # five at once in front of the datapath gate overshot by 100 ps.
      set cells [expr {min(1, int(($target - $latest) / $::delay_step))}]
      if {$cells >= 1} {
        lassign [$inst getLocation] x y
        for {set i 0} {$i < $cells} {incr i} {
          set above [$load getNet]
          set pad [add_clock_buffer clock_delay_[incr ::pad_count] $above $x $y $::delay_cell]
          $load disconnect
          $load connect $pad
          lappend ::inserted [list $load clock_delay_$::pad_count $above]
        }
        incr added $cells
      } else {
        lappend nets [[$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]] getNet]
      }
    }
  }
  return $added
}
set pad_count 0
proc register_means {leaves} {
  set means {}
  foreach leaf $leaves {
    lassign $leaf name kind
    if {$kind eq "reg"} {
      lappend means [lindex [leaf_figures $name] 0]
    }
  }
  return $means
}
foreach {clock leaves root} [list clk $clk_leaves $root_net pclk $pclk_leaves $pclk_root] {
  set target [percentile [register_means $leaves] 0.95]
  set refused_cells 0
  for {set pass 1} {$pass <= 8} {incr pass} {
    set added [delay_branches $root $target]
    estimate_parasitics -placement
    # A cell that carried its branch past the target comes out again, and
    # its branch is left as it was: a BUFx2 in front of a BUFx24 or a gate
    # gave up to 50 ps in the sixth trial, and the passes overshot by 60 ps.
    set undone 0
    foreach entry $::inserted {
      lassign $entry load name above
      set latest -1e9
      foreach sink [sinks_below $load] {
        set lead [expr {[[[$sink getInst] getMaster] isBlock] ? $::sram_lead : 0}]
        set latest [expr {max($latest, [arrival $sink] + $lead)}]
      }
      if {$latest <= $target + 5} continue
      $load disconnect
      $load connect $above
      odb::dbInst_destroy [$::block findInst $name]
      odb::dbNet_destroy [$::block findNet $name]
      dict set ::delay_refused [[$load getInst] getName] 1
      incr undone
    }
    if {$undone} {
      estimate_parasitics -placement
    }
    incr added -$undone
    incr refused_cells $undone
    set means [register_means $leaves]
    puts [format "%s branch delays, pass %d: %d delay cells kept, %d taken out, toward %.1f ps; register leaf means from %.1f to %.1f ps" \
            $clock $pass $added $undone $target [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
    if {!$added && !$undone} break
  }
  # Then every delay cell of the clock whose branch ends past the target
  # comes out, sweep by sweep, until none is left: in the tenth trial
  # branches that the passes had left in time ended up to 20 ps past it
  # after later passes.
  for {set sweep 1} {$sweep <= 12} {incr sweep} {
    set removed 0
    foreach inst [$::block getInsts] {
      set name [$inst getName]
      if {![string match clock_delay_* $name] || [clock_source [$inst findITerm A]] ne $clock} continue
      set latest -1e9
      foreach sink [sinks_below [$inst findITerm A]] {
        set lead [expr {[[[$sink getInst] getMaster] isBlock] ? $::sram_lead : 0}]
        set latest [expr {max($latest, [arrival $sink] + $lead)}]
      }
      if {$latest <= $target + 5} continue
      set above [[$inst findITerm A] getNet]
      set below [[$inst findITerm Y] getNet]
      set loads [lmap iterm [$below getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      foreach load $loads {
        $load disconnect
        $load connect $above
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $below
      incr removed
    }
    estimate_parasitics -placement
    set means [register_means $leaves]
    puts [format "%s delay cells past the target, sweep %d: %d taken out; register leaf means from %.1f to %.1f ps" \
            $clock $sweep $removed [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
    if {!$removed} break
  }
}
side_figures $clk_leaves
size_leaves [list clk $clk_leaves pclk $pclk_leaves]

# The delay cells and the resized leaves are legalized, and the leaves are
# sized once more on their legal places (one size either way, no new delay
# cell), and legalized again.
detailed_placement
estimate_parasitics -placement
size_leaves [list clk $clk_leaves pclk $pclk_leaves] {3 1}
detailed_placement
estimate_parasitics -placement
# The tree's cells then stay where they are (FIRM) while the stage's repair
# places its buffers around them: the repair's legalization moved them in
# the first whole tree stage, and the latest registers came 24 ps later.
foreach inst [$block getInsts] {
  if {[is_tree_cell [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Extremes of each clock at the slow corner, without derates
proc clock_extremes {leaves} {
  set arrivals {}
  foreach leaf $leaves {
    foreach sink [leaf_sinks [lindex $leaf 0]] {
      if {[[[$sink getInst] getMaster] isBlock]} continue
      lappend arrivals [arrival $sink]
    }
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
foreach {clock leaves} [list clk $clk_leaves pclk $pclk_leaves] {
  lassign [clock_extremes $leaves] early late
  puts [format "%s registers (estimate, slow corner): %.1f to %.1f ps, skew %.1f ps; %d delay cells" $clock $early $late [expr {$late - $early}] $pad_count]
}
foreach pin $sram_clocks {
  puts [format "%s clock at %.1f ps" [[$pin getInst] getName] [arrival $pin]]
}
puts "clk leaves as sized:"
show_leaves $clk_leaves 6

# Trials of the tree alone: CTS_TREE_ONLY=1 stops here, with the built and
# sized tree in tree_trial.odb (runs/, Tenth pass, Trials).
if {[info exists ::env(CTS_TREE_ONLY)] && $::env(CTS_TREE_ONLY)} {
  write_db $stage_dir/tree_trial.odb
  exit
}

# Scan chains in clock-tree order
# The chains are relinked in one walk of each clock's tree (see
# scan_restitch), and the new links are buffered for slew and load with the
# scan enable and test mode freed.
# Every scan flop must trace to a clock port. A flop cut off from the tree
# (behind a builder's clone of the feed without an input, say) is shown with
# its driver chain.
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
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
scan_restitch $stage_dir/scan_chains.rpt 7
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

# The tree as the stage leaves it, without derates, for the log
unset_timing_derate
estimate_parasitics -placement
foreach {clock leaves} [list clk $clk_leaves pclk $pclk_leaves] {
  lassign [clock_extremes $leaves] early late
  puts [format "%s registers after the stage's repair (estimate, slow corner): %.1f to %.1f ps, skew %.1f ps" $clock $early $late [expr {$late - $early}]]
}
foreach pin $sram_clocks {
  puts [format "%s clock after the stage's repair at %.1f ps" [[$pin getInst] getName] [arrival $pin]]
}
write_db $stage_dir/repaired.odb
