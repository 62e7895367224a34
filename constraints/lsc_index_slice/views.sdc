# TIMING VIEWS
# The port budgets' clock at its functional period and their output load.
# Inputs get no driving cell: the top drives them with its own cells, and
# some timers count a driver into every arc of the model.
create_clock -name clk -period 1111 [get_ports clk]
set_load 6 [all_outputs]
