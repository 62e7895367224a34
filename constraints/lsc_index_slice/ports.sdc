# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

# PORT BUDGETS
# Each mode sets port_share, the part of the period spent outside the slice.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {round($clk_period * $port_share)}]

set spine_inputs [get_ports {rst_n req_valid req_data[*] rsp_credit}]
set spine_outputs [get_ports {req_credit rsp_valid rsp_data[*]}]
set test_inputs [get_ports {test_mode scan_enable scan_in[*] bist_enable}]
set test_outputs [get_ports {scan_out[*] bist_done bist_fail[*]}]

set_input_delay {*}$outside -max $budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max $budget $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

set_input_delay {*}$outside -max $budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $budget $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
