source flow/setup.tcl
load_stage macros

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]

# Ports by pattern, buses from the highest bit down
proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "pins: no port matches $pattern"
    }
    set keyed {}
    foreach name $matched {
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend keyed [list [regsub {\[\d+\]$} $name ""] $bit $name]
    }
    foreach entry [lsort -index 0 [lsort -integer -decreasing -index 1 $keyed]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

proc place_row {names edge from to} {
  global width height
  set count [llength $names]
  if {$count == 0} return
  set pitch [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  if {$count > 1 && abs($pitch) < 0.096} {
    error "pins: [llength $names] pins do not fit between $from and $to um on the $edge edge"
  }
  set index 0
  foreach name $names {
    set offset [expr {$from + $index * $pitch}]
    switch $edge {
      west { place_pin -pin_name $name -layer M4 -location [list 0 $offset] -pin_size {0.2 0.024} -force_to_die_boundary }
      east { place_pin -pin_name $name -layer M4 -location [list $width $offset] -pin_size {0.2 0.024} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $offset $height] -pin_size {0.024 0.2} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $offset 0] -pin_size {0.024 0.2} -force_to_die_boundary }
    }
    incr index
  }
}

# West centre: clocks, resets and scan
# The clock pins sit in the middle, the scan inputs above and outputs below.
set centre [expr {$height / 2}]
set cluster [concat [ports scan_in*] scan_en rst_n clk pclk presetn test_mode [lreverse [ports scan_out*]]]
set cluster_pitch 0.48
set cluster_top [expr {$centre + ([llength $cluster] - 1) * $cluster_pitch / 2}]
place_row $cluster west $cluster_top [expr {$cluster_top - ([llength $cluster] - 1) * $cluster_pitch}]

# West: section stream north of the centre, weight stream and strap south
set margin 4.0
set gap 6.0
place_row [ports sec_tvalid sec_tready sec_tlast sec_tuser sec_tdata*] west \
  [expr {$height - $margin}] [expr {$cluster_top + $gap}]
place_row [ports wgt_tvalid wgt_tready wgt_tlast wgt_tuser wgt_tdata* inst_id*] west \
  [expr {$cluster_top - ([llength $cluster] - 1) * $cluster_pitch - $gap}] $margin

# East: samples beside the egress in the south part
place_row [ports iq_valid iq_ready iq_first iq_last iq_carrier* iq_antenna* iq_symbol* iq_i* iq_q*] east \
  [expr {0.40 * $height}] [expr {0.05 * $height}]

# North and south: twins over the east strip
# Every n_ pin and its s_ twin take the same x, so instances abut in a column.
set north [ports n_apb_psel n_apb_penable n_apb_pwrite n_apb_pready n_apb_pslverr n_apb_paddr* n_apb_pwdata* n_apb_prdata* n_tim_sync n_tim_symbol* n_tim_subframe*]
set south {}
foreach name $north {
  set twin [regsub {^n_} $name s_]
  if {[$block findBTerm $twin] eq "NULL"} {
    error "pins: $name has no twin $twin"
  }
  lappend south $twin
}
# The pins take M5 tracks clear of the core grid's M5 straps, which run the
# full height and would short them.
set spine 30.0
set strip_from [expr {$width - $spine + 1.0}]
set strip_to [expr {$width - 1.0}]
set core_x [microns [$core xMin]]
set strap_low [expr {$m5_strap_offset - 0.06}]
set strap_high [expr {$m5_strap_offset + 2 * $m5_strap_width + $m5_strap_spacing + 0.06}]
set free {}
for {set x [expr {ceil(($strip_from - 0.012) / 0.048) * 0.048 + 0.012}]} {$x <= $strip_to} {set x [expr {$x + 0.048}]} {
  set phase [expr {fmod($x - $core_x, $m5_strap_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $m5_strap_pitch}]
  }
  if {$phase + 0.012 > $strap_low && $phase - 0.012 < $strap_high} continue
  lappend free $x
}
set count [llength $north]
if {[llength $free] < 2 * $count} {
  error "pins: [llength $free] free M5 tracks for $count north and south pin pairs"
}
set index 0
foreach name $north twin $south {
  set x [lindex $free [expr {round($index * ([llength $free] - 1) / double($count - 1))}]]
  place_pin -pin_name $name -layer M5 -location [list $x $height] -pin_size {0.024 0.2} -force_to_die_boundary
  place_pin -pin_name $twin -layer M5 -location [list $x 0] -pin_size {0.024 0.2} -force_to_die_boundary
  incr index
}

# Every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: not placed: $unplaced"
}

save_stage pins
