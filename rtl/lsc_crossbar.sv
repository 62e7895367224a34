// Request crossbar: hashes lookups to their slice and feeds the four crossbar lanes.
module lsc_crossbar
  import lsc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_enable,

  // LOOKUPS FROM THE WEST INPUT REGISTER
  input  logic                  lookup_valid,
  input  logic [ADDR_W-1:0]     lookup_addr,
  input  logic [HOST_TAG_W-1:0] lookup_tag,
  output logic                  lookup_take,
  input  logic                  skid_valid,
  input  logic [ADDR_W-1:0]     skid_addr,

  // COMMITS, formed and hashed by the commit port
  input  logic                  commit_push,
  input  logic [1:0]            commit_slice,
  input  logic [79:0]           commit_data,
  output logic [3:0]            commit_room,

  // CLEANER
  input  logic                  clean_req_valid,
  output logic                  clean_req_ready,
  input  logic [1:0]            clean_req_slice,
  input  logic [79:0]           clean_req_data,

  // SLICE PORTS
  output logic [3:0]            req_valid,
  output logic [3:0][79:0]      req_data,
  input  logic [3:0]            req_credit,

  // STATUS
  output logic [3:0]            slice_started,
  output logic [3:0]            slice_ready,
  output logic                  clean_empty
);

  logic [10:0] lookup_index;
  logic [1:0]  lookup_slice;
  logic [10:0] skid_index;
  logic [1:0]  skid_slice;
  logic [HOST_TAG_W+SLICE_ADDR_W-1:0] lookup_request;
  logic [3:0]  lookup_room;
  logic [3:0]  clean_room;
  logic [3:0]  lane_clean_empty;

  // HASH
  assign lookup_index = slice_index(lookup_addr);
  assign lookup_slice = lookup_index[10:9];
  assign skid_index = slice_index(skid_addr);
  assign skid_slice = skid_index[10:9];
  assign lookup_request = {lookup_tag, lookup_addr[ADDR_W-1:ADDR_W-TAG_W], lookup_index[BUCKET_W-1:0]};

  assign lookup_take = lookup_valid && lookup_room[lookup_slice];
  assign clean_req_ready = clean_room[clean_req_slice];
  assign clean_empty = &lane_clean_empty;

  // LANES
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [1:0] pending;

    assign pending = 2'(lookup_valid && (lookup_slice == 2'(k))) + 2'(skid_valid && (skid_slice == 2'(k)));

    lsc_crossbar_lane #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_lane (
      .clk            (clk),
      .rst            (rst),
      .scan_enable    (scan_enable),
      .lookup_valid   (lookup_valid && (lookup_slice == 2'(k))),
      .lookup_request (lookup_request),
      .lookup_room    (lookup_room[k]),
      .lookup_pending (pending),
      .commit_push    (commit_push && (commit_slice == 2'(k))),
      .commit_data    (commit_data),
      .commit_room    (commit_room[k]),
      .clean_push     (clean_req_valid && clean_room[k] && (clean_req_slice == 2'(k))),
      .clean_data     (clean_req_data),
      .clean_room     (clean_room[k]),
      .req_valid      (req_valid[k]),
      .req_data       (req_data[k]),
      .req_credit     (req_credit[k]),
      .started        (slice_started[k]),
      .ready          (slice_ready[k]),
      .clean_empty    (lane_clean_empty[k])
    );
  end

endmodule
