// Segment allocation, live-byte table, cleaner and the AXI4 and descriptor ports.
module lsc_segment_manager
  import lsc_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst,          // synchronous, high; also held during BIST
  input  logic                  test_mode,
  input  logic                  scan_enable,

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

  import lsc_segment_pkg::*;

  logic run;

  // LIVE TABLE REQUESTS, highest priority first
  localparam int REQ_APPEND  = 0;
  localparam int REQ_CLEANER = 1;
  localparam int REQ_CLAIM   = 2;
  localparam int REQ_DEC     = 3;
  localparam int REQ_DIAG    = 4;
  localparam int REQ_SCAN    = 5;

  logic [5:0]                    req_valid;
  logic [5:0]                    req_ready;
  table_op_t [5:0]               req_op;
  table_result_t                 result;
  logic                          table_busy;
  logic [13:0]                   age_now;
  logic [NUM_VICTIMS-1:0]        victim_valid;
  logic [NUM_VICTIMS*SEG_W-1:0]  victim_seg;
  logic                          table_bist_done;
  logic [1:0]                    table_bist_fail;

  lsc_live_table u_live_table (
    .clk                 (clk),
    .rst                 (core_rst),
    .test_mode           (test_mode),
    .scan_enable         (scan_enable),
    .cfg_grace           (cfg_grace),
    .inject_parity       (inject_live_parity),
    .init_done           (init_done),
    .age_now             (age_now),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_op              (req_op),
    .victim_valid        (victim_valid),
    .victim_seg          (victim_seg),
    .result              (result),
    .busy                (table_busy),
    .ev_live_parity      (ev_live_parity),
    .ev_victim_not_empty (ev_victim_not_empty),
    .ev_segment_freed    (ev_segment_freed),
    .bist_active         (bist_active),
    .bist_done           (table_bist_done),
    .bist_fail           (table_bist_fail)
  );

  assign run = core_enable && init_done;

  // SCANNER
  logic              free_valid;
  logic [SEG_W-1:0]  free_seg;
  logic              free_pop;
  logic              cand_valid;
  logic [SEG_W-1:0]  cand_seg;
  logic              cand_pop;

  lsc_scanner u_scanner (
    .clk                (clk),
    .rst                (core_rst),
    .scan_enable        (scan_enable),
    .init_done          (init_done),
    .cfg_segment_limit  (cfg_segment_limit),
    .cfg_live_threshold (cfg_live_threshold),
    .age_now            (age_now),
    .claim_valid        (req_valid[REQ_CLAIM]),
    .claim_ready        (req_ready[REQ_CLAIM]),
    .claim_op           (req_op[REQ_CLAIM]),
    .scan_valid         (req_valid[REQ_SCAN]),
    .scan_ready         (req_ready[REQ_SCAN]),
    .scan_op            (req_op[REQ_SCAN]),
    .result             (result),
    .free_valid         (free_valid),
    .free_seg           (free_seg),
    .free_pop           (free_pop),
    .free_count         (free_count),
    .cand_valid         (cand_valid),
    .cand_seg           (cand_seg),
    .cand_pop           (cand_pop)
  );

  // DECREMENT QUEUE
  logic              host_dec_valid;
  logic              host_dec_ready;
  logic [SEG_W-1:0]  host_dec_seg;
  logic [10:0]       host_dec_amount;
  logic              victim_dec_valid;
  logic              victim_dec_ready;
  logic [SEG_W-1:0]  victim_dec_seg;
  logic [10:0]       victim_dec_amount;
  logic              victim_dec_finish;
  logic              dec_empty;

  lsc_decrement_queue u_decrement_queue (
    .clk            (clk),
    .rst            (core_rst),
    .scan_enable    (scan_enable),
    .cleaner_valid  (victim_dec_valid),
    .cleaner_ready  (victim_dec_ready),
    .cleaner_seg    (victim_dec_seg),
    .cleaner_amount (victim_dec_amount),
    .cleaner_finish (victim_dec_finish),
    .host_valid     (host_dec_valid),
    .host_ready     (host_dec_ready),
    .host_seg       (host_dec_seg),
    .host_amount    (host_dec_amount),
    .op_valid       (req_valid[REQ_DEC]),
    .op_ready       (req_ready[REQ_DEC]),
    .op             (req_op[REQ_DEC]),
    .empty          (dec_empty)
  );

  // APPEND ENGINE
  logic                  clean_alloc_valid;
  logic                  clean_alloc_ready;
  logic [LEN_W-1:0]      clean_alloc_len;
  logic [ADDR_W-1:0]     clean_alloc_addr;
  logic                  clean_grant_valid;
  logic                  clean_grant_ok;
  logic [SEG_W-1:0]      clean_grant_seg;
  logic [OFF_W-1:0]      clean_grant_off;
  logic                  fence_done;
  logic                  cover_wanted;
  logic                  host_dec_quiet;
  logic                  reloc_valid;
  logic [SEG_W-1:0]      reloc_seg;
  logic                  reloc_success;
  logic [LEN_W-1:0]      reloc_len;
  logic [1:0]            item_valid;
  logic [1:0]            item_ready;
  summary_item_t         item [2];
  logic [1:0]            sum_written;
  logic                  append_idle;

  lsc_append u_append (
    .clk               (clk),
    .rst               (core_rst),
    .scan_enable       (scan_enable),
    .free_count        (free_count),
    .cfg_reserve       (cfg_reserve),
    .alloc_req_valid   (alloc_req_valid),
    .alloc_req_ready   (alloc_req_ready),
    .alloc_req_len     (alloc_req_len),
    .alloc_req_addr    (alloc_req_addr),
    .alloc_rsp_valid   (alloc_rsp_valid),
    .alloc_rsp_ok      (alloc_rsp_ok),
    .alloc_rsp_seg     (alloc_rsp_seg),
    .alloc_rsp_off     (alloc_rsp_off),
    .host_done_valid   (host_done_valid),
    .host_done_success (host_done_success),
    .host_done_seg     (host_done_seg),
    .host_done_len     (host_done_len),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .dec_loc           (dec_loc),
    .queue_valid       (host_dec_valid),
    .queue_ready       (host_dec_ready),
    .queue_seg         (host_dec_seg),
    .queue_amount      (host_dec_amount),
    .seal_req_valid    (seal_req_valid),
    .seal_req_ready    (seal_req_ready),
    .seal_req_seg      (seal_req_seg),
    .seal_rsp_valid    (seal_rsp_valid),
    .seal_rsp_ok       (seal_rsp_ok),
    .clean_alloc_valid (clean_alloc_valid),
    .clean_alloc_ready (clean_alloc_ready),
    .clean_alloc_len   (clean_alloc_len),
    .clean_alloc_addr  (clean_alloc_addr),
    .clean_rsp_valid   (clean_grant_valid),
    .clean_rsp_ok      (clean_grant_ok),
    .clean_rsp_seg     (clean_grant_seg),
    .clean_rsp_off     (clean_grant_off),
    .fence_done        (fence_done),
    .cover_wanted      (cover_wanted),
    .dec_quiet         (host_dec_quiet),
    .reloc_valid       (reloc_valid),
    .reloc_seg         (reloc_seg),
    .reloc_success     (reloc_success),
    .reloc_len         (reloc_len),
    .free_valid        (free_valid),
    .free_seg          (free_seg),
    .free_pop          (free_pop),
    .sum_valid         (item_valid),
    .sum_ready         (item_ready),
    .sum_item          (item),
    .sum_written       (sum_written),
    .op_valid          (req_valid[REQ_APPEND]),
    .op_ready          (req_ready[REQ_APPEND]),
    .op                (req_op[REQ_APPEND]),
    .result            (result),
    .idle              (append_idle)
  );

  // SUMMARY STAGING
  logic              write_valid;
  logic              write_ready;
  summary_write_t    write_desc;
  logic              beat_valid;
  logic              beat_ready;
  logic [127:0]      beat_data;
  logic              beat_half;
  logic              summary_idle;
  logic              staging_bist_done;
  logic [1:0]        staging_bist_fail;

  lsc_summary_stage u_summary_stage (
    .clk         (clk),
    .rst         (core_rst),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .item_valid  (item_valid),
    .item_ready  (item_ready),
    .item        (item),
    .write_valid (write_valid),
    .write_ready (write_ready),
    .write_desc  (write_desc),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .beat_half   (beat_half),
    .idle        (summary_idle),
    .bist_active (bist_active),
    .bist_done   (staging_bist_done),
    .bist_fail   (staging_bist_fail)
  );

  // AXI4 MASTER
  logic              zero_valid;
  logic              zero_ready;
  logic              zero_done;
  logic              zero_error;
  logic              read_valid;
  logic              read_ready;
  logic              read_kind;
  logic [1:0]        read_slot;
  logic [SEG_W-1:0]  read_seg;
  logic [6:0]        read_row;
  logic [4:0]        read_beats;
  logic              r_valid;
  logic              r_kind;
  logic [1:0]        r_slot;
  logic              r_error;
  logic              r_space_next;
  logic              axi_idle;

  lsc_axi_master u_axi_master (
    .clk                 (clk),
    .rst                 (core_rst),
    .cfg_summary_base    (cfg_summary_base),
    .cfg_completion_addr (cfg_completion_addr),
    .write_valid         (write_valid),
    .write_ready         (write_ready),
    .write_desc          (write_desc),
    .beat_valid          (beat_valid),
    .beat_ready          (beat_ready),
    .beat_data           (beat_data),
    .beat_half           (beat_half),
    .sum_written         (sum_written),
    .zero_valid          (zero_valid),
    .zero_ready          (zero_ready),
    .zero_done           (zero_done),
    .zero_error          (zero_error),
    .read_valid          (read_valid),
    .read_ready          (read_ready),
    .read_kind           (read_kind),
    .read_slot           (read_slot),
    .read_seg            (read_seg),
    .read_row            (read_row),
    .read_beats          (read_beats),
    .r_valid             (r_valid),
    .r_kind              (r_kind),
    .r_slot              (r_slot),
    .r_error             (r_error),
    .r_space_next        (r_space_next),
    .m_axi_awvalid       (m_axi_awvalid),
    .m_axi_awready       (m_axi_awready),
    .m_axi_awaddr        (m_axi_awaddr),
    .m_axi_awlen         (m_axi_awlen),
    .m_axi_awsize        (m_axi_awsize),
    .m_axi_awburst       (m_axi_awburst),
    .m_axi_wvalid        (m_axi_wvalid),
    .m_axi_wready        (m_axi_wready),
    .m_axi_wdata         (m_axi_wdata),
    .m_axi_wstrb         (m_axi_wstrb),
    .m_axi_wlast         (m_axi_wlast),
    .m_axi_bvalid        (m_axi_bvalid),
    .m_axi_bready        (m_axi_bready),
    .m_axi_bresp         (m_axi_bresp),
    .m_axi_arvalid       (m_axi_arvalid),
    .m_axi_arready       (m_axi_arready),
    .m_axi_araddr        (m_axi_araddr),
    .m_axi_arlen         (m_axi_arlen),
    .m_axi_arsize        (m_axi_arsize),
    .m_axi_arburst       (m_axi_arburst),
    .m_axi_rvalid        (m_axi_rvalid),
    .m_axi_rready        (m_axi_rready),
    .m_axi_rresp         (m_axi_rresp),
    .m_axi_rlast         (m_axi_rlast),
    .ev_axi_error        (ev_axi_error),
    .idle                (axi_idle)
  );

  // CLEANER
  logic              desc_valid;
  logic              desc_ready;
  logic [95:0]       desc;
  logic              cleaner_idle;

  lsc_cleaner u_cleaner (
    .clk                 (clk),
    .rst                 (core_rst),
    .scan_enable         (scan_enable),
    .run                 (run),
    .free_count          (free_count),
    .cfg_clean_threshold (cfg_clean_threshold),
    .cfg_reserve         (cfg_reserve),
    .cfg_data_base       (cfg_data_base),
    .cfg_completion_addr (cfg_completion_addr),
    .cfg_fence_timeout   (cfg_fence_timeout),
    .cand_valid          (cand_valid),
    .cand_seg            (cand_seg),
    .cand_pop            (cand_pop),
    .op_valid            (req_valid[REQ_CLEANER]),
    .op_ready            (req_ready[REQ_CLEANER]),
    .op                  (req_op[REQ_CLEANER]),
    .result              (result),
    .victim_valid        (victim_valid),
    .victim_seg          (victim_seg),
    .clean_req_valid     (clean_req_valid),
    .clean_req_ready     (clean_req_ready),
    .clean_req_slice     (clean_req_slice),
    .clean_req_data      (clean_req_data),
    .clean_rsp_valid     (clean_rsp_valid),
    .clean_rsp_data      (clean_rsp_data),
    .zero_valid          (zero_valid),
    .zero_ready          (zero_ready),
    .zero_done           (zero_done),
    .zero_error          (zero_error),
    .read_valid          (read_valid),
    .read_ready          (read_ready),
    .read_kind           (read_kind),
    .read_slot           (read_slot),
    .read_seg            (read_seg),
    .read_row            (read_row),
    .read_beats          (read_beats),
    .r_valid             (r_valid),
    .r_kind              (r_kind),
    .r_slot              (r_slot),
    .r_data              (m_axi_rdata),
    .r_error             (r_error),
    .r_space_next        (r_space_next),
    .alloc_valid         (clean_alloc_valid),
    .alloc_ready         (clean_alloc_ready),
    .alloc_len           (clean_alloc_len),
    .alloc_addr          (clean_alloc_addr),
    .alloc_rsp_valid     (clean_grant_valid),
    .alloc_rsp_ok        (clean_grant_ok),
    .alloc_rsp_seg       (clean_grant_seg),
    .alloc_rsp_off       (clean_grant_off),
    .fence_done          (fence_done),
    .cover_wanted        (cover_wanted),
    .host_dec_quiet      (host_dec_quiet),
    .reloc_valid         (reloc_valid),
    .reloc_seg           (reloc_seg),
    .reloc_success       (reloc_success),
    .reloc_len           (reloc_len),
    .dec_valid           (victim_dec_valid),
    .dec_ready           (victim_dec_ready),
    .dec_seg             (victim_dec_seg),
    .dec_amount          (victim_dec_amount),
    .dec_finish          (victim_dec_finish),
    .copy_valid          (desc_valid),
    .copy_ready          (desc_ready),
    .copy_desc           (desc),
    .active              (cleaner_active),
    .idle                (cleaner_idle),
    .ev_fence_timeout    (ev_fence_timeout)
  );

  // COPY PORT
  logic copy_empty;

  lsc_copy_port u_copy_port (
    .clk           (clk),
    .rst           (core_rst),
    .push_valid    (desc_valid),
    .push_ready    (desc_ready),
    .push_desc     (desc),
    .copy_valid    (copy_valid),
    .copy_ready    (copy_ready),
    .copy_desc     (copy_desc),
    .ev_copy_taken (ev_copy_taken),
    .empty         (copy_empty)
  );

  // DIAGNOSTIC READ
  // A new request replaces one that is still waiting for the table.
  logic              diag_pending;
  logic [SEG_W-1:0]  diag_seg;

  assign req_valid[REQ_DIAG] = diag_pending;
  assign req_op[REQ_DIAG] = table_op(OP_READ, diag_seg);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      diag_pending <= 1'b0;
      diag_rsp_valid <= 1'b0;
    end
    else begin
      if (diag_req_valid) begin
        diag_pending <= 1'b1;
      end
      else if (req_ready[REQ_DIAG]) begin
        diag_pending <= 1'b0;
      end
      diag_rsp_valid <= result.valid && (result.kind == OP_READ);
    end
  end

  always_ff @(posedge clk) begin
    if (diag_req_valid) begin
      diag_seg <= diag_req_seg;
    end
  end

  logic diag_clk;

  lsc_clock_gate u_diag_gate (
    .clk         (clk),
    .enable      (result.valid && (result.kind == OP_READ)),
    .test_enable (scan_enable),
    .gated_clk   (diag_clk)
  );

  always_ff @(posedge diag_clk) begin
    diag_rsp_data <= result.entry;
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      idle <= 1'b0;
    end
    else begin
      idle <= init_done && append_idle && summary_idle && axi_idle && cleaner_idle && copy_empty && dec_empty
           && !table_busy && (req_valid[3:0] == 4'd0);
    end
  end

  // BIST
  assign bist_done = staging_bist_done && table_bist_done;
  assign bist_fail = {table_bist_fail, staging_bist_fail};

endmodule
