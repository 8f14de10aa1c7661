source flow/setup.tcl
source flow/backend.tcl
load_built_stage global_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set stage_dir $flow_dir/detail_route
file mkdir $stage_dir

# Detailed route
# Guides come from the global route saved in the database. M1 carries only
# the cells' own pins and the rails.
detailed_route \
  -output_drc $stage_dir/drc.rpt -droute_end_iter 64 -verbose 1

# Violations left by the router
set handle [open $stage_dir/drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle

save_stage detail_route

extract_corners $stage_dir/fhgw.spef
write_stage_report $stage_dir detail_route
set handle [open $stage_dir/detail_route.rpt a]
puts $handle "router_violations $violations"
close $handle
puts "router_violations $violations"
