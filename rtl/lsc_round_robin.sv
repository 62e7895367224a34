// Round-robin choice among a few requesters, moving on after each taken grant.
module lsc_round_robin #(
  parameter int COUNT = 4,
  localparam int INDEX_W = $clog2(COUNT)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [COUNT-1:0]   request,
  input  logic               taken,
  output logic               any,
  output logic [INDEX_W-1:0] index
);

  logic [INDEX_W-1:0] first;     // requester with the highest priority
  logic               found;

  assign any = |request;

  // SEARCH FROM THE FIRST
  always_comb begin
    index = '0;
    found = 1'b0;
    for (int step = 0; step < COUNT; step++) begin
      if (!found && request[(int'(first) + step) % COUNT]) begin
        index = INDEX_W'((int'(first) + step) % COUNT);
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first <= '0;
    end else if (any && taken) begin
      first <= (index == INDEX_W'(COUNT - 1)) ? '0 : index + INDEX_W'(1);
    end
  end

endmodule
