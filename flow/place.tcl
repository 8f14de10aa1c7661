source flow/setup.tcl
source flow/spares.tcl
source flow/scan.tcl
load_stage global_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set stage_dir $flow_dir/place
file mkdir $stage_dir

# Electrical repair
# Case analysis hides the scan enable and test mode nets from the resizer,
# which would leave scan_en driving every scan flop unbuffered. Both are
# freed for the repair and held again for timing.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# Supplies of the cells added by repair and scan
global_connect
check_supplies

# Timing at the slow corner
# The derates and uncertainty come from the functional SDC.
estimate_parasitics -placement
set report $stage_dir/timing.rpt
check_setup_spares
report_checks -unconstrained -path_delay max -group_path_count 1 > $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report
report_design_area >> $report

set summary $stage_dir/place.rpt
set handle [open $summary w]
puts $handle [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $handle [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $handle [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
close $handle
write_area $summary
puts [exec cat $summary]

save_stage place
write_verilog $stage_dir/fhgw.v
