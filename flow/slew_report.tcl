# Pins of report_check_types -max_slew -violators
# Returns the pins of the table's rows, in order. Any line that is not the
# title, the column header, the rule, a row over its limit or the blank
# line after the rows stops the caller with an error, so a change of the
# report's format cannot pass as "no slew misses". Plain Tcl, so that
# tests/cases/eco/slew_report.tcl can try it without OpenROAD.
proc parse_slew_report {text} {
  set pins {}
  set part header
  foreach line [split $text "\n"] {
    if {$part eq "header"} {
      if {[regexp {^-+$} $line]} {
        set part rows
      } elseif {$line ne "" && $line ne "max slew" && ![regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
        error "eco: unparsed line ahead of the slew report's table: '$line'"
      }
      continue
    }
    if {$line eq ""} {
      set part done
      continue
    }
    if {$part eq "done" || ![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      error "eco: unparsed line in the slew report: '$line'"
    }
    lappend pins $pin
  }
  return $pins
}
