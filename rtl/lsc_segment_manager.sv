// Segment allocation, live-byte table, cleaner and the AXI4 and descriptor ports.
module lsc_segment_manager
  import lsc_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst,          // synchronous, high; also held during BIST
  input  logic                  test_mode,

  // CONFIGURATION
  input  logic                  core_enable,
  input  logic [39:0]           cfg_data_base,
  input  logic [39:0]           cfg_summary_base,
  input  logic [39:0]           cfg_completion_addr,
  input  logic [12:0]           cfg_segment_limit,
  input  logic [10:0]           cfg_live_threshold,
  input  logic [12:0]           cfg_clean_threshold,
  input  logic [12:0]           cfg_reserve,
  input  logic [19:0]           cfg_grace,
  input  logic [23:0]           cfg_fence_timeout,
  input  logic                  inject_live_parity,  // one-cycle pulse

  // HOST ALLOCATION, answered in request order
  input  logic                  alloc_req_valid,
  output logic                  alloc_req_ready,
  input  logic [LEN_W-1:0]      alloc_req_len,
  input  logic [ADDR_W-1:0]     alloc_req_addr,
  output logic                  alloc_rsp_valid,
  output logic                  alloc_rsp_ok,        // low: NO_SPACE
  output logic [SEG_W-1:0]      alloc_rsp_seg,
  output logic [OFF_W-1:0]      alloc_rsp_off,

  // HOST WRITE OUTCOME, one for each allocated WRITE when its answer arrives
  input  logic                  host_done_valid,
  input  logic                  host_done_success,
  input  logic [SEG_W-1:0]      host_done_seg,
  input  logic [LEN_W-1:0]      host_done_len,

  // LIVE-COUNT DECREMENTS, replaced, evicted or removed locations
  input  logic                  dec_valid,
  output logic                  dec_ready,
  input  logic [LOC_W-1:0]      dec_loc,

  // SEAL, answered in request order
  input  logic                  seal_req_valid,
  output logic                  seal_req_ready,
  input  logic [SEG_W-1:0]      seal_req_seg,
  output logic                  seal_rsp_valid,
  output logic                  seal_rsp_ok,

  // CLEANER STREAM TO THE SLICES
  output logic                  clean_req_valid,
  input  logic                  clean_req_ready,
  output logic [1:0]            clean_req_slice,
  output logic [79:0]           clean_req_data,
  input  logic                  clean_rsp_valid,
  input  logic [95:0]           clean_rsp_data,

  // AXI4 MASTER
  output logic                  m_axi_awvalid,
  input  logic                  m_axi_awready,
  output logic [39:0]           m_axi_awaddr,
  output logic [7:0]            m_axi_awlen,
  output logic [2:0]            m_axi_awsize,
  output logic [1:0]            m_axi_awburst,
  output logic                  m_axi_wvalid,
  input  logic                  m_axi_wready,
  output logic [127:0]          m_axi_wdata,
  output logic [15:0]           m_axi_wstrb,
  output logic                  m_axi_wlast,
  input  logic                  m_axi_bvalid,
  output logic                  m_axi_bready,
  input  logic [1:0]            m_axi_bresp,
  output logic                  m_axi_arvalid,
  input  logic                  m_axi_arready,
  output logic [39:0]           m_axi_araddr,
  output logic [7:0]            m_axi_arlen,
  output logic [2:0]            m_axi_arsize,
  output logic [1:0]            m_axi_arburst,
  input  logic                  m_axi_rvalid,
  output logic                  m_axi_rready,
  input  logic [127:0]          m_axi_rdata,
  input  logic [1:0]            m_axi_rresp,
  input  logic                  m_axi_rlast,

  // COPY DESCRIPTORS
  output logic                  copy_valid,
  input  logic                  copy_ready,
  output logic [95:0]           copy_desc,

  // STATUS AND EVENTS
  output logic                  init_done,
  output logic                  idle,
  output logic                  cleaner_active,
  output logic [12:0]           free_count,
  output logic                  ev_live_parity,
  output logic                  ev_fence_timeout,
  output logic                  ev_victim_not_empty,
  output logic                  ev_axi_error,
  output logic                  ev_segment_freed,
  output logic                  ev_copy_taken,

  // DIAGNOSTIC READ OF ONE LIVE-TABLE ENTRY
  input  logic                  diag_req_valid,
  input  logic [SEG_W-1:0]      diag_req_seg,
  output logic                  diag_rsp_valid,
  output logic [38:0]           diag_rsp_data,

  // MEMORY BIST OF THE FOUR TOP MACROS
  input  logic                  bist_active,
  output logic                  bist_done,
  output logic [3:0]            bist_fail            // staging even, staging odd, live 0, live 1
);

endmodule
