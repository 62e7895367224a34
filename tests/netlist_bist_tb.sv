`timescale 1ns/1ps
// Runs March C- on the top once, optionally with a stuck bit planted in one macro model, and checks the whole fail map.
module netlist_bist_tb;
  import lsc_pkg::*;
  import lsc_tb_pkg::REG_STATUS, lsc_tb_pkg::REG_BIST_FAIL_LO, lsc_tb_pkg::REG_BIST_FAIL_HI;
  import lsc_tb_pkg::STATUS_BIST_DONE, lsc_tb_pkg::STATUS_BIST_FAIL;

  localparam int MACROS      = 36;
  localparam int LIMIT       = 25000; // clk cycles from bist_enable to bist_done
  localparam int WATCHDOG    = 30000;
  localparam int STUCK_BIT   = 17;    // bit of the read word held at one

  // TIMING
  // The port budgets count from the mean clock arrival at the registers, so
  // inputs change a tenth of a period after that arrival and outputs are
  // sampled a tenth of a period before the next one. The arrivals are given
  // for a netlist with delays and are zero otherwise.
  real period_ns = 1.111;
  real insertion_ns = 0.0;
  real lite_insertion_ns = 0.0;

  logic clk = 1'b0;
  logic lite_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("insertion_ns=%f", insertion_ns));
    void'($value$plusargs("lite_insertion_ns=%f", lite_insertion_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      lite_clk = ~lite_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Copies of the clocks as they reach the registers.
  logic clk_late = 1'b0;
  logic lite_late = 1'b0;

  always @(clk) clk_late <= #(insertion_ns) clk;
  always @(lite_clk) lite_late <= #(lite_insertion_ns) lite_clk;

  // next waits for the drive point of the next cycle, in_cycle goes on from
  // there to the sample point of the same cycle.
  task automatic core_next();
    @(posedge clk_late);
    #(0.1 * period_ns);
  endtask

  task automatic lite_next();
    @(posedge lite_late);
    #(0.2 * period_ns);
  endtask

  task automatic core_in_cycle();
    #(0.8 * period_ns);
  endtask

  task automatic lite_in_cycle();
    #(1.6 * period_ns);
  endtask

  // PORTS
  logic              rst_n = 1'b0, lite_rst_n = 1'b0;
  logic              lookup_req_ready, commit_req_ready, lookup_rsp_valid, commit_rsp_valid;
  logic              m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready;
  logic              copy_valid;
  logic              s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid;
  logic              bist_done, bist_fail;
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

  logic              lookup_req_valid = 1'b0, commit_req_valid = 1'b0, copy_ready = 1'b0;
  logic [63:0]       lookup_req_data = '0, commit_req_data = '0;
  logic [15:0]       lookup_req_tag = '0, commit_req_tag = '0, s_axil_awaddr = '0, s_axil_araddr = '0;
  logic              m_axi_awready = 1'b0, m_axi_wready = 1'b0, m_axi_arready = 1'b0;
  logic              m_axi_bvalid = 1'b0, m_axi_rvalid = 1'b0, m_axi_rlast = 1'b0;
  logic [1:0]        m_axi_bresp = '0, m_axi_rresp = '0;
  logic [127:0]      m_axi_rdata = '0;
  logic              s_axil_awvalid = 1'b0, s_axil_wvalid = 1'b0, s_axil_arvalid = 1'b0;
  logic              s_axil_bready = 1'b0, s_axil_rready = 1'b0;
  logic [31:0]       s_axil_wdata = '0;
  logic [3:0]        s_axil_wstrb = '0;
  logic              test_mode = 1'b0, scan_enable = 1'b0, bist_enable = 1'b0;
  logic [SCAN_W-1:0] scan_in = '0;

  hadleigh_lsc dut (.*);

  // FAULTS
  int errors = 0;

  function automatic void fault(string text);
    errors++;
    $display("FAULT: %s", text);
  endfunction

  // Model names without escapes, so that RTL and netlist names compare alike.
  function automatic string plain(string name);
    string out = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] != "\\" && name[i] != " ") begin
        out = {out, name.substr(i, i)};
      end
    end
    return out;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Fail map bit of a macro, as BIST_FAIL_HI:BIST_FAIL_LO gives it: 8k + 4b + w
  // for bank b, way w of slice k; 32 + i for staging RAM i; 34 + i for live
  // table RAM i. -1 for a name outside the map.
  function automatic int map_bit(string name);
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 2; b++) begin
        for (int w = 0; w < 4; w++) begin
          if (contains(name, $sformatf("slice%0d.u_sram_b%0d_w%0d.", k, b, w))) begin
            return 8 * k + 4 * b + w;
          end
        end
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (contains(name, $sformatf("summary_stage.g_ram[%0d].", i))) begin
        return 32 + i;
      end
      if (contains(name, $sformatf("live_table.g_ram[%0d].", i))) begin
        return 34 + i;
      end
    end
    return -1;
  endfunction

  // Plants the stuck bit in the one model whose name holds part, and returns
  // the fail map that BIST must give.
  function automatic logic [MACROS-1:0] plant(string part);
    logic [MACROS-1:0] expected = '0;
    int                found = 0;
    logic [MACROS-1:0] seen = '0;
    foreach (fakeram_256x64_faults::names[i]) begin
      string name = plain(fakeram_256x64_faults::names[i]);
      int    position = map_bit(name);
      if (position < 0) begin
        fault($sformatf("macro model %s has no place in the fail map", name));
        continue;
      end
      seen[position] = 1'b1;
      if (part != "" && contains(name, part)) begin
        fakeram_256x64_faults::stuck[i] = 64'd1 << STUCK_BIT;
        expected[position] = 1'b1;
        found++;
        $display("stuck bit %0d planted in %s, fail map bit %0d", STUCK_BIT, name, position);
      end
    end
    foreach (fakeram7_2048x39_faults::names[i]) begin
      string name = plain(fakeram7_2048x39_faults::names[i]);
      int    position = map_bit(name);
      if (position < 0) begin
        fault($sformatf("macro model %s has no place in the fail map", name));
        continue;
      end
      seen[position] = 1'b1;
      if (part != "" && contains(name, part)) begin
        fakeram7_2048x39_faults::stuck[i] = 39'd1 << STUCK_BIT;
        expected[position] = 1'b1;
        found++;
        $display("stuck bit %0d planted in %s, fail map bit %0d", STUCK_BIT, name, position);
      end
    end
    if (fakeram_256x64_faults::names.size() + fakeram7_2048x39_faults::names.size() != MACROS || seen != '1) begin
      fault($sformatf("%0d and %0d macro models found, fail map places %h", fakeram_256x64_faults::names.size(),
                      fakeram7_2048x39_faults::names.size(), seen));
    end
    if (part != "" && found != 1) begin
      fault($sformatf("%0d macro models match %s, not exactly one", found, part));
    end
    return expected;
  endfunction

  // AXI4-LITE READ
  task automatic lite_read(input logic [15:0] address, output logic [31:0] data);
    bit address_taken;
    bit data_taken;
    data = 'x;
    lite_next();
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_rready = 1'b1;
    for (int waited = 0; waited < 64; waited++) begin
      lite_in_cycle();
      address_taken = s_axil_arvalid && s_axil_arready === 1'b1;
      data_taken = s_axil_rvalid === 1'b1;
      if (data_taken) begin
        data = s_axil_rdata;
      end
      lite_next();
      if (address_taken) begin
        s_axil_arvalid = 1'b0;
      end
      if (data_taken) begin
        s_axil_rready = 1'b0;
        return;
      end
    end
    fault($sformatf("no AXI4-Lite read answer from %h", address));
  endtask

  // RUN
  initial begin
    string             part;
    logic [MACROS-1:0] expected;
    logic [MACROS-1:0] flagged;
    logic [31:0]       status, low, high;
    int                took;
    part = "";
    void'($value$plusargs("fault=%s", part));
    $display("clk period %0.3f ns, clock arrival %0.3f ns, lite clock arrival %0.3f ns", period_ns, insertion_ns,
             lite_insertion_ns);

    repeat (16) core_next();
    lite_next();
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (100) core_next();
    expected = plant(part);

    // The edge after the drive point samples bist_enable; took counts up to
    // and including the edge whose output shows bist_done.
    core_next();
    bist_enable = 1'b1;
    took = 0;
    do begin
      core_next();
      core_in_cycle();
      took++;
      if ($isunknown(bist_done)) begin
        fault($sformatf("bist_done unknown %0d cycles after bist_enable", took));
        break;
      end
    end while (bist_done !== 1'b1 && took < WATCHDOG);
    $display("FIGURE bist_cycles %0d", took);
    if (bist_done !== 1'b1) begin
      fault($sformatf("no bist_done within %0d cycles", took));
    end else if (took > LIMIT) begin
      fault($sformatf("BIST took %0d cycles, over the limit of %0d", took, LIMIT));
    end
    if (bist_fail !== |expected) begin
      fault($sformatf("bist_fail %b, expected %b", bist_fail, |expected));
    end

    lite_read(REG_STATUS, status);
    lite_read(REG_BIST_FAIL_LO, low);
    lite_read(REG_BIST_FAIL_HI, high);
    flagged = {high[MACROS-33:0], low};
    $display("BIST_FAIL %h, expected %h", flagged, expected);
    if (flagged !== expected) begin
      fault($sformatf("fail map %h, expected %h", flagged, expected));
    end
    if (high[31:MACROS-32] !== '0) begin
      fault($sformatf("BIST_FAIL_HI %h has bits above the map", high));
    end
    if (status[STATUS_BIST_DONE] !== 1'b1 || status[STATUS_BIST_FAIL] !== |expected) begin
      fault($sformatf("STATUS %h, expected bist_done and bist_fail %b", status, |expected));
    end
    if (bist_done !== 1'b1) begin
      fault("bist_done fell while bist_enable was high");
    end

    if (errors > 0) begin
      $display("NETLIST BIST FAILED: %0d faults", errors);
      $error("netlist BIST");
    end else begin
      $display("NETLIST BIST PASSED: %0d cycles, fail map %h", took, flagged);
    end
    $finish;
  end
endmodule
