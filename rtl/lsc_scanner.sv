// Free-segment queue, cleaning candidates and the table sweep.
module lsc_scanner
  import lsc_pkg::*;
  import lsc_segment_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_enable,
  input  logic              init_done,

  input  logic [12:0]       cfg_segment_limit,
  input  logic [10:0]       cfg_live_threshold,
  input  logic [13:0]       age_now,

  // LIVE-TABLE REQUESTS
  output logic              claim_valid,
  input  logic              claim_ready,
  output table_op_t         claim_op,
  output logic              scan_valid,
  input  logic              scan_ready,
  output table_op_t         scan_op,
  input  table_result_t     result,

  // FREE QUEUE
  output logic              free_valid,
  output logic [SEG_W-1:0]  free_seg,
  input  logic              free_pop,
  output logic [12:0]       free_count,

  // CANDIDATES
  output logic              cand_valid,
  output logic [SEG_W-1:0]  cand_seg,
  input  logic              cand_pop
);

  // LIMITS
  logic [12:0]  limit;
  logic [12:0]  limit_q;
  logic [10:0]  threshold;
  logic         init_seen;

  always_ff @(posedge clk) begin
    if (cfg_segment_limit < 13'd8) begin
      limit <= 13'd8;
    end
    else if (cfg_segment_limit > 13'd4096) begin
      limit <= 13'd4096;
    end
    else begin
      limit <= cfg_segment_limit;
    end
    threshold <= (cfg_live_threshold > 11'd768) ? 11'd768 : cfg_live_threshold;
  end

  // REGISTERED RESULT
  table_result_t  res;
  logic [10:0]    res_live;
  logic [1:0]     res_state;
  logic [13:0]    res_age;

  always_ff @(posedge clk) begin
    if (rst) begin
      res.valid <= 1'b0;
    end
    else begin
      res.valid <= result.valid;
    end
    res.kind <= result.kind;
    res.seg <= result.seg;
    res.entry <= result.entry;
    res.ok <= result.ok;
  end

  assign res_live = res.entry[LT_LIVE_LSB +: 11];
  assign res_state = res.entry[LT_STATE_LSB +: 2];
  assign res_age = res.entry[LT_AGE_LSB +: 14];

  // FREE QUEUE
  logic [3:0][SEG_W-1:0]  fq_seg;
  logic [1:0]        fq_head;
  logic [1:0]        fq_tail;
  logic [2:0]        fq_count;
  logic [2:0]        claims_out;
  logic [SEG_W-1:0]  claim_ptr;
  logic              claim_back;
  logic              claim_issue;
  logic              fq_push;
  logic              freed;

  assign claim_back = res.valid && (res.kind == OP_CLAIM);
  assign fq_push = claim_back && res.ok;
  assign freed = res.valid && (res.kind == OP_SCAN) && res.ok && ({1'b0, res.seg} < limit);
  assign claim_valid = init_seen && ((fq_count + claims_out) < 3'd4) && (free_count > 13'(fq_count + claims_out));
  assign claim_op = table_op(OP_CLAIM, claim_ptr);
  assign claim_issue = claim_valid && claim_ready;
  assign free_valid = (fq_count != 3'd0);
  assign free_seg = fq_seg[fq_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      fq_head <= '0;
      fq_tail <= '0;
      fq_count <= '0;
      claims_out <= '0;
      claim_ptr <= '0;
      free_count <= '0;
      init_seen <= 1'b0;
      limit_q <= 13'd8;
    end
    else begin
      if (fq_push) begin
        fq_tail <= fq_tail + 2'd1;
      end
      if (free_pop) begin
        fq_head <= fq_head + 2'd1;
      end
      fq_count <= fq_count + 3'(fq_push) - 3'(free_pop);
      claims_out <= claims_out + 3'(claim_issue) - 3'(claim_back);

      if (claim_issue) begin
        claim_ptr <= ({1'b0, claim_ptr} + 13'd1 >= limit) ? '0 : claim_ptr + 12'd1;
      end
      else if ({1'b0, claim_ptr} >= limit) begin
        claim_ptr <= '0;
      end

      // A change of the limit moves the count by the difference, which is exact while
      // the segments between the old and the new limit are all FREE.
      if (init_done && !init_seen) begin
        init_seen <= 1'b1;
        limit_q <= limit;
        free_count <= limit;
      end
      else if (init_seen) begin
        limit_q <= limit;
        if (limit != limit_q) begin
          free_count <= ((free_count + limit) < limit_q) ? '0 : free_count + limit - limit_q;
        end
        else begin
          free_count <= free_count + 13'(freed) - 13'(free_pop);
        end
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_free
    logic free_clk;

    lsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (fq_push && (fq_tail == 2'(i))),
      .test_enable (scan_enable),
      .gated_clk   (free_clk)
    );

    always_ff @(posedge free_clk) begin
      fq_seg[i] <= res.seg;
    end
  end

  // SWEEP
  // Only segments below the limit are visited, so a round is SEGMENT_LIMIT table cycles.
  logic [SEG_W-1:0] scan_ptr;

  assign scan_valid = init_seen;
  assign scan_op = table_op(OP_SCAN, scan_ptr);

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_ptr <= '0;
    end
    else if (scan_valid && scan_ready) begin
      scan_ptr <= ({1'b0, scan_ptr} + 13'd1 >= limit) ? '0 : scan_ptr + 12'd1;
    end
    else if ({1'b0, scan_ptr} >= limit) begin
      scan_ptr <= '0;
    end
  end

  // CANDIDATE QUEUE
  // Keys are {live count, age relative to now}, so a smaller key is emptier, then older.
  localparam int CANDS = 8;

  logic [CANDS-1:0]  c_valid;
  logic [CANDS-1:0][SEG_W-1:0]  c_seg;
  logic [CANDS-1:0][10:0]       c_live;
  logic [CANDS-1:0][13:0]       c_age;
  logic [CANDS-1:0]  k_valid;
  logic [24:0]       k_key [CANDS];
  logic [2:0]        best_q;
  logic              best_valid_q;
  logic [2:0]        worst_q;
  logic [1:0]        pop_block;
  logic [CANDS-1:0]  written_1;
  logic [CANDS-1:0]  written_2;

  logic              res_good;
  logic [24:0]       res_key;
  logic              hit;
  logic [2:0]        hit_slot;
  logic              has_empty;
  logic [2:0]        empty_slot;
  logic              insert;
  logic [2:0]        insert_slot;
  logic              pop;

  assign res_good = (res_state == SEG_SEALED) && (res_live < threshold);
  assign res_key = {res_live, 14'(res_age - age_now)};
  assign pop = cand_pop && cand_valid;

  always_comb begin
    hit = 1'b0;
    hit_slot = '0;
    has_empty = 1'b0;
    empty_slot = '0;
    for (int i = CANDS - 1; i >= 0; i--) begin
      if (c_valid[i] && (c_seg[i] == res.seg)) begin
        hit = 1'b1;
        hit_slot = 3'(i);
      end
      if (!c_valid[i] && !written_1[i]) begin
        has_empty = 1'b1;
        empty_slot = 3'(i);
      end
    end
  end

  // A slot written in the last two cycles is not yet reflected in worst_q, so it is spared.
  always_comb begin
    insert = 1'b0;
    insert_slot = empty_slot;
    if (res.valid && res_good && !hit) begin
      if (has_empty) begin
        insert = 1'b1;
      end
      else if (!written_1[worst_q] && !written_2[worst_q] && (res_key < k_key[worst_q])) begin
        insert = 1'b1;
        insert_slot = worst_q;
      end
    end
    if (pop && (insert_slot == best_q)) begin
      insert = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= '0;
      written_1 <= '0;
      written_2 <= '0;
      pop_block <= '0;
    end
    else begin
      written_2 <= written_1;
      written_1 <= '0;
      if (res.valid && hit) begin
        c_valid[hit_slot] <= res_good;
        written_1[hit_slot] <= 1'b1;
      end
      if (insert) begin
        c_valid[insert_slot] <= 1'b1;
        written_1[insert_slot] <= 1'b1;
      end
      if (pop) begin
        c_valid[best_q] <= 1'b0;
        pop_block <= 2'd3;
      end
      else if (pop_block != 2'd0) begin
        pop_block <= pop_block - 2'd1;
      end
    end
  end

  // A hit and an insert both load the result's count and age.
  for (genvar i = 0; i < CANDS; i++) begin : g_candidate
    logic key_clk;
    logic segment_clk;

    lsc_clock_gate u_key_gate (
      .clk         (clk),
      .enable      ((res.valid && hit && (hit_slot == 3'(i))) || (insert && (insert_slot == 3'(i)))),
      .test_enable (scan_enable),
      .gated_clk   (key_clk)
    );

    lsc_clock_gate u_segment_gate (
      .clk         (clk),
      .enable      (insert && (insert_slot == 3'(i))),
      .test_enable (scan_enable),
      .gated_clk   (segment_clk)
    );

    always_ff @(posedge key_clk) begin
      c_live[i] <= res_live;
      c_age[i] <= res_age;
    end

    always_ff @(posedge segment_clk) begin
      c_seg[i] <= res.seg;
    end
  end

  // KEYS
  always_ff @(posedge clk) begin
    if (rst) begin
      k_valid <= '0;
    end
    else begin
      k_valid <= c_valid;
    end
    for (int i = 0; i < CANDS; i++) begin
      k_key[i] <= {c_live[i], 14'(c_age[i] - age_now)};
    end
  end

  // BEST AND WORST, a three-level tree each
  logic [2:0]   b1_idx [4];
  logic [3:0]   b1_v;
  logic [24:0]  b1_key [4];
  logic [2:0]   b2_idx [2];
  logic [1:0]   b2_v;
  logic [24:0]  b2_key [2];
  logic [2:0]   w1_idx [4];
  logic [3:0]   w1_e;
  logic [24:0]  w1_key [4];
  logic [2:0]   w2_idx [2];
  logic [1:0]   w2_e;
  logic [24:0]  w2_key [2];
  logic [2:0]   best_next;
  logic         best_valid_next;
  logic [2:0]   worst_next;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (k_valid[2*j] && (!k_valid[2*j+1] || (k_key[2*j] <= k_key[2*j+1]))) begin
        b1_idx[j] = 3'(2*j);
        b1_key[j] = k_key[2*j];
      end
      else begin
        b1_idx[j] = 3'(2*j+1);
        b1_key[j] = k_key[2*j+1];
      end
      b1_v[j] = k_valid[2*j] || k_valid[2*j+1];

      // the worst slot prefers an empty one
      if (!k_valid[2*j] || (k_valid[2*j+1] && (k_key[2*j] > k_key[2*j+1]))) begin
        w1_idx[j] = 3'(2*j);
        w1_key[j] = k_key[2*j];
      end
      else begin
        w1_idx[j] = 3'(2*j+1);
        w1_key[j] = k_key[2*j+1];
      end
      w1_e[j] = !k_valid[2*j] || !k_valid[2*j+1];
    end

    for (int j = 0; j < 2; j++) begin
      if (b1_v[2*j] && (!b1_v[2*j+1] || (b1_key[2*j] <= b1_key[2*j+1]))) begin
        b2_idx[j] = b1_idx[2*j];
        b2_key[j] = b1_key[2*j];
      end
      else begin
        b2_idx[j] = b1_idx[2*j+1];
        b2_key[j] = b1_key[2*j+1];
      end
      b2_v[j] = b1_v[2*j] || b1_v[2*j+1];

      if (w1_e[2*j] || (!w1_e[2*j+1] && (w1_key[2*j] > w1_key[2*j+1]))) begin
        w2_idx[j] = w1_idx[2*j];
        w2_key[j] = w1_key[2*j];
      end
      else begin
        w2_idx[j] = w1_idx[2*j+1];
        w2_key[j] = w1_key[2*j+1];
      end
      w2_e[j] = w1_e[2*j] || w1_e[2*j+1];
    end

    if (b2_v[0] && (!b2_v[1] || (b2_key[0] <= b2_key[1]))) begin
      best_next = b2_idx[0];
    end
    else begin
      best_next = b2_idx[1];
    end
    best_valid_next = b2_v[0] || b2_v[1];

    if (w2_e[0] || (!w2_e[1] && (w2_key[0] > w2_key[1]))) begin
      worst_next = w2_idx[0];
    end
    else begin
      worst_next = w2_idx[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid_q <= 1'b0;
      best_q <= '0;
      worst_q <= '0;
    end
    else begin
      best_valid_q <= best_valid_next;
      best_q <= best_next;
      worst_q <= worst_next;
    end
  end

  assign cand_valid = best_valid_q && (pop_block == 2'd0) && c_valid[best_q];
  assign cand_seg = c_seg[best_q];

endmodule
