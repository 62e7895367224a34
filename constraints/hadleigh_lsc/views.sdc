# TIMING VIEWS
# Views carry the clocks and the output loads alone. A driving cell on the
# inputs would add its delay to every arc of the model, and the chip's own
# drivers count it again.
create_clock -name clk -period 1111 -waveform {0 555.5} [get_ports clk]
create_clock -name lite_clk -period 2222 -waveform {0 1111} [get_ports lite_clk]
set_load 6 [all_outputs]
