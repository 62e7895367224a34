// West lookup port: input register with a skid entry, and the answer register.
module lsc_lookup_port
  import lsc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_enable,
  input  logic                  block,
  input  logic                  enable,

  // HOST
  input  logic                  lookup_req_valid,
  output logic                  lookup_req_ready,
  input  logic [63:0]           lookup_req_data,
  input  logic [15:0]           lookup_req_tag,
  output logic                  lookup_rsp_valid,
  output logic [63:0]           lookup_rsp_data,
  output logic [15:0]           lookup_rsp_tag,

  // TO THE CROSSBAR
  output logic                  request_valid,
  output logic [ADDR_W-1:0]     request_addr,
  output logic [HOST_TAG_W-1:0] request_tag,
  input  logic                  request_take,
  output logic                  skid_valid,
  output logic [ADDR_W-1:0]     skid_addr,

  // ANSWERS FROM THE RESPONSE MERGE
  input  logic                  answer_valid,
  input  logic [3:0]            answer_status,
  input  logic                  answer_destaged,
  input  logic [LOC_W-1:0]      answer_location,
  input  logic [HOST_TAG_W-1:0] answer_tag,

  // STATUS
  output logic                  accepted,      // registered, one per lookup
  output logic                  idle
);

  logic                             accept;
  logic [ADDR_W+HOST_TAG_W-1:0]     register_data;
  logic [ADDR_W+HOST_TAG_W-1:0]     skid_data;
  logic                             answer_hit;
  logic [7:0]                       outstanding;   // accepted and not yet answered
  logic                             answer_out_valid;
  logic [3:0]                       answer_out_status;
  logic                             answer_out_destaged;
  logic [LOC_W-1:0]                 answer_out_location;

  // INPUT REGISTER
  lsc_input_skid #(
    .WIDTH (ADDR_W + HOST_TAG_W)
  ) u_input (
    .clk         (clk),
    .rst         (rst),
    .scan_enable (scan_enable),
    .block       (block),
    .enable      (enable),
    .in_valid    (lookup_req_valid),
    .in_ready    (lookup_req_ready),
    .in_data     ({lookup_req_tag, lookup_req_data[ADDR_W-1:0]}),
    .accepted    (accept),
    .out_valid   (request_valid),
    .out_data    (register_data),
    .out_take    (request_take),
    .skid_valid  (skid_valid),
    .skid_data   (skid_data)
  );

  assign request_addr = register_data[ADDR_W-1:0];
  assign request_tag = register_data[ADDR_W +: HOST_TAG_W];
  assign skid_addr = skid_data[ADDR_W-1:0];

  // ANSWER REGISTER
  // Destaged flag and location are defined for a hit only.
  assign answer_hit = (answer_status == ST_HIT);

  logic answer_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_out_valid <= 1'b0;
    end else begin
      answer_out_valid <= answer_valid;
    end
  end

  lsc_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (rst || answer_valid),
    .test_enable (scan_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (rst) begin
      answer_out_status <= '0;
      answer_out_destaged <= 1'b0;
      answer_out_location <= '0;
      lookup_rsp_tag <= '0;
    end else begin
      answer_out_status <= answer_status;
      answer_out_destaged <= answer_destaged && answer_hit;
      answer_out_location <= answer_hit ? answer_location : LOC_W'(0);
      lookup_rsp_tag <= answer_tag;
    end
  end

  assign lookup_rsp_data = {answer_out_status, 29'd0, answer_out_destaged, answer_out_location};

  assign lookup_rsp_valid = answer_out_valid && !block;

  // COUNT AND IDLE
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= 1'b0;
      outstanding <= '0;
      idle <= 1'b1;
    end else begin
      accepted <= accept;
      outstanding <= outstanding + {7'd0, accepted} - {7'd0, answer_out_valid};
      idle <= (outstanding == '0) && !accept && !accepted;
    end
  end

endmodule
