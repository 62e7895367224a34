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

  // ACCESSES
  // Each channel pair has one process that performs its accesses, and write
  // and read hand theirs over and wait. The handshake loops, inlined by the
  // simulator's compiler at each of the bench's few hundred calls, made the
  // compiled bench several times larger. A write and a read can still be in
  // flight together.
  logic [15:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  int          write_order;
  bit          write_aligned;
  int          writes_asked = 0;
  int          writes_done = 0;
  logic [15:0] read_addr;
  logic [31:0] read_data;
  bit          read_aligned;
  int          reads_asked = 0;
  int          reads_done = 0;

  // Set aligned to drive in the current step, as at the release of a reset.
  task automatic write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                       input int order = ORDER_TOGETHER, input bit aligned = 1'b0);
    write_addr    = addr;
    write_data    = data;
    write_strobe  = strobe;
    write_order   = order;
    write_aligned = aligned;
    writes_asked++;
    while (writes_done != writes_asked)
      @(writes_done);
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data, input bit aligned = 1'b0);
    read_addr    = addr;
    read_aligned = aligned;
    reads_asked++;
    while (reads_done != reads_asked)
      @(reads_done);
    data = read_data;
  endtask

  // At a step, valid and ready show the handshake of the next lite edge, so
  // a request is withdrawn one step after it was seen taken.
  initial forever begin
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    while (writes_done == writes_asked)
      @(writes_asked);
    address_done = 1'b0;
    data_done    = 1'b0;
    if (!write_aligned)
      step();
    if (write_order != ORDER_DATA) begin
      awvalid = 1'b1;
      awaddr  = write_addr;
    end
    if (write_order != ORDER_ADDRESS) begin
      wvalid = 1'b1;
      wdata  = write_data;
      wstrb  = write_strobe;
    end
    while (!(address_done && data_done)) begin
      address_taken = awvalid && awready;
      data_taken    = wvalid && wready;
      step();
      if (address_taken) begin
        address_done = 1'b1;
        awvalid = 1'b0;
        if (write_order == ORDER_ADDRESS) begin
          wvalid = 1'b1;
          wdata  = write_data;
          wstrb  = write_strobe;
        end
      end
      if (data_taken) begin
        data_done = 1'b1;
        wvalid = 1'b0;
        if (write_order == ORDER_DATA) begin
          awvalid = 1'b1;
          awaddr  = write_addr;
        end
      end
    end
    while (!bvalid)
      step();
    if (bresp != 2'b00)
      fail($sformatf("lite write %h answered %0d", write_addr, bresp));
    step();
    writes_done++;
  end

  initial forever begin
    while (reads_done == reads_asked)
      @(reads_asked);
    if (!read_aligned)
      step();
    arvalid = 1'b1;
    araddr  = read_addr;
    while (!arready)
      step();
    step();
    arvalid = 1'b0;
    while (!rvalid)
      step();
    read_data = rdata;
    if (rresp != 2'b00)
      fail($sformatf("lite read %h answered %0d", read_addr, rresp));
    step();
    reads_done++;
  end

endmodule
