// Landing register and response buffer of one slice, with the response credits it grants.
module lsc_landing_buffer
  import lsc_pkg::*;
#(
  parameter int DEPTH = 6,
  localparam int ENTRY_W = 23 + 2 * LOC_W     // {stream, id, status, destaged}, location, old location
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               started,     // slice out of its initialisation

  // SLICE PORT
  input  logic               rsp_valid,
  input  logic [95:0]        rsp_data,
  output logic               rsp_credit,

  // HEAD
  output logic               head_valid,
  output logic [ENTRY_W-1:0] head,
  input  logic               pop,
  output logic               empty
);

  localparam int OWED_W = $clog2(DEPTH + 1);

  logic               landing_valid;
  logic [ENTRY_W-1:0] landing;
  logic [ENTRY_W-1:0] buffer_head;
  logic               buffer_empty;
  logic               buffer_push;
  logic               buffer_pop;
  logic [OWED_W-1:0]  owed;          // credits still to grant
  logic               grant;

  // LANDING REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      landing_valid <= 1'b0;
    end else begin
      landing_valid <= rsp_valid;
    end
  end

  // Bits [72:60] carry nothing and are not kept.
  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      landing <= {rsp_data[95:73], rsp_data[59:0]};
    end
  end

  // BUFFER
  // The landing register goes straight to the head when the buffer is empty.
  assign buffer_push = landing_valid && !(buffer_empty && pop);
  assign buffer_pop = pop && !buffer_empty;

  lsc_fifo #(
    .WIDTH (ENTRY_W),
    .DEPTH (DEPTH)
  ) u_buffer (
    .clk       (clk),
    .rst       (rst),
    .push      (buffer_push),
    .push_data (landing),
    .pop       (buffer_pop),
    .head      (buffer_head),
    .empty     (buffer_empty),
    .full      (),
    .count     ()
  );

  assign head_valid = landing_valid || !buffer_empty;
  assign head = buffer_empty ? landing : buffer_head;
  assign empty = !landing_valid && buffer_empty;

  // RESPONSE CREDITS
  // One credit for each buffer entry after the slice starts, then one for
  // each response taken, at most one a cycle.
  assign grant = started && ((owed != '0) || pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= OWED_W'(DEPTH);
      rsp_credit <= 1'b0;
    end else begin
      owed <= owed + OWED_W'(pop) - OWED_W'(grant);
      rsp_credit <= grant;
    end
  end

endmodule
