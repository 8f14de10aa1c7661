# Instance power of a placed block at SS, with a workload's activity
#
# For judging a clock tree before routing: reads the database (POWER_ODB),
# the slow corner's libraries, the functional constraints and the
# placement's parasitic estimate (clock wires as set_clock_wire_rc in
# flow/setup.tcl), then the activity that the sign-off run's power check
# annotated (POWER_ACTIVITY, its activity/activity.tcl), and writes the
# instance power table (POWER_OUT) in the sign-off run's format, for
# scripts/clock/power_groups.py. Tree cells that the activity does not name
# (a new tree's buffers) take the activity of the clock pin that drives
# them, walked from the clock ports through the tree. The figures are
# estimates: the wires are not routed.

source flow/setup.tcl
set_thread_count 4
set kit_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach pattern [list AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 \
                     SEQ_${vt}_SS_nldm_220123 SIMPLE_${vt}_SS_nldm_211120] {
    set found [glob -nocomplain $kit_libs/asap7sc7p5t_${pattern}.lib*]
    if {[llength $found] != 1} {
      puts "POWER ERROR library $pattern found [llength $found] times"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}
foreach master $macro_masters {
  read_liberty $kit_libs/$master.lib
}
read_db $::env(POWER_ODB)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_clock_wire_rc
estimate_parasitics -placement

if {![file exists $::env(POWER_ACTIVITY)]} {
  puts "POWER ERROR no activity file $::env(POWER_ACTIVITY)"
  exit 1
}
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# Tree cells without an activity of their own
set block [ord::get_db_block]
set inherited 0
foreach port {clk pclk} {
  set name [string map {/ .} $port]
  if {![info exists ::so::activity($name)]} {
    puts "POWER ERROR the activity names no $port"
    exit 1
  }
  set pending [list [list [[$block findBTerm $port] getNet] $::so::activity($name)]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net activity
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master] || [string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set key [string map {\\ {} / .} [$output getName /]]
        set out_activity $activity
        if {[info exists ::so::activity($key)]} {
          set out_activity $::so::activity($key)
        } else {
          set in_key [string map {\\ {} / .} [$iterm getName /]]
          if {![info exists ::so::activity($in_key)]} {
            sta::set_power_pin_activity [get_pins [$iterm getName /]] {*}$activity
          }
          sta::set_power_pin_activity [get_pins [$output getName /]] {*}$out_activity
          incr inherited
        }
        lappend pending [list [$output getNet] $out_activity]
      }
    }
  }
}
puts "POWER tree cells given their driver's activity: $inherited"

set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "POWER DONE"
