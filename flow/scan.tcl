# Scan insertion by odb: flop swap after linking, stitching after global placement

proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} continue
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  return $swapped
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# A first synchronizer stage has a D cone that starts, within a few gates, at
# a reset port or at a register of the other clock. Buffers and inverters
# count as no gate, since repair builds trees of them on the resets. Held data
# captured across the clocks matches too, which only keeps it off a chain's end.
proc is_first_stage {flop domain {depth 4}} {
  set nets [list [[$flop findITerm D] getNet]]
  set level 0
  for {set step 0} {$step < 64 && $level <= $depth && [llength $nets]} {incr step} {
    set following {}
    set gates 0
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {rst_n presetn}} {
          return 1
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master]} {
        if {[clock_source [$inst findITerm CLK]] ne $domain} {
          return 1
        }
        continue
      }
      if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set gates 1
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend following [$iterm getNet]
        }
      }
    }
    incr level $gates
    set nets $following
  }
  return 0
}

proc output_net {flop name} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc link_chain {index flops report} {
  set block [ord::get_db_block]
  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous $scan_in
  set position 0
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [output_net $flop "scan_chain${index}_$position"]
    incr position
  }

  # The RTL ties scan_out low, so the port leaves its tie net for the last flop.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts $report "chain $index flops [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
}

# A chain must not end on a first synchronizer stage, so the last flop that
# is none moves to the end.
proc settle_end {flops domain} {
  for {set i [expr {[llength $flops] - 1}]} {$i >= 0} {incr i -1} {
    if {![is_first_stage [lindex $flops $i] $domain]} {
      set last [lindex $flops $i]
      return [concat [lreplace $flops $i $i] [list $last]]
    }
  }
  error "scan: every flop of a chain is a first synchronizer stage"
}

proc scan_stitch {report_file core_chains} {
  set block [ord::get_db_block]
  set core_flops {}
  set apb_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_source [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    switch $domain {
      clk { lappend core_flops [list $inst $x $y] }
      pclk { lappend apb_flops [list $inst $x $y] }
      default { error "scan: no clock port found behind [$inst getName]" }
    }
  }
  set report [open $report_file w]
  puts $report "core flops [llength $core_flops] apb flops [llength $apb_flops]"

  # Core chains: bands of equal count from south to north, each a loop that
  # runs east along its upper half and back west along its lower half, so both
  # ends sit near the west edge where the scan ports are.
  set core_flops [lsort -integer -index 2 $core_flops]
  set total [llength $core_flops]
  set start 0
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $core_chains}]
    set band [lsort -integer -index 2 [lrange $core_flops $start [expr {$end - 1}]]]
    set half [expr {[llength $band] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 1 [lrange $band $half end]]
    set flops {}
    foreach entry [concat $upper $lower] {
      lappend flops [lindex $entry 0]
    }
    link_chain $chain [settle_end $flops clk] $report
    set start $end
  }

  # APB chain: nearest neighbour from the scan input
  lassign [[[$block findBTerm "scan_in\[$core_chains\]"] getBBox] xMin] here_x
  set here_y [[[$block findBTerm "scan_in\[$core_chains\]"] getBBox] yMin]
  set left $apb_flops
  set flops {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $here_x) + abs([lindex $entry 2] - $here_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $left $best]
    lappend flops [lindex $entry 0]
    lassign $entry inst here_x here_y
    set left [lreplace $left $best $best]
  }
  link_chain $core_chains [settle_end $flops pclk] $report
  close $report
}

# Restitching in clock-tree order, once the tree is built
# A hold check on a scan link sees the launch and capture clocks only below
# the last buffer that they share, and that is where the tree stage's wire
# estimate errs and the derates bite. Chains stitched by location or by
# estimated arrival linked registers of different top branches, and after
# routing up to 27 ps of estimate error showed on such links (release 1.1
# closed them only by ECO swaps). So the registers of each clock are taken
# in one walk of their tree: a node's own registers in nearest-neighbour
# order, then its child branches, nearest first from where the walk stands.
# Consecutive registers then share all but the last levels of their clock
# path. The clk walk is cut into the core chains of equal length.
proc clock_parents {iterm} {
  set parents {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      lappend parents "port:[[lindex [$net getBTerms] 0] getName]"
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend parents [$inst getName]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $parents
}

proc nearest_order {entries here_x here_y} {
  set left $entries
  set ordered {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $here_x) + abs([lindex $entry 2] - $here_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $left $best]
    lappend ordered $entry
    lassign $entry inst here_x here_y
    set left [lreplace $left $best $best]
  }
  return $ordered
}

