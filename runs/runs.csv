run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
slice-synth-qd4,2026-12-21,lsc_index_slice,synth,0.006,0.000,,,,7499.6,559f434,QUEUE_DEPTH 4: 13301 cells and 3421 registers; timing is the synthesis estimate
slice-synth-qd8,2026-12-21,lsc_index_slice,synth,0.001,0.000,,,,7881.5,559f434,QUEUE_DEPTH 8: 16142 cells and 4133 registers; timing is the synthesis estimate
slice-synth-qd16,2026-12-21,lsc_index_slice,synth,0.000,0.000,,,,8611.0,559f434,QUEUE_DEPTH 16: 20406 cells and 5549 registers; timing is the synthesis estimate
slice-place-qd8,2026-12-21,lsc_index_slice,detailed placement,0.088,0.000,0.019,0.100,,8453.0,559f434,SS with scan flops; ideal clocks; 5% OCV; 30 ps uncertainty; worst path s2_bucket to u_response.rsp_data (23 levels); SRAM view typical only (estimate)
slice-place-qd16,2026-12-21,lsc_index_slice,detailed placement,0.081,0.000,0.018,0.100,,,f9b1747,QUEUE_DEPTH 16 trial: core 100.6 x 168.2 um; worst path s2_expected_offset to store_entry; SRAM view typical only (estimate)
