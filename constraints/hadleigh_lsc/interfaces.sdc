# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram views are typical only, so their arcs get 10% in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_2048x39}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_2048x39}]

# LOADS AND DRIVERS
set_load 6 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port delays count from the mean arrival of each clock at its registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# RESETS
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$lite -max 1000 [get_ports lite_rst_n]
set_input_delay {*}$lite -min 0 [get_ports lite_rst_n]

# HOST PORTS, WEST EDGE
set host_inputs [get_ports {
    lookup_req_valid lookup_req_data[*] lookup_req_tag[*]
    commit_req_valid commit_req_data[*] commit_req_tag[*]
}]
set host_outputs [get_ports {
    lookup_req_ready lookup_rsp_valid lookup_rsp_data[*] lookup_rsp_tag[*]
    commit_req_ready commit_rsp_valid commit_rsp_data[*] commit_rsp_tag[*]
}]
set_input_delay {*}$core -max 500 $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set_output_delay {*}$core -max 450 $host_outputs
set_output_delay {*}$core -min 0 $host_outputs

# AXI4 MASTER AND COPY DESCRIPTORS, EAST EDGE
set memory_inputs [get_ports {
    m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp[*]
    m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast
    copy_ready
}]
set memory_outputs [get_ports {
    m_axi_awvalid m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*]
    m_axi_wvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_bready
    m_axi_arvalid m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*]
    m_axi_rready copy_valid copy_desc[*]
}]
set_input_delay {*}$core -max 560 $memory_inputs
set_input_delay {*}$core -min 0 $memory_inputs
set_output_delay {*}$core -max 560 $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs

# AXI4-LITE SLAVE, SOUTH EDGE
set lite_inputs [get_ports {
    s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready
}]
set lite_outputs [get_ports {
    s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
    s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]
}]
set_input_delay {*}$lite -max 1000 $lite_inputs
set_input_delay {*}$lite -min 0 $lite_inputs
set_output_delay {*}$lite -max 1000 $lite_outputs
set_output_delay {*}$lite -min 0 $lite_outputs

# TEST PORTS, SOUTH EDGE
# Each mode sets scan_budget and bist_budget (ps) before sourcing this file.
set test_inputs [get_ports {test_mode scan_enable scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max $scan_budget $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max $scan_budget $test_outputs
set_output_delay {*}$core -min 0 $test_outputs

set bist_inputs [get_ports bist_enable]
set bist_outputs [get_ports {bist_done bist_fail}]
set_input_delay {*}$core -max $bist_budget $bist_inputs
set_input_delay {*}$core -min 0 $bist_inputs
set_output_delay {*}$core -max $bist_budget $bist_outputs
set_output_delay {*}$core -min 0 $bist_outputs
