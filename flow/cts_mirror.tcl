# Mirroring of the repaired tree stage, in a session of its own
# optimize_mirroring did not repeat inside the tree stage's session: two
# builds of the same commit from empty build folders, at 8 threads, wrote
# identical checkpoints before the last detailed placement and identical
# logs up to it, and then mirrored 28,506 and 28,519 cells (23 cells
# differed in orientation, none in place). Started on a read checkpoint, it
# gave the same DEF in three sessions out of three (runs/, Seventh pass:
# repeatable tree stage, clock wires as routed, clean sign-off run,
# Repeatability).
source flow/setup.tcl
source flow/backend.tcl
set stage_dir $flow_dir/cts
read_corners
read_db $stage_dir/repaired.odb
set_dont_use $dont_use
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_clock_wire_rc
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

optimize_mirroring
check_placement -verbose
check_macros
global_connect

estimate_parasitics -placement
write_stage_report $stage_dir cts
save_stage cts
