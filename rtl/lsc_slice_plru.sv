// Pseudo-LRU bits of the slice's buckets, three a bucket.
module lsc_slice_plru (
  input  logic       clk,
  input  logic       rst,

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

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 512; b++) begin
        bits[b] <= 3'b000;
      end
    end
    else if (write) begin
      bits[write_bucket] <= write_bits;
    end
  end

endmodule
