# CLOCKS
create_clock -name clk -period 1111 -waveform {0 555.5} [get_ports clk]
create_clock -name lite_clk -period 2222 -waveform {0 1111} [get_ports lite_clk]

# MODE
# Memory BIST runs at the functional clock with every March controller started.
set_case_analysis 1 [get_ports bist_enable]
# Scan is held off while BIST runs, which the slices' own bist mode assumes.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# TEST PORT BUDGETS
set scan_budget 222
set bist_budget 444

source [file join [file dirname [info script]] interfaces.sdc]
