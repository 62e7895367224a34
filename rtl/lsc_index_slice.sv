// One quarter of the hashed block index, 512 buckets of four ways.
module lsc_index_slice
  import lsc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // REQUESTS FROM THE SPINE
  input  logic                    req_valid,
  input  logic [79:0]             req_data,
  output logic                    req_credit,

  // RESPONSES TO THE SPINE
  output logic                    rsp_valid,
  output logic [95:0]             rsp_data,
  input  logic                    rsp_credit,

  // TEST
  input  logic                    test_mode,
  input  logic                    scan_enable,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,
  input  logic                    bist_enable,
  output logic                    bist_done,
  output logic [7:0]              bist_fail
);

endmodule
