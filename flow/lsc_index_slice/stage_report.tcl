# STAGE REPORT
# Worst and total negative slack at each corner on one line, and the worst
# paths, clock arrivals and limits in the stage's report.
proc report_stage {stage} {
  set report $::env(REPORTS_DIR)/$stage.rpt
  file delete $report
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {fanout cap slew} \
      -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> $report
    report_clock_latency -scenes $corner -digits 1 >> $report
    report_clock_skew -scenes $corner -digits 1 >> $report
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators >> $report
    puts [format "STAGE %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
      $stage $corner [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}
