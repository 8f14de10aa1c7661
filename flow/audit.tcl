source flow/setup.tcl
source flow/spares.tcl

# The legalized global placement, or the checkpoint named in AUDIT_ODB
read_slow_corner
read_db [expr {[info exists ::env(AUDIT_ODB)] && $::env(AUDIT_ODB) ne "" ? $::env(AUDIT_ODB) : "$flow_dir/global_place/fhgw.odb"}]
read_sdc $func_sdc

# Constraints
check_setup_spares

# Macros and cells
check_macros
check_placement -verbose

# Supplies
check_supplies
