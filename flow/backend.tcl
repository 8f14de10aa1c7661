# Shared settings of the stages after placement

set clock_buffer BUFx12_ASAP7_75t_SL
# Every cell of the clock tree that the tree stage builds is named clock_*,
# whatever its size (flow/cts.tcl); the data repair leaves them alone.
proc is_tree_cell {name} {
  return [string match clock_* $name]
}
set filler_masters {}
foreach vt {L R SL} {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Hold margin of the repair, in ps
# The first pass repaired to 15 ps and inserted 24,542 hold buffers, a
# quarter of the block's cells. The margin, not the misses, set most of that
# count: in a trial of the tree stage on the first pass's placement, 3,902
# endpoints missed hold at the fast corner and 15,470 missed it by 15 ps.
# Repair now aims 5 ps past zero, and the ECO stage repairs what the routed
# block's extraction shows.
set hold_margin 5

# Extra hold margin of the port paths before routing, in ps
# The paths from input ports to their first registers came out faster once
# routed than global route had estimated them. On the release run's block
# (commit 4163b5c), over the 306 input-port hold paths at the fast corner,
# global route's estimate less the extraction was 7.4 ps on the mean
# (standard deviation 8.6 ps), over 10 ps on 122 paths, over 20 ps on 17 and
# 30.8 ps at most, on long nets such as scan_in[5] to its chain's first
# register, whose estimate gave its last wire 66 ps where the route gave 22.
# No routed stage can repair a port path without new wires, so the tree
# stage and global route repair port paths to this much more hold slack
# than inner ones (constraints/fhgw_func.sdc, hold margin at the ports).
# The 146 output-port paths kept 37.9 ps or more once routed.
set port_hold_margin_before_route 30

# Corners
# Setup is repaired at the slow corner and hold at every corner loaded. The
# stages before routing load the slow and the fast corner. The ECO stage
# loads the typical one as well (flow/eco.tcl), since the routed block can
# miss hold at SS or TT while FF passes: on the whole-flow run of commit
# 560fa8b the ECO stage, which repaired hold at FF alone, left +2.0 ps there
# and sign-off read -12.5 ps at SS and -3.3 ps at TT (runs/, Tenth pass:
# clock tree balanced by structure, release 1.1). The macros have only
# typical views, which stand in at every corner.
set stage_corners {slow fast}
set corner_tags {slow SS typical TT fast FF}
proc read_corners {} {
  global kit_libs macro_masters stage_corners corner_tags
  suppress_message STA 1212
  # The kit's RVT fast library is a later release than the slow one, and a
  # few of its cells have arcs that the slow view lacks.
  suppress_message STA 1111
  define_corners {*}$stage_corners
  # Port budgets count from the register that sign-off's session of the
  # fast corner takes, where hold is repaired (constraints/port_reference.tcl).
  set ::port_reference_corner fast
  foreach corner $stage_corners {
    set tag [dict get $corner_tags $corner]
    foreach vt {L R SL} {
      foreach pattern [list AO_${vt}VT_${tag}_nldm_211120 INVBUF_${vt}VT_${tag}_nldm_220122 \
                         OA_${vt}VT_${tag}_nldm_211120 SIMPLE_${vt}VT_${tag}_nldm_211120 \
                         SEQ_${vt}VT_${tag}_nldm_220123] {
        set found [glob $kit_libs/asap7sc7p5t_${pattern}.lib*]
        if {[llength $found] != 1} {
          error "library $pattern found [llength $found] times"
        }
        read_liberty -corner $corner [lindex $found 0]
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $kit_libs/$master.lib
    }
  }
}

# Checkpoint with a built clock tree
# The SDC is read once the tree exists, so that its port budgets count from
# the registers' mean clock arrival. The port budgets' reference register is
# chosen when the SDC is read, on the parasitics loaded then, and kept after
# a later read_spef. A routed stage therefore names its extraction (SPEF),
# which is read first, as sign-off reads it. The ECO stage of the release
# run (commit 4163b5c) read it after the SDC: the register chosen on the
# placement estimate arrived 7 ps after the extraction's choice at the fast
# corner, and four input paths that the stage saw pass failed hold there by
# up to 6.3 ps on the extraction (runs/, Seventh pass: repeatable tree stage,
# clock wires as routed, clean sign-off run, Release run).
proc load_built_stage {name {spef ""}} {
  global flow_dir func_sdc
  read_corners
  read_db $flow_dir/$name/fhgw.odb
  set_dont_use $::dont_use
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_clock_wire_rc
  if {$spef ne ""} {
    foreach corner $::stage_corners {
      read_spef -corner $corner $spef
    }
  }
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
}

# Stage figures
# Setup at the slow corner, hold at the fast one, in ps, and hold at each
# corner loaded.
proc write_stage_report {stage_dir name} {
  set report $stage_dir/$name.timing.rpt
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $report
  report_checks -path_delay max -corner slow -group_path_count 50 -format end >> $report
  report_checks -path_delay min -corner fast -group_path_count 50 -format end >> $report
  report_clock_skew >> $report
  report_check_types -max_slew -max_capacitance -max_fanout >> $report
  report_design_area >> $report

  set summary $stage_dir/$name.rpt
  set handle [open $summary w]
  puts $handle [format "setup_wns_ps %.1f" [sta::worst_slack -max -corner slow]]
  puts $handle [format "setup_tns_ps %.1f" [sta::total_negative_slack -max -corner slow]]
  puts $handle [format "hold_wns_ps %.1f" [sta::worst_slack -min -corner fast]]
  puts $handle [format "hold_tns_ps %.1f" [sta::total_negative_slack -min -corner fast]]
  foreach corner $::stage_corners {
    puts $handle [format "hold_wns_%s_ps %.1f" $corner [sta::worst_slack -min -corner $corner]]
  }
  close $handle
  write_area $summary
  puts [exec cat $summary]
}

# Extracted parasitics at both corners
# The kit has one set of extraction rules, read once for each corner. The
# router's patches are lost by extraction, so the database is written first.
proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  foreach corner $::stage_corners {
    read_spef -corner $corner $spef
  }
}
