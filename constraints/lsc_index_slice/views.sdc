# TIMING VIEWS
# Views carry the clock and the output loads alone. A driving cell on the
# inputs would add its delay to every arc of the model, and the top's own
# drivers count it again.
create_clock -name clk -period 1111 [get_ports clk]
set_load 6 [all_outputs]
