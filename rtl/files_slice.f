rtl/lsc_pkg.sv
rtl/lsc_clock_gate.sv
rtl/lsc_sram_256x64.sv
rtl/lsc_bist_march.sv
rtl/lsc_slice_queue.sv
rtl/lsc_slice_plru.sv
rtl/lsc_slice_issue.sv
rtl/lsc_slice_resolve.sv
rtl/lsc_slice_response.sv
rtl/lsc_index_slice.sv
