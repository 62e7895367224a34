`timescale 1ns/1ps
module hadleigh_lsc_tb;
  import lsc_pkg::*;
  import lsc_ref_model::*;
  import lsc_tb_pkg::*;

  // CLOCKS
  // Both clocks come from one process, so every lite rising edge is also a clk
  // rising edge. Every bench process samples the outputs and drives the inputs
  // on the falling edge of clk, so none of them races the flops.
  real  period_ns;
  logic clk      = 1'b0;
  logic lite_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever begin
      #(period_ns / 2.0);
      clk      = 1'b1;
      lite_clk = 1'b1;
      #(period_ns / 2.0);
      clk      = 1'b0;
      #(period_ns / 2.0);
      clk      = 1'b1;
      lite_clk = 1'b0;
      #(period_ns / 2.0);
      clk      = 1'b0;
    end
  end

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // DUT
  logic          rst_n;
  logic          lite_rst_n;
  logic          lookup_req_valid, lookup_req_ready;
  logic [63:0]   lookup_req_data;
  logic [15:0]   lookup_req_tag;
  logic          lookup_rsp_valid;
  logic [63:0]   lookup_rsp_data;
  logic [15:0]   lookup_rsp_tag;
  logic          commit_req_valid, commit_req_ready;
  logic [63:0]   commit_req_data;
  logic [15:0]   commit_req_tag;
  logic          commit_rsp_valid;
  logic [63:0]   commit_rsp_data;
  logic [15:0]   commit_rsp_tag;
  logic          m_axi_awvalid, m_axi_awready;
  logic [39:0]   m_axi_awaddr;
  logic [7:0]    m_axi_awlen;
  logic [2:0]    m_axi_awsize;
  logic [1:0]    m_axi_awburst;
  logic          m_axi_wvalid, m_axi_wready;
  logic [127:0]  m_axi_wdata;
  logic [15:0]   m_axi_wstrb;
  logic          m_axi_wlast;
  logic          m_axi_bvalid, m_axi_bready;
  logic [1:0]    m_axi_bresp;
  logic          m_axi_arvalid, m_axi_arready;
  logic [39:0]   m_axi_araddr;
  logic [7:0]    m_axi_arlen;
  logic [2:0]    m_axi_arsize;
  logic [1:0]    m_axi_arburst;
  logic          m_axi_rvalid, m_axi_rready;
  logic [127:0]  m_axi_rdata;
  logic [1:0]    m_axi_rresp;
  logic          m_axi_rlast;
  logic          copy_valid, copy_ready;
  logic [95:0]   copy_desc;
  logic          s_axil_awvalid, s_axil_awready;
  logic [15:0]   s_axil_awaddr;
  logic          s_axil_wvalid, s_axil_wready;
  logic [31:0]   s_axil_wdata;
  logic [3:0]    s_axil_wstrb;
  logic          s_axil_bvalid, s_axil_bready;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_arvalid, s_axil_arready;
  logic [15:0]   s_axil_araddr;
  logic          s_axil_rvalid, s_axil_rready;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;
  logic          bist_enable;
  logic          bist_done, bist_fail;
  logic [SCAN_W-1:0] scan_out;

  hadleigh_lsc dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .lite_clk         (lite_clk),
    .lite_rst_n       (lite_rst_n),
    .lookup_req_valid (lookup_req_valid),
    .lookup_req_ready (lookup_req_ready),
    .lookup_req_data  (lookup_req_data),
    .lookup_req_tag   (lookup_req_tag),
    .lookup_rsp_valid (lookup_rsp_valid),
    .lookup_rsp_data  (lookup_rsp_data),
    .lookup_rsp_tag   (lookup_rsp_tag),
    .commit_req_valid (commit_req_valid),
    .commit_req_ready (commit_req_ready),
    .commit_req_data  (commit_req_data),
    .commit_req_tag   (commit_req_tag),
    .commit_rsp_valid (commit_rsp_valid),
    .commit_rsp_data  (commit_rsp_data),
    .commit_rsp_tag   (commit_rsp_tag),
    .m_axi_awvalid    (m_axi_awvalid),
    .m_axi_awready    (m_axi_awready),
    .m_axi_awaddr     (m_axi_awaddr),
    .m_axi_awlen      (m_axi_awlen),
    .m_axi_awsize     (m_axi_awsize),
    .m_axi_awburst    (m_axi_awburst),
    .m_axi_wvalid     (m_axi_wvalid),
    .m_axi_wready     (m_axi_wready),
    .m_axi_wdata      (m_axi_wdata),
    .m_axi_wstrb      (m_axi_wstrb),
    .m_axi_wlast      (m_axi_wlast),
    .m_axi_bvalid     (m_axi_bvalid),
    .m_axi_bready     (m_axi_bready),
    .m_axi_bresp      (m_axi_bresp),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arsize     (m_axi_arsize),
    .m_axi_arburst    (m_axi_arburst),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast),
    .copy_valid       (copy_valid),
    .copy_ready       (copy_ready),
    .copy_desc        (copy_desc),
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
    .test_mode        (1'b0),
    .scan_enable      (1'b0),
    .scan_in          ({SCAN_W{1'b0}}),
    .scan_out         (scan_out),
    .bist_enable      (bist_enable),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  // ENVIRONMENT
  // The interconnect and the copy engine are reset with rst_n, and held the
  // same way while BIST holds the core.
  wire system_reset = !rst_n || bist_enable;

  lsc_host_agent host (
    .clk              (clk),
    .lookup_req_valid (lookup_req_valid),
    .lookup_req_ready (lookup_req_ready),
    .lookup_req_data  (lookup_req_data),
    .lookup_req_tag   (lookup_req_tag),
    .lookup_rsp_valid (lookup_rsp_valid),
    .lookup_rsp_data  (lookup_rsp_data),
    .lookup_rsp_tag   (lookup_rsp_tag),
    .commit_req_valid (commit_req_valid),
    .commit_req_ready (commit_req_ready),
    .commit_req_data  (commit_req_data),
    .commit_req_tag   (commit_req_tag),
    .commit_rsp_valid (commit_rsp_valid),
    .commit_rsp_data  (commit_rsp_data),
    .commit_rsp_tag   (commit_rsp_tag)
  );

  lsc_axi_slave axi (
    .clk     (clk),
    .reset   (system_reset),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .bresp   (m_axi_bresp),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast)
  );

  lsc_copy_engine copier (
    .clk        (clk),
    .reset      (system_reset),
    .copy_valid (copy_valid),
    .copy_ready (copy_ready),
    .copy_desc  (copy_desc)
  );

  lsc_answer_rules answer_rules (.*);

  lsc_lite_master lite (
    .clk      (clk),
    .lite_clk (lite_clk),
    .awvalid  (s_axil_awvalid),
    .awready  (s_axil_awready),
    .awaddr   (s_axil_awaddr),
    .wvalid   (s_axil_wvalid),
    .wready   (s_axil_wready),
    .wdata    (s_axil_wdata),
    .wstrb    (s_axil_wstrb),
    .bvalid   (s_axil_bvalid),
    .bready   (s_axil_bready),
    .bresp    (s_axil_bresp),
    .arvalid  (s_axil_arvalid),
    .arready  (s_axil_arready),
    .araddr   (s_axil_araddr),
    .rvalid   (s_axil_rvalid),
    .rready   (s_axil_rready),
    .rdata    (s_axil_rdata),
    .rresp    (s_axil_rresp)
  );

  // RUN STATE
  string  test;
  longint watchdog_edges = 200000;
  longint watchdog_from = 0;                 // start of the current test
  bit     lite_quiet = 0;
  bit     outputs_known = 0;                 // after the first reset has acted
  longint quiet_violations = 0;
  longint trace_from = 0;                    // port trace window with +verbose
  longint trace_to = 0;
  logic [31:0] shadow [logic [15:0]];   // lite register values as written

  // The core reset holds the lite domain too. Its ready signals fall within
  // 4 cycles of the edge that first samples rst_n low, and an access offered
  // at the release is taken within 12 cycles of the edge that first samples
  // it high.
  localparam int LITE_HOLD_CYCLES = 4;
  localparam int LITE_TAKEN_CYCLES = 12;
  longint      lite_ar_taken = -1;           // edge of the last AXI4-Lite read address handshake

  always @(negedge clk)
    if (!lite_clk && s_axil_arvalid && s_axil_arready)
      lite_ar_taken = edge_count + 1;

  // Sampled at the lite edge itself, so that the edge is exact.
  longint      lite_w_taken = -1;            // edge of the last AXI4-Lite write data handshake

  always @(posedge lite_clk)
    if (s_axil_wvalid && s_axil_wready)
      lite_w_taken = edge_count + 1;

  // PORT RULES
  // While quiet_checks is set the core is in reset, BIST, initialisation or
  // disabled: no request port is ready, no answer, descriptor or AXI4
  // request is valid.
  always @(negedge clk) begin
    if (outputs_known)
      if ($isunknown({lookup_req_ready, commit_req_ready, lookup_rsp_valid, commit_rsp_valid, copy_valid,
                      m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready, bist_done}))
        fail("control output unknown after reset");
    if (quiet_checks) begin
      if (lookup_req_ready || commit_req_ready) begin
        quiet_violations++;
        if (quiet_violations < 4)
          fail($sformatf("request port ready (lookup %0d, commit %0d) during reset, BIST, initialisation or disable",
                         lookup_req_ready, commit_req_ready));
      end
      if (lookup_rsp_valid || commit_rsp_valid || copy_valid || m_axi_awvalid || m_axi_wvalid || m_axi_arvalid) begin
        quiet_violations++;
        if (quiet_violations < 4)
          fail("answer, descriptor or AXI4 request valid during reset, BIST or initialisation");
      end
    end
  end

  // A relocation commits only once the fence behind its copy has completed,
  // so no lookup may name a place whose copy is still queued.
  always @(negedge clk)
    if (lookup_rsp_valid && lookup_rsp_data[63:60] == ST_HIT && copier.queued_into(lookup_rsp_data[29:0]))
      fail($sformatf("lookup tag %0d answered %s, where a copy is still queued in the copy engine", lookup_rsp_tag,
                     loc_text(lookup_rsp_data[29:0])));

  always @(negedge clk)
    if (model != null && model.verbose && edge_count >= trace_from && edge_count < trace_to)
      $display("%0d ports lookup %b%b commit %b%b rsp %b%b copy %b%b aw %b w %b ar %b", edge_count, lookup_req_valid,
               lookup_req_ready, commit_req_valid, commit_req_ready, lookup_rsp_valid, commit_rsp_valid, copy_valid,
               copy_ready, m_axi_awvalid, m_axi_wvalid, m_axi_arvalid);

  always @(negedge clk)
    if (!lite_clk && model != null && model.verbose && edge_count < 60)
      $display("%0d lite rst %b aw %b%b w %b%b b %b ar %b%b r %b data %h", edge_count, lite_rst_n, s_axil_awvalid,
               s_axil_awready, s_axil_wvalid, s_axil_wready, s_axil_bvalid, s_axil_arvalid, s_axil_arready,
               s_axil_rvalid, s_axil_rdata);

  always @(negedge clk)
    if (!lite_clk && lite_quiet && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
      fail("AXI4-Lite ready or response during lite reset");

  always @(negedge clk)
    if (edge_count == watchdog_from + watchdog_edges) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles (lite aw %b%b w %b%b b %b ar %b%b r %b)", test,
                     watchdog_edges, s_axil_awvalid, s_axil_awready, s_axil_wvalid, s_axil_wready, s_axil_bvalid,
                     s_axil_arvalid, s_axil_arready, s_axil_rvalid));
      finish_run();
    end

  // UTILITIES

  task automatic cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic logic [31:0] clamp(logic [15:0] addr, logic [31:0] value);
    case (addr)
      REG_CTRL:            return value & 32'h1;
      REG_DATA_BASE_HI,
      REG_SUMMARY_BASE_HI,
      REG_COMPLETION_HI:   return value & 32'hFF;
      REG_COMPLETION_LO:   return value & 32'hFFFF_FFF0;
      REG_SEGMENT_LIMIT: begin
        int v = int'(value[12:0]);
        return 32'((v < 8) ? 8 : (v > 4096 ? 4096 : v));
      end
      REG_LIVE_THRESHOLD: begin
        int v = int'(value[10:0]);
        return 32'((v > 768) ? 768 : v);
      end
      REG_CLEAN_THRESHOLD: return value & 32'h1FFF;
      REG_RESERVE: begin
        int v = int'(value[12:0]);
        return 32'((v < 2) ? 2 : v);
      end
      REG_GRACE:           return value & 32'hF_FFFF;
      REG_FENCE_TIMEOUT:   return value & 32'hFF_FFFF;
      REG_DIAG_SEGMENT:    return value & 32'hFFF;
      default:             return value;
    endcase
  endfunction

  function automatic void shadow_defaults();
    live_threshold       = 512;
    clean_threshold      = 64;
    clean_threshold_edge = edge_count;
    shadow.delete();
    shadow[REG_CTRL]            = 0;
    shadow[REG_DATA_BASE_LO]    = 0;
    shadow[REG_DATA_BASE_HI]    = 0;
    shadow[REG_SUMMARY_BASE_LO] = 0;
    shadow[REG_SUMMARY_BASE_HI] = 0;
    shadow[REG_COMPLETION_LO]   = 0;
    shadow[REG_COMPLETION_HI]   = 0;
    shadow[REG_SEGMENT_LIMIT]   = 4096;
    shadow[REG_LIVE_THRESHOLD]  = 512;
    shadow[REG_CLEAN_THRESHOLD] = 64;
    shadow[REG_RESERVE]         = 4;
    shadow[REG_GRACE]           = 4096;
    shadow[REG_FENCE_TIMEOUT]   = 65536;
    shadow[REG_ERR_INJECT]      = 0;
    shadow[REG_DIAG_SEGMENT]    = 0;
  endfunction

  task automatic csr_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input int order = 0);
    logic [31:0] merged = shadow.exists(addr) ? shadow[addr] : 0;
    for (int i = 0; i < 4; i++)
      if (strobe[i])
        merged[8*i +: 8] = data[8*i +: 8];
    lite.write(addr, data, strobe, order);
    if (shadow.exists(addr))
      shadow[addr] = clamp(addr, merged);
    if (addr == REG_FENCE_TIMEOUT)
      fence_timeout = int'(shadow[addr]);
    if (addr == REG_LIVE_THRESHOLD)
      live_threshold = int'(shadow[addr]);
    if (addr == REG_CLEAN_THRESHOLD) begin
      clean_threshold      = int'(shadow[addr]);
      clean_threshold_edge = edge_count;
    end
    if (addr == REG_ERR_INJECT && data[0] && strobe[0])
      model.inject_index = 1'b1;
  endtask

  task automatic csr_read(input logic [15:0] addr, output logic [31:0] data);
    if (model.verbose)
      $display("%0d read %h", edge_count, addr);
    lite.read(addr, data);
  endtask

  task automatic csr_expect(input logic [15:0] addr, input logic [31:0] want, input string what,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] got;
    csr_read(addr, got);
    if ((got & mask) !== (want & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, got, want, mask));
  endtask

  task automatic status(output logic [31:0] value);
    csr_read(REG_STATUS, value);
  endtask

  // The load fields go to the core with the enable write.
  task automatic apply_config();
    data_base       = {shadow[REG_DATA_BASE_HI][7:0], shadow[REG_DATA_BASE_LO]};
    summary_base    = {shadow[REG_SUMMARY_BASE_HI][7:0], shadow[REG_SUMMARY_BASE_LO]};
    completion_addr = {shadow[REG_COMPLETION_HI][7:0], shadow[REG_COMPLETION_LO][31:4], 4'h0};
    segment_limit   = int'(shadow[REG_SEGMENT_LIMIT]);
    model.segment_limit = segment_limit;
  endtask

  task automatic configure(input int limit, input int reserve, input int clean, input int live, input int grace,
                           input int timeout = 65536);
    csr_write(REG_DATA_BASE_LO, 32'h0040_0000);
    csr_write(REG_DATA_BASE_HI, 32'h21);
    csr_write(REG_SUMMARY_BASE_LO, 32'h0001_0000, 4'hF, 1);
    csr_write(REG_SUMMARY_BASE_HI, 32'h35, 4'hF, 2);
    csr_write(REG_COMPLETION_LO, 32'h0000_0140);
    csr_write(REG_COMPLETION_HI, 32'h47);
    csr_write(REG_SEGMENT_LIMIT, limit);
    csr_write(REG_RESERVE, reserve);
    csr_write(REG_CLEAN_THRESHOLD, clean);
    csr_write(REG_LIVE_THRESHOLD, live);
    csr_write(REG_GRACE, grace);
    csr_write(REG_FENCE_TIMEOUT, timeout);
    host.reread_max = (grace >= 144) ? 128 : grace - 16;
  endtask

  // Quiet checks end when the enable write starts, because from then on a
  // request may be taken.
  task automatic enable_core(input int bound = 2400);
    longint start;
    quiet_checks = 1'b0;
    csr_write(REG_CTRL, 1);
    apply_config();
    start = edge_count;
    while (!lookup_req_ready) begin
      if (edge_count - start > bound) begin
        fail($sformatf("lookup port not ready %0d cycles after the enable write", bound));
        break;
      end
      @(negedge clk);
    end
  endtask

  task automatic disable_core();
    logic [31:0] value;
    csr_write(REG_CTRL, 0);
    for (int k = 0; k < 2000; k++) begin
      status(value);
      if (value[STATUS_IDLE] && !value[STATUS_ENABLED])
        return;
    end
    fail("core not idle and disabled 2000 reads after CTRL.enable = 0");
  endtask

  task automatic wait_idle(input int tries = 4000);
    logic [31:0] value;
    host.drain();
    for (int k = 0; k < tries; k++) begin
      status(value);
      if (value[STATUS_IDLE])
        return;
    end
    fail("STATUS.idle never seen");
  endtask

  task automatic diag_read(input int segment, output logic [38:0] entry);
    logic [31:0] low, high;
    csr_write(REG_DIAG_SEGMENT, segment);
    for (int k = 0; k < 200; k++) begin
      csr_read(REG_DIAG_DATA_HI, high);
      if (high[31])
        break;
    end
    if (!high[31])
      fail($sformatf("diagnostic read of segment %0d never completed", segment));
    csr_read(REG_DIAG_DATA_LO, low);
    entry = {high[6:0], low};
    lsc_live_rules::check_age(segment, entry);
  endtask

  function automatic int entry_live(logic [38:0] e);
    return int'(e[10:0]);
  endfunction

  function automatic int entry_state(logic [38:0] e);
    return int'(e[12:11]);
  endfunction

  task automatic dump_segments(input string when);
    logic [38:0] e;
    logic [31:0] value;
    if (!$test$plusargs("verbose"))
      return;
    csr_read(REG_FREE_COUNT, value);
    $display("%0d %s: FREE_COUNT %0d, host segment %0d, cleaner segment %0d", edge_count, when, value,
             model.host_segment, model.cleaner_segment);
    for (int s = 0; s < segment_limit; s++) begin
      diag_read(s, e);
      $display("  segment %0d: state %0d live %0d entries %0d cleaner %0d age %0d", s, entry_state(e), entry_live(e),
               e[22:13], e[23], e[37:24]);
    end
  endtask

  // A victim seen CLEANING with a live count of 0 must be FREE or in use
  // again within GRACE cycles once it is done. Its last summary read stands
  // for the end of its check, and the margin covers its last batch and the
  // scan itself.
  longint emptied_at[int];
  longint longest_emptied = 0;           // longest CLEANING with a count of 0 seen to end

  task automatic check_grace(input int grace, input int margin);
    logic [38:0] e;
    for (int s = 0; s < segment_limit; s++) begin
      diag_read(s, e);
      if (entry_state(e) == SEG_CLEANING && entry_live(e) == 0) begin
        longint since;
        if (!emptied_at.exists(s))
          emptied_at[s] = edge_count;
        since = emptied_at[s];
        if (axi.last_summary_read.exists(s) && axi.last_summary_read[s] > since)
          since = axi.last_summary_read[s];
        if (edge_count - since > grace + margin)
          fail($sformatf("segment %0d CLEANING with a live count of 0 since %0d, its summary last read at %0d, GRACE is %0d cycles",
                         s, emptied_at[s], axi.last_summary_read.exists(s) ? axi.last_summary_read[s] : -1, grace));
      end else if (emptied_at.exists(s)) begin
        if (edge_count - emptied_at[s] > longest_emptied)
          longest_emptied = edge_count - emptied_at[s];
        emptied_at.delete(s);
      end
    end
  endtask

  // Live count of a closed segment against the model, at a quiet point.
  task automatic check_live(input int segment, input string when);
    logic [38:0] e;
    int low, high;
    model.settle(edge_count);
    model.expected_live(segment, low, high);
    diag_read(segment, e);
    if (entry_live(e) < low || entry_live(e) > high)
      fail($sformatf("%s: segment %0d live count %0d (state %0d), model %0d to %0d", when, segment, entry_live(e),
                     entry_state(e), low, high));
    if (^e[38:0] !== 1'b0)
      fail($sformatf("%s: segment %0d live entry %h has odd parity", when, segment, e));
    if ($test$plusargs("verbose"))
      $display("%0d %s: segment %0d entry %h live %0d state %0d entries %0d, model %0d to %0d", edge_count, when,
               segment, e, entry_live(e), entry_state(e), e[22:13], low, high);
  endtask

  // RESETS

  task automatic power_up();
    rst_n       = 1'b0;
    lite_rst_n  = 1'b0;
    bist_enable = 1'b0;
    quiet_checks = 1'b0;
    lite_quiet   = 1'b0;
    shadow_defaults();
    cycles(8);
    outputs_known = 1'b1;
    quiet_checks  = 1'b1;
    lite_quiet    = 1'b1;
    cycles(8);
    lite.step();
    rst_n      <= 1'b1;
    lite_rst_n <= 1'b1;
    lite_quiet  = 1'b0;
    host.reset_begin();
    if (model.verbose)
      $display("%0d reset released", edge_count);
  endtask

  // Core reset alone. Answers in the first cycles of the reset are let
  // through, because the reset is pipelined to its loads. The core reset
  // also resets the lite domain, so the configuration is written again
  // after it, all but CTRL.
  task automatic core_reset(input int low_cycles = 6);
    logic [31:0] kept [logic [15:0]] = shadow;
    @(negedge clk);
    rst_n <= 1'b0;
    host.paused = 1'b1;
    host.reset_begin();
    cycles(host.reset_answer_window);
    host.forget_in_flight();
    quiet_checks = 1'b1;
    cycles(LITE_HOLD_CYCLES + 1 - host.reset_answer_window);
    lite_quiet = 1'b1;
    cycles(low_cycles);
    while (!copier.idle() || !axi.idle())
      @(negedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    host.paused = 1'b0;
    lite_quiet = 1'b0;
    shadow_defaults();
    foreach (kept[addr])
      if (addr != REG_CTRL && addr != REG_ERR_INJECT && addr != REG_DIAG_SEGMENT && kept[addr] != shadow[addr])
        csr_write(addr, kept[addr]);
  endtask

  task automatic lite_reset(input int low_cycles = 6);
    lite.step();
    lite_rst_n <= 1'b0;
    lite.step();
    lite_quiet = 1'b1;
    repeat (low_cycles) lite.step();
    lite_rst_n <= 1'b1;
    lite_quiet = 1'b0;
    shadow_defaults();
  endtask

  // Cycles from the edge that first samples bist_enable high to the edge that
  // first samples bist_done high, as for the lookup latency.
  task automatic run_bist_once(output int took);
    longint start;
    @(negedge clk);
    bist_enable <= 1'b1;
    start = edge_count + 1;
    host.paused = 1'b1;
    host.reset_begin();
    cycles(host.reset_answer_window);
    host.forget_in_flight();
    quiet_checks = 1'b1;
    while (!bist_done && edge_count - start < 30000)
      @(negedge clk);
    took = int'(edge_count + 1 - start);
    if (!bist_done)
      fail("bist_done not seen within 30,000 cycles");
  endtask

  task automatic end_bist();
    @(negedge clk);
    bist_enable <= 1'b0;
    host.paused = 1'b0;
    cycles(8);
    if (bist_done)
      fail("bist_done still high 8 cycles after bist_enable fell");
  endtask

  // VERDICT

  function automatic void finish_run();
    $display("run %s: %0d cycles, %0d lookups, %0d commit beats, %0d copies, %0d fences, %0d segments reused",
             test, edge_count, host.lookups_accepted, host.commit_beats, copier.copies, copier.fences,
             model.reused_segments);
    $display("commit answers: new %0d replaced %0d evicted %0d full %0d no_space %0d stale %0d not_found %0d parity %0d bad %0d",
             model.count_status[ST_WRITE_NEW], model.count_status[ST_REPLACED], model.count_status[ST_EVICTED],
             model.count_status[ST_FULL], model.count_status[ST_NO_SPACE], model.count_status[ST_STALE],
             model.count_status[ST_NOT_FOUND], model.count_status[ST_PARITY], model.count_status[ST_BAD_REQUEST]);
    $display("lookup answers: hit %0d miss %0d parity %0d, longest latency %0d", model.count_lookup[ST_HIT],
             model.count_lookup[ST_MISS], model.count_lookup[ST_PARITY], host.max_latency);
    $display("AXI4: %0d summary beats written, %0d summary reads, %0d completion writes, %0d polls",
             axi.summary_writes, axi.summary_reads, axi.completion_writes, axi.completion_polls);
    $display("fences: %0d completed, %0d dropped, %0d late; %0d pending DESTAGEs dropped by the host",
             copier.fences_completed, copier.fences_dropped, copier.fences_late, host.destages_dropped);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", total_errors(), verdict_reason());
    $finish;
  endfunction

  // Lookups and commits still unanswered when a run ends are faults. Every
  // block still mapped is then looked up once more, so that a block lost to
  // an early reuse of its segment shows as bad data.
  task automatic final_drain(input int bound = 5000);
    longint start = edge_count;
    int     mapped = 0;
    host.lookup_traffic = 1'b0;
    host.commit_traffic = 1'b0;
    while (host.busy() && edge_count - start < bound)
      @(negedge clk);
    if (host.busy())
      fail($sformatf("%0d commits and %0d lookups unanswered at the end", model.outstanding_commits(),
                     model.outstanding_lookups()));
    foreach (model.blocks[a])
      if (model.mapped(a)) begin
        void'(host.new_lookup(a, 1'b0));
        mapped++;
      end
    start = edge_count;
    while (host.busy() && edge_count - start < bound)
      @(negedge clk);
    if (host.busy())
      fail("read-back lookups unanswered at the end");
    $display("%0d mapped blocks read back at the end", mapped);
    csr_expect(REG_ERROR, 0, "ERROR at the end of the run");
  endtask

  // TESTS

  function automatic addr_t fresh_addr();
    addr_t a;
    do
      a = {$urandom, $urandom};
    while (model.blocks.exists(a));
    return a;
  endfunction

  function automatic void expect_status(logic [63:0] rsp, logic [3:0] st, string what);
    if (rsp[63:60] != st)
      fail($sformatf("%s: answered %h, expected status %0d", what, rsp, st));
  endfunction

  function automatic void random_working_set(int n);
    host.working.delete();
    for (int k = 0; k < n; k++)
      host.working.push_back(fresh_addr());
  endfunction

  task automatic wait_data();
    while (host.data_writes.size() > 0)
      @(negedge clk);
  endtask

  // SEAL every closed host segment whose data writes are done.
  task automatic seal_closed(input int keep = -1);
    int list[$];
    logic [63:0] rsp;
    wait_data();
    model.seal_candidates(list);
    foreach (list[k])
      if (list[k] != keep) begin
        host.seal(list[k], rsp);
        expect_status(rsp, ST_OK, $sformatf("SEAL of closed segment %0d", list[k]));
      end
  endtask

  task automatic seal_open_segment(output logic [63:0] rsp);
    longint issued;
    host.seal_open(rsp, issued);
  endtask

  // WRITEs issued back to back, answers in port order.
  task automatic write_burst(input addr_t addrs[$], input int length, output logic [63:0] rsps[$]);
    int tags[$];
    logic [63:0] rsp;
    foreach (addrs[k])
      tags.push_back(host.new_write(addrs[k], length, 1'b0, 1'b1));
    rsps.delete();
    foreach (tags[k]) begin
      host.wait_commit(tags[k], rsp);
      rsps.push_back(rsp);
    end
  endtask

  // A victim or emptied segment leaves SEALED and CLEANING when it is freed; it
  // may be opened again at once.
  task automatic wait_freed(input int segment, input int bound, input string what);
    logic [38:0] e;
    longint start = edge_count;
    do begin
      diag_read(segment, e);
      if (entry_state(e) == SEG_FREE || entry_state(e) == SEG_OPEN)
        return;
      cycles(100);
    end while (edge_count - start < bound);
    fail($sformatf("%s: segment %0d still in state %0d after %0d cycles (entry %h)", what, segment, entry_state(e),
                   bound, e));
  endtask

  // Every segment that reached a live count of 0 in cleaning leaves CLEANING
  // within its grace period.
  task automatic wait_cleaning_done(input int limit, input int bound, input string what);
    logic [38:0] e;
    longint start = edge_count;
    int     stuck;
    do begin
      stuck = -1;
      for (int s = 0; s < limit && stuck < 0; s++) begin
        diag_read(s, e);
        if (entry_state(e) == SEG_CLEANING)
          stuck = s;
      end
      if (stuck < 0)
        return;
      cycles(200);
    end while (edge_count - start < bound);
    fail($sformatf("%s: segment %0d still CLEANING %0d cycles on (entry %h)", what, stuck, bound, e));
  endtask

  task automatic hit_check(input addr_t a, input string what);
    logic [63:0] rsp;
    host.lookup(a, rsp);
    expect_status(rsp, ST_HIT, what);
  endtask

  // Closed segments of both streams against the model.
  task automatic check_closed_segments(input string when);
    int list[$];
    foreach (model.segments[s])
      if (model.segments[s].closed && s != model.host_segment && s != model.cleaner_segment)
        list.push_back(s);
    foreach (list[k])
      check_live(list[k], when);
  endtask

  // WORKLOAD

  task automatic test_workload();
    longint      start;
    longint      lookups0, beats0, copies0, no_space0, writes0;
    int          reused0;
    int          window = 10000;
    real         lookup_rate, commit_rate;
    logic [63:0] rsp;
    logic [31:0] value;
    watchdog_edges = 60000;
    power_up();
    configure(16, 4, 16, 768, 256);
    enable_core();
    random_working_set(256);
    host.length_max     = 15;
    host.lookup_traffic = 1'b1;
    host.commit_traffic = 1'b1;

    // warm up until the free pool has gone round once
    while (model.reused_segments == 0 && edge_count < 12000)
      @(negedge clk);
    cycles(500);

    // measured window
    start     = edge_count;
    lookups0  = host.lookups_accepted;
    beats0    = host.commit_beats;
    copies0   = copier.copies;
    no_space0 = host.no_space_answers;
    writes0   = host.write_successes;
    reused0   = model.reused_segments;
    cycles(window);
    window      = int'(edge_count - start);
    lookup_rate = real'(host.lookups_accepted - lookups0) / real'(window);
    commit_rate = real'(host.commit_beats - beats0) / real'(window);
    $display("window of %0d cycles: %0d lookups, %0d commit beats, %0d copies, %0d NO_SPACE, %0d segments reused",
             window, host.lookups_accepted - lookups0, host.commit_beats - beats0, copier.copies - copies0,
             host.no_space_answers - no_space0, model.reused_segments - reused0);
    $display("successful WRITEs %0d, NO_SPACE answers %0d in the window",
             host.write_successes - writes0, host.no_space_answers - no_space0);
    if (model.reused_segments - reused0 < segment_limit / 2)
      fail($sformatf("free pool not recycled in the window: %0d segments reused", model.reused_segments - reused0));
    if (copier.copies == copies0)
      fail("cleaner issued no copy in the window");

    // the same traffic with the victims' grace period watched; the
    // diagnostic reads stay out of the measured window, because they slow
    // the lookups
    for (int k = 0; k < 5; k++) begin
      cycles(1500);
      dump_segments("workload");
      check_grace(256, 1500);
    end
    $display("longest time a segment was seen CLEANING with a count of 0 and then left it: at least %0d cycles",
             longest_emptied);
    final_drain();

    // quiet latency
    csr_write(REG_CLEAN_THRESHOLD, 0);
    wait_idle();
    cycles(50);
    host.window_max_latency = 0;
    for (int k = 0; k < 64; k++) begin
      host.lookup(k % 2 == 0 ? host.working[k] : fresh_addr(), rsp);
      cycles(3);
    end
    if (host.window_max_latency != 8)
      fail($sformatf("lookup latency without contention is %0d cycles, the specification gives 8",
                     host.window_max_latency));

    csr_expect(REG_LOOKUP_COUNT, 32'(host.lookups_accepted), "LOOKUP_COUNT");
    csr_read(REG_FREED_COUNT, value);
    $display("FREED_COUNT %0d, largest batch %0d copies over %0d victims and %0d cleaner segments", value,
             copier.max_batch_copies, model.max_batch_sources, model.max_batch_targets);
    $display("FIGURE lookup_rate %0.4f", lookup_rate);
    $display("FIGURE commit_rate %0.4f", commit_rate);
    $display("FIGURE lookup_latency %0d", host.window_max_latency);
  endtask

  // BIST

  task automatic test_bist();
    int          took;
    logic [31:0] value;
    logic [63:0] rsp;
    watchdog_edges = 60000;
    power_up();
    cycles(100);
    run_bist_once(took);
    $display("FIGURE bist_cycles %0d", took);
    if (took > 25000)
      fail($sformatf("BIST took %0d cycles, limit 25,000", took));
    if (bist_fail)
      fail("bist_fail with fault-free macros");
    csr_read(REG_STATUS, value);
    if (!value[STATUS_BIST_DONE] || value[STATUS_BIST_FAIL])
      fail($sformatf("STATUS %h after BIST, expected bist_done and no bist_fail", value));
    csr_expect(REG_BIST_FAIL_LO, 0, "BIST_FAIL_LO after a clean BIST");
    csr_expect(REG_BIST_FAIL_HI, 0, "BIST_FAIL_HI after a clean BIST");
    cycles(20);
    if (!bist_done)
      fail("bist_done fell while bist_enable was high");
    end_bist();

    // initialisation again, then an enable write
    cycles(2100);
    csr_read(REG_STATUS, value);
    if (!value[STATUS_INITIALISED] || value[STATUS_ENABLED])
      fail($sformatf("STATUS %h after BIST and initialisation, expected initialised and not enabled", value));
    configure(64, 4, 0, 512, 256);
    enable_core();
    random_working_set(64);
    for (int k = 0; k < 8; k++) begin
      host.lookup(host.working[k], rsp);
      expect_status(rsp, ST_MISS, "lookup after BIST");
    end
    host.lookup_traffic = 1'b1;
    host.commit_traffic = 1'b1;
    cycles(1500);
    host.lookup_traffic = 1'b0;
    host.commit_traffic = 1'b0;
    host.drain();

    // BIST ended before bist_done: at 700 cycles, while the slices' March
    // writes ones, at 3,000, while the live table's does, and with a core
    // reset in between
    bist_cut_short(700, -1);
    bist_cut_short(3000, -1);
    bist_cut_short(1000, 300);
    final_drain();
  endtask

  // BIST ENDED EARLY
  // bist_enable falls after hold cycles, before bist_done, with a core reset
  // reset_at cycles in when reset_at is not negative. Every way must read
  // invalid and every live-table entry FREE afterwards. The lookups take the
  // tag of all ones in row 0 of each bank, which a March pass of ones would
  // leave valid.
  task automatic bist_cut_short(input int hold, input int reset_at);
    string       when;
    longint      start;
    logic [38:0] e;
    logic [63:0] rsp;
    logic [63:0] rsps[$];
    addr_t       blocks[$];
    when = reset_at < 0 ? $sformatf("BIST ended after %0d cycles", hold) :
                          $sformatf("BIST ended after %0d cycles, core reset at %0d", hold, reset_at);
    @(negedge clk);
    bist_enable <= 1'b1;
    start = edge_count + 1;
    host.paused = 1'b1;
    host.reset_begin();
    cycles(host.reset_answer_window);
    host.forget_in_flight();
    quiet_checks = 1'b1;
    if (reset_at >= 0) begin
      while (edge_count < start + reset_at)
        @(negedge clk);
      rst_n <= 1'b0;
      cycles(LITE_HOLD_CYCLES + 1);
      lite_quiet = 1'b1;
      cycles(6);
      rst_n <= 1'b1;
      lite_quiet = 1'b0;
      shadow_defaults();
    end
    while (edge_count < start + hold)
      @(negedge clk);
    if (bist_done)
      fail($sformatf("%s: bist_done already high", when));
    bist_enable <= 1'b0;
    host.paused = 1'b0;
    cycles(8);

    configure(8, 2, 0, 768, 256);
    enable_core(3000);
    for (int slice = 0; slice < NUM_SLICES; slice++)
      for (int bank = 0; bank < 2; bank++) begin
        addr_t a = addr_in_bucket(512 * slice + 256 * bank, {TAG_W{1'b1}});
        host.lookup(a, rsp);
        if (rsp[63:60] != ST_MISS)
          fail($sformatf("%s: lookup of %h (slice %0d, bank %0d, row 0), never written, answered %h", when, a,
                         slice, bank, rsp));
      end
    // a free segment may already be claimed, which reads OPEN, empty and
    // with the cleaner flag
    for (int s = 0; s < segment_limit; s++) begin
      diag_read(s, e);
      if (!(entry_state(e) == SEG_FREE || entry_state(e) == SEG_OPEN && e[23] && entry_live(e) == 0 &&
            e[22:13] == 0) || ^e !== 1'b0)
        fail($sformatf("%s: live-table entry of segment %0d reads %h, expected FREE", when, s, e));
    end

    // five full-size blocks fill segment 0 and open segment 1
    for (int k = 0; k < 5; k++)
      blocks.push_back(fresh_addr());
    write_burst(blocks, 255, rsps);
    foreach (rsps[k])
      expect_status(rsps[k], ST_WRITE_NEW, $sformatf("%s: WRITE of a full-size block", when));
    if (loc_segment(rsps[0][29:0]) != 0 || loc_segment(rsps[4][29:0]) != 1)
      fail($sformatf("%s: the first five full-size blocks went to segments %0d to %0d, expected 0 and 1", when,
                     loc_segment(rsps[0][29:0]), loc_segment(rsps[4][29:0])));
    seal_closed();
    wait_idle();
    csr_expect(REG_ERROR, 0, when);
  endtask

  task automatic test_bist_midtraffic();
    int          took;
    logic [63:0] rsp;
    addr_t       written[$];
    int          held;
    longint      accepted;
    watchdog_edges = 50000;
    power_up();
    configure(16, 4, 16, 768, 256);
    enable_core();
    random_working_set(128);
    written = host.working;
    host.lookup_traffic = 1'b1;
    host.commit_traffic = 1'b1;
    cycles(3000);
    if (copier.copies == 0)
      $display("note: no copy before BIST entry");

    run_bist_once(took);
    host.lookup_traffic = 1'b0;
    host.commit_traffic = 1'b0;
    accepted = host.lookups_accepted;
    if (took > 25000)
      fail($sformatf("BIST entered in traffic took %0d cycles", took));
    if (bist_fail)
      fail("bist_fail after BIST entered in traffic");
    held = host.new_lookup(written[0], 1'b1);
    end_bist();

    // engine waits for an enable write, then starts from an empty index; the
    // lookup offered from the first cycle after BIST is taken after it
    cycles(2300);
    if (host.lookups_accepted != accepted)
      fail("lookup taken after BIST before the enable write");
    quiet_checks = 1'b0;
    enable_core();
    while (!host.lookup_answers.exists(held))
      @(negedge clk);
    expect_status(host.lookup_answers[held], ST_MISS, "lookup offered from the first cycle after BIST");
    foreach (written[k])
      if (k < 16) begin
        host.lookup(written[k], rsp);
        expect_status(rsp, ST_MISS, "lookup of a block written before BIST");
      end
    host.lookup_traffic = 1'b1;
    host.commit_traffic = 1'b1;
    cycles(3000);
    final_drain();
  endtask

  // RESETS

  // The first host segment after a core reset must get its summary at its
  // own rows, whatever the staging buffer held before. Before the reset,
  // four full-size blocks fill segment 0 and a fifth opens segment 1, so the
  // last item staged is the first entry of segment 1. After it, one block
  // is written alone and 31 more follow back to back, which makes a full
  // first burst of 32 entries.
  task automatic summary_after_core_reset();
    addr_t        blocks[$];
    logic [63:0]  rsps[$];
    logic [63:0]  rsp;
    logic [63:0]  want;
    logic [127:0] beat;
    logic [63:0]  entry;
    logic [39:0]  row;
    int           segment;

    // segment 1 opened just before the reset
    core_reset();
    enable_core();
    for (int k = 0; k < 5; k++)
      blocks.push_back(fresh_addr());
    write_burst(blocks, 255, rsps);
    foreach (rsps[k])
      expect_status(rsps[k], ST_WRITE_NEW, "WRITE of a full-size block before a core reset");
    wait_idle();
    core_reset();
    enable_core();

    // one block alone, then 31 back to back
    blocks.delete();
    for (int k = 0; k < 32; k++)
      blocks.push_back(fresh_addr());
    host.write(blocks[0], 0, 1'b0, rsp);
    expect_status(rsp, ST_WRITE_NEW, "first WRITE after a core reset");
    segment = loc_segment(rsp[29:0]);
    for (int r = 0; r < 16; r++)
      dram.delete(beat_key(summary_base + 40'(segment) * 8192 + 40'(r * 16)));
    write_burst(blocks[1:31], 0, rsps);
    rsps.push_front(rsp);
    wait_idle();

    // entries 0 to 31 at the segment's own rows
    foreach (rsps[k]) begin
      expect_status(rsps[k], ST_WRITE_NEW, "WRITE of a one-unit block after a core reset");
      want = {4'd0, rsps[k][7:0], rsps[k][17:8], blocks[k]};
      row = summary_base + 40'(segment) * 8192 + 40'(k / 2 * 16);
      beat = dram_read(row);
      entry = beat[64 * (k % 2) +: 64];
      if (entry != want)
        fail($sformatf("summary entry %0d of segment %0d, the first after a core reset, reads %h at %h, expected %h",
                       k, segment, entry, row + 40'(k % 2 * 8), want));
    end
    $display("first summary burst after a core reset: segment %0d", segment);
  endtask

  // DISABLE WITH COMMITS IN FLIGHT
  // The engine is enabled and idle. A write of CTRL = 0 starts at a lite edge
  // and its data is taken at edge D. The trial's commits are queued delay
  // cycles after that start: one WRITE, or a SEAL of the closed segment given
  // and three WRITEs behind it. Every commit the port takes must be answered
  // and the engine must then read idle and disabled. The next enable must
  // take the rest and a lookup. A stuck engine is given a core reset, so
  // that the sweep goes on.
  function automatic string from_d(longint distance);
    return distance < 0 ? $sformatf("D-%0d", -distance) : $sformatf("D+%0d", distance);
  endfunction

  task automatic disable_trial(input int delay, input int segment, output int offset);
    int          tags[$];
    string       names[$];
    longint      taken;
    longint      start;
    int          probe;
    bit          stuck = 1'b0;
    bit          settled;
    logic [31:0] value;
    host.track_commits = 1'b1;
    host.offered_at.delete();
    host.accepted_at.delete();
    lite.step();
    fork
      begin
        cycles(16);
        lite.write(REG_CTRL, 0, 4'hF, 0, 1'b1);
        shadow[REG_CTRL] = 0;
      end
      begin
        repeat (delay + 1) @(posedge clk);
        if (segment >= 0) begin
          tags.push_back(host.new_seal(segment, 1'b1));
          names.push_back($sformatf("SEAL of closed segment %0d", segment));
        end
        for (int k = 0; k < (segment >= 0 ? 3 : 1); k++) begin
          tags.push_back(host.new_write(fresh_addr(), k, 1'b0, 1'b1));
          names.push_back($sformatf("WRITE %0d", k));
        end
      end
    join
    while (!host.offered_at.exists(tags[0]))
      @(negedge clk);
    taken  = lite_w_taken;
    offset = int'(host.offered_at[tags[0]] - taken);

    // idle and disabled, every commit taken so far answered
    for (int k = 0; k < 60; k++) begin
      status(value);
      if (value[STATUS_IDLE] && !value[STATUS_ENABLED])
        break;
    end
    if (!value[STATUS_IDLE] || value[STATUS_ENABLED]) begin
      fail($sformatf("STATUS %h 60 reads after CTRL.enable = 0 was taken at D = %0d, first commit offered at %s",
                     value, taken, from_d(offset)));
      stuck = 1'b1;
    end
    cycles(4);
    foreach (tags[k])
      if (host.accepted_at.exists(tags[k]) && !host.commit_answers.exists(tags[k])) begin
        fail($sformatf("%s offered at %s and accepted at %s never answered, CTRL.enable = 0 taken at D = %0d",
                       names[k], from_d(host.offered_at[tags[k]] - taken), from_d(host.accepted_at[tags[k]] - taken),
                       taken));
        stuck = 1'b1;
      end

    // enabled again: the rest and a lookup answered
    csr_write(REG_CTRL, 1);
    probe = host.new_lookup(fresh_addr(), 1'b1);
    start = edge_count;
    do begin
      @(negedge clk);
      settled = host.lookup_answers.exists(probe);
      foreach (tags[k])
        settled &= host.commit_answers.exists(tags[k]);
    end while (!settled && edge_count - start < 400);
    if (!settled) begin
      fail($sformatf("requests not answered 400 cycles after CTRL.enable = 1, which followed a disable at D = %0d",
                     taken));
      stuck = 1'b1;
    end
    foreach (tags[k])
      if (segment >= 0 && k == 0 && host.commit_answers.exists(tags[k]))
        expect_status(host.commit_answers[tags[k]], ST_OK, names[k]);
    foreach (tags[k])
      host.commit_answers.delete(tags[k]);
    host.lookup_answers.delete(probe);
    host.track_commits = 1'b0;
    if (stuck) begin
      core_reset();
      enable_core();
    end
    wait_data();
  endtask

  // A closed host segment with its data written and no SEAL.
  task automatic close_host_segment(output int segment);
    logic [63:0] rsp;
    host.write(fresh_addr(), 255, 1'b0, rsp);
    expect_status(rsp, ST_WRITE_NEW, "WRITE ahead of a disable");
    segment = loc_segment(rsp[29:0]);
    for (int k = 0; k < 5 && loc_segment(rsp[29:0]) == segment; k++) begin
      host.write(fresh_addr(), 255, 1'b0, rsp);
      expect_status(rsp, ST_WRITE_NEW, "WRITE ahead of a disable");
    end
    wait_data();
  endtask

  // First offers swept from D-8 to D+8, after one trial that finds where the
  // delay puts them.
  task automatic disable_sweeps();
    int first, offset, segment;
    core_reset();
    configure(64, 4, 0, 768, 256);
    enable_core();
    disable_trial(0, -1, first);
    if (first > -8)
      fail($sformatf("disable sweep: a commit queued with the CTRL write is offered at %s, too late for the sweep",
                     from_d(first)));
    for (int target = -8; target <= 8; target++) begin
      disable_trial(target - first, -1, offset);
      if (offset != target)
        fail($sformatf("disable sweep: WRITE offered at %s, %s intended", from_d(offset), from_d(target)));
    end
    for (int target = -8; target <= 8; target++) begin
      close_host_segment(segment);
      disable_trial(target - first, segment, offset);
      if (offset != target)
        fail($sformatf("disable sweep: SEAL offered at %s, %s intended", from_d(offset), from_d(target)));
    end
    $display("disable sweeps: WRITE alone and SEAL with three WRITEs, first offers from D-8 to D+8");
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [63:0] rsp;
    addr_t       first_lookup, first_write;
    int          lookup_tag, write_tag;
    longint      release_edge, accepted0, wait_start, fall_edge;
    logic [31:0] count_before;
    watchdog_edges = 60000;
    power_up();
    configure(16, 4, 16, 768, 256);
    enable_core();
    random_working_set(128);
    host.lookup_traffic = 1'b1;
    host.commit_traffic = 1'b1;
    cycles(2500);

    // core reset alone, copies in flight on a slow copy engine
    copier.copy_delay_min  = 300;
    copier.copy_delay_max  = 900;
    copier.fence_delay_min = 100;
    copier.fence_delay_max = 300;
    wait_start = edge_count;
    while (copier.pending_copies.size() == 0 && edge_count - wait_start < 4000)
      @(negedge clk);
    if (copier.pending_copies.size() == 0)
      $display("note: no copy in flight at the core reset");
    host.lookup_traffic = 1'b0;
    host.commit_traffic = 1'b0;
    first_lookup = host.working[0];
    first_write  = fresh_addr();
    @(negedge clk);
    rst_n <= 1'b0;
    fall_edge = edge_count + 1;
    host.paused = 1'b1;
    host.reset_begin();
    begin
      int last_ready = -1;
      int last_answer = -1;
      for (int k = 0; k < host.reset_answer_window; k++) begin
        @(negedge clk);
        if (lookup_req_ready || commit_req_ready)
          last_ready = k;
        if (lookup_rsp_valid || commit_rsp_valid || copy_valid || m_axi_awvalid || m_axi_arvalid || m_axi_wvalid)
          last_answer = k;
      end
      $display("after rst_n was first sampled low: ports ready for %0d cycles, outputs valid for %0d", last_ready + 1,
               last_answer + 1);
    end
    host.forget_in_flight();
    quiet_checks = 1'b1;
    cycles(LITE_HOLD_CYCLES + 1 - host.reset_answer_window);
    lite_quiet = 1'b1;

    // a lite read offered while the core reset holds the lite domain is not
    // taken; the master is reset with rst_n, so it drops the read
    lite.step();
    lite.araddr  = REG_GRACE;
    lite.arvalid = 1'b1;
    repeat (3) lite.step();
    lite.arvalid = 1'b0;
    lookup_tag = host.new_lookup(first_lookup, 1'b1);
    write_tag  = host.new_write(first_write, 3, 1'b0, 1'b1);
    host.paused = 1'b0;
    cycles(6);
    while (!copier.idle())
      @(negedge clk);
    copier.copy_delay_min  = 2;
    copier.copy_delay_max  = 30;
    copier.fence_delay_min = 1;
    copier.fence_delay_max = 8;
    if (lite_ar_taken > fall_edge)
      fail("lite read taken while the core reset held the lite domain");
    @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    release_edge = edge_count;
    lite_quiet = 1'b0;

    // a read offered at the release is taken soon after, with the reset value
    lite.read(REG_GRACE, value);
    $display("lite read offered as rst_n rose taken %0d cycles after the edge that sampled it high",
             lite_ar_taken - release_edge);
    if (lite_ar_taken - release_edge > LITE_TAKEN_CYCLES)
      fail($sformatf("lite read offered as rst_n rose taken %0d cycles after it, the limit is %0d",
                     lite_ar_taken - release_edge, LITE_TAKEN_CYCLES));
    if (value != 4096)
      fail($sformatf("GRACE read after a core reset gave %h, expected its reset value", value));

    // lite registers back at their reset values, the load fields written
    // again and the enable written during initialisation
    shadow_defaults();
    csr_expect(REG_CTRL, 0, "CTRL after a core reset");
    csr_expect(REG_SEGMENT_LIMIT, 4096, "SEGMENT_LIMIT after a core reset");
    csr_expect(REG_GRACE, 4096, "GRACE after a core reset");
    csr_expect(REG_DATA_BASE_HI, 0, "DATA_BASE_HI after a core reset");
    csr_expect(REG_CLEAN_THRESHOLD, 64, "CLEAN_THRESHOLD after a core reset");
    configure(16, 4, 16, 768, 256);
    csr_write(REG_CTRL, 1);
    while (edge_count < release_edge + 2040)
      @(negedge clk);
    quiet_checks = 1'b0;
    accepted0 = host.lookups_accepted;
    while (host.lookups_accepted == accepted0 && edge_count < release_edge + 2300)
      @(negedge clk);
    if (host.lookups_accepted == accepted0)
      fail("enable written during initialisation not applied at its end");
    else
      $display("first lookup after the core reset accepted %0d cycles after rst_n rose", edge_count - release_edge);
    host.wait_commit(write_tag, rsp);
    expect_status(rsp, ST_WRITE_NEW, "first WRITE after a core reset");
    while (host.lookup_answers.size() == 0 && !host.lookup_answers.exists(lookup_tag))
      @(negedge clk);
    expect_status(host.lookup_answers[lookup_tag], ST_MISS, "first lookup after a core reset");
    apply_config();
    host.lookup_traffic = 1'b1;
    host.commit_traffic = 1'b1;
    cycles(2500);

    // core reset alone, no enable write: the ports stay not ready
    core_reset();
    release_edge = edge_count;
    cycles(3000);
    csr_read(REG_STATUS, value);
    if (!value[STATUS_INITIALISED] || value[STATUS_ENABLED])
      fail($sformatf("STATUS %h after a core reset, expected initialised and not enabled", value));
    host.lookup_traffic = 1'b1;
    host.commit_traffic = 1'b1;
    enable_core();
    cycles(2000);

    // lite reset alone: the core goes on with its own configuration
    csr_read(REG_LOOKUP_COUNT, count_before);
    accepted0 = host.lookups_accepted;
    lite.step();
    lite_rst_n <= 1'b0;
    lite.step();
    lite_quiet = 1'b1;
    repeat (6) lite.step();
    lite_rst_n <= 1'b1;
    lite_quiet = 1'b0;
    shadow_defaults();
    lite.read(REG_ID, value, 1'b1);
    if (value != 32'h484C5343)
      fail($sformatf("ID read in the first lite cycle after a lite reset gave %h", value));
    if (host.lookups_accepted == accepted0)
      fail("core stopped taking lookups during a lite reset");
    begin
      logic [31:0] count;
      csr_read(REG_LOOKUP_COUNT, count);
      if (count < count_before)
        fail($sformatf("LOOKUP_COUNT fell from %0d to %0d across a lite reset", count_before, count));
    end
    csr_expect(REG_CTRL, 0, "CTRL after a lite reset");
    csr_expect(REG_SEGMENT_LIMIT, 4096, "SEGMENT_LIMIT after a lite reset");
    csr_expect(REG_DATA_BASE_HI, 0, "DATA_BASE_HI after a lite reset");
    csr_expect(REG_GRACE, 4096, "GRACE after a lite reset");
    csr_read(REG_STATUS, value);
    if (!value[STATUS_ENABLED])
      fail("core lost its enable in a lite reset");
    accepted0 = host.lookups_accepted;
    cycles(1000);
    if (host.lookups_accepted == accepted0)
      fail("core stopped taking lookups after a lite reset");

    // write in the first lite cycle after a second lite reset
    lite.step();
    lite_rst_n <= 1'b0;
    lite.step();
    lite_quiet = 1'b1;
    repeat (4) lite.step();
    lite_rst_n <= 1'b1;
    lite_quiet = 1'b0;
    shadow_defaults();
    lite.write(REG_GRACE, 32'h300, 4'hF, 0, 1'b1);
    shadow[REG_GRACE] = 32'h300;
    csr_expect(REG_GRACE, 32'h300, "GRACE written in the first lite cycle after a lite reset");
    configure(16, 4, 16, 768, 256);
    cycles(1500);
    final_drain();

    summary_after_core_reset();
    disable_sweeps();
    final_drain();
  endtask

  // REGISTERS

  task automatic test_csr();
    logic [31:0] value;
    logic [63:0] rsp;
    longint      start;
    int          tag;
    logic [15:0] unmapped[$] = '{16'h6C, 16'h70, 16'h100, 16'h8000, 16'hFFFC};
    watchdog_edges = 40000;
    power_up();

    // requests held from the start are not taken before enable
    tag = host.new_lookup(fresh_addr(), 1'b1);
    void'(host.new_write(fresh_addr(), 0, 1'b0, 1'b1));

    // reset values
    csr_expect(REG_ID, 32'h484C5343, "ID");
    csr_expect(REG_CTRL, 0, "CTRL reset value");
    csr_expect(REG_ERROR, 0, "ERROR reset value");
    csr_expect(REG_DATA_BASE_LO, 0, "DATA_BASE_LO reset value");
    csr_expect(REG_DATA_BASE_HI, 0, "DATA_BASE_HI reset value");
    csr_expect(REG_SUMMARY_BASE_LO, 0, "SUMMARY_BASE_LO reset value");
    csr_expect(REG_SUMMARY_BASE_HI, 0, "SUMMARY_BASE_HI reset value");
    csr_expect(REG_COMPLETION_LO, 0, "COMPLETION_LO reset value");
    csr_expect(REG_COMPLETION_HI, 0, "COMPLETION_HI reset value");
    csr_expect(REG_SEGMENT_LIMIT, 4096, "SEGMENT_LIMIT reset value");
    csr_expect(REG_LIVE_THRESHOLD, 512, "LIVE_THRESHOLD reset value");
    csr_expect(REG_CLEAN_THRESHOLD, 64, "CLEAN_THRESHOLD reset value");
    csr_expect(REG_RESERVE, 4, "RESERVE reset value");
    csr_expect(REG_GRACE, 4096, "GRACE reset value");
    csr_expect(REG_FENCE_TIMEOUT, 65536, "FENCE_TIMEOUT reset value");
    csr_expect(REG_ERR_INJECT, 0, "ERR_INJECT reset value");
    csr_expect(REG_DIAG_SEGMENT, 0, "DIAG_SEGMENT reset value");
    csr_expect(REG_DIAG_DATA_LO, 0, "DIAG_DATA_LO reset value");
    csr_expect(REG_DIAG_DATA_HI, 0, "DIAG_DATA_HI reset value");
    csr_expect(REG_LOOKUP_COUNT, 0, "LOOKUP_COUNT reset value");
    csr_expect(REG_COMMIT_COUNT, 0, "COMMIT_COUNT reset value");
    csr_expect(REG_FREED_COUNT, 0, "FREED_COUNT reset value");
    csr_expect(REG_COPY_COUNT, 0, "COPY_COUNT reset value");
    csr_expect(REG_BIST_FAIL_LO, 0, "BIST_FAIL_LO reset value");
    csr_expect(REG_BIST_FAIL_HI, 0, "BIST_FAIL_HI reset value");
    foreach (unmapped[k]) begin
      csr_write(unmapped[k], 32'hFFFF_FFFF);
      csr_expect(unmapped[k], 0, "unmapped address");
    end

    // widths, clamping and strobes, in all three write orders
    csr_write(REG_DATA_BASE_LO, 32'hFFFF_FFFF, 4'hF, 1);
    csr_expect(REG_DATA_BASE_LO, 32'hFFFF_FFFF, "DATA_BASE_LO all ones");
    csr_write(REG_DATA_BASE_HI, 32'hFFFF_FFFF, 4'hF, 2);
    csr_expect(REG_DATA_BASE_HI, 32'hFF, "DATA_BASE_HI all ones");
    csr_write(REG_SUMMARY_BASE_LO, 32'hA5A5_5A5A);
    csr_expect(REG_SUMMARY_BASE_LO, 32'hA5A5_5A5A, "SUMMARY_BASE_LO");
    csr_write(REG_SUMMARY_BASE_HI, 32'h1234_5678, 4'hF, 1);
    csr_expect(REG_SUMMARY_BASE_HI, 32'h78, "SUMMARY_BASE_HI");
    csr_write(REG_COMPLETION_LO, 32'hFFFF_FFFF, 4'hF, 2);
    csr_expect(REG_COMPLETION_LO, 32'hFFFF_FFF0, "COMPLETION_LO low bits read zero");
    csr_write(REG_COMPLETION_HI, 32'h0000_01C3);
    csr_expect(REG_COMPLETION_HI, 32'hC3, "COMPLETION_HI");
    csr_write(REG_SEGMENT_LIMIT, 3);
    csr_expect(REG_SEGMENT_LIMIT, 8, "SEGMENT_LIMIT below 8");
    csr_write(REG_SEGMENT_LIMIT, 5000, 4'hF, 1);
    csr_expect(REG_SEGMENT_LIMIT, 4096, "SEGMENT_LIMIT above 4096");
    csr_write(REG_SEGMENT_LIMIT, 32'hFFFF_FFFF, 4'hF, 2);
    csr_expect(REG_SEGMENT_LIMIT, 4096, "SEGMENT_LIMIT all ones");
    csr_write(REG_SEGMENT_LIMIT, 100);
    csr_expect(REG_SEGMENT_LIMIT, 100, "SEGMENT_LIMIT in range");
    csr_write(REG_LIVE_THRESHOLD, 2047);
    csr_expect(REG_LIVE_THRESHOLD, 768, "LIVE_THRESHOLD above 768");
    csr_write(REG_LIVE_THRESHOLD, 700);
    csr_expect(REG_LIVE_THRESHOLD, 700, "LIVE_THRESHOLD in range");
    csr_write(REG_CLEAN_THRESHOLD, 32'hFFFF_FFFF);
    csr_expect(REG_CLEAN_THRESHOLD, 32'h1FFF, "CLEAN_THRESHOLD all ones");
    csr_write(REG_RESERVE, 0);
    csr_expect(REG_RESERVE, 2, "RESERVE of 0");
    csr_write(REG_RESERVE, 1, 4'hF, 1);
    csr_expect(REG_RESERVE, 2, "RESERVE of 1");
    csr_write(REG_RESERVE, 9, 4'hF, 2);
    csr_expect(REG_RESERVE, 9, "RESERVE in range");
    csr_write(REG_GRACE, 32'hFFFF_FFFF);
    csr_expect(REG_GRACE, 32'hF_FFFF, "GRACE all ones");
    csr_write(REG_GRACE, 32'h0001_2345);
    csr_write(REG_GRACE, 32'hFFFF_FFFF, 4'b0010);
    csr_expect(REG_GRACE, 32'h0001_FF45, "GRACE byte 1 strobe");
    csr_write(REG_GRACE, 32'h00AA_0000, 4'b0100, 1);
    csr_expect(REG_GRACE, 32'h000A_FF45, "GRACE byte 2 strobe");
    csr_write(REG_FENCE_TIMEOUT, 32'hFFFF_FFFF);
    csr_expect(REG_FENCE_TIMEOUT, 32'hFF_FFFF, "FENCE_TIMEOUT all ones");
    csr_write(REG_DIAG_SEGMENT, 32'hFFFF_F00D);
    csr_expect(REG_DIAG_SEGMENT, 32'h00D, "DIAG_SEGMENT width");
    csr_write(REG_ID, 0);
    csr_expect(REG_ID, 32'h484C5343, "ID after a write");

    // a write and a read in flight together
    begin
      logic [31:0] id;
      fork
        lite.write(REG_FENCE_TIMEOUT, 32'h0000_4321);
        lite.read(REG_ID, id);
      join
      shadow[REG_FENCE_TIMEOUT] = 32'h0000_4321;
      if (id != 32'h484C5343)
        fail($sformatf("ID read beside a write gave %h", id));
      csr_expect(REG_FENCE_TIMEOUT, 32'h0000_4321, "FENCE_TIMEOUT written beside a read");
    end
    csr_write(REG_FREE_COUNT, 0);
    csr_write(REG_ERROR, 32'hFFFF_FFFF);
    csr_expect(REG_ERROR, 0, "ERROR after writing ones");

    // enable: the held requests are taken right after it
    cycles(2100);
    csr_read(REG_STATUS, value);
    if (!value[STATUS_INITIALISED] || value[STATUS_ENABLED] || !value[STATUS_IDLE])
      fail($sformatf("STATUS %h before enable, expected initialised, idle and not enabled", value));
    if (host.lookups_accepted != 0 || host.commit_beats != 0)
      fail("request taken before enable");
    configure(32, 4, 32, 768, 256);
    csr_expect(REG_FREE_COUNT, 4096, "FREE_COUNT before the first enable", 32'h1FFF);
    start = edge_count;
    quiet_checks = 1'b0;
    trace_from = edge_count;
    trace_to   = edge_count + 60;
    lite.write(REG_CTRL, 1);
    apply_config();
    while (host.lookups_accepted == 0 && edge_count - start < 200)
      @(negedge clk);
    if (host.lookups_accepted == 0)
      fail("held lookup not taken after enable");
    else
      $display("held lookup taken %0d cycles after the enable write started", edge_count - start);
    host.lookup(fresh_addr(), rsp);
    csr_expect(REG_FREE_COUNT, 31, "FREE_COUNT after the held WRITE opened a segment", 32'h1FFF);
    csr_read(REG_STATUS, value);
    if (!value[STATUS_ENABLED])
      fail($sformatf("STATUS %h after enable", value));

    // traffic, counters and the diagnostic read
    random_working_set(128);
    host.lookup_traffic = 1'b1;
    host.commit_traffic = 1'b1;
    cycles(2500);

    // base change while enabled waits for the next idle enable
    csr_write(REG_SUMMARY_BASE_LO, 32'h0080_0000);
    csr_write(REG_DATA_BASE_LO, 32'h0000_0000);
    cycles(1500);
    host.lookup_traffic = 1'b0;
    host.commit_traffic = 1'b0;
    host.drain();
    disable_core();
    quiet_checks = 1'b1;
    begin
      longint reads = axi.summary_reads;
      cycles(1000);
      if (axi.summary_reads != reads)
        fail("summary read while CTRL.enable is 0 and the engine idle");
    end
    quiet_checks = 1'b0;
    csr_expect(REG_LOOKUP_COUNT, 32'(host.lookups_accepted), "LOOKUP_COUNT");
    csr_read(REG_COMMIT_COUNT, value);
    if (value != host.commit_beats && value != host.commits_answered)
      fail($sformatf("COMMIT_COUNT %0d, %0d beats and %0d commits accepted", value, host.commit_beats,
                     host.commits_answered));
    csr_read(REG_COPY_COUNT, value);
    if (value != copier.copies && value != copier.copies + copier.fences)
      fail($sformatf("COPY_COUNT %0d, %0d copies and %0d fences taken", value, copier.copies, copier.fences));
    check_closed_segments("diagnostic read");

    // the same configuration enabled again, then the new summary base taken
    // at the enable after a core reset, when no summary is left at the old one
    csr_write(REG_SUMMARY_BASE_LO, 32'h0001_0000);
    csr_write(REG_DATA_BASE_LO, 32'h0040_0000);
    enable_core();
    host.lookup_traffic = 1'b1;
    host.commit_traffic = 1'b1;
    cycles(1500);
    csr_write(REG_SUMMARY_BASE_LO, 32'h0080_0000);
    host.lookup_traffic = 1'b0;
    host.commit_traffic = 1'b0;
    host.drain();
    core_reset();
    enable_core();
    if (summary_base[31:0] != 32'h0080_0000)
      fail("summary base not applied by the enable");
    host.lookup_traffic = 1'b1;
    host.commit_traffic = 1'b1;
    cycles(2000);
    if (axi.summary_writes == 0)
      fail("no summary written");

    // live-table parity: the next entry written after ERR_INJECT[1] is bad
    host.lookup_traffic = 1'b0;
    host.commit_traffic = 1'b0;
    csr_write(REG_CLEAN_THRESHOLD, 0);
    wait_idle();
    begin
      addr_t       pair[$];
      logic [63:0] rsps[$];
      logic [38:0] e;
      int          bad_segment = -1;
      int          segment;
      pair.push_back(fresh_addr());
      pair.push_back(fresh_addr());
      write_burst(pair, 7, rsps);
      wait_data();
      segment = loc_segment(rsps[1][29:0]);
      csr_write(REG_ERR_INJECT, 2);
      host.seal(segment, rsp);
      expect_status(rsp, ST_OK, "SEAL of the open segment after ERR_INJECT[1]");
      wait_idle();
      csr_expect(REG_ERR_INJECT, 0, "ERR_INJECT[1] after a live-table write", 32'h2);
      // the bad entry is reported when the live table next reads it
      csr_read(REG_ERROR, value);
      if (!value[ERROR_LIVE_PARITY]) begin
        for (int s = 0; s < segment_limit && bad_segment < 0; s++) begin
          diag_read(s, e);
          if (^e !== 1'b0)
            bad_segment = s;
        end
        if (bad_segment == segment) begin
          host.invalidate(pair[0], rsp);
          wait_idle();
        end else
          $display("note: bad live-table entry found on segment %0d, sealed segment %0d", bad_segment, segment);
        csr_read(REG_ERROR, value);
      end
      if (!value[ERROR_LIVE_PARITY])
        fail($sformatf("ERROR %h after ERR_INJECT[1] and a SEAL, expected live_parity", value));
      csr_write(REG_ERROR, 32'h1 << ERROR_LIVE_PARITY);
      csr_expect(REG_ERROR, 0, "ERROR.live_parity after write one to clear", 32'h1 << ERROR_LIVE_PARITY);
    end
    host.lookup_traffic = 1'b1;
    host.commit_traffic = 1'b1;
    csr_write(REG_CLEAN_THRESHOLD, 16);

    // AXI4 error response sets ERROR.axi, write one to clear
    axi.error_next_b = 1'b1;
    start = edge_count;
    while (axi.error_next_b && edge_count - start < 6000)
      @(negedge clk);
    cycles(50);
    csr_read(REG_ERROR, value);
    if (!value[ERROR_AXI])
      fail($sformatf("ERROR %h after an AXI4 error response", value));
    csr_write(REG_ERROR, 32'h1 << ERROR_AXI);
    csr_expect(REG_ERROR, 0, "ERROR.axi after write one to clear", 32'h1 << ERROR_AXI);
    final_drain();
  endtask

  // INDEX

  task automatic test_index();
    addr_t       a[16];
    addr_t       b2[8];
    addr_t       c;
    int          bucket = 300 + int'($urandom_range(1000));
    int          bucket2 = (bucket + 777) % NUM_BUCKETS;
    logic [63:0] rsp;
    loc_t        first, second;
    int          t1, t2;
    watchdog_edges = 60000;
    power_up();
    configure(64, 4, 0, 768, 128);
    enable_core();
    model.exact_plru = 1'b1;
    host.reread_max  = 0;
    for (int k = 0; k < 16; k++)
      a[k] = addr_in_bucket(bucket, 31'(k * 104729 + 17));
    for (int k = 0; k < 8; k++)
      b2[k] = addr_in_bucket(bucket2, 31'(k * 7919 + 5));

    // empty index
    host.lookup(a[0], rsp);
    expect_status(rsp, ST_MISS, "lookup of an empty index");
    host.invalidate(a[0], rsp);
    expect_status(rsp, ST_NOT_FOUND, "INVALIDATE of an empty index");
    host.destage(a[0], make_loc(0, 0, 1), rsp);
    expect_status(rsp, ST_NOT_FOUND, "DESTAGE of an empty index");

    // four ways, then FULL
    for (int k = 0; k < 4; k++) begin
      host.write(a[k], 3, 1'b0, rsp);
      expect_status(rsp, ST_WRITE_NEW, "WRITE into a free way");
    end
    host.write(a[4], 3, 1'b0, rsp);
    expect_status(rsp, ST_FULL, "WRITE into a full bucket without destaged ways");
    wait_data();
    for (int k = 0; k < 4; k++)
      hit_check(a[k], "lookup of a written block");

    // rewrite in the open segment, then a DESTAGE of the first location
    host.write(a[1], 3, 1'b0, rsp);
    expect_status(rsp, ST_REPLACED, "rewrite");
    first  = rsp[59:30];
    second = rsp[29:0];
    if (loc_segment(first) != loc_segment(second))
      $display("note: rewrite left the open segment");
    host.destage(a[1], first, rsp);
    expect_status(rsp, ST_STALE, "DESTAGE of a rewritten block's first location");
    if (rsp[29:0] != second)
      fail($sformatf("STALE names %s, the entry holds %s", loc_text(rsp[29:0]), loc_text(second)));
    wait_data();
    host.lookup(a[1], rsp);
    if (rsp[30])
      fail("stale DESTAGE set the destaged flag");

    // only destaged ways are evicted, never the unflushed rewrite
    host.destage(a[0], model.place_of(a[0]), rsp);
    expect_status(rsp, ST_OK, "DESTAGE of the current location");
    host.destage(a[2], model.place_of(a[2]), rsp);
    expect_status(rsp, ST_OK, "DESTAGE of the current location");
    hit_check(a[0], "lookup of a destaged block");
    for (int k = 5; k < 9; k++) begin
      host.write(a[k], 3, 1'b0, rsp);
      if (rsp[63:60] == ST_EVICTED && (rsp[59:30] == model.place_of(a[1]) || rsp[59:30] == model.place_of(a[3])))
        fail("a block that was never destaged was evicted");
    end

    // sequences on two buckets, pseudo-LRU predicted exactly
    for (int n = 0; n < 400; n++) begin
      int    pick_bucket = $urandom_range(1);
      addr_t x = pick_bucket ? b2[$urandom_range(7)] : a[$urandom_range(9)];
      int    op = $urandom_range(99);
      if (op < 35)
        host.write(x, $urandom_range(15), $urandom_range(99) < 25, rsp);
      else if (op < 55 && model.mapped(x)) begin
        wait_data();
        host.destage(x, model.place_of(x), rsp);
      end else if (op < 65)
        host.invalidate(x, rsp);
      else
        host.lookup(x, rsp);
    end
    wait_data();

    // bad requests
    for (int op = 0; op < 16; op++)
      if (op == 0 || op >= 6) begin
        host.raw({4'(op), 60'h0123_4567_89AB_CDE}, rsp);
        expect_status(rsp, ST_BAD_REQUEST, $sformatf("opcode %0d", op));
      end
    host.raw({COP_DESTAGE_LOC, 60'h0000_0000_0012_345}, rsp);
    expect_status(rsp, ST_BAD_REQUEST, "DESTAGE second beat alone");
    t1 = host.new_raw({COP_DESTAGE, 18'h0, a[0]}, 1'b1);
    t2 = host.new_write(b2[0], 2, 1'b0, 1'b1);
    host.wait_commit(t1, rsp);
    expect_status(rsp, ST_BAD_REQUEST, "DESTAGE followed by a WRITE");
    host.wait_commit(t2, rsp);

    // lookup and commit of one address offered in the same cycle
    for (int k = 0; k < 8; k++) begin
      addr_t x = (k % 2) ? b2[k] : fresh_addr();
      wait_data();
      @(negedge clk);
      t1 = host.new_lookup(x, 1'b1);
      t2 = host.new_write(x, 1, 1'b0, 1'b1);
      host.wait_commit(t2, rsp);
      while (!host.lookup_answers.exists(t1))
        @(negedge clk);
      host.lookup_answers.delete(t1);
    end
    wait_data();

    // a lookup taken ahead of a WRITE of its block, behind a queue of
    // lookups to the same slice, still sees the state before the WRITE
    for (int k = 0; k < 16; k++) begin
      addr_t x = b2[k % 8];
      wait_data();
      for (int q = 0; q < 8; q++)
        void'(host.new_lookup(addr_in_bucket(bucket2 ^ (q + 1), 31'(q * 31 + k)), 1'b0));
      t1 = host.new_lookup(x, 1'b1);
      repeat (k % 3) @(negedge clk);
      t2 = host.new_write(x, 1, 1'b0, 1'b1);
      host.wait_commit(t2, rsp);
      while (!host.lookup_answers.exists(t1))
        @(negedge clk);
      host.lookup_answers.delete(t1);
    end
    wait_data();

    // index parity, one error seen in ERROR
    c = fresh_addr();
    csr_write(REG_ERR_INJECT, 1);
    csr_expect(REG_ERR_INJECT, 1, "ERR_INJECT before use", 32'h1);
    host.write(c, 0, 1'b0, rsp);
    expect_status(rsp, ST_WRITE_NEW, "WRITE with an injected parity error");
    csr_expect(REG_ERR_INJECT, 0, "ERR_INJECT after use", 32'h1);
    wait_data();
    host.lookup(c, rsp);
    expect_status(rsp, ST_PARITY, "lookup of a bad entry");
    csr_expect(REG_ERROR, 32'h1, "ERROR.index_parity after one parity error", 32'h1);
    host.lookup(c, rsp);
    expect_status(rsp, ST_MISS, "lookup after a parity error");
    csr_write(REG_ERROR, 32'h1);
    csr_expect(REG_ERROR, 0, "ERROR.index_parity after write one to clear", 32'h1);
    c = fresh_addr();
    csr_write(REG_ERR_INJECT, 1);
    host.write(c, 0, 1'b0, rsp);
    wait_data();
    host.write(c, 0, 1'b0, rsp);
    expect_status(rsp, ST_PARITY, "WRITE hitting a bad entry");
    csr_expect(REG_ERROR, 32'h1, "ERROR.index_parity after a WRITE parity error", 32'h1);
    csr_write(REG_ERROR, 32'h1);
    host.write(c, 0, 1'b0, rsp);
    expect_status(rsp, ST_WRITE_NEW, "WRITE after a parity error");
    csr_write(REG_ERROR, 32'h1);

    // lookups right behind a parity invalidation in slice 0, for each bad way
    for (int bad = 0; bad < 4; bad++) begin
      int    near_bucket;
      addr_t near[4];
      do
        near_bucket = 64 * bad + int'($urandom_range(63)) + 256 * (bad % 2);
      while (model.index.used_ways(near_bucket) != 0);
      for (int w = 0; w < 4; w++) begin
        near[w] = addr_in_bucket(near_bucket, TAG_W'({$urandom, $urandom}));
        if (w == bad)
          csr_write(REG_ERR_INJECT, 1);
        host.write(near[w], 0, 1'b0, rsp);
        expect_status(rsp, ST_WRITE_NEW, "WRITE into a free way next to a bad one");
      end
      wait_data();
      void'(host.new_lookup(near[bad], 1'b0));
      for (int k = 0; k < 4; k++)
        void'(host.new_lookup(near[bad ^ 1], 1'b0));
      for (int k = 0; k < 2; k++)
        void'(host.new_lookup(near[bad ^ 2], 1'b0));
      host.drain();
      csr_expect(REG_ERROR, 32'h1, "ERROR.index_parity after a bad way in a busy bucket", 32'h1);
      csr_write(REG_ERROR, 32'h1);
    end

    // pseudo-LRU eviction order in slice 0 buckets with bit 5 low
    for (int n = 0; n < 2; n++) begin
      int    plru_bucket;
      addr_t held[$];
      do
        plru_bucket = (int'($urandom_range(511)) & 'h1DF) ^ (256 * n);
      while (model.index.used_ways(plru_bucket) != 0);
      for (int w = 0; w < 4; w++) begin
        held.push_back(addr_in_bucket(plru_bucket, TAG_W'({$urandom, $urandom})));
        host.write(held[w], 0, 1'b0, rsp);
        expect_status(rsp, ST_WRITE_NEW, "WRITE into a free way");
      end
      wait_data();
      foreach (held[w]) begin
        host.destage(held[w], model.place_of(held[w]), rsp);
        expect_status(rsp, ST_OK, "DESTAGE of the current location");
      end
      hit_check(held[n], "lookup ahead of an eviction");
      for (int k = 0; k < 8; k++) begin
        addr_t x = addr_in_bucket(plru_bucket, TAG_W'({$urandom, $urandom}));
        host.write(x, 0, 1'b1, rsp);
        expect_status(rsp, ST_EVICTED, "WRITE into a bucket of destaged ways");
        wait_data();
        if (k % 3 == 1)
          hit_check(x, "lookup between evictions");
      end
    end
    final_drain();
  endtask

  // FREE POOL

  task automatic test_space();
    logic [63:0] rsp;
    logic [63:0] rsps[$];
    logic [31:0] value;
    addr_t       blocks[$];
    addr_t       burst[$];
    addr_t       bucket_blocks[$];
    int          opened[$];
    int          tags[$];
    int          segment, open_segment, bucket;
    addr_t       first_block;
    loc_t        first_loc;
    longint      start;
    bit          recovered;
    watchdog_edges = 90000;
    power_up();
    configure(8, 2, 0, 768, 64);
    enable_core();
    csr_expect(REG_FREE_COUNT, 8, "FREE_COUNT with SEGMENT_LIMIT 8", 32'h1FFF);

    // fill the pool, two WRITEs meeting at the end of segment 1
    for (int k = 0; k < 16; k++)
      burst.push_back(fresh_addr());
    write_burst(burst, 63, rsps);
    blocks = burst;
    first_block = burst[0];
    first_loc   = rsps[0][29:0];
    burst.delete();
    for (int k = 0; k < 15; k++)
      burst.push_back(fresh_addr());
    write_burst(burst, 63, rsps);
    foreach (burst[k])
      blocks.push_back(burst[k]);
    burst.delete();
    burst.push_back(fresh_addr());
    burst.push_back(fresh_addr());
    write_burst(burst, 39, rsps);
    if (loc_segment(rsps[0][29:0]) == loc_segment(rsps[1][29:0]))
      fail("two WRITEs of 40 units both fitted the last 64 units of a segment");
    foreach (burst[k])
      blocks.push_back(burst[k]);
    for (int n = 0; n < 120; n++) begin
      addr_t x = fresh_addr();
      host.write(x, 63, 1'b0, rsp);
      if (rsp[63:60] == ST_NO_SPACE)
        break;
      blocks.push_back(x);
    end
    expect_status(rsp, ST_NO_SPACE, "WRITE with an empty free pool");
    foreach (model.segments[s])
      opened.push_back(s);
    if (opened.size() != 6)
      fail($sformatf("%0d host segments opened before NO_SPACE, expected SEGMENT_LIMIT - RESERVE = 6",
                     opened.size()));
    foreach (opened[k])
      if (opened[k] != k)
        fail($sformatf("segment %0d opened as the %0d-th, expected lowest first", opened[k], k + 1));
    csr_expect(REG_FREE_COUNT, 2, "FREE_COUNT at NO_SPACE", 32'h1FFF);
    seal_closed();

    // other commits are not held up by NO_SPACE, nor an INVALIDATE of the
    // same block behind a NO_SPACE WRITE
    open_segment = model.host_segment;
    start = edge_count;
    tags.push_back(host.new_write(fresh_addr(), 63, 1'b0, 1'b1));
    tags.push_back(host.new_invalidate(blocks[1], 1'b1));
    tags.push_back(host.new_write(fresh_addr(), 0, 1'b0, 1'b1));
    tags.push_back(host.new_destage(blocks[2], model.place_of(blocks[2]), 1'b1));
    tags.push_back(host.new_write(blocks[3], 63, 1'b0, 1'b1));
    tags.push_back(host.new_invalidate(blocks[3], 1'b1));
    foreach (tags[k]) begin
      host.wait_commit(tags[k], rsp);
      if (k == 0 || k == 2 || k == 4)
        expect_status(rsp, ST_NO_SPACE, "WRITE with an empty free pool");
      if (k == 5)
        expect_status(rsp, ST_OK, "INVALIDATE behind a NO_SPACE WRITE of the same block");
    end
    if (edge_count - start > 60)
      fail($sformatf("commits behind NO_SPACE took %0d cycles", edge_count - start));

    // SEAL of the open segment twice back to back: the second is BAD_REQUEST
    tags.delete();
    tags.push_back(host.new_seal(open_segment, 1'b1));
    tags.push_back(host.new_seal(open_segment, 1'b1));
    foreach (tags[k])
      host.wait_commit(tags[k], rsp);
    host.write(fresh_addr(), 0, 1'b0, rsp);
    expect_status(rsp, ST_NO_SPACE, "WRITE after SEAL of the open segment with no free segment");

    // live counts at seal
    wait_idle();
    cycles(100);
    foreach (opened[k])
      check_live(opened[k], "sealed segment");
    host.seal(opened[0], rsp);
    host.seal(7, rsp);

    // recovery: two segments emptied and freed, then WRITEs succeed
    host.intents.delete();
    host.note_destage(first_block, first_loc);
    foreach (blocks[k])
      if (model.mapped(blocks[k]) && loc_segment(model.place_of(blocks[k])) <= 1) begin
        host.invalidate(blocks[k], rsp);
        expect_status(rsp, ST_OK, "INVALIDATE of a block in a full segment");
      end
    if (host.intents.size() != 0)
      fail("pending DESTAGE kept after an INVALIDATE of its block");
    csr_write(REG_CLEAN_THRESHOLD, 8);
    wait_freed(0, 6000, "emptied sealed segment");
    wait_freed(1, 6000, "emptied sealed segment");
    recovered = 1'b0;
    for (int n = 0; n < 40 && !recovered; n++) begin
      host.write(fresh_addr(), 63, 1'b0, rsp);
      recovered = rsp[63:60] != ST_NO_SPACE;
      if (!recovered)
        cycles(100);
    end
    if (!recovered)
      fail("WRITEs still answered NO_SPACE after two segments were freed");
    dump_segments("after recovery");

    // late DESTAGE after reuse: the host dropped it, a deliberate one is judged by the location
    wait_data();
    seal_open_segment(rsp);
    host.write(first_block, 63, 1'b0, rsp);
    wait_data();
    begin
      logic [63:0] first_beat = {COP_DESTAGE, 18'h0, first_block};
      logic [63:0] second_beat = {COP_DESTAGE_LOC, 38'h0, first_loc[29:18], first_loc[17:8]};
      host.wait_commit(host.new_pair(first_beat, second_beat, 1'b1), rsp);
      if (rsp[29:0] == first_loc)
        expect_status(rsp, ST_OK, "late DESTAGE matching a reused location");
      else
        expect_status(rsp, ST_STALE, "late DESTAGE after reuse");
    end

    // FULL WRITEs take space that stays unused, and their segments free without SEAL
    foreach (blocks[k])
      if (model.mapped(blocks[k])) begin
        host.invalidate(blocks[k], rsp);
      end
    host.invalidate(first_block, rsp);
    wait_data();
    seal_open_segment(rsp);
    start = edge_count;
    do begin
      csr_read(REG_FREE_COUNT, value);
      cycles(100);
    end while (value < 6 && edge_count - start < 8000);
    dump_segments("before FULL WRITEs");
    bucket = int'($urandom_range(NUM_BUCKETS - 1));
    for (int k = 0; k < 4; k++) begin
      addr_t x = addr_in_bucket(bucket, 31'(k * 3331 + 9));
      host.write(x, 199, 1'b0, rsp);
      expect_status(rsp, ST_WRITE_NEW, "WRITE filling a bucket");
      bucket_blocks.push_back(x);
    end
    for (int k = 0; k < 12; k++) begin
      host.write(addr_in_bucket(bucket, 31'(k * 3331 + 100009)), 255, 1'b0, rsp);
      expect_status(rsp, ST_FULL, "WRITE into a bucket with no destaged way");
    end
    dump_segments("after FULL WRITEs");

    // the space stays unused, and the segments it filled are freed without SEAL
    recovered = 1'b0;
    for (int n = 0; n < 40 && !recovered; n++) begin
      host.write(fresh_addr(), 3, 1'b0, rsp);
      recovered = rsp[63:60] != ST_NO_SPACE;
      if (!recovered)
        cycles(100);
    end
    if (rsp[63:60] != ST_WRITE_NEW)
      fail($sformatf("WRITE after twelve FULL answers: %h", rsp));
    wait_data();
    seal_closed();
    wait_cleaning_done(8, 6000, "after FULL WRITEs");
    wait_idle();
    check_closed_segments("after FULL WRITEs");
    dump_segments("at the end");
    csr_read(REG_FREE_COUNT, value);
    if (value[12:0] < 5)
      fail($sformatf("FREE_COUNT %0d after the FULL WRITEs' segments were freed, expected at least 5", value[12:0]));
    final_drain();
  endtask

  // CLEANER

  // Victims: every segment holds four blocks of 240 units, three stay live.
  // The first two blocks of victim v go to crowded_buckets[v] when it is
  // given, in the ways behind the ones already used there.
  int crowded_buckets[$];

  task automatic build_victims(input int count, input int live, ref addr_t kept[$], ref int victims[$]);
    addr_t       fill[$];
    logic [63:0] rsps[$];
    logic [63:0] rsp;
    victims.delete();
    for (int v = 0; v < count; v++) begin
      wait_data();
      if (model.host_segment >= 0 && !model.host_closed) begin
        seal_open_segment(rsp);
        expect_status(rsp, ST_OK, "SEAL of the open segment before a victim");
      end
      fill.delete();
      for (int k = 0; k < 4; k++)
        if (k < 2 && v < crowded_buckets.size())
          fill.push_back(addr_in_bucket(crowded_buckets[v], TAG_W'({$urandom, $urandom})));
        else
          fill.push_back(fresh_addr());
      write_burst(fill, 239, rsps);
      if (loc_segment(rsps[0][29:0]) != loc_segment(rsps[3][29:0]) || loc_offset(rsps[0][29:0]) != 0) begin
        fail("victim blocks not placed in one fresh segment");
      end
      victims.push_back(loc_segment(rsps[0][29:0]));
      for (int k = 0; k < 4; k++)
        if (k < live)
          kept.push_back(fill[k]);
        else begin
          host.write(fill[k], 239, 1'b0, rsp);
          kept.push_back(fill[k]);
        end
    end
  endtask

  task automatic test_cleaner();
    addr_t       kept[$];
    addr_t       unsealed_blocks[$];
    int          victims[$];
    int          lone[$];
    int          unsealed;
    logic [63:0] rsp;
    logic [38:0] e;
    logic [63:0] seal_rsp;
    logic [31:0] value;
    watchdog_edges = 150000;
    power_up();
    configure(32, 4, 0, 768, 128, 6000);
    enable_core();
    copier.copy_delay_min = 40;
    copier.copy_delay_max = 160;

    // relocations out of ways 2 and 3 of slice 0, bank 0
    while (crowded_buckets.size() < 4) begin
      int b = $urandom_range(255);
      if (!(b inside {crowded_buckets}))
        crowded_buckets.push_back(b);
    end
    foreach (crowded_buckets[v])
      for (int w = 0; w < 2; w++) begin
        host.write(addr_in_bucket(crowded_buckets[v], TAG_W'({$urandom, $urandom})), 0, 1'b0, rsp);
        expect_status(rsp, ST_WRITE_NEW, "WRITE ahead of a victim block in the same bucket");
      end

    // one fresh segment so that victims start at offset 0
    host.write(fresh_addr(), 255, 1'b0, rsp);
    seal_open_segment(seal_rsp);
    build_victims(4, 3, kept, victims);
    crowded_buckets.delete();

    // the emptiest closed segment is left without SEAL
    build_victims(1, 1, unsealed_blocks, lone);
    unsealed = lone[0];
    wait_data();
    host.write(fresh_addr(), 255, 1'b0, rsp);
    seal_closed(unsealed);

    // clean, with lookups on the moving blocks
    host.working = kept;
    foreach (unsealed_blocks[k])
      host.working.push_back(unsealed_blocks[k]);
    host.lookup_percent = 60;
    host.lookup_traffic = 1'b1;
    csr_write(REG_CLEAN_THRESHOLD, 32);

    // a rewrite between a copy and its relocation makes the relocation fail
    begin
      longint      start = edge_count;
      logic [31:0] value;
      bit          active = 1'b0;
      while (copier.copies == 0 && edge_count - start < 20000) begin
        status(value);
        active |= value[STATUS_CLEANING];
      end
      if (!active)
        fail("STATUS.cleaner active never seen before the first copy");
      if (copier.copies == 0)
        fail("cleaner issued no copy");
      else begin
        addr_t moving = host.working[0];
        foreach (kept[k])
          if (model.current(kept[k]) != null && model.current(kept[k]).place.size() > 1)
            moving = kept[k];
        host.write(moving, 239, 1'b0, rsp);
        expect_status(rsp, ST_REPLACED, "rewrite of a block being copied");
      end
    end
    foreach (victims[k])
      wait_freed(victims[k], 30000, "victim");
    host.lookup_traffic = 1'b0;
    csr_write(REG_CLEAN_THRESHOLD, 0);
    wait_idle();
    cycles(200);
    wait_idle();
    model.settle(edge_count);
    foreach (kept[k])
      if (model.mapped(kept[k]))
        hit_check(kept[k], "lookup of a cleaned block");
    check_closed_segments("after cleaning");

    // DESTAGE of the host's location after a relocation: STALE with the moved
    // location, then OK with it
    foreach (kept[k]) begin
      lsc_version v = model.current(kept[k]);
      if (v != null && v.latest_confirmed() > 0) begin
        loc_t moved = v.place[v.latest_confirmed()];
        host.destage(kept[k], v.place[0], rsp);
        expect_status(rsp, ST_STALE, "DESTAGE of a relocated block's host location");
        if (rsp[29:0] != moved)
          fail($sformatf("STALE names %s, the block was moved to %s", loc_text(rsp[29:0]), loc_text(moved)));
        host.destage(kept[k], moved, rsp);
        expect_status(rsp, ST_OK, "DESTAGE of the moved location");
        break;
      end
    end
    csr_read(REG_FREED_COUNT, value);
    if (value < victims.size())
      fail($sformatf("FREED_COUNT %0d after %0d victims were freed", value, victims.size()));
    diag_read(unsealed, e);
    if (entry_state(e) != SEG_OPEN)
      fail($sformatf("closed segment %0d without SEAL in state %0d, expected OPEN", unsealed, entry_state(e)));
    if (model.max_batch_targets > 2)
      fail($sformatf("a batch copied into %0d cleaner segments", model.max_batch_targets));
    if (model.max_batch_targets < 2 || copier.copies < 9)
      fail($sformatf("no batch met the end of a second cleaner segment (%0d copies, %0d segments at most)",
                     copier.copies, model.max_batch_targets));
    $display("largest batch: %0d copies, %0d victims, %0d cleaner segments", copier.max_batch_copies,
             model.max_batch_sources, model.max_batch_targets);

    // once sealed, the same segment is cleaned
    host.seal(unsealed, rsp);
    expect_status(rsp, ST_OK, "late SEAL of a closed segment");
    csr_write(REG_CLEAN_THRESHOLD, 32);
    wait_freed(unsealed, 20000, "segment sealed late");

    // random traffic with the cleaner running until the fence sequence wraps
    random_working_set(400);
    host.lookup_percent = 100;
    host.length_max     = 31;
    host.lookup_traffic = 1'b1;
    host.commit_traffic = 1'b1;
    begin
      longint start = edge_count;
      while (copier.fences < 66 && edge_count - start < 60000)
        cycles(100);
      if (copier.fences < 66)
        fail($sformatf("only %0d fences in the cleaning traffic, the sequence did not wrap", copier.fences));
    end
    csr_write(REG_CLEAN_THRESHOLD, 0);
    final_drain();
    wait_idle();
    check_closed_segments("at the end");
  endtask

  // FENCES

  task automatic fence_case(input string name, input int victims_wanted);
    addr_t       kept[$];
    int          victims[$];
    logic [63:0] rsp;
    host.write(fresh_addr(), 255, 1'b0, rsp);
    wait_data();
    seal_open_segment(rsp);
    build_victims(victims_wanted, 2, kept, victims);
    host.write(fresh_addr(), 255, 1'b0, rsp);
    seal_closed();
    host.working = kept;
    host.lookup_percent = 70;
    host.lookup_traffic = 1'b1;
    csr_write(REG_CLEAN_THRESHOLD, 16);
    foreach (victims[k])
      wait_freed(victims[k], 40000, name);
    host.lookup_traffic = 1'b0;
    csr_write(REG_CLEAN_THRESHOLD, 0);
    wait_idle();
    cycles(200);
    wait_idle();
    model.settle(edge_count);
    foreach (kept[k])
      if (model.mapped(kept[k]))
        hit_check(kept[k], $sformatf("%s: lookup after cleaning", name));
    check_closed_segments(name);
  endtask

  task automatic test_fences();
    logic [31:0] value;
    watchdog_edges = 150000;
    power_up();
    configure(16, 4, 0, 768, 128, 2500);
    enable_core();

    // matching word left in DRAM, copies slow to land
    copier.copy_delay_min = 300;
    copier.copy_delay_max = 800;
    copier.preload(copier.next_seq());
    fence_case("stale completion word", 1);

    // delayed completion
    copier.copy_delay_min  = 200;
    copier.copy_delay_max  = 1200;
    copier.fence_delay_min = 200;
    copier.fence_delay_max = 600;
    fence_case("slow copy engine", 2);
    csr_expect(REG_ERROR, 0, "ERROR after slow fences", 32'h1 << ERROR_FENCE);

    // dropped fence: batch abandoned without relocations, victims cleaned later
    copier.copy_delay_min  = 2;
    copier.copy_delay_max  = 30;
    copier.fence_delay_min = 1;
    copier.fence_delay_max = 8;
    copier.drop_fences = 1;
    fence_case("dropped fence", 1);
    if (copier.fences_dropped != 1)
      fail("no fence was dropped");
    csr_read(REG_ERROR, value);
    if (!value[ERROR_FENCE])
      fail($sformatf("ERROR %h after a dropped fence, expected fence_timeout", value));
    csr_write(REG_ERROR, 32'h1 << ERROR_FENCE);
    csr_expect(REG_ERROR, 0, "ERROR.fence_timeout after write one to clear", 32'h1 << ERROR_FENCE);

    // late completion of an abandoned fence
    copier.late_fences = 1;
    fence_case("late fence", 1);
    csr_read(REG_ERROR, value);
    if (!value[ERROR_FENCE])
      fail($sformatf("ERROR %h after a late fence, expected fence_timeout", value));
    while (!copier.idle())
      @(negedge clk);
    csr_write(REG_ERROR, 32'h1 << ERROR_FENCE);
    fence_case("after the late fence", 1);
    held_fence_case();
    final_drain();
  endtask

  // HELD FENCE
  // The copy engine works its jobs strictly in order and holds the fence of
  // the first batch with copies, so every later job waits behind it and the
  // cleaner times out batch after batch. Each victim keeps two one-unit
  // blocks, so that the cleaner segment has room for the copies of every
  // batch until the sequence has gone round. The held fence is let go once a
  // later fence carries its number, or once the cleaner has sent no fence
  // for 1,500 cycles. Its completion word must not be taken for a later
  // batch: no lookup may name a place whose copy is still queued, and no
  // cleaner segment may be SEALED while a copy into it is. Cleaning must
  // then go on. After the release the copy engine waits 64 cycles before its
  // next job, so that the cleaner's polls can read the released number.
  task automatic held_fence_case();
    addr_t       removed[$], kept[$], live[$];
    logic [63:0] rsps[$];
    logic [63:0] rsp;
    longint      start;
    logic [31:0] freed, value;
    logic [38:0] e;
    core_reset();
    configure(128, 4, 0, 768, 128, 80);
    enable_core();
    copier.in_order         = 1'b1;
    copier.copy_delay_min   = 1;
    copier.copy_delay_max   = 3;
    copier.fence_delay_min  = 1;
    copier.fence_delay_max  = 3;
    copier.release_on_reuse = 1'b1;

    // four victims, each left with two one-unit blocks
    for (int v = 0; v < 4; v++) begin
      removed.delete();
      kept.delete();
      for (int k = 0; k < 8; k++)
        removed.push_back(fresh_addr());
      for (int k = 0; k < 2; k++)
        kept.push_back(fresh_addr());
      write_burst(removed, 119, rsps);
      write_burst(kept, 0, rsps);
      foreach (removed[k])
        host.invalidate(removed[k], rsp);
      foreach (kept[k])
        live.push_back(kept[k]);
      wait_data();
      seal_open_segment(rsp);
      expect_status(rsp, ST_OK, "SEAL of a victim");
    end
    host.working = live;
    host.lookup_working_percent = 100;
    host.lookup_percent         = 30;
    host.lookup_traffic         = 1'b1;
    copier.hold_fence = 1'b1;
    csr_write(REG_CLEAN_THRESHOLD, 128);
    start = edge_count;
    while (!copier.holding && edge_count - start < 10000)
      cycles(10);
    if (!copier.holding) begin
      fail("held fence: no fence of a batch with copies to hold");
      return;
    end
    start = edge_count;
    while (copier.holding && edge_count - copier.last_fence_edge < 1500 && edge_count - start < 40000)
      cycles(50);
    if (copier.holding)
      copier.release_held();
    else
      $display("note: held fence %0d let go when a later fence carried its number", copier.held_seq);
    $display("fence %0d held for %0d cycles, %0d copies and %0d fences queued behind it", copier.held_seq,
             edge_count - copier.held_edge, copier.pending_copies.size(), copier.pending_fences.size());
    csr_read(REG_FREED_COUNT, freed);

    // the cleaner segments that the queue still fills read back
    for (int pass = 0; pass < 3 && copier.pending_copies.size() > 0; pass++)
      for (int s = 0; s < segment_limit; s++)
        if (copier.queued_into_segment(s) > 0) begin
          diag_read(s, e);
          if (entry_state(e) == SEG_SEALED && copier.queued_into_segment(s) > 0)
            fail($sformatf("held fence: cleaner segment %0d SEALED while %0d copies into it are queued", s,
                           copier.queued_into_segment(s)));
        end

    // every victim cleaned in the end
    start = edge_count;
    do begin
      cycles(200);
      csr_read(REG_FREED_COUNT, value);
    end while (value < freed + 4 && edge_count - start < 20000);
    if (value < freed + 4)
      fail($sformatf("held fence: %0d of 4 victims freed in 20,000 cycles after its release", value - freed));
    host.lookup_traffic = 1'b0;
    csr_write(REG_CLEAN_THRESHOLD, 0);
    wait_idle();
    while (!copier.idle())
      @(negedge clk);
    csr_expect(REG_ERROR, 32'h1 << ERROR_FENCE, "ERROR after the held fence");
    csr_write(REG_ERROR, 32'h1 << ERROR_FENCE);
    copier.in_order             = 1'b0;
    copier.release_on_reuse     = 1'b0;
    host.lookup_working_percent = 50;
  endtask

  // Stuck bits planted in the macro models in four BIST passes: three passes
  // code each macro's place in its group, the fourth plants every macro.
  // PROTOCOL MODEL CASES
  // The counterexamples of the protocol models that no other run sets up.

  task automatic test_protocol();
    logic [63:0] rsp;
    logic [63:0] rsps[$];
    logic [31:0] value;
    addr_t       a, b, x;
    loc_t        first, second;
    int          t1, t2, t3;
    int          bucket;
    longint      start, issued;
    watchdog_edges = 80000;
    power_up();
    configure(16, 2, 16, 768, 128, 3000);
    enable_core();
    host.reread_max = 0;

    // destage_after_reuse: a held DESTAGE is dropped at the INVALIDATE; the
    // block is written until it lands on its old location again
    wait_data();
    a = fresh_addr();
    host.write(a, 63, 1'b0, rsp);
    first = rsp[29:0];
    seal_open_segment(rsp);
    host.note_destage(a, first);
    host.invalidate(a, rsp);
    expect_status(rsp, ST_OK, "INVALIDATE of a block with a pending DESTAGE");
    if (host.intents.size() != 0)
      fail("pending DESTAGE kept after an INVALIDATE of its block");
    second = '0;
    for (int n = 0; n < 40 && second != first; n++) begin
      host.write(a, 63, 1'b0, rsp);
      if (rsp[63:60] == ST_NO_SPACE)
        cycles(200);
      else begin
        second = rsp[29:0];
        wait_data();
        if (second != first) begin
          seal_open_segment(rsp);
          cycles(150);
        end
      end
    end
    if (second != first)
      fail($sformatf("block never placed again at its old location %s", loc_text(first)));
    else begin
      host.destage(a, second, rsp);
      expect_status(rsp, ST_OK, "DESTAGE of the new copy at the reused location");
    end

    // destage_with_commit_in_flight: a lookup accepted while INVALIDATE and
    // WRITE of the block are in flight; the old location then answers STALE
    b = fresh_addr();
    host.write(b, 7, 1'b0, rsp);
    first = rsp[29:0];
    wait_data();
    t1 = host.new_invalidate(b, 1'b1);
    t2 = host.new_write(b, 7, 1'b0, 1'b1);
    t3 = host.new_lookup(b, 1'b1);
    host.wait_commit(t1, rsp);
    host.wait_commit(t2, rsp);
    second = rsp[29:0];
    while (!host.lookup_answers.exists(t3))
      @(negedge clk);
    host.lookup_answers.delete(t3);
    host.destage(b, first, rsp);
    expect_status(rsp, ST_STALE, "DESTAGE of the location a racing lookup may have seen");
    if (rsp[29:0] != second)
      fail($sformatf("STALE names %s, the block is at %s", loc_text(rsp[29:0]), loc_text(second)));

    // seal_open_with_write_in_flight: the SEAL waits for the WRITE's answer
    // and data write
    t1 = host.new_write(fresh_addr(), 3, 1'b0, 1'b1);
    host.seal_open(rsp, issued);
    expect_status(rsp, ST_OK, "SEAL of the open segment after its last WRITE");
    host.wait_commit(t1, rsp);

    // victim_emptied_in_batch: the victim's last live block is invalidated
    // between its copy and its relocation; the victim is not reused before
    // the batch's fence has completed
    begin
      addr_t  kept[$];
      int     victims[$];
      longint fences_before;
      int     victim;
      bit     placed_early = 1'b0;
      csr_write(REG_CLEAN_THRESHOLD, 0);
      wait_idle();
      copier.copy_delay_min = 400;
      copier.copy_delay_max = 600;
      build_victims(1, 1, kept, victims);
      victim = victims[0];
      wait_data();
      host.write(fresh_addr(), 255, 1'b0, rsp);
      seal_closed();
      fences_before = copier.fences_completed;
      csr_write(REG_CLEAN_THRESHOLD, 16);
      start = edge_count;
      while (copier.copies == 0 || model.current(kept[0]) == null ||
             model.current(kept[0]).place.size() < 2) begin
        if (edge_count - start > 20000)
          break;
        @(negedge clk);
      end
      if (model.current(kept[0]) == null || model.current(kept[0]).place.size() < 2)
        fail("the victim's live block was never copied");
      host.invalidate(kept[0], rsp);
      expect_status(rsp, ST_OK, "INVALIDATE of a victim's last block during its batch");
      for (int n = 0; n < 12; n++) begin
        host.write(fresh_addr(), 255, 1'b0, rsp);
        if (rsp[63:60] != ST_NO_SPACE && loc_segment(rsp[29:0]) == victim && copier.fences_completed == fences_before)
          placed_early = 1'b1;
        if (rsp[63:60] == ST_NO_SPACE)
          cycles(100);
      end
      if (placed_early)
        fail($sformatf("WRITE placed in victim %0d before its batch's fence completed", victim));
      wait_freed(victim, 20000, "victim emptied during its batch");
      csr_read(REG_ERROR, value);
      if (value[ERROR_VICTIM])
        fail($sformatf("ERROR.victim_not_empty set for victim %0d, emptied by an INVALIDATE during its batch", victim));
      csr_write(REG_ERROR, 32'h1 << ERROR_VICTIM);
      copier.copy_delay_min = 2;
      copier.copy_delay_max = 30;
    end

    // back_to_back_updates: one bucket updated on consecutive cycles, with
    // lookups of another bucket of the same bank between
    model.exact_plru = 1'b1;
    bucket = (bucket + 333) % NUM_BUCKETS;
    begin
      addr_t one[$];
      addr_t other[$];
      int    tags[$];
      for (int k = 0; k < 6; k++) begin
        one.push_back(addr_in_bucket(bucket, 31'(k * 7717 + 3)));
        other.push_back(addr_in_bucket(bucket ^ 1, 31'(k * 5003 + 11)));
      end
      foreach (other[k]) begin
        host.write(other[k], 1, 1'b0, rsp);
      end
      wait_data();
      for (int round = 0; round < 3; round++) begin
        tags.delete();
        foreach (one[k]) begin
          tags.push_back(host.new_write(one[k], k % 4, k % 3 == 0, 1'b1));
          void'(host.new_lookup(other[k], 1'b0));
        end
        foreach (one[k])
          if (k % 2 == 0)
            tags.push_back(host.new_invalidate(one[k], 1'b1));
        foreach (tags[k])
          host.wait_commit(tags[k], rsp);
        wait_data();
      end
    end
    model.exact_plru = 1'b0;

    // parity_then_same_bucket: requests right behind a lookup that finds a bad
    // entry may see it too. It runs last with the cleaner off, because the bad
    // entry's segment keeps its count and would be a victim never emptied.
    csr_write(REG_CLEAN_THRESHOLD, 0);
    wait_idle();
    bucket = (bucket_of(a) + 1000) % NUM_BUCKETS;
    x = addr_in_bucket(bucket, 31'h1234);
    csr_write(REG_ERR_INJECT, 1);
    host.write(x, 0, 1'b0, rsp);
    expect_status(rsp, ST_WRITE_NEW, "WRITE with an injected parity error");
    wait_data();
    t1 = host.new_lookup(x, 1'b1);
    @(negedge clk);
    t2 = host.new_lookup(x, 1'b1);
    t3 = host.new_write(addr_in_bucket(bucket, 31'h5678), 0, 1'b0, 1'b1);
    host.wait_commit(t3, rsp);
    while (!host.lookup_answers.exists(t1) || !host.lookup_answers.exists(t2))
      @(negedge clk);
    expect_status(host.lookup_answers[t1], ST_PARITY, "lookup of a bad entry");
    host.lookup_answers.delete(t1);
    host.lookup_answers.delete(t2);
    wait_data();
    host.lookup(x, rsp);
    expect_status(rsp, ST_MISS, "lookup after a parity error");
    csr_expect(REG_ERROR, 32'h1, "ERROR.index_parity", 32'h1);
    csr_write(REG_ERROR, 32'h1);

    final_drain();
  endtask

  task automatic test_bist_faults();
    int          group[$];             // slice 0 to 3, 4 staging, 5 live table
    int          place[$];
    int          members[6];
    logic [35:0] flagged[4];
    logic [31:0] low, high;
    int          took;
    int          total;
    watchdog_edges = 110000;
    power_up();
    cycles(20);
    foreach (fakeram_256x64_faults::names[i]) begin
      string name = fakeram_256x64_faults::names[i];
      int    g = 4;
      for (int c = 0; c + 7 < name.len(); c++)
        if (name.substr(c, c + 6) == "u_slice")
          g = name.getc(c + 7) - "0";
      group.push_back(g);
    end
    foreach (fakeram7_2048x39_faults::names[i])
      group.push_back(5);
    foreach (group[i]) begin
      place.push_back(members[group[i]]);
      members[group[i]]++;
    end
    total = group.size();
    if (total != 36 || members[0] != 8 || members[1] != 8 || members[2] != 8 || members[3] != 8 || members[4] != 2 ||
        members[5] != 2) begin
      fail($sformatf("macro models found: %0d (slices %0d %0d %0d %0d, staging %0d, live %0d)", total, members[0],
                     members[1], members[2], members[3], members[4], members[5]));
      return;
    end

    for (int pass = 0; pass < 4; pass++) begin
      bit planted = 1'b0;
      foreach (group[i]) begin
        bit hit = pass == 3 || place[i][pass];
        planted |= hit;
        if (i < fakeram_256x64_faults::names.size())
          fakeram_256x64_faults::stuck[i] = hit ? 64'd1 << (i * 7 % 64) : 64'd0;
        else
          fakeram7_2048x39_faults::stuck[i - fakeram_256x64_faults::names.size()] =
            hit ? 39'd1 << (i * 5 % 39) : 39'd0;
      end
      run_bist_once(took);
      if (bist_fail !== planted)
        fail($sformatf("BIST pass %0d: bist_fail %b with faults planted %b", pass, bist_fail, planted));
      csr_read(REG_BIST_FAIL_LO, low);
      csr_read(REG_BIST_FAIL_HI, high);
      flagged[pass] = {high[3:0], low};
      $display("BIST pass %0d: %0d cycles, BIST_FAIL %h", pass, took, flagged[pass]);
      foreach (fakeram_256x64_faults::stuck[i])
        fakeram_256x64_faults::stuck[i] = '0;
      foreach (fakeram7_2048x39_faults::stuck[i])
        fakeram7_2048x39_faults::stuck[i] = '0;
      end_bist();
    end

    // every macro caught, each on its own bit in its group's field
    if (flagged[3] != {36{1'b1}})
      fail($sformatf("faults in all 36 macros flagged as %h", flagged[3]));
    foreach (group[i]) begin
      int first = group[i] < 4 ? 8 * group[i] : (group[i] == 4 ? 32 : 34);
      int width = group[i] < 4 ? 8 : 2;
      int found = -1;
      for (int b = first; b < first + width; b++) begin
        bit match = flagged[3][b];
        for (int pass = 0; pass < 3; pass++)
          if (pass < $clog2(width) && flagged[pass][b] != place[i][pass])
            match = 1'b0;
        if (match)
          found = (found < 0) ? b : -2;
      end
      if (found < 0)
        fail($sformatf("fault in %s (group %0d, place %0d) not flagged on exactly one bit of its field", i <
                       fakeram_256x64_faults::names.size() ? fakeram_256x64_faults::names[i] :
                       fakeram7_2048x39_faults::names[i - fakeram_256x64_faults::names.size()], group[i], place[i]));
    end
    for (int b = 0; b < 36; b++)
      for (int pass = 0; pass < 3; pass++)
        if (flagged[pass][b] && !flagged[3][b])
          fail($sformatf("BIST_FAIL bit %0d flagged in pass %0d but not with every macro planted", b, pass));
  endtask

`include "tb/lsc_contention.svh"
`include "tb/lsc_capacity.svh"
`include "tb/lsc_rings.svh"

  // TEST PROCESSES
  // Each test runs in a process of its own, which run_test starts and waits
  // for. With every test called from one process, the simulator's compiler
  // inlined all of them into a single block and took eight minutes to build
  // the bench.
  typedef enum {
    TEST_NONE,
    TEST_WORKLOAD,
    TEST_BIST,
    TEST_BIST_FAULTS,
    TEST_PROTOCOL,
    TEST_BIST_MIDTRAFFIC,
    TEST_RESETS,
    TEST_CSR,
    TEST_INDEX,
    TEST_SPACE,
    TEST_CLEANER,
    TEST_FENCES,
    TEST_CONTENTION,
    TEST_CONTENTION_SLOW,
    TEST_CAPACITY,
    TEST_SUMMARY_ERRORS
  } test_id_t;

  test_id_t requested = TEST_NONE;           // the test whose process runs

  task automatic run_test();
    test_id_t id;
    $display("run %s, clk period %0.3f ns", test, period_ns);
    id = id.first();
    do begin
      if (id.name() == {"TEST_", test.toupper()})
        requested = id;
      id = id.next();
    end while (id != id.first());
    if (requested == TEST_NONE) begin
      fail($sformatf("unknown run %s", test));
      return;
    end
    while (requested != TEST_NONE)
      @(requested);
  endtask

  initial forever begin
    while (requested != TEST_WORKLOAD)
      @(requested);
    test_workload();
    requested = TEST_NONE;
  end

  initial forever begin
    while (requested != TEST_BIST)
      @(requested);
    test_bist();
    requested = TEST_NONE;
  end

  initial forever begin
    while (requested != TEST_BIST_FAULTS)
      @(requested);
    test_bist_faults();
    requested = TEST_NONE;
  end

  initial forever begin
    while (requested != TEST_PROTOCOL)
      @(requested);
    test_protocol();
    requested = TEST_NONE;
  end

  initial forever begin
    while (requested != TEST_BIST_MIDTRAFFIC)
      @(requested);
    test_bist_midtraffic();
    requested = TEST_NONE;
  end

  initial forever begin
    while (requested != TEST_RESETS)
      @(requested);
    test_resets();
    requested = TEST_NONE;
  end

  initial forever begin
    while (requested != TEST_CSR)
      @(requested);
    test_csr();
    requested = TEST_NONE;
  end

  initial forever begin
    while (requested != TEST_INDEX)
      @(requested);
    test_index();
    requested = TEST_NONE;
  end

  initial forever begin
    while (requested != TEST_SPACE)
      @(requested);
    test_space();
    requested = TEST_NONE;
  end

  initial forever begin
    while (requested != TEST_CLEANER)
      @(requested);
    test_cleaner();
    requested = TEST_NONE;
  end

  initial forever begin
    while (requested != TEST_FENCES)
      @(requested);
    test_fences();
    requested = TEST_NONE;
  end

  initial forever begin
    while (requested != TEST_CONTENTION)
      @(requested);
    test_contention();
    requested = TEST_NONE;
  end

  initial forever begin
    while (requested != TEST_CONTENTION_SLOW)
      @(requested);
    test_contention_slow();
    requested = TEST_NONE;
  end

  initial forever begin
    while (requested != TEST_CAPACITY)
      @(requested);
    test_capacity();
    requested = TEST_NONE;
  end

  initial forever begin
    while (requested != TEST_SUMMARY_ERRORS)
      @(requested);
    test_summary_errors();
    requested = TEST_NONE;
  end

  // A second test may follow the first in the same simulation (+then=NAME).
  // It starts from its own power-up, and its watchdog counts from its start.
  initial begin
    string next;
    model = new();
    model.verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    run_test();
    if ($value$plusargs("then=%s", next)) begin
      test          = next;
      watchdog_from = edge_count;
      run_test();
    end
    finish_run();
  end

endmodule
