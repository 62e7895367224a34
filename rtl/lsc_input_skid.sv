// Host input register with a skid entry, so that ready comes from registers alone.
module lsc_input_skid #(
  parameter int WIDTH = 80
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_enable,
  input  logic             block,        // reset entry, holds ready low at once
  input  logic             enable,

  // HOST SIDE
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             accepted,

  // INPUT REGISTER
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take,

  // SKID ENTRY
  output logic             skid_valid,
  output logic [WIDTH-1:0] skid_data
);

  logic             ready;
  logic             register_free;
  logic             skid_valid_next;

  assign in_ready = ready && !block;
  assign accepted = in_valid && in_ready;
  assign register_free = !out_valid || out_take;

  // The skid entry fills only when the input register holds, and drains
  // into it when the register moves on.
  assign skid_valid_next = skid_valid ? !register_free : (accepted && !register_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (register_free) begin
        out_valid <= skid_valid || accepted;
      end
      skid_valid <= skid_valid_next;
      ready <= enable && !skid_valid_next;
    end
  end

  // DATA
  logic register_clk;
  logic skid_clk;

  lsc_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_free),
    .test_enable (scan_enable),
    .gated_clk   (register_clk)
  );

  // The skid gate opens on the register's state alone, and the port's
  // valid stays in front of the skid flops.
  lsc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!register_free),
    .test_enable (scan_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge register_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    if (accepted) begin
      skid_data <= in_data;
    end
  end

endmodule
