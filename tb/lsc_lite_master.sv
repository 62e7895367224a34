`timescale 1ns/1ps
module lsc_lite_master
  import lsc_tb_pkg::*;
(
  input  logic        clk,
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

  // The clk falling edge half a clk period ahead of a lite rising edge,
  // where lite outputs are stable and new inputs meet that edge.
  task automatic step();
    do
      @(negedge clk);
    while (lite_clk);
  endtask

  // Set aligned to drive in the current step, as at the release of a reset.
  // At a step, valid and ready show the handshake of the next lite edge, so
  // a request is withdrawn one step after it was seen taken.
  task automatic write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                       input int order = ORDER_TOGETHER, input bit aligned = 1'b0);
    bit address_done = 1'b0;
    bit data_done    = 1'b0;
    bit address_taken;
    bit data_taken;
    if (!aligned)
      step();
    if (order != ORDER_DATA) begin
      awvalid = 1'b1;
      awaddr  = addr;
    end
    if (order != ORDER_ADDRESS) begin
      wvalid = 1'b1;
      wdata  = data;
      wstrb  = strobe;
    end
    while (!(address_done && data_done)) begin
      address_taken = awvalid && awready;
      data_taken    = wvalid && wready;
      step();
      if (address_taken) begin
        address_done = 1'b1;
        awvalid = 1'b0;
        if (order == ORDER_ADDRESS) begin
          wvalid = 1'b1;
          wdata  = data;
          wstrb  = strobe;
        end
      end
      if (data_taken) begin
        data_done = 1'b1;
        wvalid = 1'b0;
        if (order == ORDER_DATA) begin
          awvalid = 1'b1;
          awaddr  = addr;
        end
      end
    end
    while (!bvalid)
      step();
    if (bresp != 2'b00)
      fail($sformatf("lite write %h answered %0d", addr, bresp));
    step();
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data, input bit aligned = 1'b0);
    if (!aligned)
      step();
    arvalid = 1'b1;
    araddr  = addr;
    while (!arready)
      step();
    step();
    arvalid = 1'b0;
    while (!rvalid)
      step();
    data = rdata;
    if (rresp != 2'b00)
      fail($sformatf("lite read %h answered %0d", addr, rresp));
    step();
  endtask

endmodule
