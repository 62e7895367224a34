// Compressed-block cache index and segment cleaner, top level.
module hadleigh_lsc
  import lsc_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  lite_clk,
  input  logic                  lite_rst_n,

  // LOOKUP PORT
  input  logic                  lookup_req_valid,
  output logic                  lookup_req_ready,
  input  logic [63:0]           lookup_req_data,
  input  logic [15:0]           lookup_req_tag,
  output logic                  lookup_rsp_valid,
  output logic [63:0]           lookup_rsp_data,
  output logic [15:0]           lookup_rsp_tag,

  // COMMIT PORT
  input  logic                  commit_req_valid,
  output logic                  commit_req_ready,
  input  logic [63:0]           commit_req_data,
  input  logic [15:0]           commit_req_tag,
  output logic                  commit_rsp_valid,
  output logic [63:0]           commit_rsp_data,
  output logic [15:0]           commit_rsp_tag,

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

  // AXI4-LITE SLAVE, lite_clk
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [15:0]           s_axil_awaddr,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  output logic [1:0]            s_axil_bresp,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  input  logic [15:0]           s_axil_araddr,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,

  // TEST
  input  logic                  test_mode,
  input  logic                  scan_enable,
  input  logic [SCAN_W-1:0]     scan_in,
  output logic [SCAN_W-1:0]     scan_out,
  input  logic                  bist_enable,
  output logic                  bist_done,
  output logic                  bist_fail
);

  // The partition is hardened with its default depth, so the slices take no
  // override; this copy sizes the crossbar's credit counters to match.
  localparam int SLICE_QUEUE_DEPTH = 16;
  localparam int LANDING_DEPTH = 5;      // one response a cycle over the five-cycle credit loop

  // RESETS
  logic       port_block;
  logic       lookup_rst;
  logic       commit_rst;
  logic       crossbar_rst;
  logic       merge_rst;
  logic       control_rst;
  logic       bist_status_rst;
  logic [3:0] slice_rst_n;
  logic       segment_rst;
  logic       bist_active;
  logic       lite_block;
  logic       csr_rst;

  lsc_reset_ctrl u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_enable     (bist_enable),
    .lite_clk        (lite_clk),
    .lite_rst_n      (lite_rst_n),
    .port_block      (port_block),
    .lookup_rst      (lookup_rst),
    .commit_rst      (commit_rst),
    .crossbar_rst    (crossbar_rst),
    .merge_rst       (merge_rst),
    .control_rst     (control_rst),
    .bist_status_rst (bist_status_rst),
    .slice_rst_n     (slice_rst_n),
    .segment_rst     (segment_rst),
    .bist_active     (bist_active),
    .lite_block      (lite_block),
    .csr_rst         (csr_rst)
  );

  // CONTROL SIGNALS
  logic                   core_enable;
  logic                   core_initialised;
  logic                   core_idle;
  logic [39:0]            cfg_data_base;
  logic [39:0]            cfg_summary_base;
  logic [39:0]            cfg_completion_addr;
  logic [12:0]            cfg_segment_limit;
  logic                   inject_index;
  logic                   inject_index_used;
  logic                   inject_live_parity;

  // LOOKUP PORT
  logic                   lookup_valid;
  logic [ADDR_W-1:0]      lookup_addr;
  logic [HOST_TAG_W-1:0]  lookup_tag;
  logic                   lookup_take;
  logic                   lookup_skid_valid;
  logic [ADDR_W-1:0]      lookup_skid_addr;
  logic                   lookup_answer_valid;
  logic [3:0]             lookup_answer_status;
  logic                   lookup_answer_destaged;
  logic [LOC_W-1:0]       lookup_answer_location;
  logic [HOST_TAG_W-1:0]  lookup_answer_tag;
  logic                   lookup_accepted;
  logic                   lookup_idle;

  lsc_lookup_port u_lookup (
    .clk              (clk),
    .rst              (lookup_rst),
    .scan_enable      (scan_enable),
    .block            (port_block),
    .enable           (core_enable),
    .lookup_req_valid (lookup_req_valid),
    .lookup_req_ready (lookup_req_ready),
    .lookup_req_data  (lookup_req_data),
    .lookup_req_tag   (lookup_req_tag),
    .lookup_rsp_valid (lookup_rsp_valid),
    .lookup_rsp_data  (lookup_rsp_data),
    .lookup_rsp_tag   (lookup_rsp_tag),
    .request_valid    (lookup_valid),
    .request_addr     (lookup_addr),
    .request_tag      (lookup_tag),
    .request_take     (lookup_take),
    .skid_valid       (lookup_skid_valid),
    .skid_addr        (lookup_skid_addr),
    .answer_valid     (lookup_answer_valid),
    .answer_status    (lookup_answer_status),
    .answer_destaged  (lookup_answer_destaged),
    .answer_location  (lookup_answer_location),
    .answer_tag       (lookup_answer_tag),
    .accepted         (lookup_accepted),
    .idle             (lookup_idle)
  );

  // COMMIT PORT
  logic                   alloc_req_valid;
  logic                   alloc_req_ready;
  logic [LEN_W-1:0]       alloc_req_len;
  logic [ADDR_W-1:0]      alloc_req_addr;
  logic                   alloc_rsp_valid;
  logic                   alloc_rsp_ok;
  logic [SEG_W-1:0]       alloc_rsp_seg;
  logic [OFF_W-1:0]       alloc_rsp_off;
  logic                   host_done_valid;
  logic                   host_done_success;
  logic [SEG_W-1:0]       host_done_seg;
  logic [LEN_W-1:0]       host_done_len;
  logic                   dec_valid;
  logic                   dec_ready;
  logic [LOC_W-1:0]       dec_loc;
  logic                   seal_req_valid;
  logic                   seal_req_ready;
  logic [SEG_W-1:0]       seal_req_seg;
  logic                   seal_rsp_valid;
  logic                   seal_rsp_ok;
  logic                   commit_push;
  logic [1:0]             commit_slice;
  logic [79:0]            commit_request;
  logic [3:0]             commit_room;
  logic                   commit_answer_valid;
  logic [COMMIT_ID_W-1:0] commit_answer_id;
  logic [3:0]             commit_answer_status;
  logic [LOC_W-1:0]       commit_answer_location;
  logic [LOC_W-1:0]       commit_answer_old_location;
  logic                   commit_answer_take;
  logic                   commit_accepted;
  logic                   commit_idle;

  lsc_commit_port u_commit (
    .clk                 (clk),
    .rst                 (commit_rst),
    .scan_enable         (scan_enable),
    .block               (port_block),
    .enable              (core_enable),
    .commit_req_valid    (commit_req_valid),
    .commit_req_ready    (commit_req_ready),
    .commit_req_data     (commit_req_data),
    .commit_req_tag      (commit_req_tag),
    .commit_rsp_valid    (commit_rsp_valid),
    .commit_rsp_data     (commit_rsp_data),
    .commit_rsp_tag      (commit_rsp_tag),
    .alloc_req_valid     (alloc_req_valid),
    .alloc_req_ready     (alloc_req_ready),
    .alloc_req_len       (alloc_req_len),
    .alloc_req_addr      (alloc_req_addr),
    .alloc_rsp_valid     (alloc_rsp_valid),
    .alloc_rsp_ok        (alloc_rsp_ok),
    .alloc_rsp_seg       (alloc_rsp_seg),
    .alloc_rsp_off       (alloc_rsp_off),
    .host_done_valid     (host_done_valid),
    .host_done_success   (host_done_success),
    .host_done_seg       (host_done_seg),
    .host_done_len       (host_done_len),
    .dec_valid           (dec_valid),
    .dec_ready           (dec_ready),
    .dec_loc             (dec_loc),
    .seal_req_valid      (seal_req_valid),
    .seal_req_ready      (seal_req_ready),
    .seal_req_seg        (seal_req_seg),
    .seal_rsp_valid      (seal_rsp_valid),
    .seal_rsp_ok         (seal_rsp_ok),
    .lane_push           (commit_push),
    .lane_slice          (commit_slice),
    .lane_data           (commit_request),
    .lane_room           (commit_room),
    .answer_valid        (commit_answer_valid),
    .answer_id           (commit_answer_id),
    .answer_status       (commit_answer_status),
    .answer_location     (commit_answer_location),
    .answer_old_location (commit_answer_old_location),
    .answer_take         (commit_answer_take),
    .inject_index        (inject_index),
    .inject_index_used   (inject_index_used),
    .accepted            (commit_accepted),
    .idle                (commit_idle)
  );

  // REQUEST CROSSBAR
  logic                   clean_req_valid;
  logic                   clean_req_ready;
  logic [1:0]             clean_req_slice;
  logic [79:0]            clean_req_data;
  logic [3:0]             slice_req_valid;
  logic [3:0][79:0]       slice_req_data;
  logic [3:0]             slice_req_credit;
  logic [3:0]             slice_started;
  logic [3:0]             slice_ready;
  logic                   clean_queues_empty;

  lsc_crossbar #(
    .QUEUE_DEPTH (SLICE_QUEUE_DEPTH)
  ) u_crossbar (
    .clk             (clk),
    .rst             (crossbar_rst),
    .scan_enable     (scan_enable),
    .lookup_valid    (lookup_valid),
    .lookup_addr     (lookup_addr),
    .lookup_tag      (lookup_tag),
    .lookup_take     (lookup_take),
    .skid_valid      (lookup_skid_valid),
    .skid_addr       (lookup_skid_addr),
    .commit_push     (commit_push),
    .commit_slice    (commit_slice),
    .commit_data     (commit_request),
    .commit_room     (commit_room),
    .clean_req_valid (clean_req_valid),
    .clean_req_ready (clean_req_ready),
    .clean_req_slice (clean_req_slice),
    .clean_req_data  (clean_req_data),
    .req_valid       (slice_req_valid),
    .req_data        (slice_req_data),
    .req_credit      (slice_req_credit),
    .slice_started   (slice_started),
    .slice_ready     (slice_ready),
    .clean_empty     (clean_queues_empty)
  );

  // RESPONSE MERGE
  logic [3:0]             slice_rsp_valid;
  logic [3:0][95:0]       slice_rsp_data;
  logic [3:0]             slice_rsp_credit;
  logic                   clean_rsp_valid;
  logic [95:0]            clean_rsp_data;
  logic                   index_parity_event;
  logic                   landing_empty;

  lsc_response_merge #(
    .LANDING_DEPTH (LANDING_DEPTH)
  ) u_merge (
    .clk                 (clk),
    .rst                 (merge_rst),
    .scan_enable         (scan_enable),
    .rsp_valid           (slice_rsp_valid),
    .rsp_data            (slice_rsp_data),
    .rsp_credit          (slice_rsp_credit),
    .slice_started       (slice_started),
    .lookup_valid        (lookup_answer_valid),
    .lookup_status       (lookup_answer_status),
    .lookup_destaged     (lookup_answer_destaged),
    .lookup_location     (lookup_answer_location),
    .lookup_tag          (lookup_answer_tag),
    .commit_valid        (commit_answer_valid),
    .commit_id           (commit_answer_id),
    .commit_status       (commit_answer_status),
    .commit_location     (commit_answer_location),
    .commit_old_location (commit_answer_old_location),
    .commit_take         (commit_answer_take),
    .clean_rsp_valid     (clean_rsp_valid),
    .clean_rsp_data      (clean_rsp_data),
    .parity_event        (index_parity_event),
    .empty               (landing_empty)
  );

  // INDEX SLICES
  logic [3:0]             slice_bist_done;
  logic [3:0][7:0]        slice_bist_fail;

  lsc_index_slice u_slice0 (
    .clk         (clk),
    .rst_n       (slice_rst_n[0]),
    .req_valid   (slice_req_valid[0]),
    .req_data    (slice_req_data[0]),
    .req_credit  (slice_req_credit[0]),
    .rsp_valid   (slice_rsp_valid[0]),
    .rsp_data    (slice_rsp_data[0]),
    .rsp_credit  (slice_rsp_credit[0]),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .scan_in     (scan_in[TOP_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS +: SLICE_CHAINS]),
    .bist_enable (bist_active),
    .bist_done   (slice_bist_done[0]),
    .bist_fail   (slice_bist_fail[0])
  );

  lsc_index_slice u_slice1 (
    .clk         (clk),
    .rst_n       (slice_rst_n[1]),
    .req_valid   (slice_req_valid[1]),
    .req_data    (slice_req_data[1]),
    .req_credit  (slice_req_credit[1]),
    .rsp_valid   (slice_rsp_valid[1]),
    .rsp_data    (slice_rsp_data[1]),
    .rsp_credit  (slice_rsp_credit[1]),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .scan_in     (scan_in[TOP_CHAINS + SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + SLICE_CHAINS +: SLICE_CHAINS]),
    .bist_enable (bist_active),
    .bist_done   (slice_bist_done[1]),
    .bist_fail   (slice_bist_fail[1])
  );

  lsc_index_slice u_slice2 (
    .clk         (clk),
    .rst_n       (slice_rst_n[2]),
    .req_valid   (slice_req_valid[2]),
    .req_data    (slice_req_data[2]),
    .req_credit  (slice_req_credit[2]),
    .rsp_valid   (slice_rsp_valid[2]),
    .rsp_data    (slice_rsp_data[2]),
    .rsp_credit  (slice_rsp_credit[2]),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .scan_in     (scan_in[TOP_CHAINS + 2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + 2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .bist_enable (bist_active),
    .bist_done   (slice_bist_done[2]),
    .bist_fail   (slice_bist_fail[2])
  );

  lsc_index_slice u_slice3 (
    .clk         (clk),
    .rst_n       (slice_rst_n[3]),
    .req_valid   (slice_req_valid[3]),
    .req_data    (slice_req_data[3]),
    .req_credit  (slice_req_credit[3]),
    .rsp_valid   (slice_rsp_valid[3]),
    .rsp_data    (slice_rsp_data[3]),
    .rsp_credit  (slice_rsp_credit[3]),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .scan_in     (scan_in[TOP_CHAINS + 3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + 3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .bist_enable (bist_active),
    .bist_done   (slice_bist_done[3]),
    .bist_fail   (slice_bist_fail[3])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // SEGMENT MANAGER
  logic [10:0]            cfg_live_threshold;
  logic [12:0]            cfg_clean_threshold;
  logic [12:0]            cfg_reserve;
  logic [19:0]            cfg_grace;
  logic [23:0]            cfg_fence_timeout;
  logic                   segment_init_done;
  logic                   segment_idle;
  logic                   cleaner_active;
  logic [12:0]            free_count;
  logic                   ev_live_parity;
  logic                   ev_fence_timeout;
  logic                   ev_victim_not_empty;
  logic                   ev_axi_error;
  logic                   ev_segment_freed;
  logic                   ev_copy_taken;
  logic                   diag_req_valid;
  logic [SEG_W-1:0]       diag_req_seg;
  logic                   diag_rsp_valid;
  logic [38:0]            diag_rsp_data;
  logic                   segment_bist_done;
  logic [3:0]             segment_bist_fail;
  logic                   segment_awvalid;
  logic                   segment_wvalid;
  logic                   segment_arvalid;
  logic                   segment_copy_valid;

  lsc_segment_manager u_segment (
    .clk                 (clk),
    .core_rst            (segment_rst),
    .test_mode           (test_mode),
    .scan_enable         (scan_enable),
    .core_enable         (core_enable),
    .cfg_data_base       (cfg_data_base),
    .cfg_summary_base    (cfg_summary_base),
    .cfg_completion_addr (cfg_completion_addr),
    .cfg_segment_limit   (cfg_segment_limit),
    .cfg_live_threshold  (cfg_live_threshold),
    .cfg_clean_threshold (cfg_clean_threshold),
    .cfg_reserve         (cfg_reserve),
    .cfg_grace           (cfg_grace),
    .cfg_fence_timeout   (cfg_fence_timeout),
    .inject_live_parity  (inject_live_parity),
    .alloc_req_valid     (alloc_req_valid),
    .alloc_req_ready     (alloc_req_ready),
    .alloc_req_len       (alloc_req_len),
    .alloc_req_addr      (alloc_req_addr),
    .alloc_rsp_valid     (alloc_rsp_valid),
    .alloc_rsp_ok        (alloc_rsp_ok),
    .alloc_rsp_seg       (alloc_rsp_seg),
    .alloc_rsp_off       (alloc_rsp_off),
    .host_done_valid     (host_done_valid),
    .host_done_success   (host_done_success),
    .host_done_seg       (host_done_seg),
    .host_done_len       (host_done_len),
    .dec_valid           (dec_valid),
    .dec_ready           (dec_ready),
    .dec_loc             (dec_loc),
    .seal_req_valid      (seal_req_valid),
    .seal_req_ready      (seal_req_ready),
    .seal_req_seg        (seal_req_seg),
    .seal_rsp_valid      (seal_rsp_valid),
    .seal_rsp_ok         (seal_rsp_ok),
    .clean_req_valid     (clean_req_valid),
    .clean_req_ready     (clean_req_ready),
    .clean_req_slice     (clean_req_slice),
    .clean_req_data      (clean_req_data),
    .clean_rsp_valid     (clean_rsp_valid),
    .clean_rsp_data      (clean_rsp_data),
    .m_axi_awvalid       (segment_awvalid),
    .m_axi_awready       (m_axi_awready && !port_block),
    .m_axi_awaddr        (m_axi_awaddr),
    .m_axi_awlen         (m_axi_awlen),
    .m_axi_awsize        (m_axi_awsize),
    .m_axi_awburst       (m_axi_awburst),
    .m_axi_wvalid        (segment_wvalid),
    .m_axi_wready        (m_axi_wready && !port_block),
    .m_axi_wdata         (m_axi_wdata),
    .m_axi_wstrb         (m_axi_wstrb),
    .m_axi_wlast         (m_axi_wlast),
    .m_axi_bvalid        (m_axi_bvalid && !port_block),
    .m_axi_bready        (m_axi_bready),
    .m_axi_bresp         (m_axi_bresp),
    .m_axi_arvalid       (segment_arvalid),
    .m_axi_arready       (m_axi_arready && !port_block),
    .m_axi_araddr        (m_axi_araddr),
    .m_axi_arlen         (m_axi_arlen),
    .m_axi_arsize        (m_axi_arsize),
    .m_axi_arburst       (m_axi_arburst),
    .m_axi_rvalid        (m_axi_rvalid && !port_block),
    .m_axi_rready        (m_axi_rready),
    .m_axi_rdata         (m_axi_rdata),
    .m_axi_rresp         (m_axi_rresp),
    .m_axi_rlast         (m_axi_rlast),
    .copy_valid          (segment_copy_valid),
    .copy_ready          (copy_ready && !port_block),
    .copy_desc           (copy_desc),
    .init_done           (segment_init_done),
    .idle                (segment_idle),
    .cleaner_active      (cleaner_active),
    .free_count          (free_count),
    .ev_live_parity      (ev_live_parity),
    .ev_fence_timeout    (ev_fence_timeout),
    .ev_victim_not_empty (ev_victim_not_empty),
    .ev_axi_error        (ev_axi_error),
    .ev_segment_freed    (ev_segment_freed),
    .ev_copy_taken       (ev_copy_taken),
    .diag_req_valid      (diag_req_valid),
    .diag_req_seg        (diag_req_seg),
    .diag_rsp_valid      (diag_rsp_valid),
    .diag_rsp_data       (diag_rsp_data),
    .bist_active         (bist_active),
    .bist_done           (segment_bist_done),
    .bist_fail           (segment_bist_fail)
  );

  // The segment manager enters reset a few cycles after the pins, so its
  // handshakes are cut at once from the first reset stage.
  assign m_axi_awvalid = segment_awvalid && !port_block;
  assign m_axi_wvalid = segment_wvalid && !port_block;
  assign m_axi_arvalid = segment_arvalid && !port_block;
  assign copy_valid = segment_copy_valid && !port_block;

  // CSR BLOCK
  logic                   ctrl_toggle;
  logic                   ctrl_enable;
  logic                   error_toggle;
  logic [4:0]             error_clear;
  logic                   inject_toggle;
  logic [1:0]             inject_value;
  logic                   diag_toggle;
  logic [SEG_W-1:0]       diag_segment;
  logic [39:0]            load_data_base;
  logic [39:0]            load_summary_base;
  logic [39:0]            load_completion_addr;
  logic [12:0]            load_segment_limit;
  logic [4:0]             error;
  logic [38:0]            diag_data;
  logic                   diag_done;
  logic [31:0]            lookup_count;
  logic [31:0]            commit_count;
  logic [31:0]            freed_count;
  logic [31:0]            copy_count;
  logic [31:0]            bist_fail_low;
  logic [3:0]             bist_fail_high;

  lsc_csr u_csr (
    .lite_clk         (lite_clk),
    .rst              (csr_rst),
    .block            (lite_block),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .ctrl_toggle      (ctrl_toggle),
    .ctrl_enable      (ctrl_enable),
    .error_toggle     (error_toggle),
    .error_clear      (error_clear),
    .inject_toggle    (inject_toggle),
    .inject_value     (inject_value),
    .diag_toggle      (diag_toggle),
    .diag_segment     (diag_segment),
    .data_base        (load_data_base),
    .summary_base     (load_summary_base),
    .completion_addr  (load_completion_addr),
    .segment_limit    (load_segment_limit),
    .live_threshold   (cfg_live_threshold),
    .clean_threshold  (cfg_clean_threshold),
    .reserve          (cfg_reserve),
    .grace            (cfg_grace),
    .fence_timeout    (cfg_fence_timeout),
    .core_enable      (core_enable),
    .core_initialised (core_initialised),
    .cleaner_active   (cleaner_active),
    .idle             (core_idle),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .error            (error),
    .inject_pending   ({inject_live_parity, inject_index}),
    .diag_data        (diag_data),
    .diag_done        (diag_done),
    .free_count       (free_count),
    .lookup_count     (lookup_count),
    .commit_count     (commit_count),
    .freed_count      (freed_count),
    .copy_count       (copy_count),
    .bist_fail_low    (bist_fail_low),
    .bist_fail_high   (bist_fail_high)
  );

  // CORE CONTROL
  logic front_idle;

  assign front_idle = lookup_idle && commit_idle && clean_queues_empty && landing_empty && !clean_rsp_valid;

  lsc_core_control u_control (
    .clk                  (clk),
    .rst                  (control_rst),
    .lite_rst             (csr_rst),
    .ctrl_toggle          (ctrl_toggle),
    .ctrl_enable          (ctrl_enable),
    .error_toggle         (error_toggle),
    .error_clear          (error_clear),
    .inject_toggle        (inject_toggle),
    .inject_value         (inject_value),
    .diag_toggle          (diag_toggle),
    .diag_segment         (diag_segment),
    .load_data_base       (load_data_base),
    .load_summary_base    (load_summary_base),
    .load_completion_addr (load_completion_addr),
    .load_segment_limit   (load_segment_limit),
    .slice_ready          (slice_ready),
    .segment_init_done    (segment_init_done),
    .front_idle           (front_idle),
    .segment_idle         (segment_idle),
    .core_enable          (core_enable),
    .initialised          (core_initialised),
    .idle                 (core_idle),
    .cfg_data_base        (cfg_data_base),
    .cfg_summary_base     (cfg_summary_base),
    .cfg_completion_addr  (cfg_completion_addr),
    .cfg_segment_limit    (cfg_segment_limit),
    .ev_index_parity      (index_parity_event),
    .ev_live_parity       (ev_live_parity),
    .ev_fence_timeout     (ev_fence_timeout),
    .ev_victim_not_empty  (ev_victim_not_empty),
    .ev_axi_error         (ev_axi_error),
    .error                (error),
    .lookup_accepted      (lookup_accepted),
    .commit_accepted      (commit_accepted),
    .ev_segment_freed     (ev_segment_freed),
    .ev_copy_taken        (ev_copy_taken),
    .lookup_count         (lookup_count),
    .commit_count         (commit_count),
    .freed_count          (freed_count),
    .copy_count           (copy_count),
    .inject_index         (inject_index),
    .inject_index_used    (inject_index_used),
    .inject_live_parity   (inject_live_parity),
    .diag_req_valid       (diag_req_valid),
    .diag_req_seg         (diag_req_seg),
    .diag_rsp_valid       (diag_rsp_valid),
    .diag_rsp_data        (diag_rsp_data),
    .diag_data            (diag_data),
    .diag_done            (diag_done)
  );

  // BIST RESULTS
  lsc_bist_status u_bist (
    .clk          (clk),
    .rst          (bist_status_rst),
    .bist_active  (bist_active),
    .slice_done   (slice_bist_done),
    .slice_fail   (slice_bist_fail),
    .segment_done (segment_bist_done),
    .segment_fail (segment_bist_fail),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .fail_low     (bist_fail_low),
    .fail_high    (bist_fail_high)
  );

endmodule
