// Clock gate on the kit's integrated cell, held open while scan shifts.
module lsc_clock_gate (
  input  logic clk,
  input  logic enable,          // sampled while clk is low
  input  logic test_enable,     // scan_enable
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
