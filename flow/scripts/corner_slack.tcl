# ----------------------------------------------------------------------------
# corner_slack.tcl : worst slack and TNS at each corner
# ----------------------------------------------------------------------------

proc report_corner_slack { title } {
  puts $title
  foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
  }
  report_tns -max
  report_tns -min
}
