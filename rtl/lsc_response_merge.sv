// Slice responses: landing buffers and the merge of each stream toward its consumer.
module lsc_response_merge
  import lsc_pkg::*;
#(
  parameter int LANDING_DEPTH = 5
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_enable,

  // SLICE PORTS
  input  logic [3:0]            rsp_valid,
  input  logic [3:0][95:0]      rsp_data,
  output logic [3:0]            rsp_credit,
  input  logic [3:0]            slice_started,

  // LOOKUP ANSWERS, taken in the cycle they are offered
  output logic                  lookup_valid,
  output logic [3:0]            lookup_status,
  output logic                  lookup_destaged,
  output logic [LOC_W-1:0]      lookup_location,
  output logic [HOST_TAG_W-1:0] lookup_tag,

  // COMMIT ANSWERS
  output logic                  commit_valid,
  output logic [COMMIT_ID_W-1:0] commit_id,
  output logic [3:0]            commit_status,
  output logic [LOC_W-1:0]      commit_location,
  output logic [LOC_W-1:0]      commit_old_location,
  input  logic                  commit_take,

  // CLEANER ANSWERS
  output logic                  clean_rsp_valid,
  output logic [95:0]           clean_rsp_data,

  // STATUS
  output logic                  parity_event,
  output logic                  empty
);

  localparam int ENTRY_W = 11 + 2 * LOC_W;

  logic [3:0]              head_valid;
  logic [3:0][ENTRY_W-1:0] head;
  logic [3:0]              pop;
  logic [3:0]              buffer_empty;
  logic [3:0]              is_lookup;
  logic [3:0]              is_commit;
  logic [3:0]              is_clean;
  logic [3:0]              parity_seen;
  logic [1:0]              lookup_index;
  logic [1:0]              commit_index;
  logic [1:0]              clean_index;
  logic                    clean_any;
  logic [ENTRY_W-1:0]      lookup_entry;
  logic [ENTRY_W-1:0]      commit_entry;
  logic [ENTRY_W-1:0]      clean_entry;
  logic [ENTRY_W-1:0]      clean_out;

  // LANDING BUFFERS
  for (genvar k = 0; k < 4; k++) begin : g_landing
    lsc_landing_buffer #(
      .DEPTH (LANDING_DEPTH)
    ) u_landing (
      .clk         (clk),
      .rst         (rst),
      .scan_enable (scan_enable),
      .started     (slice_started[k]),
      .rsp_valid   (rsp_valid[k]),
      .rsp_data    (rsp_data[k]),
      .rsp_credit  (rsp_credit[k]),
      .head_valid  (head_valid[k]),
      .head        (head[k]),
      .pop         (pop[k]),
      .empty       (buffer_empty[k])
    );

    assign is_lookup[k] = head_valid[k] && (head[k][ENTRY_W-1 -: 2] == STREAM_LOOKUP);
    assign is_commit[k] = head_valid[k] && (head[k][ENTRY_W-1 -: 2] == STREAM_COMMIT);
    assign is_clean[k] = head_valid[k] && (head[k][ENTRY_W-1 -: 2] == STREAM_CLEANER);
    assign parity_seen[k] = rsp_valid[k] && (rsp_data[k][77:74] == ST_PARITY);
    assign pop[k] = (lookup_valid && (lookup_index == 2'(k)))
                 || (commit_valid && commit_take && (commit_index == 2'(k)))
                 || (clean_any && (clean_index == 2'(k)));
  end

  assign empty = &buffer_empty;

  // LOOKUP STREAM
  lsc_round_robin #(
    .COUNT (4)
  ) u_lookup_choice (
    .clk     (clk),
    .rst     (rst),
    .request (is_lookup),
    .taken   (1'b1),
    .any     (lookup_valid),
    .index   (lookup_index)
  );

  assign lookup_entry = head[lookup_index];
  assign lookup_tag = {lookup_entry[10:0], lookup_entry[64:60]};
  assign lookup_status = lookup_entry[68:65];
  assign lookup_destaged = lookup_entry[11];
  assign lookup_location = lookup_entry[59:30];

  // COMMIT STREAM
  lsc_round_robin #(
    .COUNT (4)
  ) u_commit_choice (
    .clk     (clk),
    .rst     (rst),
    .request (is_commit),
    .taken   (commit_take),
    .any     (commit_valid),
    .index   (commit_index)
  );

  assign commit_entry = head[commit_index];
  assign commit_id = commit_entry[64:60];
  assign commit_status = commit_entry[68:65];
  assign commit_location = commit_entry[59:30];
  assign commit_old_location = commit_entry[29:0];

  // CLEANER STREAM
  lsc_round_robin #(
    .COUNT (4)
  ) u_clean_choice (
    .clk     (clk),
    .rst     (rst),
    .request (is_clean),
    .taken   (1'b1),
    .any     (clean_any),
    .index   (clean_index)
  );

  assign clean_entry = head[clean_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      clean_rsp_valid <= 1'b0;
      parity_event <= 1'b0;
    end else begin
      clean_rsp_valid <= clean_any;
      parity_event <= |parity_seen;
    end
  end

  logic clean_clk;

  lsc_clock_gate u_clean_gate (
    .clk         (clk),
    .enable      (rst || clean_any),
    .test_enable (scan_enable),
    .gated_clk   (clean_clk)
  );

  always_ff @(posedge clean_clk) begin
    if (rst) begin
      clean_out <= '0;
    end else begin
      clean_out <= clean_entry;
    end
  end

  // A cleaner answer has a 5-bit ID and no destaged flag.
  assign clean_rsp_data = {clean_out[70:69], 11'd0, clean_out[64:60], clean_out[68:65], 14'd0, clean_out[59:0]};

endmodule
