// Response buffer of one slice, loaded straight from the slice port, with the response credits it grants.
module lsc_landing_buffer
  import lsc_pkg::*;
#(
  parameter int DEPTH = 5,
  localparam int ENTRY_W = 11 + 2 * LOC_W     // {stream, status, id[4:0]}, location, operand
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_enable,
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

  logic               lookup;
  logic [11:0]        operand_low;
  logic [ENTRY_W-1:0] landing;
  logic [OWED_W-1:0]  owed;          // credits still to grant
  logic               grant;

  // ENTRY FORMAT
  // A lookup needs no old location, so its destaged flag and the upper bits
  // of its host tag take the low operand bits. Other streams carry a 5-bit
  // ID, and the slice's upper ID bits are dropped.
  assign lookup = (rsp_data[95:94] == STREAM_LOOKUP);
  assign operand_low = lookup ? {rsp_data[73], rsp_data[93:83]} : rsp_data[11:0];
  assign landing = {rsp_data[95:94], rsp_data[77:74], rsp_data[82:78], rsp_data[59:12], operand_low};

  // BUFFER
  // Each entry is a landing register beside the slice pins, so a response is
  // at the head in the cycle after the slice sends it.
  lsc_fifo #(
    .WIDTH (ENTRY_W),
    .DEPTH (DEPTH)
  ) u_buffer (
    .clk         (clk),
    .rst         (rst),
    .scan_enable (scan_enable),
    .push        (rsp_valid),
    .push_data   (landing),
    .pop         (pop),
    .head        (head),
    .empty       (empty),
    .full        (),
    .count       ()
  );

  assign head_valid = !empty;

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
