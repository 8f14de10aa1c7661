source flow/setup.tcl
source flow/backend.tcl
load_built_stage global_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set stage_dir $flow_dir/detail_route
file mkdir $stage_dir

# Detailed route
# Guides come from the global route saved in the database. M1 carries only
# the cells' own pins and the rails.
# The router runs at most seven optimization iterations. The third pass
# converged in six; on the fourth pass the count stood between 20 and 31 from
# the sixth iteration on, each one taking 13 to 27 minutes on one thread, and
# the stage ended without a database. A bounded run saves the block with
# whatever the router leaves, and drc.rpt lists those violations with their
# locations; the ECO stage then runs its threshold-voltage swaps alone,
# since its rerouting repair is judged against a clean route.
detailed_route \
  -output_drc $stage_dir/drc.rpt -droute_end_iter 7 -verbose 1

# Violations left by the router
set handle [open $stage_dir/drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle

# Net names
# The clock-tree stage names each of its buffers and the net that the buffer
# drives alike. A SPEF reader takes such a net's internal nodes (name:index)
# for pins of the instance, so the nets are renamed before extraction.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "nets renamed apart from their drivers: $renamed"

save_stage detail_route

extract_corners $stage_dir/fhgw.spef
write_stage_report $stage_dir detail_route
set handle [open $stage_dir/detail_route.rpt a]
puts $handle "router_violations $violations"
close $handle
puts "router_violations $violations"
