`timescale 1ns/1ps
// From an unknown state, pulses each reset alone in turn and checks that no control output of a domain that has been reset is unknown afterwards.
module reset_alone_x_tb;
  import lsc_pkg::*;

  localparam real PERIOD       = 1.111; // clk, 900 MHz
  localparam int  RESET_CYCLES = 8;     // clk cycles low, for either reset
  localparam int  CHECK_CYCLES = 2200;  // past the live table's 2,048 initialisation cycles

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
  // Both resets start high, so that nothing but the reset under test acts.
  logic              rst_n = 1'b1, lite_rst_n = 1'b1;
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

  // CHECK
  // Outputs are sampled at each falling edge of clk, between the edges of
  // both clocks. The controls of a domain count once its reset has acted.
  int failed = 0;

  task automatic check(string phase, bit [CONTROLS-1:0] judged);
    int unknown [CONTROLS];
    int first [CONTROLS];
    int faults = 0;
    string unjudged = "";
    foreach (unknown[k]) begin
      unknown[k] = 0;
      first[k] = -1;
    end
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CONTROLS; k++) begin
        if ($isunknown(controls[CONTROLS-1-k])) begin
          unknown[k]++;
          if (first[k] < 0) begin
            first[k] = cycle;
          end
        end
      end
    end
    for (int k = 0; k < CONTROLS; k++) begin
      if (unknown[k] > 0 && judged[CONTROLS-1-k]) begin
        $display("FAULT: after %s, %s unknown in %0d of %0d cycles, first in cycle %0d",
                 phase, NAMES[k], unknown[k], CHECK_CYCLES, first[k]);
        faults++;
      end else if (unknown[k] > 0) begin
        unjudged = {unjudged, " ", NAMES[k]};
      end
    end
    if (unjudged != "") begin
      $display("note: after %s, unknown outputs of the domain not yet reset:%s", phase, unjudged);
    end
    $display("XCHECK %s: %0d of %0d judged control outputs unknown", phase, faults, $countones(judged));
    failed += faults;
  endtask

  // RESETS
  // Each reset goes low and high at a falling edge of clk that comes just
  // ahead of a lite rising edge.
  task automatic lite_aligned();
    do begin
      @(negedge clk);
    end while (lite_clk);
  endtask

  localparam bit [CONTROLS-1:0] LITE = {{CONTROLS-LITE_CONTROLS{1'b0}}, {LITE_CONTROLS{1'b1}}};
  localparam bit [CONTROLS-1:0] CORE = ~LITE;
  localparam bit [CONTROLS-1:0] ALL = '1;

  task automatic pulse(ref logic reset);
    lite_aligned();
    reset = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    lite_aligned();
    reset = 1'b1;
  endtask

  // The lite domain goes first, as at power-up, because the core takes its
  // enable from the lite registers when its initialisation ends. With
  // +core_first the core goes first, and its ready and valid outputs then
  // turn unknown at that point in the netlist, which the RTL does not show.
  initial begin
    repeat (4) @(negedge clk);
    if ($test$plusargs("core_first")) begin
      pulse(rst_n);
      check("rst_n alone from an unknown state", CORE);
      pulse(lite_rst_n);
      check("lite_rst_n alone from an unknown lite domain", ALL);
    end else begin
      pulse(lite_rst_n);
      check("lite_rst_n alone from an unknown state", LITE);
      pulse(rst_n);
      check("rst_n alone from an unknown core", ALL);
      pulse(lite_rst_n);
      check("lite_rst_n alone", ALL);
    end
    pulse(rst_n);
    check("rst_n alone", ALL);

    if (failed > 0) begin
      $display("XCHECK FAILED: %0d unknown control outputs", failed);
      $error("unknown control outputs");
    end else begin
      $display("XCHECK PASSED: control outputs known after each reset alone");
    end
    $finish;
  end
endmodule
