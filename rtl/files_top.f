rtl/lsc_pkg.sv
rtl/lsc_index_slice.sv
rtl/lsc_segment_manager.sv
rtl/lsc_fifo.sv
rtl/lsc_round_robin.sv
rtl/lsc_input_skid.sv
rtl/lsc_stream_queue.sv
rtl/lsc_reset_ctrl.sv
rtl/lsc_lookup_port.sv
rtl/lsc_commit_table.sv
rtl/lsc_commit_port.sv
rtl/lsc_crossbar_lane.sv
rtl/lsc_crossbar.sv
rtl/lsc_landing_buffer.sv
rtl/lsc_response_merge.sv
rtl/lsc_csr.sv
rtl/lsc_core_control.sv
rtl/lsc_bist_status.sv
rtl/hadleigh_lsc.sv
