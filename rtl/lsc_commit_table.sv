// Commit tracking table: the host tag and allocation of each commit at the slices.
module lsc_commit_table
  import lsc_pkg::*;
#(
  parameter int WIDTH = 38,
  localparam int ENTRIES = 1 << COMMIT_ID_W
) (
  input  logic                   clk,
  input  logic                   rst,

  // ALLOCATION
  output logic                   free_valid,
  output logic [COMMIT_ID_W-1:0] free_id,
  input  logic                   allocate,
  input  logic [WIDTH-1:0]       allocate_data,

  // READ AND RELEASE ON THE ANSWER
  input  logic [COMMIT_ID_W-1:0] read_id,
  output logic [WIDTH-1:0]       read_data,
  input  logic                   release_entry,

  output logic                   empty
);

  logic [WIDTH-1:0]   entry [ENTRIES];
  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] busy_next;
  logic [COMMIT_ID_W-1:0] first_free;

  assign read_data = entry[read_id];

  // BUSY ENTRIES
  always_comb begin
    busy_next = busy;
    if (release_entry) begin
      busy_next[read_id] = 1'b0;
    end
    if (allocate) begin
      busy_next[free_id] = 1'b1;
    end
  end

  // The lowest free entry is found one cycle ahead, from the next busy set.
  always_comb begin
    first_free = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (!busy_next[index]) begin
        first_free = COMMIT_ID_W'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      free_valid <= 1'b1;
      free_id <= '0;
      empty <= 1'b1;
    end else begin
      busy <= busy_next;
      free_valid <= !(&busy_next);
      free_id <= first_free;
      empty <= !(|busy_next);
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (allocate) begin
      entry[free_id] <= allocate_data;
    end
  end

endmodule
