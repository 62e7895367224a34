// March C- controller for a group of equal macros tested in parallel.
module lsc_bist_march #(
  parameter int DEPTH        = 256,
  parameter int WIDTH        = 64,
  parameter int MACROS       = 8,
  parameter int READ_LATENCY = 2     // edges from the operation registers to the read data registers
) (
  input  logic                       clk,
  input  logic                       rst,          // synchronous, active high
  input  logic                       enable,

  // COLLAR CONTROLS, shared by every macro
  output logic                       bist_select,
  output logic                       bist_ce,
  output logic                       bist_we,
  output logic [$clog2(DEPTH)-1:0]   bist_addr,
  output logic [WIDTH-1:0]           bist_wdata,

  // READ DATA, registered outside, macro m in [m*WIDTH +: WIDTH]
  input  logic [MACROS*WIDTH-1:0]    read_data,

  // RESULT
  output logic                       done,
  output logic [MACROS-1:0]          fail
);

  localparam int ADDR_W = $clog2(DEPTH);
  localparam logic [ADDR_W-1:0] LAST_ADDR = ADDR_W'(DEPTH - 1);
  localparam int DRAIN_W = $clog2(READ_LATENCY + 2);

  // Elements: 0 w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                running;
  logic                draining;
  logic [DRAIN_W-1:0]  drain_count;
  logic [2:0]          element;
  logic [ADDR_W-1:0]   address;
  logic                second;        // write half of a read-write element

  logic                element_down;
  logic                element_paired;
  logic                read_value;
  logic                write_value;
  logic                op_write;
  logic                op_bit;        // data of a write, expected data of a read
  logic                op_value;
  logic                address_last;

  logic [READ_LATENCY-1:0] expect_valid;
  logic [READ_LATENCY-1:0] expect_value;
  logic                    op_read;
  logic                    op_read_value;

  // ELEMENT DECODE
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign element_paired = (element != 3'd0) && (element != LAST_ELEMENT);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign op_write = (element == 3'd0) || second;
  assign op_value = op_write ? write_value : read_value;
  assign address_last = element_down ? (address == '0) : (address == LAST_ADDR);

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      running <= 1'b0;
      draining <= 1'b0;
      drain_count <= '0;
      done <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end
    else if (running) begin
      if (element_paired && !second) begin
        second <= 1'b1;
      end
      else begin
        second <= 1'b0;
        if (!address_last) begin
          address <= element_down ? address - 1'b1 : address + 1'b1;
        end
        else if (element == LAST_ELEMENT) begin
          running <= 1'b0;
          draining <= 1'b1;
        end
        else begin
          element <= element + 1'b1;
          address <= (element == 3'd2 || element == 3'd3) ? LAST_ADDR : '0;
        end
      end
    end
    else if (draining) begin
      drain_count <= drain_count + 1'b1;
      if (drain_count == DRAIN_W'(READ_LATENCY)) begin
        draining <= 1'b0;
        done <= 1'b1;
      end
    end
    else if (!done) begin
      running <= 1'b1;
    end
  end

  // OPERATION REGISTERS
  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      bist_select <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
    end
    else begin
      bist_select <= 1'b1;
      bist_ce <= running;
      bist_we <= running && op_write;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= address;
    op_bit <= op_value;
  end

  assign bist_wdata = {WIDTH{op_bit}};

  // EXPECTED DATA PIPELINE
  assign op_read = bist_ce && !bist_we;
  assign op_read_value = op_bit;

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      expect_valid <= '0;
    end
    else begin
      expect_valid <= READ_LATENCY'({expect_valid, op_read});
    end
  end

  always_ff @(posedge clk) begin
    expect_value <= READ_LATENCY'({expect_value, op_read_value});
  end

  // COMPARE
  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      fail <= '0;
    end
    else if (expect_valid[READ_LATENCY-1]) begin
      for (int m = 0; m < MACROS; m++) begin
        if (read_data[m*WIDTH +: WIDTH] != {WIDTH{expect_value[READ_LATENCY-1]}}) begin
          fail[m] <= 1'b1;
        end
      end
    end
  end

endmodule
