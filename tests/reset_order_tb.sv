`timescale 1ns/1ps
// Releases the top's two resets in one order from an unknown state, runs traffic after them and checks that nothing unreset acts.
module reset_order_tb;
  import lsc_pkg::*;

  localparam real PERIOD         = 1.111; // clk, 900 MHz
  localparam int  RESET_CYCLES   = 16;    // clk cycles low, twice the lite reset's minimum
  localparam int  LITE_MINIMUM   = 4;     // lite cycles low
  localparam int  HOLD_CYCLES    = 4;     // from the first edge that samples a reset low to the ports held
  localparam int  GAP_CYCLES     = 2600;  // between two releases, longer than the initialisation
  localparam int  KNOWN_AFTER    = 0;     // cycles after a domain's release before its outputs are judged
  localparam int  INIT_CYCLES    = 2048;  // the live table written FREE
  localparam int  QUIET_CYCLES   = 256;   // past the initialisation, with no enable written
  localparam int  LITE_TIMEOUT   = 64;    // lite cycles for one handshake
  localparam int  READY_TIMEOUT  = 1000;  // from the enable write to both request readies
  localparam int  ANSWER_TIMEOUT = 200;
  localparam int  TAIL_CYCLES    = 256;

  // Both clocks rise together, lite_clk on every second edge of clk.
  logic clk = 1'b0;
  logic lite_clk = 1'b0;

  initial begin
    forever begin
      #(PERIOD / 2);
      clk = 1'b1;
      lite_clk = ~lite_clk;
      #(PERIOD / 2);
      clk = 1'b0;
    end
  end

  int cycle = 0;

  // CONTROL OUTPUTS
  logic lookup_req_ready, commit_req_ready, lookup_rsp_valid, commit_rsp_valid;
  logic m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready;
  logic copy_valid;
  logic s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid;
  logic bist_done, bist_fail;

  localparam int CONTROLS = 17;
  localparam int LITE_CONTROLS = 5;     // the last five names below
  localparam string NAMES [CONTROLS] = '{
    "lookup_req_ready", "commit_req_ready", "lookup_rsp_valid", "commit_rsp_valid",
    "m_axi_awvalid", "m_axi_wvalid", "m_axi_bready", "m_axi_arvalid", "m_axi_rready",
    "copy_valid", "bist_done", "bist_fail",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid"};
  logic [CONTROLS-1:0] controls;
  assign controls = {
    lookup_req_ready, commit_req_ready, lookup_rsp_valid, commit_rsp_valid,
    m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready,
    copy_valid, bist_done, bist_fail,
    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid};

  // Outputs that must stay low from a core reset until the enable write.
  localparam int QUIET = 8;
  localparam string QUIET_NAMES [QUIET] = '{
    "lookup_req_ready", "commit_req_ready", "lookup_rsp_valid", "commit_rsp_valid",
    "m_axi_awvalid", "m_axi_wvalid", "m_axi_arvalid", "copy_valid"};
  logic [QUIET-1:0] quiet_outputs;
  assign quiet_outputs = {
    lookup_req_ready, commit_req_ready, lookup_rsp_valid, commit_rsp_valid,
    m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, copy_valid};

  // AXI4-Lite readies, low while either reset lasts.
  localparam int HELD = 3;
  localparam string HELD_NAMES [HELD] = '{"s_axil_awready", "s_axil_wready", "s_axil_arready"};
  logic [HELD-1:0] held_outputs;
  assign held_outputs = {s_axil_awready, s_axil_wready, s_axil_arready};

  // DATA OUTPUTS
  logic [63:0]       lookup_rsp_data, commit_rsp_data;
  logic [15:0]       lookup_rsp_tag, commit_rsp_tag;
  logic [39:0]       m_axi_awaddr, m_axi_araddr;
  logic [7:0]        m_axi_awlen, m_axi_arlen;
  logic [2:0]        m_axi_awsize, m_axi_arsize;
  logic [1:0]        m_axi_awburst, m_axi_arburst, s_axil_bresp, s_axil_rresp;
  logic [127:0]      m_axi_wdata;
  logic [15:0]       m_axi_wstrb;
  logic              m_axi_wlast;
  logic [95:0]       copy_desc;
  logic [31:0]       s_axil_rdata;
  logic [SCAN_W-1:0] scan_out;

  // INPUTS
  // The resets are set by the scenario at time 0, before the first edge.
  logic              rst_n, lite_rst_n;
  logic              lookup_req_valid = 1'b0, commit_req_valid = 1'b0;
  logic [63:0]       lookup_req_data = '0, commit_req_data = '0;
  logic [15:0]       lookup_req_tag = '0, commit_req_tag = '0, s_axil_awaddr = '0, s_axil_araddr = '0;
  logic              m_axi_awready = 1'b1, m_axi_wready = 1'b1, m_axi_arready = 1'b1;
  logic              m_axi_bvalid = 1'b0, m_axi_rvalid = 1'b0, m_axi_rlast = 1'b0;
  logic [1:0]        m_axi_bresp = '0, m_axi_rresp = '0;
  logic [127:0]      m_axi_rdata = '0;
  logic              copy_ready = 1'b1;
  logic              s_axil_awvalid = 1'b0, s_axil_wvalid = 1'b0, s_axil_arvalid = 1'b0;
  logic              s_axil_bready = 1'b0, s_axil_rready = 1'b0;
  logic [31:0]       s_axil_wdata = '0;
  logic [3:0]        s_axil_wstrb = '0;
  logic              test_mode = 1'b0, scan_enable = 1'b0, bist_enable = 1'b0;
  logic [SCAN_W-1:0] scan_in = '0;

  hadleigh_lsc dut (.*);

  // FAULTS
  string scenario;
  int    failed = 0;

  function automatic void fault(string text);
    $display("FAULT: %s", text);
    failed++;
  endfunction

  // RESET STATE
  // A core reset also resets the lite domain, so either release starts the
  // judgement of the lite outputs.
  int core_from = -1;     // cycle of the release after which each domain is judged
  int lite_from = -1;
  int core_release = -1;  // the last release of rst_n
  int core_held = 0;      // edges of clk in a row that sampled each reset low
  int lite_held = 0;
  int core_low_from = -1; // the edge that first sampled rst_n low, then high
  int core_high_from = -1;
  bit quiet = 1'b0;       // from a core reset until the enable write

  function automatic bit judged(int k);
    int from;
    from = (k >= CONTROLS - LITE_CONTROLS) ? lite_from : core_from;
    return from >= 0 && cycle > from + KNOWN_AFTER;
  endfunction

  // MONITOR
  // Outputs are sampled at each falling edge of clk, between the edges of
  // both clocks.
  int samples [CONTROLS];
  int unknown [CONTROLS];
  int first_unknown [CONTROLS];
  int first_active [QUIET];
  int active_release [QUIET];  // the release of rst_n before it
  int first_open [HELD];

  initial begin
    foreach (unknown[k]) begin
      samples[k] = 0;
      unknown[k] = 0;
      first_unknown[k] = -1;
    end
    foreach (first_active[q]) begin
      first_active[q] = -1;
    end
    foreach (first_open[r]) begin
      first_open[r] = -1;
    end
  end

  // The cycle count and the reset edges are kept in one process, so that
  // every other process sees them updated for the edge just passed.
  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b0) begin
      if (core_held == 0) core_low_from = cycle;
      core_held++;
    end else begin
      if (core_held > 0) core_high_from = cycle;
      core_held = 0;
    end
    lite_held = (lite_rst_n === 1'b0) ? lite_held + 1 : 0;
  end

  // A core pulse of exactly four cycles ends at the fifth edge, which must
  // still see the readies low.
  function automatic bit held_now();
    return core_held > HOLD_CYCLES || lite_held > HOLD_CYCLES
      || (cycle == core_high_from && cycle - core_low_from >= HOLD_CYCLES);
  endfunction

  always @(negedge clk) begin
    for (int k = 0; k < CONTROLS; k++) begin
      if (judged(k)) begin
        samples[k]++;
        if ($isunknown(controls[CONTROLS-1-k])) begin
          unknown[k]++;
          if (first_unknown[k] < 0) begin
            first_unknown[k] = cycle;
          end
        end
      end
    end

    if (quiet && (rst_n === 1'b1 || core_held > HOLD_CYCLES)) begin
      for (int q = 0; q < QUIET; q++) begin
        if (quiet_outputs[QUIET-1-q] !== 1'b0 && first_active[q] < 0) begin
          first_active[q] = cycle;
          active_release[q] = core_release;
        end
      end
    end

    if (held_now()) begin
      for (int r = 0; r < HELD; r++) begin
        if (held_outputs[HELD-1-r] !== 1'b0 && first_open[r] < 0) begin
          first_open[r] = cycle;
        end
      end
    end
  end

  // RESET TIMING
  // CLEAN_THRESHOLD bit 0, written 1 ahead of a reset and 0 after it. The
  // netlists keep the register's name and polarity on a flop with an
  // inverted output; csr_probe.svh names it as the netlist does.
`ifdef RESET_ORDER_NETLIST
  `include "csr_probe.svh"
`else
  wire csr_probe = dut.u_csr.clean_threshold[0];
`endif

  int measure_from = -1;  // the edge that first samples the reset low
  int readies_low_at = -1;
  int csr_reset_at = -1;
  int readies_high_at = -1;

  function automatic void start_measure();
    measure_from = cycle + 1;
    readies_low_at = -1;
    csr_reset_at = -1;
    readies_high_at = -1;
  endfunction

  always @(negedge clk) begin
    if (measure_from >= 0 && cycle >= measure_from) begin
      if (readies_low_at >= 0 && readies_high_at < 0 && held_outputs === '1) readies_high_at = cycle;
      if (readies_low_at < 0 && held_outputs === '0) readies_low_at = cycle;
      if (csr_reset_at < 0 && csr_probe === 1'b0) csr_reset_at = cycle;
    end
  end

  // AXI4 AND COPY TIE-OFF
  // Every address and data beat is taken at once and every burst answered
  // OKAY, reads with zeros. An unknown valid is not taken.
  int read_beats [$];     // beats left of each read burst, oldest first
  int write_addresses = 0;
  int write_lasts = 0;
  int write_answers = 0;

  always @(negedge clk) begin
    bit read_address, read_taken, write_address, write_last, answer_taken;
    read_address = m_axi_arvalid === 1'b1;
    read_taken = m_axi_rready === 1'b1;
    write_address = m_axi_awvalid === 1'b1;
    write_last = m_axi_wvalid === 1'b1 && m_axi_wlast === 1'b1;
    answer_taken = m_axi_bready === 1'b1;

    m_axi_rvalid = read_beats.size() > 0;
    m_axi_rlast = read_beats.size() > 0 && read_beats[0] == 1;
    m_axi_bvalid = write_answers < write_addresses && write_answers < write_lasts;

    if (m_axi_rvalid && read_taken) begin
      read_beats[0]--;
      if (read_beats[0] == 0) begin
        void'(read_beats.pop_front());
      end
    end
    if (read_address) begin
      read_beats.push_back($isunknown(m_axi_arlen) ? 1 : int'(m_axi_arlen) + 1);
    end
    write_addresses += int'(write_address);
    write_lasts += int'(write_last);
    write_answers += int'(m_axi_bvalid && answer_taken);
  end

  // RESETS
  // Each reset changes at a falling edge of clk that comes just ahead of a
  // lite rising edge.
  task automatic lite_aligned();
    do begin
      @(negedge clk);
    end while (lite_clk);
  endtask

  task automatic release_core();
    lite_aligned();
    rst_n = 1'b1;
    core_release = cycle;
    if (core_from < 0) core_from = cycle;
    if (lite_from < 0) lite_from = cycle;
  endtask

  task automatic release_lite();
    lite_aligned();
    lite_rst_n = 1'b1;
    if (lite_from < 0) lite_from = cycle;
  endtask

  // A core pulse starts at the falling edge ahead of a lite rising edge
  // (on_lite) or ahead of the edge between two, and is sampled low by
  // exactly WIDTH edges of clk.
  task automatic pulse_core(int width, bit on_lite);
    do begin
      @(negedge clk);
    end while (lite_clk == on_lite);
    start_measure();
    rst_n = 1'b0;
    quiet = 1'b1;
    repeat (width) @(negedge clk);
    rst_n = 1'b1;
    core_release = cycle;
    if (core_from < 0) core_from = cycle;
    if (lite_from < 0) lite_from = cycle;
  endtask

  // Exactly WIDTH lite edges sample lite_rst_n low.
  task automatic pulse_lite(int width);
    lite_aligned();
    start_measure();
    lite_rst_n = 1'b0;
    repeat (2 * width) @(negedge clk);
    lite_rst_n = 1'b1;
  endtask

  // AXI4-LITE HOST
  // Ready and valid are sampled at the falling edge ahead of a lite rising
  // edge, and a handshake seen there completes at that edge. After the
  // first access that does not complete, the phase makes no more.
  bit lite_broken = 1'b0;

  // With at_once the valids rise at the present falling edge, which need
  // not be ahead of a lite edge. write_taken is the edge of clk at which
  // the last of the two handshakes completed.
  int write_taken = -1;

  task automatic lite_write(string name, logic [15:0] address, logic [31:0] data, bit at_once = 1'b0);
    int  waited;
    bit  address_taken, data_taken, address_now, data_now, answered;
    write_taken = -1;
    if (lite_broken) return;
    waited = 0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    answered = 1'b0;

    if (!at_once) lite_aligned();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    if (lite_clk) @(negedge clk);
    while (!(address_taken && data_taken) && waited < LITE_TIMEOUT) begin
      address_now = s_axil_awvalid && s_axil_awready === 1'b1;
      data_now = s_axil_wvalid && s_axil_wready === 1'b1;
      lite_aligned();
      waited++;
      if (address_now) begin
        address_taken = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (data_now) begin
        data_taken = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      if (address_taken && data_taken && write_taken < 0) write_taken = cycle - 1;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;

    if (address_taken && data_taken) begin
      s_axil_bready = 1'b1;
      while (s_axil_bvalid !== 1'b1 && waited < 2 * LITE_TIMEOUT) begin
        lite_aligned();
        waited++;
      end
      answered = s_axil_bvalid === 1'b1 && s_axil_bresp === 2'b00;
      if (s_axil_bvalid === 1'b1) begin
        lite_aligned();
      end
      s_axil_bready = 1'b0;
    end
    if (!answered) begin
      fault($sformatf("write of %s not completed in %s at cycle %0d", name, scenario, cycle));
      lite_broken = 1'b1;
    end
  endtask

  task automatic lite_read(string name, logic [15:0] address, output logic [31:0] value, output bit done);
    int waited;
    bit taken;
    value = 'x;
    done = 1'b0;
    if (lite_broken) return;
    waited = 0;
    taken = 1'b0;

    lite_aligned();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (!taken && waited < LITE_TIMEOUT) begin
      taken = s_axil_arready === 1'b1;
      lite_aligned();
      waited++;
    end
    s_axil_arvalid = 1'b0;

    if (taken) begin
      s_axil_rready = 1'b1;
      while (s_axil_rvalid !== 1'b1 && waited < 2 * LITE_TIMEOUT) begin
        lite_aligned();
        waited++;
      end
      if (s_axil_rvalid === 1'b1) begin
        value = s_axil_rdata;
        done = s_axil_rresp === 2'b00;
        lite_aligned();
      end
      s_axil_rready = 1'b0;
    end
    if (!done) begin
      fault($sformatf("read of %s not completed in %s at cycle %0d", name, scenario, cycle));
      lite_broken = 1'b1;
    end
  endtask

  // REGISTERS
  // Every register with a reset value, and STATUS, whose enabled and
  // initialised bits are set by the phase and whose BIST bits are low.
  localparam int REGISTERS = 20;
  localparam int STATUS_INDEX = 2;
  localparam string REG_NAMES [REGISTERS] = '{
    "ID", "CTRL", "STATUS", "ERROR", "DATA_BASE_LO", "DATA_BASE_HI", "SUMMARY_BASE_LO",
    "SUMMARY_BASE_HI", "COMPLETION_LO", "COMPLETION_HI", "SEGMENT_LIMIT", "LIVE_THRESHOLD",
    "CLEAN_THRESHOLD", "RESERVE", "GRACE", "FENCE_TIMEOUT", "ERR_INJECT", "DIAG_SEGMENT",
    "DIAG_DATA_LO", "DIAG_DATA_HI"};
  localparam logic [15:0] REG_ADDRESSES [REGISTERS] = '{
    16'h00, 16'h04, 16'h08, 16'h0C, 16'h10, 16'h14, 16'h18, 16'h1C, 16'h20, 16'h24,
    16'h28, 16'h2C, 16'h30, 16'h34, 16'h38, 16'h3C, 16'h40, 16'h44, 16'h48, 16'h4C};
  localparam logic [31:0] REG_RESETS [REGISTERS] = '{
    32'h484C5343, 32'd0, 32'h2, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0,
    32'd4096, 32'd512, 32'd64, 32'd4, 32'd4096, 32'd65536, 32'd0, 32'd0, 32'd0, 32'd0};
  localparam logic [31:0] STATUS_MASK = 32'h33;

  task automatic read_registers(bit enabled);
    logic [31:0] value, expected, mask;
    bit done;
    for (int i = 0; i < REGISTERS && !lite_broken; i++) begin
      expected = REG_RESETS[i];
      mask = '1;
      if (i == STATUS_INDEX) begin
        expected = expected | 32'(enabled);
        mask = STATUS_MASK;
      end
      lite_read(REG_NAMES[i], REG_ADDRESSES[i], value, done);
      if (done && ($isunknown(value) || (value & mask) !== (expected & mask))) begin
        fault($sformatf("%s reads 0x%08h, not 0x%08h under mask 0x%08h, in %s at cycle %0d",
                        REG_NAMES[i], value, expected, mask, scenario, cycle));
      end
    end
  endtask

  // The load fields, then the enable.
  task automatic enable();
    quiet = 1'b0;
    lite_write("DATA_BASE_LO", 16'h10, 32'h1000_0000);
    lite_write("DATA_BASE_HI", 16'h14, 32'h01);
    lite_write("SUMMARY_BASE_LO", 16'h18, 32'h2000_0000);
    lite_write("SUMMARY_BASE_HI", 16'h1C, 32'h01);
    lite_write("COMPLETION_LO", 16'h20, 32'h3000_0000);
    lite_write("COMPLETION_HI", 16'h24, 32'h01);
    lite_write("SEGMENT_LIMIT", 16'h28, 32'd1024);
    lite_write("CTRL", 16'h04, 32'd1);
  endtask

  // HOST
  // Each answer must carry the tag of a request in flight and the status
  // that the specification gives for it.
  localparam logic [3:0] OK = 4'd0, HIT = 4'd1, MISS = 4'd2, WRITE_NEW = 4'd3, NOT_FOUND = 4'd9;

  logic [3:0] lookup_expected [logic [15:0]];
  logic [3:0] commit_expected [logic [15:0]];
  int answers = 0;

  function automatic void take_answer(string port, logic [15:0] tag, logic [63:0] data,
                                      ref logic [3:0] expected [logic [15:0]]);
    if ($isunknown(tag)) begin
      fault($sformatf("%s answer with tag 0x%04h in %s at cycle %0d", port, tag, scenario, cycle));
    end else if (!expected.exists(tag)) begin
      fault($sformatf("%s answer with tag 0x%04h, not in flight, in %s at cycle %0d", port, tag, scenario, cycle));
    end else begin
      if (data[63:60] !== expected[tag]) begin
        fault($sformatf("%s answer to tag 0x%04h has status %0h, not %0h, in %s at cycle %0d",
                        port, tag, data[63:60], expected[tag], scenario, cycle));
      end
      expected.delete(tag);
      answers++;
    end
  endfunction

  always @(negedge clk) begin
    if (lookup_rsp_valid === 1'b1) take_answer("lookup", lookup_rsp_tag, lookup_rsp_data, lookup_expected);
    if (commit_rsp_valid === 1'b1) take_answer("commit", commit_rsp_tag, commit_rsp_data, commit_expected);
  end

  bit host_broken = 1'b0;
  bit ports_open = 1'b0;  // both request readies seen high after an enable

  task automatic offer(bit commit, logic [63:0] data, logic [15:0] tag, logic [3:0] status);
    int waited;
    bit ready;
    if (host_broken) return;
    waited = 0;

    @(negedge clk);
    if (commit) begin
      commit_req_data = data;
      commit_req_tag = tag;
      commit_req_valid = 1'b1;
    end else begin
      lookup_req_data = data;
      lookup_req_tag = tag;
      lookup_req_valid = 1'b1;
    end
    ready = (commit ? commit_req_ready : lookup_req_ready) === 1'b1;
    while (!ready && waited < READY_TIMEOUT) begin
      @(negedge clk);
      waited++;
      ready = (commit ? commit_req_ready : lookup_req_ready) === 1'b1;
    end
    if (ready) begin
      if (commit) commit_expected[tag] = status;
      else lookup_expected[tag] = status;
    end
    @(negedge clk);
    commit_req_valid = 1'b0;
    lookup_req_valid = 1'b0;
    if (!ready) begin
      fault($sformatf("%s tag 0x%04h not accepted in %s at cycle %0d", commit ? "commit" : "lookup",
                      tag, scenario, cycle));
      host_broken = 1'b1;
    end
  endtask

  task automatic await_answers();
    int waited = 0;
    while (lookup_expected.num() + commit_expected.num() > 0 && waited < ANSWER_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    foreach (lookup_expected[tag]) begin
      fault($sformatf("lookup tag 0x%04h unanswered in %s at cycle %0d", tag, scenario, cycle));
    end
    foreach (commit_expected[tag]) begin
      fault($sformatf("commit tag 0x%04h unanswered in %s at cycle %0d", tag, scenario, cycle));
    end
    lookup_expected.delete();
    commit_expected.delete();
  endtask

  function automatic logic [63:0] write_request(logic [41:0] address, logic [7:0] length);
    return {4'd1, length, 1'b0, 9'd0, address};
  endfunction

  function automatic logic [63:0] invalidate_request(logic [41:0] address);
    return {4'd2, 18'd0, address};
  endfunction

  // TRAFFIC
  // Each phase has its own addresses and tags, so that the index left by
  // an earlier phase does not change the expected answers.
  task automatic traffic(int phase);
    logic [41:0] base;
    logic [15:0] tag;
    int waited = 0;
    base = 42'h0AB_0000 + 42'(phase) * 42'h1_0000;
    tag = 16'(phase + 1) << 8;
    host_broken = lite_broken;
    if (host_broken) return;

    while (!(lookup_req_ready === 1'b1 && commit_req_ready === 1'b1) && waited < READY_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (!(lookup_req_ready === 1'b1 && commit_req_ready === 1'b1)) begin
      fault($sformatf("request readies not both high within %0d cycles of the enable in %s at cycle %0d",
                      READY_TIMEOUT, scenario, cycle));
      return;
    end
    ports_open = 1'b1;

    offer(1'b0, 64'(base), tag + 0, MISS);
    offer(1'b0, 64'(base + 1), tag + 1, MISS);
    await_answers();
    offer(1'b1, write_request(base, 8'd3), tag + 2, WRITE_NEW);
    offer(1'b1, write_request(base + 1, 8'd0), tag + 3, WRITE_NEW);
    await_answers();
    offer(1'b0, 64'(base), tag + 4, HIT);
    offer(1'b1, invalidate_request(base + 1), tag + 5, OK);
    offer(1'b1, invalidate_request(base + 2), tag + 6, NOT_FOUND);
    await_answers();
    offer(1'b0, 64'(base + 1), tag + 7, MISS);
    await_answers();
  endtask

  // A phase starts once the core has been out of reset for the whole
  // initialisation and the quiet cycles after it.
  task automatic phase(int number, bit enabled);
    while (cycle < core_release + INIT_CYCLES + QUIET_CYCLES) begin
      @(negedge clk);
    end
    lite_broken = 1'b0;
    read_registers(enabled);
    enable();
    traffic(number);
  endtask

  // AROUND A RESET
  // A register written ahead of the reset, a reset pulse, and one write
  // that must be accepted after it, answered and kept. An early write rises
  // at the falling edge after the fifth edge from the first that samples
  // rst_n low, which a four-cycle pulse samples high, and waits out the
  // reset. Otherwise the write rises as soon as the readies
  // are seen high and must be taken at the lite edge that ends that lite
  // cycle. Times are in clk cycles from the first edge that samples the
  // reset low and, for the readies' rise and the access, from the first
  // that samples it high.
  function automatic string figure(int at, int from);
    return at < 0 ? "never" : $sformatf("%0d", at - from);
  endfunction

  task automatic around_reset(string label, bit lite, int width, bit on_lite, bit early, bit written);
    string       name;
    logic [15:0] address;
    logic [31:0] data, reset_value, value;
    int          high_from, seen, expected, waited, taken;
    bit          done;
    name = early ? "GRACE" : "FENCE_TIMEOUT";
    address = early ? 16'h38 : 16'h3C;
    data = early ? 32'h0001_2345 : 32'h00AB_CDEF;
    reset_value = early ? 32'd4096 : 32'd65536;
    if (written) lite_write("CLEAN_THRESHOLD", 16'h30, 32'h77);

    if (lite) begin
      pulse_lite(width);
      high_from = cycle + 1;
    end else begin
      fork
        pulse_core(width, on_lite);
        if (early) begin
          wait (rst_n === 1'b0);
          repeat (HOLD_CYCLES + 1) @(negedge clk);
          lite_broken = 1'b0;
          lite_write(name, address, data, 1'b1);
        end
      join
      high_from = core_release + 1;
    end

    // The readies of a four-cycle reset can fall only after rst_n rose, so
    // the ready write waits for them to fall first.
    if (!early) begin
      waited = 0;
      while (!(readies_low_at >= 0 && s_axil_awready === 1'b1 && s_axil_wready === 1'b1)
             && waited < 2 * LITE_TIMEOUT) begin
        @(negedge clk);
        waited++;
      end
      seen = cycle;
      expected = seen + (lite_clk ? 2 : 1);
      lite_broken = 1'b0;
      lite_write(name, address, data, 1'b1);
      if (write_taken >= 0 && write_taken != expected) begin
        fault($sformatf("%s write seen ready in cycle %0d taken in cycle %0d, not %0d, after the %s reset in %s",
                        name, seen, write_taken, expected, label, scenario));
      end
    end
    taken = write_taken;
    if (taken >= 0 && taken < high_from) begin
      fault($sformatf("%s write taken in cycle %0d while the %s reset lasted, until cycle %0d, in %s",
                      name, taken, label, high_from, scenario));
    end

    lite_read(name, address, value, done);
    if (done && value !== data) begin
      fault($sformatf("%s reads 0x%08h, not the 0x%08h written in cycle %0d after the %s reset, in %s at cycle %0d",
                      name, value, data, taken, label, scenario, cycle));
    end
    lite_write(name, address, reset_value);

    $display("RESET TIMING %s %s readies_low %s", scenario, label, figure(readies_low_at, measure_from));
    $display("RESET TIMING %s %s csr_reset %s", scenario, label, figure(csr_reset_at, measure_from));
    $display("RESET TIMING %s %s readies_high %s", scenario, label, figure(readies_high_at, high_from));
    $display("RESET TIMING %s %s first_access %s", scenario, label, figure(taken, high_from));
    measure_from = -1;
  endtask

  // REPORT
  function automatic string release_name(int k);
    if (k >= CONTROLS - LITE_CONTROLS && lite_from != core_from) return "lite_rst_n";
    return "rst_n";
  endfunction

  function automatic string since_core(int first, int released);
    if (first > released) return $sformatf("%0d after rst_n rose", first - released);
    return "while rst_n was low";
  endfunction

  task automatic report();
    int from;
    for (int k = 0; k < CONTROLS; k++) begin
      if (unknown[k] > 0) begin
        from = (k >= CONTROLS - LITE_CONTROLS) ? lite_from : core_from;
        fault($sformatf("%s unknown in %s, %0d of %0d samples, first in cycle %0d, %0d after %s rose",
                        NAMES[k], scenario, unknown[k], samples[k], first_unknown[k],
                        first_unknown[k] - from, release_name(k)));
      end
    end
    for (int q = 0; q < QUIET; q++) begin
      if (first_active[q] >= 0) begin
        fault($sformatf("%s not low before the enable write in %s, first in cycle %0d, %s",
                        QUIET_NAMES[q], scenario, first_active[q], since_core(first_active[q], active_release[q])));
      end
    end
    for (int r = 0; r < HELD; r++) begin
      if (first_open[r] >= 0) begin
        fault($sformatf("%s not low during a reset in %s, first in cycle %0d",
                        HELD_NAMES[r], scenario, first_open[r]));
      end
    end
    $display("RESET ORDER %s: rst_n rose in cycle %0d, the lite domain judged from cycle %0d, %0d answers, ended in cycle %0d",
             scenario, core_release, lite_from, answers, cycle);
    if (failed > 0) begin
      $error("reset order %s", scenario);
      $display("RESET ORDER FAILED: %0d", failed);
    end else begin
      $display("RESET ORDER PASSED");
    end
  endtask

  // SCENARIOS
  // Both resets start low, except in the core_only scenarios, where both
  // start high and the lite reset is applied only after the traffic. The
  // scenarios named for a width pulse rst_n for exactly that many cycles
  // from an unknown start, again while enabled with a write from the fifth
  // edge and with a write at the first ready, and pulse lite_rst_n last.
  int width;
  bit on_lite;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "";
    end
    rst_n = scenario.substr(0, 8) == "core_only";
    lite_rst_n = scenario.substr(0, 8) == "core_only";

    case (scenario)
      "lite_first", "core_first", "together": begin
        quiet = 1'b1;
        repeat (RESET_CYCLES) @(negedge clk);
      end
      "core_only", "core_only_4_lite", "core_only_4_between", "core_only_5_lite", "core_only_5_between": begin
        repeat (4) @(negedge clk);
      end
      default: begin
      end
    endcase

    case (scenario)
      "lite_first": begin
        release_lite();
        repeat (GAP_CYCLES) @(negedge clk);
        release_core();
        phase(0, 1'b0);
      end
      "core_first": begin
        release_core();
        repeat (GAP_CYCLES) @(negedge clk);
        release_lite();
        phase(0, 1'b0);
      end
      "together": begin
        lite_aligned();
        rst_n = 1'b1;
        lite_rst_n = 1'b1;
        core_release = cycle;
        core_from = cycle;
        lite_from = cycle;
        phase(0, 1'b0);
      end
      "core_only": begin
        pulse_core(RESET_CYCLES, 1'b1);
        phase(0, 1'b0);
        repeat (TAIL_CYCLES) @(negedge clk);
        pulse_lite(RESET_CYCLES / 2);
        lite_broken = 1'b0;
        read_registers(ports_open);
        enable();
        traffic(1);
      end
      "core_only_4_lite", "core_only_4_between", "core_only_5_lite", "core_only_5_between": begin
        width = scenario.substr(10, 10) == "4" ? 4 : 5;
        on_lite = scenario.substr(12, scenario.len() - 1) == "lite";
        around_reset("power_up", 1'b0, width, on_lite, 1'b1, 1'b0);
        phase(0, 1'b0);
        repeat (TAIL_CYCLES) @(negedge clk);
        around_reset("enabled", 1'b0, width, on_lite, 1'b1, 1'b1);
        phase(1, 1'b0);
        repeat (TAIL_CYCLES) @(negedge clk);
        around_reset("enabled_ready", 1'b0, width, on_lite, 1'b0, 1'b1);
        phase(2, 1'b0);
        repeat (TAIL_CYCLES) @(negedge clk);
        around_reset("lite", 1'b1, LITE_MINIMUM, 1'b1, 1'b0, 1'b1);
        lite_broken = 1'b0;
        read_registers(ports_open);
        enable();
        traffic(3);
      end
      default: begin
        fault($sformatf("no scenario '%s': give +scenario=lite_first, core_first, together, core_only or core_only_W_lite or _between with W 4 or 5",
                        scenario));
      end
    endcase

    repeat (TAIL_CYCLES) @(negedge clk);
    report();
    $finish;
  end
endmodule
