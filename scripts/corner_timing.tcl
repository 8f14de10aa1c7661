# Worst setup and hold of a routed checkpoint at one corner
# A measurement for the run records, not a check: it reads ODB with its
# SPEF and the functional constraints, with only the libraries of CORNER
# (SS, TT or FF) loaded, as the sign-off reads one corner at a time, and
# prints the worst setup and hold slack in ps and the number of hold misses.
# Run: CORNER=TT ODB=... SPEF=... FLOW_DIR=... FUNC_SDC=... openroad -exit
# scripts/corner_timing.tcl. It stops on a missing file or library.
source flow/setup.tcl
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "CORNER must be SS, TT or FF, not '$corner'"
}
if {![file isfile $::env(ODB)]} {
  error "corner_timing: ODB $::env(ODB) is missing"
}
# An empty SPEF takes the placement estimate, to try the script on an
# unrouted checkpoint.
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne "" && ![file isfile $spef]} {
  error "corner_timing: SPEF $spef is missing"
}
suppress_message STA 1212
suppress_message STA 1111
foreach vt {L R SL} {
  foreach pattern [list AO_${vt}VT_${corner}_nldm_211120 INVBUF_${vt}VT_${corner}_nldm_220122 \
                     OA_${vt}VT_${corner}_nldm_211120 SIMPLE_${vt}VT_${corner}_nldm_211120 \
                     SEQ_${vt}VT_${corner}_nldm_220123] {
    set found [glob -nocomplain $kit_libs/asap7sc7p5t_${pattern}.lib*]
    if {[llength $found] != 1} {
      error "library $pattern found [llength $found] times"
    }
    read_liberty [lindex $found 0]
  }
}
foreach master $macro_masters {
  read_liberty $kit_libs/$master.lib
}
read_db $::env(ODB)
if {$spef eq ""} {
  source $platform/setRC.tcl
  set_clock_wire_rc
  estimate_parasitics -placement
} else {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set misses 0
foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  incr misses
}
puts [format "corner_timing: %s setup_wns_ps %.1f hold_wns_ps %.1f hold_misses %d" $corner \
        [sta::worst_slack -max] [sta::worst_slack -min] $misses]
