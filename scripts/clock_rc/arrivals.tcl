# Clock arrivals at the sinks under each clock-wire setting and as routed
# Late arrivals come from the slow corner and early ones from the fast
# corner, both with the constraints' derates (1.05 late, 0.95 early).
# Environment: CLOCK_RC_ODB, CLOCK_RC_SPEF, CLOCK_RC_OUT, CLOCK_RC_SETTINGS
# (a list of settings as in estimate.tcl, each written as layer:M5 or
# rc:<res>:<cap>).
source flow/setup.tcl
source flow/backend.tcl
read_corners
read_db $::env(CLOCK_RC_ODB)
set_dont_use $dont_use
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set out $::env(CLOCK_RC_OUT)
file mkdir $out

# Pins are looked up one at a time: a list of names would lose the
# escapes of bus brackets.
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend pins [get_pins "[$inst getName]/clk"]
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    lappend pins [get_pins "[$inst getName]/CLK"]
  }
}

proc dump {pins file} {
  set handle [open $file w]
  foreach pin $pins {
    puts $handle "[get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
  }
  close $handle
}

foreach setting $::env(CLOCK_RC_SETTINGS) {
  set parts [split $setting :]
  if {[lindex $parts 0] eq "layer"} {
    set_wire_rc -clock -layer [lindex $parts 1]
  } else {
    set_wire_rc -clock -resistance [lindex $parts 1] -capacitance [lindex $parts 2]
  }
  estimate_parasitics -placement
  dump $pins $out/arrival_[string map {: _} $setting].txt
  puts "clock_rc: arrivals for $setting"
}
read_spef -corner slow $::env(CLOCK_RC_SPEF)
read_spef -corner fast $::env(CLOCK_RC_SPEF)
dump $pins $out/arrival_routed.txt
puts "clock_rc: arrivals as routed"
