# CLOCKS
create_clock -name clk -period 1111 -waveform {0 555.5} [get_ports clk]
create_clock -name lite_clk -period 2222 -waveform {0 1111} [get_ports lite_clk]

# Test controls are left free, so the layout times the union of the func,
# bist and scan paths at the core clock and repairs hold on the shift paths.
# The test ports take their budgets of the core-clock modes.
set scan_budget 222
set bist_budget 444

source [file join [file dirname [info script]] interfaces.sdc]
