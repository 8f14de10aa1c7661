# Reference register of the port budgets at one corner
# Sign-off reads each corner in a session of its own, where at_mean_arrival
# (/opt/signoff/sdc.tcl) takes the register whose clock arrival is nearest
# the clock's mean at that corner. A flow session with the slow and the fast
# corner loaded takes instead the register nearest the mean at both at once.
# On the release run's routed block (commit 4163b5c), read with its
# extraction, that register put the worst hold at the fast corner at
# -6.2 ps, and the register of sign-off's fast-corner session at -6.3 ps
# (runs/, Seventh pass: repeatable tree stage, clock wires as routed, clean
# sign-off run, Release run). The flow's two-corner sessions set
# ::port_reference_corner to the fast corner, where hold is repaired, and
# the functional constraints then take the register that sign-off's session
# of that corner takes. Setup at the ports, judged at the slow corner
# against the same register, kept about 60 ps on that block.
proc at_mean_arrival_at {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  if {![dict exists $means $corner]} {
    error "at_mean_arrival_at: no corner $corner among [dict keys $means]"
  }
  set mean [dict get $means $corner]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} {
      continue
    }
    set off [expr {abs([dict get $rising $name $corner] - $mean)}]
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "at_mean_arrival_at: $name reaches every register inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  set ::clock_arrival::chosen($name,$label) $pin
  return [list -clock $name -reference_pin $pin]
}
