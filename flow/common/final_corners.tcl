# Read the extracted parasitics into each corner by name, since a timer
# may take a SPEF without -corner for one corner only. The platform's
# rules extract one set, so every corner gets the same file.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# worst setup and hold slack at each corner
set report $::env(REPORTS_DIR)/6_final_corners.rpt
file delete $report
foreach corner $::env(CORNERS) {
  set out [open $report a]
  puts $out "corner $corner"
  close $out
  foreach delay {max min} {
    report_checks -path_delay $delay -scenes $corner -format slack_only -digits 1 >> $report
  }
}
report_tns -max -digits 0 >> $report
