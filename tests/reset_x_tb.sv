`timescale 1ns/1ps
// Resets the top from an unknown state with the host idle and checks that no control output is unknown afterwards.
module reset_x_tb;
  import lsc_pkg::*;

  localparam real PERIOD       = 1.111; // clk, 900 MHz
  localparam int  RESET_CYCLES = 8;     // rst_n low, and lite_rst_n for half as many lite cycles
  localparam int  CHECK_CYCLES = 2200;  // past the live table's 2,048 initialisation cycles

  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;

  // Both clocks rise together, lite_clk on every second edge of clk.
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
  localparam string NAMES [CONTROLS] = '{
    "lookup_req_ready", "commit_req_ready", "lookup_rsp_valid", "commit_rsp_valid",
    "m_axi_awvalid", "m_axi_wvalid", "m_axi_bready", "m_axi_arvalid", "m_axi_rready",
    "copy_valid",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid",
    "bist_done", "bist_fail"};
  logic [CONTROLS-1:0] controls;
  assign controls = {
    lookup_req_ready, commit_req_ready, lookup_rsp_valid, commit_rsp_valid,
    m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready,
    copy_valid,
    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid,
    bist_done, bist_fail};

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
  // Every request input is idle and every ready input low.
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

  // RESET AND CHECK
  // Outputs are sampled at each falling edge of clk, which falls between
  // the edges of both clocks.
  initial begin
    int unknown [CONTROLS];
    int first [CONTROLS];
    int failed;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    lite_rst_n <= 1'b1;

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

    failed = 0;
    for (int k = 0; k < CONTROLS; k++) begin
      if (unknown[k] > 0) begin
        $display("FAULT: %s unknown in %0d of %0d cycles after reset, first in cycle %0d",
                 NAMES[k], unknown[k], CHECK_CYCLES, first[k]);
        failed++;
      end
    end
    if (failed > 0) begin
      $display("XCHECK FAILED: %0d of %0d control outputs", failed, CONTROLS);
      $error("unknown control outputs");
    end else begin
      $display("XCHECK PASSED: %0d control outputs known in each of %0d cycles after reset", CONTROLS, CHECK_CYCLES);
    end
    $finish;
  end
endmodule
