// Open and closing segment of one append stream, host or cleaner.
module lsc_append_stream
  import lsc_pkg::*;
  import lsc_segment_pkg::*;
#(
  parameter bit CLEANER = 1'b0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_enable,
  input  logic [12:0]        free_count,
  input  logic [12:0]        reserve,

  // ALLOCATION
  input  logic               req_valid,
  output logic               req_ready,
  input  logic [LEN_W-1:0]   req_len,
  input  logic [ADDR_W-1:0]  req_addr,
  output logic               rsp_valid,
  output logic               rsp_ok,          // host: low for NO_SPACE; cleaner: low while the closing register is taken
  output logic [SEG_W-1:0]   rsp_seg,
  output logic [OFF_W-1:0]   rsp_off,

  // FREE QUEUE
  output logic               free_want,
  input  logic               free_grant,
  input  logic [SEG_W-1:0]   free_seg,

  // FENCE COVER, cleaner only: every block allocated so far has been copied
  input  logic               fence_cover,

  // OUTCOMES OF ALLOCATED BLOCKS
  input  logic               done_valid,
  input  logic [SEG_W-1:0]   done_seg,
  input  logic               done_success,
  input  logic [LEN_W-1:0]   done_len,

  // DECREMENTS ROUTED HERE
  input  logic               dec_open,
  input  logic               dec_closing,
  input  logic [10:0]        dec_amount,
  output logic               open_valid,
  output logic [SEG_W-1:0]   open_seg,
  output logic               closing_valid,
  output logic [SEG_W-1:0]   closing_seg,

  // SEAL, host only; held until seal_done
  input  logic               seal_valid,
  input  logic [SEG_W-1:0]   seal_seg,
  output logic               seal_done,
  output logic               seal_found,      // answered here; low: ask the table
  output logic               seal_hit,        // found here and not yet sealed

  // SUMMARY STAGING
  output logic               sum_valid,
  input  logic               sum_ready,
  output summary_item_t      sum_item,
  input  logic               sum_written,     // a closed segment's summary is in DRAM

  // LIVE TABLE
  output logic               op_valid,
  input  logic               op_ready,
  output table_op_t          op,

  output logic               cover_wanted,    // cleaner: a closed segment waits for a fence
  output logic               idle
);

  localparam int PEND = 4;

  // REQUEST FIFO
  logic [1:0][LEN_W-1:0]   q_len;
  logic [1:0][ADDR_W-1:0]  q_addr;
  logic               q_head;
  logic               q_tail;
  logic [1:0]         q_count;
  logic               q_pop;
  logic [LEN_W-1:0]   head_len;
  logic [ADDR_W-1:0]  head_addr;

  assign req_ready = (q_count != 2'd2);
  assign head_len = q_len[q_head];
  assign head_addr = q_addr[q_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      q_head <= 1'b0;
      q_tail <= 1'b0;
      q_count <= '0;
    end
    else begin
      if (req_valid && req_ready) begin
        q_tail <= !q_tail;
      end
      if (q_pop) begin
        q_head <= !q_head;
      end
      q_count <= q_count + 2'(req_valid && req_ready) - 2'(q_pop);
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_request
    logic request_clk;

    lsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (req_valid && req_ready && (q_tail == 1'(i))),
      .test_enable (scan_enable),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      q_len[i] <= req_len;
      q_addr[i] <= req_addr;
    end
  end

  // SEGMENT REGISTERS
  logic               o_valid;
  logic [SEG_W-1:0]   o_seg;
  logic [10:0]        o_off;
  logic [8:0]         o_ent;
  logic [10:0]        o_count;
  logic               o_succ;
  logic [8:0]         o_out;
  logic               o_uncovered;     // cleaner: copies not yet covered by a fence
  logic               c_valid;
  logic [SEG_W-1:0]   c_seg;
  logic [8:0]         c_ent;
  logic [10:0]        c_count;
  logic               c_succ;
  logic [8:0]         c_out;
  logic               c_sealed;        // cleaner: covered by a fence
  logic               c_written;

  assign open_valid = o_valid;
  assign open_seg = o_seg;
  assign closing_valid = c_valid;
  assign closing_seg = c_seg;

  // SEGMENTS WAITING FOR THEIR SUMMARY WRITE
  logic [PEND-1:0][SEG_W-1:0]   p_seg;
  logic [PEND-1:0]    p_sealed;
  logic [PEND-1:0]    p_succ;
  logic [1:0]         p_head;
  logic [1:0]         p_tail;
  logic [2:0]         p_count;
  logic [2:0]         written_count;

  // COUNT CHANGES OF THIS CYCLE
  logic               done_open;
  logic               done_closing;
  logic [10:0]        done_units;
  logic [10:0]        o_count_d;
  logic [8:0]         o_out_d;
  logic               o_succ_d;
  logic [10:0]        c_count_d;
  logic [8:0]         c_out_d;
  logic               c_succ_d;

  assign done_open = done_valid && o_valid && (done_seg == o_seg);
  assign done_closing = done_valid && c_valid && (done_seg == c_seg);
  assign done_units = done_success ? 11'(done_len) + 11'd1 : 11'd0;
  assign o_count_d = o_count + (done_open ? done_units : 11'd0) - (dec_open ? dec_amount : 11'd0);
  assign o_out_d = o_out - 9'(done_open);
  assign o_succ_d = o_succ || (done_open && done_success);
  assign c_count_d = c_count + (done_closing ? done_units : 11'd0) - (dec_closing ? dec_amount : 11'd0);
  assign c_out_d = c_out - 9'(done_closing);
  assign c_succ_d = c_succ || (done_closing && done_success);

  // LIVE SLOTS OF THE LIST
  // The distance from the head must wrap in two bits, as the pointers do.
  // Taken in three bits, a slot behind a wrapped head reads as empty.
  logic [PEND-1:0]    p_live;
  logic [1:0]         p_distance [PEND];

  always_comb begin
    for (int i = 0; i < PEND; i++) begin
      p_distance[i] = 2'(i) - p_head;
      p_live[i] = (3'(p_distance[i]) < p_count);
    end
  end

  // SEAL
  // A segment that is already sealed is found here but answered BAD_REQUEST.
  logic               seal_open;
  logic               seal_closing_match;
  logic               seal_closing;
  logic               seal_pending_match;
  logic               seal_pending;
  logic [1:0]         seal_slot;
  logic               seal_close;

  always_comb begin
    seal_pending_match = 1'b0;
    seal_slot = '0;
    for (int i = 0; i < PEND; i++) begin
      if (p_live[i] && (p_seg[i] == seal_seg)) begin
        seal_pending_match = 1'b1;
        seal_slot = 2'(i);
      end
    end
  end

  assign seal_open = !CLEANER && seal_valid && o_valid && (seal_seg == o_seg);
  assign seal_closing_match = !CLEANER && seal_valid && c_valid && (seal_seg == c_seg);
  assign seal_closing = seal_closing_match && !c_sealed;
  assign seal_pending = !CLEANER && seal_valid && seal_pending_match && !p_sealed[seal_slot];
  assign seal_close = seal_open && !c_valid && sum_ready;
  assign seal_done = !CLEANER && seal_valid && (!seal_open || seal_close);
  assign seal_found = seal_open || seal_closing_match || (!CLEANER && seal_valid && seal_pending_match);
  assign seal_hit = seal_open || seal_closing || seal_pending;

  // ALLOCATION
  logic [8:0]   need;
  logic [10:0]  end_off;
  logic         fits;
  logic         space;
  logic         busy_rsp;
  logic         no_space;
  logic         grant;
  logic         open_new;
  logic         move;

  assign need = 9'(head_len) + 9'd1;
  assign end_off = o_off + 11'(need);
  assign fits = o_valid && (end_off <= 11'd1024) && (o_ent != 9'd256);
  assign space = CLEANER ? 1'b1 : (free_count > reserve);

  always_comb begin
    grant = 1'b0;
    no_space = 1'b0;
    busy_rsp = 1'b0;
    free_want = 1'b0;
    if ((q_count != 2'd0) && !seal_valid) begin
      if (fits) begin
        grant = sum_ready;
      end
      else if (!space) begin
        no_space = 1'b1;
      end
      else if (o_valid && c_valid) begin
        busy_rsp = CLEANER;
      end
      else begin
        free_want = !o_valid || sum_ready;
      end
    end
  end

  assign open_new = free_want && free_grant;
  assign move = (open_new && o_valid) || seal_close;
  assign q_pop = grant || no_space || busy_rsp;

  // RETIRE AND SUMMARY-WRITTEN EVENTS
  logic         c_sealed_now;
  logic         seal_cond;
  logic         retire_cond;
  logic         retire;
  logic         head_sealed;
  logic         head_cond;
  logic         event_ready;
  logic         event_op;
  logic         event_pop;
  logic         event_closing;
  logic         pend_push;

  // A cleaner segment whose last copies were abandoned waits in the list until a later
  // fence covers them, so that no late copy can land in it once it is freed.
  logic         need_list;

  assign c_sealed_now = c_sealed || seal_closing || (CLEANER && fence_cover);
  assign seal_cond = CLEANER ? c_sealed_now : (c_sealed_now || !c_succ_d);
  assign need_list = !c_written || (CLEANER && !seal_cond);
  assign retire_cond = c_valid && (c_out == 9'd0) && (!need_list || (p_count != 3'(PEND)));
  assign retire = retire_cond && op_ready;
  assign pend_push = retire && need_list;

  assign head_sealed = p_sealed[p_head] || (seal_pending && (seal_slot == p_head)) || (CLEANER && fence_cover);
  assign head_cond = CLEANER ? head_sealed : (head_sealed || !p_succ[p_head]);
  assign event_ready = (written_count != 3'd0) && (p_count != 3'd0);
  assign event_op = event_ready && head_cond && !retire_cond;
  assign event_pop = (event_op && op_ready) || (!CLEANER && event_ready && !head_cond);
  assign event_closing = (written_count != 3'd0) && (p_count == 3'd0) && c_valid && !c_written && !retire;

  always_comb begin
    op = '0;
    if (retire_cond) begin
      op = table_op(OP_ADD, c_seg);
      op.amount = c_count_d;
      op.state = (c_written && seal_cond) ? SEG_SEALED : SEG_OPEN;
      op.entries = 10'(c_ent);
      op.cleaner = CLEANER;
    end
    else begin
      op = table_op(OP_SEALED, p_seg[p_head]);
    end
  end

  assign op_valid = retire_cond || event_op;

  // SUMMARY ITEMS
  always_comb begin
    sum_item = '0;
    sum_item.seg = o_seg;
    sum_item.index = o_ent[7:0];
    sum_item.data = {4'd0, head_len, o_off[9:0], head_addr};
    sum_item.close = move;
  end

  assign sum_valid = grant || move;

  // REGISTER UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      o_valid <= 1'b0;
      c_valid <= 1'b0;
      p_head <= '0;
      p_tail <= '0;
      p_count <= '0;
      written_count <= '0;
      rsp_valid <= 1'b0;
    end
    else begin
      rsp_valid <= q_pop;

      o_count <= o_count_d;
      o_out <= o_out_d;
      o_succ <= o_succ_d;
      c_count <= c_count_d;
      c_out <= c_out_d;
      c_succ <= c_succ_d;
      if (seal_closing || (CLEANER && fence_cover)) begin
        c_sealed <= 1'b1;
      end
      if (CLEANER && fence_cover) begin
        o_uncovered <= 1'b0;
      end

      if (grant) begin
        o_uncovered <= CLEANER;
        o_off <= end_off;
        o_ent <= o_ent + 9'd1;
        o_out <= o_out_d + 9'd1;
      end

      if (move) begin
        c_valid <= 1'b1;
        c_count <= o_count_d;
        c_succ <= o_succ_d;
        c_out <= o_out_d;
        c_sealed <= CLEANER ? (!o_uncovered || fence_cover) : seal_close;
        c_written <= 1'b0;
        o_valid <= 1'b0;
      end

      if (open_new) begin
        o_valid <= 1'b1;
        o_off <= '0;
        o_ent <= '0;
        o_count <= '0;
        o_succ <= 1'b0;
        o_out <= '0;
        o_uncovered <= 1'b0;
      end

      if (retire) begin
        c_valid <= 1'b0;
      end

      if (event_closing) begin
        c_written <= 1'b1;
      end

      if (seal_pending) begin
        p_sealed[seal_slot] <= 1'b1;
      end
      if (CLEANER && fence_cover) begin
        p_sealed <= '1;
      end

      if (pend_push) begin
        p_sealed[p_tail] <= c_sealed_now;
        p_succ[p_tail] <= c_succ_d;
        p_tail <= p_tail + 2'd1;
      end
      if (event_pop) begin
        p_head <= p_head + 2'd1;
      end
      p_count <= p_count + 3'(pend_push) - 3'(event_pop);
      // A written cleaner segment that still waits for its fence brings its write with it.
      written_count <= written_count + 3'(sum_written) + 3'(pend_push && c_written) - 3'(event_pop || event_closing);
    end
  end

  // SEGMENT NUMBERS AND THE CLOSING ENTRY COUNT
  // These load only outside reset, as the registers above do.
  logic open_clk;
  logic closing_clk;

  lsc_clock_gate u_open_gate (
    .clk         (clk),
    .enable      (!rst && open_new),
    .test_enable (scan_enable),
    .gated_clk   (open_clk)
  );

  lsc_clock_gate u_closing_gate (
    .clk         (clk),
    .enable      (!rst && move),
    .test_enable (scan_enable),
    .gated_clk   (closing_clk)
  );

  always_ff @(posedge open_clk) begin
    o_seg <= free_seg;
  end

  always_ff @(posedge closing_clk) begin
    c_seg <= o_seg;
    c_ent <= o_ent;
  end

  for (genvar i = 0; i < PEND; i++) begin : g_pending
    logic pending_clk;

    lsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst && pend_push && (p_tail == 2'(i))),
      .test_enable (scan_enable),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      p_seg[i] <= c_seg;
    end
  end

  // RESPONSE
  logic response_clk;

  lsc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (q_pop),
    .test_enable (scan_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_ok <= grant;
    rsp_seg <= o_seg;
    rsp_off <= o_off[9:0];
  end

  // FENCE WANTED
  assign cover_wanted = CLEANER && (((p_live & ~p_sealed) != '0) || (c_valid && !c_sealed && (c_out == 9'd0)));

  // Cleaner segments that wait only for a fence do not hold idle low.
  logic list_idle;

  assign list_idle = CLEANER ? (p_count == written_count) : ((p_count == 3'd0) && (written_count == 3'd0));
  assign idle = (q_count == 2'd0) && !(o_valid && (o_out != 9'd0)) && !c_valid && list_idle;

endmodule
