rtl/lsc_pkg.sv
rtl/lsc_segment_pkg.sv
rtl/lsc_clock_gate.sv
rtl/lsc_sram_256x64.sv
rtl/lsc_sram_2048x39.sv
rtl/lsc_bist_march.sv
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
