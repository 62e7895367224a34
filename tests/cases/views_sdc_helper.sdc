create_clock -name clk -period 1111.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 444 [get_ports {req_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -reference_pin [get_pins {u_reg$_DFF_P_/CLK}] [get_ports {req_valid}]
set_output_delay [expr {round(1111 * 0.4)}] -clock [get_clocks {clk}] -max [get_ports {rsp_valid}]
