# Spare-cell islands for metal-only changes
#
# Islands stand on a square grid of spare_pitch over the rows, off the macros
# and their halos (the rows are cut there), and more are added where a row
# site would lie farther than spare_reach from every island's centre. Each
# island holds the kinds of spare_kinds, all in LVT: a metal-only change
# cannot swap a flavour later, and a patch gate sits in a path of the 941 ps
# clock with wires of up to twice the reach, so the spares take the fastest
# flavour that the logic is mapped to (SLVT is held to a share of the cells).
# The gates' inputs are tied low by a tie cell of the island, and the flops'
# D, SI, SE and clock by another, so that no spare is a clock sink; every
# output is left open. The island's own TIEHI and TIELO are spares as well,
# for a revision bit of the other kind (rtl/fhgw_tie.sv).
#
# Names: spare_<island>_<kind>_<n>, with the input ties spare_<island>_tie_gates
# and spare_<island>_tie_flops driving the nets spare_<island>_gates_low and
# spare_<island>_flops_low (a net may not share an instance's name in the
# netlist view). Islands are
# numbered i000 upward: the grid, south to north and west to east, then the
# closer ones over the register file, then those added for reach.

set spare_pitch 30.0
set spare_reach 25.0
set spare_dense_pitch 12.0
set spare_dense_pattern u_regs/*
# kind {master count}
set spare_kinds {
  nand2 {NAND2x1_ASAP7_75t_L 2}
  nor2 {NOR2x1_ASAP7_75t_L 2}
  inv {INVx1_ASAP7_75t_L 2}
  and2 {AND2x2_ASAP7_75t_L 1}
  or2 {OR2x2_ASAP7_75t_L 1}
  ao21 {AO21x1_ASAP7_75t_L 1}
  oa21 {OA21x2_ASAP7_75t_L 1}
  ao22 {AO22x1_ASAP7_75t_L 1}
  xor2 {XOR2x1_ASAP7_75t_L 1}
  buf {BUFx2_ASAP7_75t_L 1}
  dff {SDFHx1_ASAP7_75t_L 2}
  tiehi {TIEHIx1_ASAP7_75t_L 1}
  tielo {TIELOx1_ASAP7_75t_L 1}
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# Row segments as {x0 y0 x1 y1} in microns
proc spare_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  return $rows
}

# An island's footprint, 3 um wide and 1.5 um tall about its centre, lies
# on rows everywhere.
proc spare_fits {rows x y} {
  foreach dy {-0.7 -0.4 -0.1 0.1 0.4 0.7} {
    set probe_y [expr {$y + $dy}]
    set covered 0
    foreach row $rows {
      lassign $row x0 y0 x1 y1
      if {$probe_y >= $y0 && $probe_y < $y1 && $x - 1.5 >= $x0 && $x + 1.5 <= $x1} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

# The fitting place nearest to (x, y), searched in rings of 1 um up to limit
proc spare_nearest_fit {rows x y limit} {
  if {[spare_fits $rows $x $y]} {
    return [list $x $y]
  }
  for {set ring 1} {$ring <= $limit} {incr ring} {
    set best {}
    set best_distance -1
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
        set px [expr {$x + $dx}]
        set py [expr {$y + $dy}]
        if {[spare_fits $rows $px $py]} {
          set distance [expr {hypot($dx, $dy)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best [list $px $py]
            set best_distance $distance
          }
        }
      }
    }
    if {[llength $best]} {
      return $best
    }
  }
  return {}
}

# Row sites sampled every 2 um along every fourth row, and the ends of each
# row segment
proc spare_samples {rows} {
  set samples {}
  set index 0
  foreach row [lsort -real -index 1 $rows] {
    lassign $row x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2.0}]
    if {$index % 4 == 0} {
      for {set x $x0} {$x < $x1} {set x [expr {$x + 2.0}]} {
        lappend samples [list $x $y]
      }
    }
    lappend samples [list $x0 $y] [list $x1 $y]
    incr index
  }
  return $samples
}

proc spare_farthest {samples islands reach} {
  set worst {}
  set worst_distance 0.0
  set uncovered 0
  foreach sample $samples {
    lassign $sample sx sy
    set nearest -1
    foreach island $islands {
      lassign $island ix iy
      set distance [expr {hypot($sx - $ix, $sy - $iy)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $reach} {
      incr uncovered
    }
    if {$nearest > $worst_distance} {
      set worst_distance $nearest
      set worst $sample
    }
  }
  return [list $worst $worst_distance $uncovered]
}

proc spare_islands {report_file} {
  global spare_pitch spare_reach spare_kinds
  set db [ord::get_db]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x_low [microns [$core xMin]]
  set y_low [microns [$core yMin]]
  set x_high [microns [$core xMax]]
  set y_high [microns [$core yMax]]
  set rows [spare_rows]

  # Grid points, each moved to the nearest fitting place within a third of
  # the pitch, or dropped
  set islands {}
  set dropped 0
  for {set y [expr {$y_low + $spare_pitch / 2.0}]} {$y < $y_high} {set y [expr {$y + $spare_pitch}]} {
    for {set x [expr {$x_low + $spare_pitch / 2.0}]} {$x < $x_high} {set x [expr {$x + $spare_pitch}]} {
      set place [spare_nearest_fit $rows $x $y [expr {int($spare_pitch / 3.0)}]]
      if {[llength $place]} {
        lappend islands $place
      } else {
        incr dropped
      }
    }
  }
  set grid_count [llength $islands]

  # Closer islands over the register file, whose STATUS and counter flops
  # are the likeliest to take a patch: a pitch of spare_dense_pitch over the
  # box of its flops, 5 um clear of the grid islands
  global spare_dense_pitch spare_dense_pattern
  set box {}
  foreach inst [$block getInsts] {
    if {![string match $spare_dense_pattern [$inst getName]]} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] lx ly
    set lx [microns $lx]
    set ly [microns $ly]
    if {![llength $box]} {
      set box [list $lx $ly $lx $ly]
    }
    lassign $box bx0 by0 bx1 by1
    set box [list [expr {min($bx0, $lx)}] [expr {min($by0, $ly)}] [expr {max($bx1, $lx)}] [expr {max($by1, $ly)}]]
  }
  if {![llength $box]} {
    error "spares: no flop matches $spare_dense_pattern"
  }
  lassign $box bx0 by0 bx1 by1
  set dense 0
  for {set y $by0} {$y <= $by1 + $spare_dense_pitch / 2.0} {set y [expr {$y + $spare_dense_pitch}]} {
    for {set x $bx0} {$x <= $bx1 + $spare_dense_pitch / 2.0} {set x [expr {$x + $spare_dense_pitch}]} {
      set clear 1
      foreach island $islands {
        if {hypot([lindex $island 0] - $x, [lindex $island 1] - $y) < 5.0} {
          set clear 0
          break
        }
      }
      if {!$clear} continue
      set place [spare_nearest_fit $rows $x $y 3]
      if {[llength $place]} {
        lappend islands $place
        incr dense
      }
    }
  }

  # Islands added where row sites are out of reach, worst first
  set samples [spare_samples $rows]
  set added 0
  while 1 {
    lassign [spare_farthest $samples $islands $spare_reach] worst worst_distance uncovered
    if {$worst_distance <= $spare_reach} break
    lassign $worst wx wy
    set place [spare_nearest_fit $rows $wx $wy 10]
    if {![llength $place]} {
      error "spares: no fitting place within 10 um of the row site at $wx $wy"
    }
    lappend islands $place
    incr added
    if {$added > 200} {
      error "spares: more than 200 islands added and still $uncovered samples out of reach"
    }
  }

  # Cells: each island's cells in a block of four rows about its centre
  set site_width 0.054
  set row_height 0.27
  set report [open $report_file w]
  puts $report [format "spare islands %d (grid %d, register file %d, added for reach %d, grid points dropped %d), pitch %.1f um, reach %.1f um, worst row site %.1f um from an island" \
    [llength $islands] $grid_count $dense $added $dropped $spare_pitch $spare_reach $worst_distance]
  set count 0
  set area 0.0
  set index 0
  foreach island $islands {
    lassign $island cx cy
    set name [format "spare_i%03d" $index]
    set cells {}
    dict for {kind entry} $spare_kinds {
      lassign $entry master_name number
      for {set n 0} {$n < $number} {incr n} {
        lappend cells [list ${name}_${kind}_$n $master_name $kind]
      }
    }
    lappend cells [list ${name}_tie_gates TIELOx1_ASAP7_75t_L tie_gates]
    lappend cells [list ${name}_tie_flops TIELOx1_ASAP7_75t_L tie_flops]
    set tie_nets {}
    dict set tie_nets tie_gates [odb::dbNet_create $block ${name}_gates_low]
    dict set tie_nets tie_flops [odb::dbNet_create $block ${name}_flops_low]
    set slot 0
    set row_x [dict create 0 0.0 1 0.0 2 0.0 3 0.0]
    foreach cell $cells {
      lassign $cell inst_name master_name kind
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $inst_name]
      set width [microns [$master getWidth]]
      set row [expr {$slot % 4}]
      set x [expr {$cx - 1.2 + [dict get $row_x $row]}]
      dict set row_x $row [expr {[dict get $row_x $row] + $width}]
      set y [expr {$cy - 2 * $row_height + $row * $row_height}]
      $inst setLocation [dbu $x] [dbu $y]
      $inst setPlacementStatus PLACED
      incr slot
      # Inputs tied low; outputs open
      if {$kind in {tie_gates tie_flops}} {
        [$inst findITerm L] connect [dict get $tie_nets $kind]
      } else {
        set tie [expr {$kind eq "dff" ? "tie_flops" : "tie_gates"}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [dict get $tie_nets $tie]
          }
        }
      }
      incr count
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    puts $report [format "island %s at %.2f %.2f: %d cells" $name $cx $cy [llength $cells]]
    incr index
  }
  puts $report [format "spare cells %d, area %.2f um2" $count $area]
  close $report
  return $count
}

# After legalization: spares stay where they are and are not resized,
# removed or buffered by any later stage.
proc spare_hold {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst]} {
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      incr held
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  return $held
}

# The revision field's tie cells (u_regs/u_revision_N) are kept as they are.
proc revision_hold {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_regs/u_revision_* [$inst getName]]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  if {$held != 8} {
    error "revision field: $held tie cells found, not 8"
  }
  return $held
}

# check_setup with the spare flops' clocks taken out: they are tied low and
# so unclocked by design. Every other finding is printed as check_setup
# prints it, and an unclocked register that is no spare is printed in the
# same form, so that the stage's fatal pattern catches it.
proc check_setup_spares {} {
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock \
    -unconstrained_endpoints -loops -generated_clocks
  set text [with_output_to_variable found { check_setup -verbose -no_clock }]
  set found [split $found "\n"]
  set others {}
  set spares 0
  foreach line $found {
    set pin [string trim $line]
    if {$pin eq "" || [string match Warning:* $pin]} continue
    if {[string match spare_*/CLK $pin]} {
      incr spares
    } else {
      lappend others $pin
    }
  }
  puts "check_setup: $spares spare flop clocks tied low, left out"
  if {[llength $others]} {
    puts "Warning: There are [llength $others] unclocked register/latch pins."
    foreach pin $others {
      puts "  $pin"
    }
  }
}
