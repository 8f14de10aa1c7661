# Tries flow/slew_report.tcl on a report of the form that OpenROAD wrote in
# the ECO stage (two rows of the eighth pass's release run) and on three bad
# ones: a row that meets its limit, a line after the table, and a table
# without its rule. Run from the repository's root: tclsh
# tests/cases/eco/slew_report.tcl. It prints one line per case and exits 1
# if any case ends otherwise than expected.
source flow/slew_report.tcl
set good {max slew

Pin                                    Limit    Slew   Slack
------------------------------------------------------------
u_expander/_11800_/B2                 320.00  323.80   -3.80 (VIOLATED)
u_expander/_11682_/A1                 320.00  323.79   -3.79 (VIOLATED)

}
set cases [list \
  good $good {u_expander/_11800_/B2 u_expander/_11682_/A1} \
  met_row [string map {"323.79   -3.79 (VIOLATED)" "311.72    8.28 (MET)"} $good] error \
  trailing_line "$good\nmax capacitance\n" error \
  no_rule [string map {"------------------------------------------------------------\n" ""} $good] error]
set failed 0
foreach {name text expected} $cases {
  if {[catch {parse_slew_report $text} result]} {
    set got error
  } else {
    set got $result
  }
  if {$got eq $expected} {
    puts "slew_report $name: as expected ($got)"
  } else {
    puts "slew_report $name: FAIL, expected '$expected', got '$result'"
    set failed 1
  }
}
exit $failed
