# CLOCKS
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name lite_clk -period 10000 -waveform {0 5000} [get_ports lite_clk]

# MODE
# Scan session: test_mode holds the SRAMs disabled throughout.
set_case_analysis 1 [get_ports test_mode]

# scan_enable is left free, as in the slices' shift mode, so shift and capture
# are both timed at the test clock and its own paths are timed here alone.
# bist_enable is free too, and this is the one mode that times its path into
# the reset pipeline.

# TEST PORT BUDGETS
# The slices leave 4 ns outside their pins. The tester gets 3 ns of it, and
# the top's route and the skew between the levels take the rest.
set scan_budget 3000
set bist_budget 3000

source [file join [file dirname [info script]] interfaces.sdc]
