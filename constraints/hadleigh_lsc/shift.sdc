# CLOCKS
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name lite_clk -period 10000 -waveform {0 5000} [get_ports lite_clk]

# MODE
# Scan shift: every flop takes its scan input, and test mode holds the SRAMs disabled.
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] interfaces.sdc]
