source flow/setup.tcl
source flow/backend.tcl
load_built_stage eco $flow_dir/eco/fhgw.spef
set_routing_layers -signal $signal_layers -clock $clock_layers
set stage_dir $flow_dir/final
file mkdir $stage_dir

# Fill
# Every free site gets a filler. Decaps are left out, since their metal
# added after routing can break spacing to the wires.
filler_placement $filler_masters
global_connect
check_placement -verbose
check_supplies

# Hand-off views
# The netlist leaves out the fillers, which have no function. These are
# written before extraction, which drops the router's patches.
save_stage final
write_def $stage_dir/fhgw.def
write_verilog -remove_cells $filler_masters $stage_dir/fhgw.v

# Final timing
extract_corners $stage_dir/fhgw.spef
write_stage_report $stage_dir final
report_clock_latency > $stage_dir/latency.rpt
