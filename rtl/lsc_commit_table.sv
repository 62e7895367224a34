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

  logic [ENTRIES-1:0][WIDTH-1:0]   entry;
  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] busy_next;
  logic [ENTRIES-1:0] taken;             // busy entries as the search sees them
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

  // The lowest free entry is found one cycle ahead. An entry released in
  // this cycle is seen by the search a cycle later, which keeps the answer
  // path out of it.
  always_comb begin
    taken = busy;
    if (allocate) begin
      taken[free_id] = 1'b1;
    end
  end

  always_comb begin
    first_free = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (!taken[index]) begin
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
      free_valid <= !(&taken);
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
