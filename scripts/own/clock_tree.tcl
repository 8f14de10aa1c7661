# Clock arrival and slew at every pin of the clock network, one corner and mode

set odb_file $::env(CLOCK_ODB)
set corner $::env(CLOCK_CORNER)
set sdc_file $::env(CLOCK_SDC)
set platform $::env(FLOW_HOME)/platforms/asap7
set kit_libs $platform/lib/NLDM
set_thread_count 4

# Libraries of the corner
# The SRAMs have one typical view, which stands in at every corner.
suppress_message STA 1212
foreach vt {L R SL} {
  foreach pattern [list AO_${vt}VT_${corner}_nldm_211120 INVBUF_${vt}VT_${corner}_nldm_220122 \
                     OA_${vt}VT_${corner}_nldm_211120 SIMPLE_${vt}VT_${corner}_nldm_211120 \
                     SEQ_${vt}VT_${corner}_nldm_220123] {
    set found [glob -nocomplain $kit_libs/asap7sc7p5t_${pattern}.lib*]
    if {[llength $found] != 1} {
      puts "CLOCK ERROR library $pattern found [llength $found] times"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}
foreach master {fakeram7_2048x39 fakeram7_256x256 fakeram7_64x256} {
  read_liberty $kit_libs/$master.lib
}

read_db $odb_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# Insertion and skew are the tree's own, so the SDC's OCV derates, which
# are path margins, are taken off.
unset_timing_derate

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# shift mode the case on scan_en is lifted here. The gates are open in shift
# either way, and the tree's delays do not depend on the enable.
if {[info exists ::env(CLOCK_LIFT)] && $::env(CLOCK_LIFT) ne ""} {
  unset_case_analysis [get_ports $::env(CLOCK_LIFT)]
  puts "CLOCK NOTE case analysis on $::env(CLOCK_LIFT) lifted"
}
set block [ord::get_db_block]

# Parasitics
# A routed database is extracted. Without routing the placement estimate
# stands in, with clock wires on M5 as the flow assumes, and the figures are
# estimates.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The kit has one set of extraction rules, so the first session extracts
# and later ones read its SPEF.
if {$routed} {
  set spef $::env(CLOCK_WORK)/fhgw.spef
  if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef
  # Property queries do not build the timing graph, and crash without it.
  report_worst_slack -max
  puts "CLOCK NOTE parasitics extracted"
} else {
  source $platform/setRC.tcl
  # The flow's clock-wire estimate (set_clock_wire_rc in flow/setup.tcl)
  set_wire_rc -clock -resistance 1.60E-02 -capacitance 0.1485
  estimate_parasitics -placement
  puts "CLOCK NOTE parasitics estimated"
}

# Clock network
# Walked forward from each clock port through buffers, inverters and clock
# gates. Sinks are the clock pins of flops and macros. A clock that reaches
# any other pin is reported, since it would be a clock used as data.
proc report_pin {kind iterm clock_name} {
  set name [$iterm getName /]
  set pin [get_pins $name]
  set master [[$iterm getInst] getMaster]
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  puts "CLOCK $kind $clock_name $name [$master getName] $arrival $slew"
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      puts "CLOCK ERROR clock $clock_name has no connected source port"
      exit 1
    }
    puts "CLOCK SOURCE $clock_name [$port getName]"
    set pending [list [$port getNet]]
    set visited {}
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $visited [$net getName]]} continue
      dict set visited [$net getName] 1
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin_name [[$iterm getMTerm] getName]
        if {[regexp {^(SDF|DFF)} $master] && $pin_name eq "CLK" || [regexp {^fakeram} $master] && $pin_name eq "clk"} {
          report_pin SINK $iterm $clock_name
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] || [regexp {^ICG} $master] && $pin_name eq "CLK"} {
          report_pin TREE $iterm $clock_name
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              report_pin TREE $output $clock_name
              lappend pending [$output getNet]
            }
          }
        } else {
          puts "CLOCK OTHER $clock_name [$iterm getName /] $master"
        }
      }
      puts "CLOCK NET $clock_name [$net getName] $loads"
    }
  }
}

puts "CLOCK DONE"
