# Clock-wire estimate against extraction: the estimate's side
# Reads a routed checkpoint, writes the tree stage's placement estimate of
# every clock net as SPEF, and lists the clock nets and their sinks.
# Environment: CLOCK_RC_ODB (routed checkpoint), CLOCK_RC_OUT (folder),
# CLOCK_RC_WIRE (the clock wire setting to estimate with: "layer M5" or
# "rc <res kohm/um> <cap fF/um>").
source flow/setup.tcl
source flow/backend.tcl
read_slow_corner
read_db $::env(CLOCK_RC_ODB)
set_dont_use $dont_use
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set wire $::env(CLOCK_RC_WIRE)
switch -- [lindex $wire 0] {
  layer { set_wire_rc -clock -layer [lindex $wire 1] }
  rc { set_wire_rc -clock -resistance [lindex $wire 1] -capacitance [lindex $wire 2] }
  default { error "clock_rc: CLOCK_RC_WIRE '$wire' is neither 'layer L' nor 'rc R C'" }
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set out $::env(CLOCK_RC_OUT)
file mkdir $out
estimate_parasitics -placement -spef_file $out/estimate.spef

# Clock nets: from the clock ports through buffers, inverters and gates
set block [ord::get_db_block]
set nets {}
foreach port {clk pclk} {
  lappend nets [[$block findBTerm $port] getNet]
}
set handle [open $out/clock_nets.txt w]
for {set i 0} {$i < [llength $nets]} {incr i} {
  set net [lindex $nets $i]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set out_net [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      set out_net [[$inst findITerm GCLK] getNet]
    } else {
      set out_net NULL
    }
    if {$out_net ne "NULL"} {
      lappend nets $out_net
    }
    lappend sinks "[$inst getName]:$pin"
  }
  puts $handle "[$net getName] [join $sinks { }]"
}
close $handle
puts "clock_rc: [llength $nets] clock nets written to $out"
