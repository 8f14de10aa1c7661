# Scan registers of a tree-stage or routed database: place, clock arrival at
# SS, the register before it on its chain and the clock buffers above it;
# and the arrival at the output of every clock buffer and gate.
# DUMP_STAGE names the stage folder under FLOW_DIR, DUMP_SPEF its extraction
# (empty for the placement estimate), DUMP_OUT the file to write. With
# DUMP_RESTITCH=1 the chains are first stitched again as the tree stage does.
source flow/setup.tcl
source flow/backend.tcl
source flow/scan.tcl
set_thread_count 4
set spef $::env(DUMP_SPEF)
load_built_stage $::env(DUMP_STAGE) $spef
if {$spef eq ""} {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
if {[info exists ::env(DUMP_RESTITCH)] && $::env(DUMP_RESTITCH) eq "1"} {
  scan_restitch $::env(DUMP_OUT).chains.rpt 7
}

proc predecessor {flop} {
  set net [[$flop findITerm SI] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return "port:[[lindex [$net getBTerms] 0] getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# Registers
set out [open $::env(DUMP_OUT) w]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  lassign [$inst getLocation] x y
  puts $out [list [$inst getName] [microns $x] [microns $y] $arrival [predecessor $inst] \
               [clock_parents [$inst findITerm CLK]]]
}
close $out

# Clock buffers and gates
set out [open $::env(DUMP_OUT).nodes w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|ICG|HB|CKINV)} $master]} continue
  set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {[[$output getNet] getSigType] ne "CLOCK" && ![string match clock_* [$inst getName]] && ![string match ICG* $master]} continue
  set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
  puts $out [list [$inst getName] [get_property $pin arrival_max_rise]]
}
close $out
puts "dump: written $::env(DUMP_OUT)"
