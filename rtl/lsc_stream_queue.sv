// Two-entry request queue of one stream and slice, with the waiting time of each entry.
module lsc_stream_queue #(
  parameter int WIDTH = 80,
  parameter int WAIT_LIMIT = 8,
  parameter bit ORDERED = 1'b1        // keeps count of the older lookups
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic [2:0]       push_ahead,     // older lookups still to go to this slice
  input  logic             lookup_sent,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             head_valid,
  output logic             head_escape,    // waited WAIT_LIMIT cycles with no older lookup left
  output logic             room
);

  localparam int AGE_W = $clog2(WAIT_LIMIT + 1);

  logic [1:0][WIDTH-1:0] entry;
  logic [AGE_W-1:0] age [2];
  logic [2:0]       ahead [2];
  logic [1:0]       valid;
  logic             read_pointer;
  logic             write_pointer;

  assign head = entry[read_pointer];
  assign head_valid = valid[read_pointer];
  assign head_escape = head_valid && (age[read_pointer] == AGE_W'(WAIT_LIMIT)) && (!ORDERED || (ahead[read_pointer] == 3'd0));
  assign room = !valid[write_pointer];

  // POINTERS AND VALID
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 2'b00;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      if (push) begin
        valid[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        valid[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
    end
  end

  // ENTRIES AND WAITING TIME
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (push && (write_pointer == 1'(slot))) begin
        entry[slot] <= push_data;
        age[slot] <= '0;
      end else if (age[slot] != AGE_W'(WAIT_LIMIT)) begin
        age[slot] <= age[slot] + AGE_W'(1);
      end
    end
  end

  // OLDER LOOKUPS
  if (ORDERED) begin : g_ahead
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (push && (write_pointer == 1'(slot))) begin
          ahead[slot] <= push_ahead;
        end else if (lookup_sent && (ahead[slot] != 3'd0)) begin
          ahead[slot] <= ahead[slot] - 3'd1;
        end
      end
    end
  end else begin : g_unordered
    assign ahead[0] = 3'd0;
    assign ahead[1] = 3'd0;
  end

endmodule
