// Small first-in first-out buffer with a registered occupancy count.
module lsc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  localparam int COUNT_W = $clog2(DEPTH + 1),
  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_enable,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   head,
  output logic               empty,
  output logic               full,
  output logic [COUNT_W-1:0] count
);

  logic [DEPTH-1:0][WIDTH-1:0]     entry;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    if (pointer == POINTER_W'(DEPTH - 1)) begin
      advance = '0;
    end else begin
      advance = pointer + POINTER_W'(1);
    end
  endfunction

  assign head = entry[read_pointer];
  assign empty = (count == '0);
  assign full = (count == COUNT_W'(DEPTH));

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      if (push && !pop) begin
        count <= count + COUNT_W'(1);
      end else if (pop && !push) begin
        count <= count - COUNT_W'(1);
      end
    end
  end

  // STORAGE
  // An entry narrower than a byte keeps its hold mux, which costs less than a gate.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    if (WIDTH >= 8) begin : g_gated
      logic entry_clk;

      lsc_clock_gate u_gate (
        .clk         (clk),
        .enable      (push && (write_pointer == POINTER_W'(i))),
        .test_enable (scan_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry[i] <= push_data;
      end
    end else begin : g_held
      always_ff @(posedge clk) begin
        if (push && (write_pointer == POINTER_W'(i))) begin
          entry[i] <= push_data;
        end
      end
    end
  end

endmodule
