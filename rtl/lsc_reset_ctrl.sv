// Reset pipelines of the core and lite domains and a registered copy for each unit.
module lsc_reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_enable,
  input  logic       lite_clk,
  input  logic       lite_rst_n,

  // CORE DOMAIN
  output logic       port_block,       // first stage of reset or BIST, gates the handshakes
  output logic       lookup_rst,
  output logic       commit_rst,
  output logic       crossbar_rst,
  output logic       merge_rst,
  output logic       control_rst,
  output logic       bist_status_rst,  // core reset alone, keeps the BIST result across BIST
  output logic [3:0] slice_rst_n,
  output logic       segment_rst,
  output logic       bist_active,

  // LITE DOMAIN
  output logic       lite_block,       // first stage of either reset, gates the AXI4-Lite ready signals
  output logic       csr_rst
);

  logic core_stage1;
  logic core_stage2;
  logic bist_stage1;
  logic bist_stage2;
  logic hold;
  logic lite_stage1;
  logic lite_stage2;

  // CORE PIPELINE
  always_ff @(posedge clk) begin
    core_stage1 <= !rst_n;
    core_stage2 <= core_stage1;
    bist_stage1 <= bist_enable;
    bist_stage2 <= bist_stage1;
    port_block <= !rst_n || bist_enable;
  end

  // BIST holds the functional logic as in reset. The slices take BIST
  // through their own port, so their reset is the core reset alone.
  assign hold = core_stage2 || bist_stage2;

  // PER-UNIT COPIES
  // The segment unit stays in reset one cycle after BIST ends. Its marches
  // release the SRAM collars one edge after bist_active falls, and an
  // initialisation write of row 0 in that cycle would be lost.
  always_ff @(posedge clk) begin
    lookup_rst <= hold;
    commit_rst <= hold;
    crossbar_rst <= hold;
    merge_rst <= hold;
    control_rst <= hold;
    segment_rst <= hold || bist_active;
    bist_status_rst <= core_stage2;
    bist_active <= bist_stage2;
    for (int k = 0; k < 4; k++) begin
      slice_rst_n[k] <= !core_stage2;
    end
  end

  // LITE PIPELINE
  // A core reset resets the lite domain too, since until lite_rst_n has
  // been applied the CSRs hold no defined value and the core would take
  // their toggles and live fields as writes. The core reset's last copy
  // meets only two lite edges when rst_n is low for four cycles, so it also
  // goes straight to csr_rst: the CSRs are then reset before lite_block
  // falls, and the core's toggle mask holds until the core leaves reset.
  always_ff @(posedge lite_clk) begin
    lite_stage1 <= !lite_rst_n || bist_status_rst;
    lite_stage2 <= lite_stage1;
    csr_rst <= lite_stage2 || bist_status_rst;
    lite_block <= !lite_rst_n || bist_status_rst;
  end

endmodule
