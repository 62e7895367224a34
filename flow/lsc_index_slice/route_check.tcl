# GLOBAL ROUTE REPORT
source $::env(FLOW_ROOT)/flow/lsc_index_slice/stage_report.tcl
report_stage 5_1_grt
