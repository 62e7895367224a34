# CLOCKS
create_clock -name clk -period 1111 -waveform {0 555.5} [get_ports clk]
create_clock -name lite_clk -period 2222 -waveform {0 1111} [get_ports lite_clk]

# MODE
# Functional mode: scan and memory BIST are held off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports bist_enable]

# TEST PORT BUDGETS
# The scan ports carry nothing while scan_enable is low, but they stay timed
# at the core clock. The BIST results leave 40% of the period outside, as the
# slices' ports do.
set scan_budget 222
set bist_budget 444

source [file join [file dirname [info script]] interfaces.sdc]
