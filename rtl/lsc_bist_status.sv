// Memory BIST results of the four slices and the segment manager.
module lsc_bist_status (
  input  logic        clk,
  input  logic        rst,              // core reset alone
  input  logic        bist_active,
  input  logic [3:0]  slice_done,
  input  logic [31:0] slice_fail,       // 8k+m: slice k, macro m
  input  logic        segment_done,
  input  logic [3:0]  segment_fail,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [31:0] fail_low,
  output logic [3:0]  fail_high
);

  logic all_done;
  logic active_before;

  assign all_done = (&slice_done) && segment_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      active_before <= 1'b0;
      fail_low <= '0;
      fail_high <= '0;
    end else begin
      bist_done <= bist_active && all_done;
      bist_fail <= bist_active && all_done && ((|slice_fail) || (|segment_fail));
      active_before <= bist_active;

      // The result is kept after BIST ends, until the next run starts.
      if (bist_active && !active_before) begin
        fail_low <= '0;
        fail_high <= '0;
      end else if (bist_active && all_done) begin
        fail_low <= slice_fail;
        fail_high <= segment_fail;
      end
    end
  end

endmodule
