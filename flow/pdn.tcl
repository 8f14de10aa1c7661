source flow/setup.tcl
load_stage pins

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, straps on M5, M6 and M7, and a mesh on M8 and M9,
# whose straps are the block's supply pins. Each layer connects to the next
# one up, so that no via stack leaves a tall M6 or a narrow M7 landing: the
# first pass stacked M5 to M8 directly, and the kit's rules flagged the M6
# landings as wider than 640 nm across M6 (M6.W.2) and the M7 landings as
# too narrow to enclose V7 (V7.M7.EN.1).
# Signals stay below M8, so the mesh takes most of M8 and M9: the first
# pass's straps of 1.6 um at a 21.6 um pitch spread each bump's current over
# too few straps (10% static drop, worst 75 um east of the last VDD column).
# Straps of 1.8 um, 1.2 um apart (the M8 rule for long edges is 1 um), give
# each net one strap every 6 um on both layers.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's rules want wider cut spacing than pdngen's default arrays in V6,
# V7 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
# The macros' supply pins are M4 bars, reached by M5 straps over each macro,
# with M6 and M7 straps of the macro's own up to the M8 mesh. The core
# grid's straps stop at the macro's halo, so the two grids do not meet below
# M8.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset 1.0
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch {0.078 0.078}

pdngen

check_supplies

save_stage pdn
