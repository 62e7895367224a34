`timescale 1ns/1ps
module lsc_lite_master
  import lsc_tb_pkg::*;
(
  input  logic        lite_clk,
  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_ADDRESS  = 1;   // address first, data a cycle after its handshake
  localparam int ORDER_DATA     = 2;   // data first

  longint last_write_done;             // lite edges, for latency checks
  int     lite_edges;

  initial begin
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    bready  = 1'b1;
    rready  = 1'b1;
    awaddr  = '0;
    wdata   = '0;
    wstrb   = '0;
    araddr  = '0;
  end

  always @(posedge lite_clk)
    lite_edges <= lite_edges + 1;

  // Set aligned to start in the current lite cycle, as at the release of a reset.
  task automatic write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                       input int order = ORDER_TOGETHER, input bit aligned = 1'b0);
    bit address_done = 1'b0;
    bit data_done    = 1'b0;
    if (!aligned)
      @(posedge lite_clk);
    if (order != ORDER_DATA) begin
      awvalid <= 1'b1;
      awaddr  <= addr;
    end
    if (order != ORDER_ADDRESS) begin
      wvalid <= 1'b1;
      wdata  <= data;
      wstrb  <= strobe;
    end
    while (!(address_done && data_done)) begin
      @(posedge lite_clk);
      if (awvalid && awready) begin
        address_done = 1'b1;
        awvalid <= 1'b0;
        if (order == ORDER_ADDRESS) begin
          wvalid <= 1'b1;
          wdata  <= data;
          wstrb  <= strobe;
        end
      end
      if (wvalid && wready) begin
        data_done = 1'b1;
        wvalid <= 1'b0;
        if (order == ORDER_DATA) begin
          awvalid <= 1'b1;
          awaddr  <= addr;
        end
      end
    end
    while (!bvalid)
      @(posedge lite_clk);
    if (bresp != 2'b00)
      fail($sformatf("lite write %h answered %0d", addr, bresp));
    @(posedge lite_clk);
    last_write_done = edge_count;
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data, input bit aligned = 1'b0);
    if (!aligned)
      @(posedge lite_clk);
    arvalid <= 1'b1;
    araddr  <= addr;
    do
      @(posedge lite_clk);
    while (!arready);
    arvalid <= 1'b0;
    while (!rvalid)
      @(posedge lite_clk);
    data = rdata;
    if (rresp != 2'b00)
      fail($sformatf("lite read %h answered %0d", addr, rresp));
    @(posedge lite_clk);
  endtask

endmodule
