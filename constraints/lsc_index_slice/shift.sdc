set sdc_dir [file dirname [info script]]
set clk_period 10000
set port_share 0.4
source [file join $sdc_dir clocks.sdc]

# SCAN MODE
# The tester holds test_mode high for the whole scan session, which keeps the SRAMs disabled.
set_case_analysis 1 [get_ports test_mode]
# BIST stays off during scan.
set_case_analysis 0 [get_ports bist_enable]
# scan_enable is left free: shift and capture cycles both run at the test clock, so both are timed here.

source [file join $sdc_dir ports.sdc]
