set sdc_dir [file dirname [info script]]
set clk_period 1111
set port_share 0.4
source [file join $sdc_dir clocks.sdc]

# FUNCTIONAL MODE
# Test controls are held by the top in functional operation.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off outside test.
set_case_analysis 0 [get_ports scan_enable]
# Memory BIST is off in functional operation; the bist mode times it.
set_case_analysis 0 [get_ports bist_enable]

source [file join $sdc_dir ports.sdc]
