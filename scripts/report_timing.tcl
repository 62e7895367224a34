# Slow-corner timing of a placed database under one mode's SDC.
# Environment: DB, LIBS (slow corner, macros last), SDC, REPORT, PLATFORM_DIR.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT)
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "TIMING %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" \
  [file rootname [file tail $::env(SDC)]] [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
