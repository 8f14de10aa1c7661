# Shared settings of the OpenROAD stages

set_thread_count 8

set flow_dir $::env(FLOW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set kit_libs $platform/lib/NLDM
set macro_masters {fakeram7_2048x39 fakeram7_256x256 fakeram7_64x256}
set func_sdc $::env(FUNC_SDC)

# Cells kept out of mapping and repair: the weakest drives, which crowd the
# routing, and DFFHQx4, which has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Signals stay on M1 to M7, below the M8 and M9 supply mesh.
set signal_layers M2-M7
set clock_layers M4-M7

# M5 straps, shared by the grid and the north and south pins that must miss them
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3

# Clock wires
# The platform estimates clock wires at 51 ohm/um and 0.145 fF/um, and the
# tree runs on M4 to M7. The estimate takes 16.0 ohm/um with 0.1485 fF/um.
# The capacitance is 0.865 times M5's 0.1716: the routed to estimated wire
# capacitance over the 3,230 clock nets of the fifth pass's routed block
# (7,627 against 8,816 fF; scripts/clock_rc). The resistance was M5's 19.3
# ohm/um, fitted to that pass's tree of BUFx12 buffers and pads. The tree
# of release 1.1 has fewer, longer nets near the root, which route on M6
# and M7 (11.9 and 12.5 ohm/um): on the routed block of the whole-flow run
# of commit 560fa8b their wire delay (Elmore) came to 0.60 to 0.66 times
# M5's estimate, while the leaf and gate nets' came to 1.0 to 1.2 times.
# Against that block's extraction (scripts/clock_rc/arrivals.tcl and
# fit.py), the 16,859 registers' clock arrivals, estimate less routed, were
# at the slow corner, late: 19.3 ohm/um: +7.0 ps mean, 9.2 ps standard
# deviation; 16.0: -4.5 and 7.0; 13.0: -14.8 and 6.7; 11.0: -21.5 and 7.4;
# at the fast corner, early: +4.9 and 5.7; -4.9 and 3.8; -13.8 and 4.1;
# -19.7 and 5.2. 16.0 ohm/um gives the least spread at FF and nearly the
# least at SS, with the mean nearest zero. The tree is balanced on the
# estimate, so its spread is skew that the routed tree shows and the tree
# stage does not: with M5's figure, registers on the wire-heavy branches
# came up to 28 ps earlier once routed, and the scan links that they launch
# missed hold at SS (runs/, Tenth pass: clock tree balanced by structure,
# release 1.1, Clock wires of the new tree).
proc set_clock_wire_rc {} {
  set_wire_rc -clock -resistance 1.60E-02 -capacitance 0.1485
}

# Slow corner
# The macros have only typical views, which stand in at every corner.
proc read_slow_corner {} {
  global kit_libs macro_masters
  # Output pins with timing groups are a known quirk of the kit's libraries.
  suppress_message STA 1212
  foreach vt {L R SL} {
    foreach pattern [list AO_${vt}VT_SS INVBUF_${vt}VT_SS OA_${vt}VT_SS SIMPLE_${vt}VT_SS_nldm_211120 SEQ_${vt}VT_SS] {
      foreach lib [glob $kit_libs/asap7sc7p5t_${pattern}*.lib*] {
        read_liberty $lib
      }
    }
  }
  foreach master $macro_masters {
    read_liberty $kit_libs/$master.lib
  }
}

proc read_physical {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
}

# Checkpoints
proc load_stage {name} {
  global flow_dir func_sdc
  read_slow_corner
  read_db $flow_dir/$name/fhgw.odb
  set_dont_use $::dont_use
  read_sdc $func_sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

proc save_stage {name} {
  global flow_dir
  file mkdir $flow_dir/$name
  write_db $flow_dir/$name/fhgw.odb
}

proc find_macros {} {
  global macro_masters
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
      lappend found $inst
    }
  }
  return $found
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Cell counts and areas, with taps and endcaps apart, and utilization of the core
proc write_area {file} {
  set block [ord::get_db_block]
  set cells 0
  set taps 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
      incr taps
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_width [microns [$core dx]]
  set core_height [microns [$core dy]]
  set handle [open $file a]
  puts $handle "cells $cells"
  puts $handle "taps $taps"
  puts $handle [format "cell_area_um2 %.1f" $cell_area]
  puts $handle [format "macro_area_um2 %.1f" $macro_area]
  puts $handle [format "core_um %.3f %.3f" $core_width $core_height]
  puts $handle [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]]
  close $handle
}

# Macro legality: inside the core, on the manufacturing grid, no overlap
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [find_macros]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM PLACED}} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  foreach fault $faults {
    puts "ERROR: macro check: $fault"
  }
  if {[llength $faults]} {
    error "macro check failed with [llength $faults] faults"
  }
  puts "macro check: [llength $macros] macros legal"
}

# Supply connectivity: both nets reach every shape, every supply pin is on one
proc check_supplies {} {
  # The platform leaves M8 and M9 without resistance.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  check_power_grid -net VDD
  check_power_grid -net VSS

  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "ERROR: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    error "$unconnected supply pins unconnected"
  }
  puts "supply check: VDD and VSS connected"
}
