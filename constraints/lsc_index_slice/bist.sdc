set sdc_dir [file dirname [info script]]
set clk_period 1111
set port_share 0.4
source [file join $sdc_dir clocks.sdc]

# MEMORY BIST MODE
# March C- runs at the core clock with the functional logic held as in reset.
set_case_analysis 1 [get_ports bist_enable]
# Test controls are held by the top while BIST runs.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off while BIST runs.
set_case_analysis 0 [get_ports scan_enable]

source [file join $sdc_dir ports.sdc]
