# Worst setup and hold slack at every port, of the routed block or of its timing model, one corner

set side $::env(VIEWS_SIDE)
set corner $::env(VIEWS_CORNER)
set work $::env(VIEWS_WORK)
set platform $::env(FLOW_HOME)/platforms/asap7
set kit_libs $platform/lib/NLDM
# The block side runs in openroad and the model side in sta, which needs no
# technology to link a Liberty cell.
if {[info commands set_thread_count] ne ""} {
  set_thread_count 4
}

# Libraries of the corner
# The SRAMs have one typical view, which stands in at every corner. The model
# side loads them too, so that both sides read the same constraints.
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}
foreach vt {L R SL} {
  foreach pattern [list AO_${vt}VT_${corner}_nldm_211120 INVBUF_${vt}VT_${corner}_nldm_220122 \
                     OA_${vt}VT_${corner}_nldm_211120 SIMPLE_${vt}VT_${corner}_nldm_211120 \
                     SEQ_${vt}VT_${corner}_nldm_220123] {
    set found [glob -nocomplain $kit_libs/asap7sc7p5t_${pattern}.lib*]
    if {[llength $found] != 1} {
      puts "VIEWS ERROR library $pattern found [llength $found] times"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}
foreach master {fakeram7_2048x39 fakeram7_256x256 fakeram7_64x256} {
  read_liberty $kit_libs/$master.lib
}

# Design
if {$side eq "block"} {
  read_db $::env(VIEWS_ODB)
  set block [ord::get_db_block]

  # Parasitics
  # The placement estimate serves only to try the check on an unrouted
  # database, with models written from the same estimate.
  if {$::env(VIEWS_PARASITICS) eq "estimated"} {
    source $platform/setRC.tcl
    # The flow's clock-wire estimate (set_clock_wire_rc in flow/setup.tcl)
    set_wire_rc -clock -resistance 1.60E-02 -capacitance 0.1485
    estimate_parasitics -placement
  } else {
    set routed 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
      }
    }
    if {!$routed} {
      puts "VIEWS ERROR the database has no signal wires to extract"
      exit 1
    }
    # The kit has one set of extraction rules, so the first session extracts
    # and later ones read its SPEF.
    set spef $work/fhgw.spef
    if {![file exists $spef]} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      write_spef $spef
    }
    read_spef $spef
  }
} elseif {$side eq "model"} {
  read_liberty $::env(VIEWS_LIB)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design fhgw_model_top
} else {
  puts "VIEWS ERROR side must be block or model, not $side"
  exit 1
}

# Constraints
# Both sides read the functional SDC without driving cells, with clocks
# plain at the ports and without OCV derates, as the model was made.
read_sdc $::env(VIEWS_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 1 -format end > $work/${side}_${corner}_checks.rpt

# Port slack
# The slack at an input port is that of its worst path, and at an output
# port that of the worst path ending there. OpenSTA gives an input port that
# drives nothing a slack from its input delay alone, although no path starts
# there, so a port without a timing edge is reported unconnected and untimed.
proc connected {port direction} {
  set found 0
  foreach vertex [[sta::get_port_pin $port] vertices] {
    set edges [expr {$direction eq "input" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
    if {[$edges has_next]} {
      set found 1
    }
    $edges finish
  }
  return $found
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set direction [get_property $port direction]
  if {$direction in {power ground}} continue
  set timed [connected $port $direction]
  if {!$timed} {
    puts "VIEWS UNCONNECTED $name"
  }
  foreach kind {max min} {
    set slack [get_property $port slack_$kind]
    if {!$timed || $slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e20} {
      set slack none
    }
    puts "VIEWS PORT $name $direction $kind $slack"
  }
}
puts "VIEWS DONE"
