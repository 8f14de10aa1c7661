source flow/setup.tcl
load_stage floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]

proc find_macro {master pattern} {
  set found {}
  foreach inst [find_macros] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "%-40s %-18s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# Buffer row
# Five 2048x39 stand upright along the north edge, read ends south. SB0 and
# SB1 face each other across a channel, as do WB0 and WB1, and WB2 faces the
# east strip. Each pair's backs abut.
set west_strip 20.0
set channel 15.0
set halo 2.0
set tall_width 20.33
set tall_height 166.6
# place_macro rounds y up to the M4 pitch, so the row starts one step lower
# to stay inside the core.
set row_y [expr {floor(($core_y + $core_height - $tall_height) / 0.048) * 0.048}]
set x [expr {$core_x + $west_strip}]
foreach {pattern orientation gap} {*u_sb0* MY 15.0 *u_sb1* R0 0.0 *u_wb0* MY 15.0 *u_wb1* R0 0.0 *u_wb2* MY 0.0} {
  place [find_macro fakeram7_2048x39 $pattern] $x $row_y $orientation
  set x [expr {$x + $tall_width + $gap}]
}
set east_strip [expr {$core_x + $core_width - $x}]
if {$east_strip < $channel + 14.0} {
  puts "WARNING: east strip beside the buffer row is only [format %.1f $east_strip] um wide"
}

# Delay lines
# Both sit on the south edge near the east strip with pins west, the small
# one first in the transform's west-to-east flow.
set spine 30.0
set line_width 33.25
set line_channel 20.0
set large_x [expr {$core_x + $core_width - $spine - $line_width}]
set small_x [expr {$large_x - $line_channel - $line_width}]
place [find_macro fakeram7_256x256 *u_dl_large*] $large_x $core_y R0
place [find_macro fakeram7_64x256 *u_dl_small*] $small_x $core_y R0

# Keep-outs
# Each macro gets a hard placement blockage over its halo, clipped to the
# core, and rows are cut there too. Abutting backs share theirs.
foreach inst [find_macros] {
  set box [$inst getBBox]
  set x_low [expr {max([$core xMin], [$box xMin] - [dbu $halo])}]
  set y_low [expr {max([$core yMin], [$box yMin] - [dbu $halo])}]
  set x_high [expr {min([$core xMax], [$box xMax] + [dbu $halo])}]
  set y_high [expr {min([$core yMax], [$box yMax] + [dbu $halo])}]
  odb::dbBlockage_create $block $x_low $y_low $x_high $y_high
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

check_macros
save_stage macros
