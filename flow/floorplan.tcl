source flow/setup.tcl
source flow/scan.tcl

read_physical
read_slow_corner
read_verilog $flow_dir/synth/fhgw.v
link_design fhgw
set_dont_use $dont_use

# Constraints on the synthesized netlist
# check_setup runs ahead of the scan swap, whose scan inputs stay open until
# stitching.
read_sdc $func_sdc
check_setup -verbose

# Scan flops
# The swap comes ahead of sizing the core, so that the utilization counts the
# larger scan flops.
set swapped [scan_swap]

# Outline
# The RTL freeze fixed the die at 201.036 x 320.362 um, the outline that 53%
# utilization at a height of 1.6 times the width gave (README, RTL freeze).
# DIE_WIDTH and DIE_HEIGHT (um) hold it; left empty, the core is sized from
# the utilization as before the freeze. The margin keeps the outer rails'
# vias inside the die, and the rows fill the core on the site grid.
set utilization 53
set aspect 1.6
set margin 1.08
if {[info exists ::env(DIE_WIDTH)] && $::env(DIE_WIDTH) ne ""} {
  set die_width $::env(DIE_WIDTH)
  set die_height $::env(DIE_HEIGHT)
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
} else {
  initialize_floorplan -site asap7sc7p5t -utilization $utilization -aspect_ratio $aspect -core_space $margin
}
source $platform/openRoad/make_tracks.tcl

# Report
file mkdir $flow_dir/floorplan
set report $flow_dir/floorplan/floorplan.rpt
set handle [open $report w]
puts $handle "scan_flops $swapped"
close $handle
write_area $report
puts [exec cat $report]

save_stage floorplan
