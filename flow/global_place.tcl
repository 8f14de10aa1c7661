# Global placement: the timing-bus hop, global placement, scan stitching
# and legalization. Continuous integration stops here; flow/place.tcl goes on
# with electrical repair.
source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl
load_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers
set stage_dir $flow_dir/global_place
file mkdir $stage_dir

# Timing-bus hop
# The hop registers are held between the north and south pins, in line with them,
# through global placement, so that the paths from the north pins and to the
# south pins each keep half the column. Detailed placement legalizes them.
# A placement region for them made the placer diverge (GPL-0304).
set block [ord::get_db_block]
set die [$block getDieArea]
set pin_x {}
foreach bterm [$block getBTerms] {
  if {[string match n_tim_* [$bterm getName]]} {
    lappend pin_x [[$bterm getBBox] xMin]
  }
}
set hop_x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
# The south leg carries the QN inverter and the output buffer, so the hop
# sits at 40% of the height from the south edge, not at the middle: there
# run place-d kept 152 ps on the north leg and missed the south one by 31 ps.
set hop_y [expr {round([$die yMin] + 0.4 * ([$die yMax] - [$die yMin]))}]
set hop_cells {}
foreach inst [$block getInsts] {
  if {[string match u_timing_hop/* [$inst getName]]} {
    $inst setLocation $hop_x $hop_y
    $inst setPlacementStatus FIRM
    lappend hop_cells $inst
  }
}
if {![llength $hop_cells]} {
  error "place: no timing-bus hop registers found"
}

# Global placement
global_placement -density 0.6 -timing_driven
foreach inst $hop_cells {
  $inst setPlacementStatus PLACED
}

# Scan chains
# Chains are stitched by location once the flops have their places: seven
# core chains and the APB chain on the last scan port.
scan_stitch $stage_dir/scan_chains.rpt 7
puts [exec cat $stage_dir/scan_chains.rpt]

# Spare cells and the revision field
# The islands are created once the logic has its places (flow/spares.tcl),
# legalized with it, and held from here on.
spare_islands $stage_dir/spares.rpt
puts [exec head -1 $stage_dir/spares.rpt]
puts [exec tail -1 $stage_dir/spares.rpt]

# Legal placement
# The checks of the placed block (flow/audit.tcl, the floorplan and scan
# check and the early sign-off run) read this checkpoint in continuous
# integration, and check_placement wants every cell on a legal site.
detailed_placement
check_placement -verbose

# Supplies of the buffers that timing-driven placement adds and of the
# spares, which global_connect skips once they are marked dont_touch
global_connect
check_supplies
puts "spare cells held: [spare_hold]"
puts "revision tie cells held: [revision_hold]"

save_stage global_place
