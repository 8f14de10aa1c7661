source flow/setup.tcl
source flow/backend.tcl
# Port paths are repaired to more hold slack than inner ones
# (port_hold_margin_before_route in flow/backend.tcl).
set ::port_hold_margin $port_hold_margin_before_route
load_built_stage cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set stage_dir $flow_dir/global_route
file mkdir $stage_dir

# Global route
# Tracks are held back for the detailed router, most on M2 and M3, where the
# first routed trial left its spacing and end-of-line violations beside the
# cell pins. That trial used 14% of the global capacity, so there is room.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.2
global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $stage_dir/congestion.rpt

# Antennas
# The kit's LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $stage_dir/antenna.rpt

# Timing on routed estimates
estimate_parasitics -global_routing
write_stage_report $stage_dir routed_estimate

# Repair on routed estimates
# Setup is repaired on routed estimates. A hold repair on routed estimates
# took over a quarter of an hour here without finishing its first pass, so
# hold gets a second pass on placement estimates instead, with the scan
# enable and test mode freed as after the tree. The repaired block is then
# routed again from scratch, since the incremental router stopped on
# GRT-0228.
#
# Both repairs aim past zero. The third pass's routed block lost up to 8 ps
# of hold and gained up to 4 ps of setup against global route, and its hold
# at global route was up to 12 ps short of the placement estimate that the
# repair had met with 5 ps to spare: 194 endpoints then missed hold at the
# fast corner by up to 15.4 ps, and 947 had less than 5 ps. A hold repair
# on routed estimates, tried on that pass's block, had not finished its
# first pass of 4,799 endpoints after 24 minutes. So hold is repaired here
# on placement estimates first, and then once more on routed estimates
# below. The margin here is 5 ps: at 10 ps, in the fourth pass, this step
# added 3,792 buffers where the routed-estimate step after it needed only
# 119, and the router did not converge on the crowded block.
set route_setup_margin 5
set route_hold_margin 5
# Slew and capacitance are repaired 20% inside their limits here. In the
# first whole run of the eleventh pass a BUFx3 from the placement's repair
# drove 40 loads over 142 um of routed wire, and 32 of its loads saw up to
# 358 ps against the 320 ps limit after routing, past what a
# threshold-voltage swap of the driver mends.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 40
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $stage_dir/congestion_repaired.rpt

# Last repair on routed estimates
# After the repairs above, few endpoints miss on routed estimates (153 for
# hold in a trial on this pass's block), and the resizer mends them on the
# global routes in about two minutes, where the same repair before the
# placement-estimate pass had not finished 4,799 endpoints in 24 minutes.
# A second global route from scratch would move the routes again: in that
# trial it read -39.1 ps of setup where the stage had read -7.5 ps. So the
# changed nets are rerouted incrementally around the legalization, as the
# resizer leaves them.
estimate_parasitics -global_routing
write_stage_report $stage_dir before_final_repair
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin 4 -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
global_route -start_incremental -allow_congestion
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -allow_congestion

# The legalization and the incremental route took setup back: in this pass
# the last repair met 5.2 ps and the rerouted block read -50.1 ps, on nets
# of u_symbol_buffer by the west edge whose global routes run two to three
# times their span. Threshold-voltage swaps, which move nothing, repair it.
# The resizer's worst-slack cache can go stale across swaps (it read
# -1,077.5 ps where the paths showed +9.0 ps in a trial), so timing is
# brought up to date in full before the figures are read.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -sequence "vt_swap"
sta::find_timing_cmd 1

estimate_parasitics -global_routing
write_stage_report $stage_dir global_route

# Overflow
# Each marker in the congestion report is one global cell over capacity.
set overflow 0
if {[file exists $stage_dir/congestion_repaired.rpt]} {
  set handle [open $stage_dir/congestion_repaired.rpt]
  set overflow [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
set handle [open $stage_dir/global_route.rpt a]
puts $handle "congested_gcells $overflow"
close $handle
puts "congested_gcells $overflow"

save_stage global_route
