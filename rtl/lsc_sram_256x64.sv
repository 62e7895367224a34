// One 256x64 index or staging macro with its BIST input collar.
module lsc_sram_256x64 (
  input  logic        clk,
  input  logic        test_mode,    // holds the macro disabled
  input  logic        scan_enable,  // opens the clock gate

  // FUNCTIONAL PORT
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  // BIST COLLAR
  input  logic        bist_select,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;

  // INPUT MUXES
  assign ram_ce = !test_mode && (bist_select ? bist_ce : ce);
  assign ram_we = bist_select ? bist_we : we;
  assign ram_addr = bist_select ? bist_addr : addr;
  assign ram_wdata = bist_select ? bist_wdata : wdata;

  // CLOCK GATE
  // The macro draws its clock energy at every edge, enabled or not, so its
  // clock runs only in the cycles that read or write it.
  logic ram_clk;

  lsc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ram_ce),
    .test_enable (scan_enable),
    .gated_clk   (ram_clk)
  );

  // MACRO
  // Read data goes straight to the users, so the collar adds nothing to the read path.
  fakeram_256x64 u_ram (
    .rd_out  (rdata),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wdata),
    .clk     (ram_clk),
    .ce_in   (ram_ce)
  );

endmodule
