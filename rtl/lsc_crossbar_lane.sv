// Crossbar lane of one slice: stream queues, arbitration, credits and the spine request register.
module lsc_crossbar_lane
  import lsc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_enable,

  // LOOKUP FROM THE WEST INPUT REGISTER
  input  logic                           lookup_valid,    // input register holds a lookup for this slice
  input  logic [HOST_TAG_W+SLICE_ADDR_W-1:0] lookup_request,  // {host tag, slice address}
  output logic                           lookup_room,
  input  logic [1:0]                     lookup_pending,  // lookups for this slice in the input and skid registers

  // COMMITS AND CLEANER
  input  logic                           commit_push,
  input  logic [79:0]                    commit_data,
  output logic                           commit_room,
  input  logic                           clean_push,
  input  logic [79:0]                    clean_data,
  output logic                           clean_room,

  // SLICE PORT
  output logic                           req_valid,
  output logic [79:0]                    req_data,
  input  logic                           req_credit,

  // STATUS
  output logic                           started,         // first credit seen after reset
  output logic                           ready,           // every initial credit returned
  output logic                           clean_empty
);

  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int LOOKUP_W = HOST_TAG_W + SLICE_ADDR_W;

  logic                credit_pulse;
  logic [CREDIT_W-1:0] credits;
  logic                have_credit;

  logic [LOOKUP_W-1:0] lookup_head;
  logic                lookup_queued;
  logic                lookup_full;
  logic [1:0]          lookup_count;
  logic                lookup_candidate;
  logic [LOOKUP_W-1:0] lookup_selected;
  logic                lookup_push;
  logic                lookup_pop;

  logic [79:0]         commit_head;
  logic                commit_valid;
  logic                commit_escape;
  logic [79:0]         clean_head;
  logic                clean_valid;
  logic                clean_escape;
  logic [2:0]          commit_ahead;

  logic                send_lookup;
  logic                send_commit;
  logic                send_clean;
  logic                prefer_clean;

  // LOOKUP QUEUE
  lsc_fifo #(
    .WIDTH (LOOKUP_W),
    .DEPTH (2)
  ) u_lookup_queue (
    .clk         (clk),
    .rst         (rst),
    .scan_enable (scan_enable),
    .push        (lookup_push),
    .push_data   (lookup_request),
    .pop         (lookup_pop),
    .head        (lookup_head),
    .empty       (),
    .full        (lookup_full),
    .count       (lookup_count)
  );

  // An empty queue is bypassed, so a lookup reaches the spine register one
  // cycle after the west input register.
  assign lookup_queued = (lookup_count != 2'd0);
  assign lookup_room = !lookup_full;
  assign lookup_candidate = lookup_queued || lookup_valid;
  assign lookup_selected = lookup_queued ? lookup_head : lookup_request;
  assign lookup_push = lookup_valid && lookup_room && !(send_lookup && !lookup_queued);
  assign lookup_pop = send_lookup && lookup_queued;

  // COMMIT AND CLEANER QUEUES
  // A commit may pass lookups only once every lookup that was ahead of it
  // when it arrived has gone, to keep a lookup accepted with a commit ahead of it.
  assign commit_ahead = 3'(lookup_count) + 3'(lookup_pending) - 3'(send_lookup);

  lsc_stream_queue #(
    .WIDTH (80)
  ) u_commit_queue (
    .clk         (clk),
    .rst         (rst),
    .push        (commit_push),
    .push_data   (commit_data),
    .push_ahead  (commit_ahead),
    .lookup_sent (send_lookup),
    .pop         (send_commit),
    .head        (commit_head),
    .head_valid  (commit_valid),
    .head_escape (commit_escape),
    .room        (commit_room)
  );

  lsc_stream_queue #(
    .WIDTH   (80),
    .ORDERED (1'b0)
  ) u_clean_queue (
    .clk         (clk),
    .rst         (rst),
    .push        (clean_push),
    .push_data   (clean_data),
    .push_ahead  (3'd0),
    .lookup_sent (1'b0),
    .pop         (send_clean),
    .head        (clean_head),
    .head_valid  (clean_valid),
    .head_escape (clean_escape),
    .room        (clean_room)
  );

  assign clean_empty = !clean_valid;

  // ARBITRATION
  assign have_credit = (credits != '0);

  always_comb begin
    send_lookup = 1'b0;
    send_commit = 1'b0;
    send_clean = 1'b0;
    if (have_credit) begin
      if (commit_escape || clean_escape) begin
        if (commit_escape && (!clean_escape || !prefer_clean)) begin
          send_commit = 1'b1;
        end else begin
          send_clean = 1'b1;
        end
      end else if (lookup_candidate) begin
        send_lookup = 1'b1;
      end else if (commit_valid || clean_valid) begin
        if (commit_valid && (!clean_valid || !prefer_clean)) begin
          send_commit = 1'b1;
        end else begin
          send_clean = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_clean <= 1'b0;
    end else if (send_commit) begin
      prefer_clean <= 1'b1;
    end else if (send_clean) begin
      prefer_clean <= 1'b0;
    end
  end

  // SPINE REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= send_lookup || send_commit || send_clean;
    end
  end

  // The data register loads in every cycle, because the slice takes it only
  // with req_valid. It holds the request inverted, so that the inverted
  // output of the library's flops drives the pin without an inverter.
  logic [79:0] request_inverted;

  assign req_data = ~request_inverted;

  always_ff @(posedge clk) begin
    if (send_lookup) begin
      request_inverted <= ~{SOP_LOOKUP, lookup_selected[SLICE_ADDR_W +: HOST_TAG_W], 21'd0, lookup_selected[SLICE_ADDR_W-1:0]};
    end else if (send_commit) begin
      request_inverted <= ~commit_head;
    end else begin
      request_inverted <= ~clean_head;
    end
  end

  // REQUEST CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pulse <= 1'b0;
      credits <= '0;
      started <= 1'b0;
      ready <= 1'b0;
    end else begin
      credit_pulse <= req_credit;
      credits <= credits + CREDIT_W'(credit_pulse) - CREDIT_W'(send_lookup || send_commit || send_clean);
      started <= started || credit_pulse;
      ready <= ready || (credits == CREDIT_W'(QUEUE_DEPTH));
    end
  end

endmodule
