// Eight-entry decrement queue that merges decrements of one segment.
module lsc_decrement_queue
  import lsc_pkg::*;
  import lsc_segment_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_enable,

  // CLEANER DECREMENTS, served first
  input  logic              cleaner_valid,
  output logic              cleaner_ready,
  input  logic [SEG_W-1:0]  cleaner_seg,
  input  logic [10:0]       cleaner_amount,
  input  logic              cleaner_finish,   // last decrement of a victim

  // HOST DECREMENTS
  input  logic              host_valid,
  output logic              host_ready,
  input  logic [SEG_W-1:0]  host_seg,
  input  logic [10:0]       host_amount,

  // TO THE LIVE TABLE
  output logic              op_valid,
  input  logic              op_ready,
  output table_op_t         op,

  output logic              empty
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0]  used;
  logic [DEPTH-1:0][SEG_W-1:0]  seg;
  logic [DEPTH-1:0][10:0]       amount;
  logic [DEPTH-1:0]              finish;
  logic [2:0]        head;
  logic [2:0]        tail;
  logic [3:0]        count;

  logic              full;
  logic              push;
  logic              pop;
  logic [SEG_W-1:0]  push_seg;
  logic [10:0]       push_amount;
  logic              push_finish;
  logic              merge;
  logic [2:0]        merge_slot;

  assign full = (count == 4'(DEPTH));
  assign cleaner_ready = !full;
  assign host_ready = !full && !cleaner_valid;
  assign push = !full && (cleaner_valid || host_valid);
  assign push_seg = cleaner_valid ? cleaner_seg : host_seg;
  assign push_amount = cleaner_valid ? cleaner_amount : host_amount;
  assign push_finish = cleaner_valid && cleaner_finish;

  assign op_valid = used[head];
  assign pop = op_valid && op_ready;
  assign empty = (count == 4'd0);

  always_comb begin
    op = table_op(OP_DEC, seg[head]);
    op.amount = amount[head];
    op.finish = finish[head];
  end

  // MERGE SEARCH
  // The head entry is left out while it leaves, so a late decrement is never lost with it.
  always_comb begin
    merge = 1'b0;
    merge_slot = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (used[i] && (seg[i] == push_seg) && !(pop && (3'(i) == head))) begin
        merge = 1'b1;
        merge_slot = 3'(i);
      end
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      used <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
    end
    else begin
      if (pop) begin
        used[head] <= 1'b0;
        head <= head + 3'd1;
      end
      if (push && !merge) begin
        used[tail] <= 1'b1;
        tail <= tail + 3'd1;
      end
      count <= count + 4'(push && !merge) - 4'(pop);
    end
  end

  // The gates open on registers alone, a superset of the loads, because the
  // merge search is the slow path into this queue. The loads keep their muxes.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic segment_clk;
    logic amount_clk;

    lsc_clock_gate u_segment_gate (
      .clk         (clk),
      .enable      (!full && (tail == 3'(i))),
      .test_enable (scan_enable),
      .gated_clk   (segment_clk)
    );

    lsc_clock_gate u_amount_gate (
      .clk         (clk),
      .enable      (!full && (used[i] || (tail == 3'(i)))),
      .test_enable (scan_enable),
      .gated_clk   (amount_clk)
    );

    always_ff @(posedge segment_clk) begin
      if (push && !merge && (tail == 3'(i))) begin
        seg[i] <= push_seg;
      end
    end

    always_ff @(posedge amount_clk) begin
      if (push && merge && (merge_slot == 3'(i))) begin
        amount[i] <= amount[i] + push_amount;
        finish[i] <= finish[i] || push_finish;
      end
      else if (push && !merge && (tail == 3'(i))) begin
        amount[i] <= push_amount;
        finish[i] <= push_finish;
      end
    end
  end

endmodule