# Entries are {inst x y}; the result is the registers in walk order.
proc tree_order {entries here_x here_y} {
  set children [dict create]
  set registers [dict create]
  set roots {}
  foreach entry $entries {
    set path [lreverse [clock_parents [[lindex $entry 0] findITerm CLK]]]
    if {![llength $path]} {
      error "scan: no clock path behind [[lindex $entry 0] getName]"
    }
    if {[lindex $path 0] ni $roots} {
      lappend roots [lindex $path 0]
    }
    foreach parent [lrange $path 0 end-1] child [lrange $path 1 end] {
      if {![dict exists $children $parent] || $child ni [dict get $children $parent]} {
        dict lappend children $parent $child
      }
    }
    dict lappend registers [lindex $path end] $entry
  }

  # Centres of the branches, leaves upward
  set centres [dict create]
  set pending [lreverse $roots]
  set visit {}
  while {[llength $pending]} {
    set node [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lappend visit $node
    if {[dict exists $children $node]} {
      lappend pending {*}[dict get $children $node]
    }
  }
  foreach node [lreverse $visit] {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    if {[dict exists $registers $node]} {
      foreach entry [dict get $registers $node] {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
        incr count
      }
    }
    if {[dict exists $children $node]} {
      foreach child [dict get $children $node] {
        lassign [dict get $centres $child] x y n
        set sum_x [expr {$sum_x + $x * $n}]
        set sum_y [expr {$sum_y + $y * $n}]
        incr count $n
      }
    }
    dict set centres $node [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
  }

  # The walk, with an explicit stack of {node children-left}
  set ordered {}
  set left_roots $roots
  while {[llength $left_roots]} {
    set root [nearest_node $left_roots $centres $here_x $here_y]
    set left_roots [lsearch -all -inline -not -exact $left_roots $root]
    set stack [list [list $root {} 0]]
    while {[llength $stack]} {
      lassign [lindex $stack end] node left entered
      if {!$entered} {
        if {[dict exists $registers $node]} {
          set group [nearest_order [dict get $registers $node] $here_x $here_y]
          lappend ordered {*}$group
          lassign [lindex $group end] inst here_x here_y
        }
        set left [expr {[dict exists $children $node] ? [dict get $children $node] : {}}]
        lset stack end [list $node $left 1]
      }
      if {![llength $left]} {
        set stack [lrange $stack 0 end-1]
        continue
      }
      set child [nearest_node $left $centres $here_x $here_y]
      lset stack end [list $node [lsearch -all -inline -not -exact $left $child] 1]
      lappend stack [list $child {} 0]
    }
  }
  if {[llength $ordered] != [llength $entries]} {
    error "scan: tree walk took [llength $ordered] of [llength $entries] registers"
  }
  return [lmap entry $ordered {lindex $entry 0}]
}

proc nearest_node {nodes centres here_x here_y} {
  set best ""
  set best_distance -1
  foreach node $nodes {
    lassign [dict get $centres $node] x y
    set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The net that a scan port's own buffer, if any, leaves on the core side
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    return [[$driver getInst] findITerm A]
  }
  return $bterm
}

proc relink_chain {index flops report} {
  set previous [port_net "scan_in\[$index\]"]
  set position 0
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [output_net $flop "scan_chain${index}_$position"]
    incr position
  }
  # The scan output: the input of its port buffer, or the port itself
  set end [port_net "scan_out\[$index\]"]
  if {[$end getNet] ne "NULL"} {
    $end disconnect
  }
  $end connect $previous
  puts $report "chain $index flops [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
}

# Buffers whose outputs drive nothing, repeated until none is left
proc sweep_dead_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set dead {}
    foreach inst [$block getInsts] {
      if {![is_buffer $inst]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || [$out getSigType] eq "CLOCK" || [llength [$out getBTerms]]} continue
      set loads 0
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {!$loads} {
        lappend dead $inst
      }
    }
    if {![llength $dead]} {
      return $removed
    }
    foreach inst $dead {
      set out [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
        odb::dbNet_destroy $out
      }
      incr removed
    }
  }
}

proc scan_restitch {report_file core_chains} {
  set block [ord::get_db_block]
  set core_flops {}
  set apb_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    # Spare flops (flow/spares.tcl) are on no chain.
    if {[string match spare_* [$inst getName]]} continue
    set domain [clock_source [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set entry [list $inst $x $y]
    switch $domain {
      clk { lappend core_flops $entry }
      pclk { lappend apb_flops $entry }
      default { error "scan: no clock port found behind [$inst getName]" }
    }
  }
  set report [open $report_file w]
  puts $report "core flops [llength $core_flops] apb flops [llength $apb_flops] in clock-tree order"

  set port [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
  set walk [tree_order $core_flops [$port xMin] [$port yMin]]
  set total [llength $walk]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    relink_chain $chain [settle_end [lrange $walk $first $last] clk] $report
  }

  set port [[lindex [[$block findBTerm "scan_in\[$core_chains\]"] getBPins] 0] getBBox]
  set flops [tree_order $apb_flops [$port xMin] [$port yMin]]
  relink_chain $core_chains [settle_end $flops pclk] $report
  puts $report "dead buffers removed [sweep_dead_buffers]"
  close $report
}
