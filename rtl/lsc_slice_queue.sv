// Circular queue in flops with a separate slot write and tail advance.
module lsc_slice_queue #(
  parameter int WIDTH = 80,
  parameter int DEPTH = 8,
  parameter int KEY_W = 1       // low bits of the head entry kept in a register
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             load,        // write the free slot at the tail
  input  logic [WIDTH-1:0] load_data,
  input  logic             push,        // keep that slot as the new tail entry
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic [KEY_W-1:0] head_key,    // same as head_data[KEY_W-1:0], from a flop
  output logic             empty
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [PTR_W-1:0] LAST = PTR_W'(DEPTH - 1);

  logic [DEPTH-1:0][WIDTH-1:0] slots;
  logic [PTR_W-1:0]   head;
  logic [PTR_W-1:0]   tail;
  logic [COUNT_W-1:0] count;
  logic [PTR_W-1:0]   second;

  // STORAGE
  // The slot is written whether or not it is kept, so that the late push
  // decision only moves the pointer and never reaches a clock gate.
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic slot_clk;

    lsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load && (tail == PTR_W'(i))),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slots[i] <= load_data;
    end
  end

  assign head_data = slots[head];
  assign empty = (count == '0);

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end
    else begin
      if (push) begin
        tail <= (tail == LAST) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (head == LAST) ? '0 : head + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end
      else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // HEAD KEY
  // The key of the next head is taken from the entry behind the head, or
  // from the entry loaded at this edge when there is none.
  assign second = (head == LAST) ? '0 : head + 1'b1;

  always_ff @(posedge clk) begin
    if (pop) begin
      if (count > COUNT_W'(1)) begin
        head_key <= slots[second][KEY_W-1:0];
      end
      else begin
        head_key <= load_data[KEY_W-1:0];
      end
    end
    else if (empty) begin
      head_key <= load_data[KEY_W-1:0];
    end
  end

endmodule
