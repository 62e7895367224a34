# TIMING VIEWS
# The port budgets' clocks at their functional periods and their output
# load. Inputs get no driving cell: the chip drives them with its own cells,
# and some timers count a driver into every arc of the model.
create_clock -name clk -period 1111 -waveform {0 555.5} [get_ports clk]
create_clock -name lite_clk -period 2222 -waveform {0 1111} [get_ports lite_clk]
set_load 6 [all_outputs]
