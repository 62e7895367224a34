// Behavioural model of the kit's integrated clock gate for Verilator, which does not run the kit's latch primitive.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg open;

  // LATCH, TRANSPARENT WHILE CLK IS LOW
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule
