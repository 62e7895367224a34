// Pseudo-LRU bits of the slice's buckets, three a bucket.
module lsc_slice_plru (
  input  logic       clk,
  input  logic       rst,
  input  logic       test_enable,

  // READ
  input  logic [8:0] read_bucket,
  output logic [2:0] read_bits,

  // UPDATE
  input  logic       write,
  input  logic [8:0] write_bucket,
  input  logic [2:0] write_bits
);

  logic [2:0] bits [512];

  assign read_bits = bits[read_bucket];

  // BANK CLOCK GATE
  // One gate serves the whole bank, open in the cycles that update a bucket
  // and through reset, and each bucket keeps its own select.
  logic bank_clk;

  lsc_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst || write),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      for (int b = 0; b < 512; b++) begin
        bits[b] <= 3'b000;
      end
    end
    else begin
      bits[write_bucket] <= write_bits;
    end
  end

endmodule
