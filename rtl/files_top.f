rtl/lsc_pkg.sv
rtl/lsc_segment_pkg.sv
rtl/lsc_clock_gate.sv
rtl/lsc_sram_256x64.sv
rtl/lsc_sram_2048x39.sv
rtl/lsc_bist_march.sv
rtl/lsc_slice_queue.sv
rtl/lsc_slice_plru.sv
rtl/lsc_slice_issue.sv
rtl/lsc_slice_resolve.sv
rtl/lsc_slice_response.sv
rtl/lsc_index_slice.sv
rtl/lsc_live_table.sv
rtl/lsc_decrement_queue.sv
rtl/lsc_scanner.sv
rtl/lsc_append_stream.sv
rtl/lsc_append.sv
rtl/lsc_summary_stage.sv
rtl/lsc_axi_master.sv
rtl/lsc_copy_port.sv
rtl/lsc_cleaner.sv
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
