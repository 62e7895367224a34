`timescale 1ns/1ps
module lsc_axi_rules
  import lsc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         system_reset,

  input  logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  input  logic [39:0]  m_axi_awaddr,
  input  logic [7:0]   m_axi_awlen,
  input  logic [2:0]   m_axi_awsize,
  input  logic [1:0]   m_axi_awburst,
  input  logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [127:0] m_axi_wdata,
  input  logic [15:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,
  input  logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [39:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arlen,
  input  logic [2:0]   m_axi_arsize,
  input  logic [1:0]   m_axi_arburst
);

  // HELD REQUESTS
  // Once valid, an AXI4 request stays valid with the same payload until the
  // edge that takes it. The rule is dropped while the system is in reset.
  logic         aw_waiting = 1'b0;
  logic [52:0]  aw_held;
  logic         w_waiting = 1'b0;
  logic [144:0] w_held;
  logic         ar_waiting = 1'b0;
  logic [52:0]  ar_held;

  wire [52:0]  aw_now = {m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst};
  wire [144:0] w_now  = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};
  wire [52:0]  ar_now = {m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst};

  always @(posedge clk) begin
    if (!system_reset) begin
      if (aw_waiting && (m_axi_awvalid !== 1'b1 || aw_now !== aw_held))
        fail($sformatf("AXI4 write address changed before awready: %h, was %h", aw_now, aw_held));
      if (w_waiting && (m_axi_wvalid !== 1'b1 || w_now !== w_held))
        fail("AXI4 write data changed before wready");
      if (ar_waiting && (m_axi_arvalid !== 1'b1 || ar_now !== ar_held))
        fail($sformatf("AXI4 read address changed before arready: %h, was %h", ar_now, ar_held));
    end
    aw_waiting = !system_reset && m_axi_awvalid === 1'b1 && m_axi_awready !== 1'b1;
    w_waiting  = !system_reset && m_axi_wvalid === 1'b1 && m_axi_wready !== 1'b1;
    ar_waiting = !system_reset && m_axi_arvalid === 1'b1 && m_axi_arready !== 1'b1;
    aw_held = aw_now;
    w_held  = w_now;
    ar_held = ar_now;
  end

endmodule
