// Segment cleaner: victims, CHECKs, copies, fences and RELOCATEs.
module lsc_cleaner
  import lsc_pkg::*;
  import lsc_segment_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_enable,
  input  logic                          run,              // initialised and enabled

  input  logic [12:0]                   free_count,
  input  logic [12:0]                   cfg_clean_threshold,
  input  logic [12:0]                   cfg_reserve,
  input  logic [39:0]                   cfg_data_base,
  input  logic [39:0]                   cfg_completion_addr,
  input  logic [23:0]                   cfg_fence_timeout,

  // CANDIDATES
  input  logic                          cand_valid,
  input  logic [SEG_W-1:0]              cand_seg,
  output logic                          cand_pop,

  // LIVE TABLE
  output logic                          op_valid,
  input  logic                          op_ready,
  output table_op_t                     op,
  input  table_result_t                 result,
  output logic [NUM_VICTIMS-1:0]        victim_valid,
  output logic [NUM_VICTIMS*SEG_W-1:0]  victim_seg,

  // SLICES
  output logic                          clean_req_valid,
  input  logic                          clean_req_ready,
  output logic [1:0]                    clean_req_slice,
  output logic [79:0]                   clean_req_data,
  input  logic                          clean_rsp_valid,
  input  logic [95:0]                   clean_rsp_data,

  // AXI4 MASTER
  output logic                          zero_valid,
  input  logic                          zero_ready,
  input  logic                          zero_done,
  input  logic                          zero_error,
  output logic                          read_valid,
  input  logic                          read_ready,
  output logic                          read_kind,
  output logic [1:0]                    read_slot,
  output logic [SEG_W-1:0]              read_seg,
  output logic [6:0]                    read_row,
  output logic [4:0]                    read_beats,
  input  logic                          r_valid,
  input  logic                          r_kind,
  input  logic [1:0]                    r_slot,
  input  logic [127:0]                  r_data,
  input  logic                          r_error,
  output logic                          r_space_next,

  // APPEND ENGINE
  output logic                          alloc_valid,
  input  logic                          alloc_ready,
  output logic [LEN_W-1:0]              alloc_len,
  output logic [ADDR_W-1:0]             alloc_addr,
  input  logic                          alloc_rsp_valid,
  input  logic                          alloc_rsp_ok,
  input  logic [SEG_W-1:0]              alloc_rsp_seg,
  input  logic [OFF_W-1:0]              alloc_rsp_off,
  output logic                          fence_done,       // every copy so far has completed
  input  logic                          cover_wanted,     // a cleaner segment waits for a fence
  output logic                          reloc_valid,
  output logic [SEG_W-1:0]              reloc_seg,
  output logic                          reloc_success,
  output logic [LEN_W-1:0]              reloc_len,

  // VICTIM DECREMENTS
  input  logic                          host_dec_quiet,   // no host decrement on its way to the queue
  output logic                          dec_valid,
  input  logic                          dec_ready,
  output logic [SEG_W-1:0]              dec_seg,
  output logic [10:0]                   dec_amount,
  output logic                          dec_finish,

  // COPY DESCRIPTORS
  output logic                          copy_valid,
  input  logic                          copy_ready,
  output logic [95:0]                   copy_desc,

  output logic                          active,
  output logic                          idle,
  output logic                          ev_fence_timeout
);

  localparam int SLOTS = NUM_VICTIMS;
  localparam int TAGS = 8;
  localparam int SBD = 4;          // summary beats buffered
  localparam int CREDITS = 16;     // entries between a summary read and the CHECK answer
  localparam int BATCH = 16;
  localparam int DECQ = 4;

  localparam logic [2:0] SLOT_FREE = 3'd0;
  localparam logic [2:0] SLOT_TAKE = 3'd1;
  localparam logic [2:0] SLOT_SETV = 3'd2;
  localparam logic [2:0] SLOT_RUN  = 3'd3;
  localparam logic [2:0] SLOT_END  = 3'd4;

  // CONFIGURATION
  logic [12:0] reserve;
  logic [12:0] victim_limit;
  logic        cleaning;

  always_ff @(posedge clk) begin
    reserve <= (cfg_reserve < 13'd2) ? 13'd2 : cfg_reserve;
    victim_limit <= (free_count < reserve) ? free_count : reserve;
    cleaning <= run && (free_count < cfg_clean_threshold);
  end

  // SLOTS
  logic [2:0]        s_state [SLOTS];
  logic [SLOTS-1:0][SEG_W-1:0]  s_seg;
  logic [8:0]        s_total [SLOTS];
  logic [7:0]        s_rows_req [SLOTS];
  logic [8:0]        s_fetched [SLOTS];
  logic [8:0]        s_resolved [SLOTS];
  logic [SLOTS-1:0]  s_failed;
  logic [2:0]        s_setv_sent [SLOTS];
  logic [2:0]        s_setv_ack [SLOTS];
  logic [4:0]        s_beats_out [SLOTS];
  logic [4:0]        s_batch [SLOTS];

  // TAGS
  logic [TAGS-1:0]   t_busy;
  logic [TAGS-1:0]   t_live;
  logic [TAGS-1:0]   t_drop;
  logic [TAGS-1:0][1:0]        t_slot;
  logic [TAGS-1:0][ADDR_W-1:0] t_addr;
  logic [TAGS-1:0][OFF_W-1:0]  t_off;
  logic [TAGS-1:0][LEN_W-1:0]  t_len;

  // SUMMARY BEAT BUFFER
  logic [SBD-1:0][127:0]      sb_data;
  logic [SBD-1:0][1:0]        sb_slot;
  logic [1:0]        sb_head;
  logic [1:0]        sb_tail;
  logic [2:0]        sb_count;
  logic              sb_second;      // lower entry of the head beat already taken

  // BATCH
  logic [BATCH-1:0][1:0]        b_slice;
  logic [BATCH-1:0][39:0]       b_saddr;
  logic [BATCH-1:0]              b_sel;
  logic [BATCH-1:0][OFF_W-1:0]  b_new_off;
  logic [BATCH-1:0][OFF_W-1:0]  b_old_off;
  logic [BATCH-1:0][1:0]        b_slot;
  logic [4:0]        b_count;
  logic [4:0]        b_sent;
  logic [4:0]        b_answered;
  logic [1:0][SEG_W-1:0]  b_seg;
  logic [1:0]        b_segs;

  // BATCH PHASES
  typedef enum logic [2:0] {
    PH_COLLECT,
    PH_ZERO,
    PH_ZERO_WAIT,
    PH_FENCE,
    PH_POLL,
    PH_RELOCATE,
    PH_ABANDON,
    PH_RECLAIM
  } phase_t;

  phase_t            phase;
  logic [5:0]        seq;
  logic [5:0]        next_seq;       // next fence number, steps past held ones
  logic [63:1]       held;           // numbers of timed-out fences not yet read back
  logic [23:0]       timer;
  logic              poll_out;
  logic              end_wanted;     // the cleaner segment must change before the next copy
  logic [2:0]        relocs_out;

  // DECREMENT FIFO
  logic [DECQ-1:0][SEG_W-1:0]  dq_seg;
  logic [DECQ-1:0][10:0]       dq_amount;
  logic [DECQ-1:0]              dq_finish;
  logic [1:0]        dq_head;
  logic [1:0]        dq_tail;
  logic [2:0]        dq_count;

  // ---------------------------------------------------------------------------
  // RESPONSE DECODE
  logic [3:0]        rsp_status;
  logic [1:0]        rsp_slot;
  logic [2:0]        rsp_tag;
  logic              rsp_check;
  logic              rsp_live;
  logic              rsp_setv;
  logic              rsp_reloc;
  logic              rsp_reloc_ok;

  logic              rsp_valid;
  logic [95:0]       rsp_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end
    else begin
      rsp_valid <= clean_rsp_valid;
    end
    rsp_data <= clean_rsp_data;
  end

  assign rsp_status = rsp_data[77:74];
  assign rsp_slot = rsp_data[82:81];
  assign rsp_tag = rsp_data[80:78];

  // A status outside the four expected ones counts as a failed RELOCATE while any is
  // outstanding, else as a DEAD CHECK, so that no tag or count is left waiting.
  always_comb begin
    rsp_check = 1'b0;
    rsp_live = 1'b0;
    rsp_setv = 1'b0;
    rsp_reloc = 1'b0;
    rsp_reloc_ok = 1'b0;
    if (rsp_valid) begin
      if (rsp_status == ST_LIVE || rsp_status == ST_DEAD) begin
        rsp_check = 1'b1;
        rsp_live = (rsp_status == ST_LIVE);
      end
      else if ((rsp_status == ST_OK || rsp_status == ST_STALE) && (s_state[rsp_slot] == SLOT_SETV)) begin
        rsp_setv = 1'b1;
      end
      else if (rsp_status == ST_OK || rsp_status == ST_STALE || relocs_out != 3'd0) begin
        rsp_reloc = 1'b1;
        rsp_reloc_ok = (rsp_status == ST_OK);
      end
      else begin
        rsp_check = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // VICTIM SELECTION
  logic [2:0]        active_count;
  logic              has_free_slot;
  logic [1:0]        free_slot;
  logic              taking;
  logic [1:0]        take_slot;
  logic              take_now;
  logic              take_back;
  logic              op_busy;
  logic              return_now;
  logic [1:0]        return_slot;
  logic [SLOTS-1:0]  drained;

  always_comb begin
    active_count = '0;
    has_free_slot = 1'b0;
    free_slot = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (s_state[k] != SLOT_FREE) begin
        active_count = active_count + 3'd1;
      end
      else begin
        has_free_slot = 1'b1;
        free_slot = 2'(k);
      end
    end
  end

  assign take_now = cleaning && cand_valid && has_free_slot && !taking && !op_busy
                 && (13'(active_count) + 13'd1 <= victim_limit) && (phase == PH_COLLECT);
  assign cand_pop = take_now;
  assign take_back = result.valid && (result.kind == OP_TAKE) && taking;

  // Summary beats held, counted from the head in two bits as the pointers wrap.
  logic [SBD-1:0]    sb_live;
  logic [1:0]        sb_distance [SBD];

  always_comb begin
    for (int i = 0; i < SBD; i++) begin
      sb_distance[i] = 2'(i) - sb_head;
      sb_live[i] = (3'(sb_distance[i]) < sb_count);
    end
  end

  // A failed victim goes back to SEALED once nothing of it is in flight.
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      drained[k] = s_failed[k] && ((s_state[k] == SLOT_RUN) || (s_state[k] == SLOT_SETV))
                && (s_beats_out[k] == 5'd0) && (s_batch[k] == 5'd0) && (s_setv_ack[k] == s_setv_sent[k])
                && !(read_gap || (read_valid && (read_kind == READ_SUMMARY) && (read_slot == 2'(k))));
      for (int i = 0; i < SBD; i++) begin
        if (sb_live[i] && (sb_slot[i] == 2'(k))) begin
          drained[k] = 1'b0;
        end
      end
      for (int t = 0; t < TAGS; t++) begin
        if (t_busy[t] && (t_slot[t] == 2'(k))) begin
          drained[k] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    return_now = 1'b0;
    return_slot = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (drained[k]) begin
        return_now = !op_busy && !take_now;
        return_slot = 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      op_busy <= 1'b0;
      taking <= 1'b0;
    end
    else begin
      if (op_valid && op_ready) begin
        op_valid <= 1'b0;
      end
      if (take_now || return_now) begin
        op_valid <= 1'b1;
      end
      if (take_now) begin
        op_busy <= 1'b1;
        taking <= 1'b1;
      end
      else if (return_now) begin
        op_busy <= 1'b1;
      end
      else if (take_back || (result.valid && (result.kind == OP_RETURN))) begin
        op_busy <= 1'b0;
        taking <= 1'b0;
      end
    end
  end

  logic op_clk;

  lsc_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (take_now || return_now),
    .test_enable (scan_enable),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    if (take_now) begin
      op <= table_op(OP_TAKE, cand_seg);
    end
    else begin
      op <= table_op(OP_RETURN, s_seg[return_slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (take_now) begin
      take_slot <= free_slot;
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_victim
    assign victim_valid[k] = (s_state[k] != SLOT_FREE);
    assign victim_seg[k*SEG_W +: SEG_W] = s_seg[k];
  end

  assign active = (active_count != 3'd0);

  // ---------------------------------------------------------------------------
  // SLICE REQUEST REGISTER, RELOCATE before SET_VICTIM before CHECK
  logic              creq_free;
  logic              send_reloc;
  logic              send_setv;
  logic [1:0]        setv_slot;
  logic              send_check;
  logic              has_setv;
  logic              has_tag;
  logic [2:0]        free_tag;
  logic [63:0]       entry;
  logic              entry_real;
  logic              entry_ready;
  logic              skip_entry;
  logic [1:0]        head_slot;
  logic [10:0]       entry_index;
  logic [ADDR_W-1:0] entry_addr;
  logic [2:0]        reloc_room;

  assign creq_free = !clean_req_valid || clean_req_ready;
  assign reloc_room = 3'(DECQ) - dq_count;
  assign send_reloc = creq_free && (phase == PH_RELOCATE) && (b_sent != b_count) && ((relocs_out + 3'd1) < reloc_room);

  always_comb begin
    has_setv = 1'b0;
    setv_slot = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if ((s_state[k] == SLOT_SETV) && !s_failed[k] && (s_setv_sent[k] != 3'd4)) begin
        has_setv = 1'b1;
        setv_slot = 2'(k);
      end
    end
    has_tag = 1'b0;
    free_tag = '0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (!t_busy[t]) begin
        has_tag = 1'b1;
        free_tag = 3'(t);
      end
    end
  end

  assign send_setv = creq_free && !send_reloc && has_setv;

  // Entry at the head of the summary buffer
  assign head_slot = sb_slot[sb_head];
  assign entry = sb_second ? sb_data[sb_head][127:64] : sb_data[sb_head][63:0];
  assign entry_ready = (sb_count != 3'd0);
  assign entry_real = (s_fetched[head_slot] != s_total[head_slot]) && !s_failed[head_slot];
  assign entry_addr = entry[ADDR_W-1:0];
  assign entry_index = slice_index(entry_addr);
  assign skip_entry = entry_ready && !entry_real;
  assign send_check = creq_free && !send_reloc && !send_setv && entry_ready && entry_real && has_tag;

  logic sb_pop;

  assign sb_pop = (send_check || skip_entry) && (sb_second || skip_entry);

  always_ff @(posedge clk) begin
    if (rst) begin
      clean_req_valid <= 1'b0;
    end
    else if (send_reloc || send_setv || send_check) begin
      clean_req_valid <= 1'b1;
    end
    else if (clean_req_ready) begin
      clean_req_valid <= 1'b0;
    end
  end

  logic request_clk;

  lsc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (send_reloc || send_setv || send_check),
    .test_enable (scan_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (send_reloc) begin
      clean_req_slice <= b_slice[b_sent[3:0]];
      clean_req_data <= {SOP_RELOCATE, b_slot[b_sent[3:0]], 2'b00, b_sel[b_sent[3:0]],
                         b_seg[b_sel[b_sent[3:0]]], b_new_off[b_sent[3:0]], b_old_off[b_sent[3:0]],
                         b_saddr[b_sent[3:0]]};
    end
    else if (send_setv) begin
      clean_req_slice <= s_setv_sent[setv_slot][1:0];
      clean_req_data <= {SOP_SET_VICTIM, setv_slot, 3'b000, s_seg[setv_slot], 20'd0, 40'd0};
    end
    else begin
      clean_req_slice <= entry_index[10:9];
      clean_req_data <= {SOP_CHECK, head_slot, free_tag, 22'd0, entry[51:42],
                         entry_addr[41:11], entry_index[8:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // SUMMARY READS
  logic [7:0]        rows_total [SLOTS];
  logic [5:0]        beats_out;
  logic [5:0]        credits_used;
  logic              read_want;
  logic [1:0]        read_pick;
  logic [7:0]        rows_left;
  logic [4:0]        credit_beats;
  logic [4:0]        burst;
  logic              poll_now;
  logic              summary_now;
  logic              read_want_q;
  logic [1:0]        read_pick_q;
  logic [4:0]        burst_q;
  logic              read_gap;
  logic [3:0]        busy_tags;

  always_comb begin
    busy_tags = '0;
    for (int t = 0; t < TAGS; t++) begin
      busy_tags = busy_tags + 4'(t_busy[t]);
    end
  end

  assign credits_used = {beats_out[4:0] + 5'(sb_count), 1'b0} + 6'(busy_tags);

  // The slot last read keeps the channel until its summary is read, then the next slot in
  // turn takes it, so that a victim taken late cannot hold back an earlier one.
  logic [SLOTS-1:0]  read_wants;
  logic [1:0]        read_turn;

  always_comb begin
    read_want = 1'b0;
    read_pick = '0;
    for (int k = 0; k < SLOTS; k++) begin
      rows_total[k] = 8'((10'(s_total[k]) + 10'd1) >> 1);
      read_wants[k] = (s_state[k] == SLOT_RUN) && !s_failed[k] && (s_rows_req[k] != rows_total[k]);
    end
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (read_wants[2'(read_turn + 2'(i))]) begin
        read_want = 1'b1;
        read_pick = 2'(read_turn + 2'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_turn <= '0;
    end
    else if (summary_now) begin
      read_turn <= read_pick_q;
    end
  end

  assign rows_left = rows_total[read_pick] - s_rows_req[read_pick];
  assign credit_beats = (credits_used >= 6'(CREDITS - 1)) ? 5'd0 : 5'((6'(CREDITS - 1) - credits_used) >> 1);

  always_comb begin
    burst = (rows_left > 8'd8) ? 5'd8 : 5'(rows_left);
    if (credit_beats < burst) begin
      burst = credit_beats;
    end
  end

  assign poll_now = (!read_valid || read_ready) && ((phase == PH_POLL) || (phase == PH_RECLAIM)) && !poll_out;
  // The choice of the next summary read is registered to keep it off the issue path. A
  // cycle is left out after each read so that the choice sees the counts it changed.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_want_q <= 1'b0;
      read_gap <= 1'b0;
    end
    else begin
      read_want_q <= read_want && (burst != 5'd0);
      read_gap <= summary_now;
    end
    read_pick_q <= read_pick;
    burst_q <= burst;
  end

  assign summary_now = (!read_valid || read_ready) && !poll_now && read_want_q && !read_gap
                    && (s_state[read_pick_q] == SLOT_RUN) && !s_failed[read_pick_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end
    else if (poll_now || summary_now) begin
      read_valid <= 1'b1;
    end
    else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (poll_now) begin
      read_kind <= READ_POLL;
      read_beats <= 5'd1;
    end
    else if (summary_now) begin
      read_kind <= READ_SUMMARY;
      read_beats <= burst_q;
    end
  end

  logic summary_clk;

  // The gate opens on registers alone, since summary_now follows the AXI4
  // read channel's ready.
  lsc_clock_gate u_summary_gate (
    .clk         (clk),
    .enable      (read_want_q && !read_gap),
    .test_enable (scan_enable),
    .gated_clk   (summary_clk)
  );

  always_ff @(posedge summary_clk) begin
    if (summary_now) begin
      read_slot <= read_pick_q;
      read_seg <= s_seg[read_pick_q];
      read_row <= s_rows_req[read_pick_q][6:0];
    end
  end

  // READ DATA
  logic              sb_push;
  logic              beat_back;
  logic              beat_fail;
  logic [1:0]        beat_slot;
  logic              poll_back;
  logic              poll_error;
  logic [5:0]        poll_word;
  logic              poll_match;
  logic [2:0]        sb_count_next;

  // Only the buffer write sees the read channel directly, the counters follow a cycle later.
  assign sb_push = r_valid && (r_kind == READ_SUMMARY) && !r_error && !s_failed[r_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_back <= 1'b0;
      poll_back <= 1'b0;
    end
    else begin
      beat_back <= r_valid && (r_kind == READ_SUMMARY);
      poll_back <= r_valid && (r_kind == READ_POLL);
    end
    beat_fail <= r_valid && (r_kind == READ_SUMMARY) && r_error;
    beat_slot <= r_slot;
    poll_error <= r_error;
    poll_word <= r_data[5:0];
  end

  assign poll_match = poll_back && !poll_error && (poll_word == seq) && (phase == PH_POLL);
  assign fence_done = poll_match;
  assign sb_count_next = sb_count + 3'(sb_push) - 3'(sb_pop);
  assign r_space_next = (sb_count_next < 3'(SBD));

  always_ff @(posedge clk) begin
    if (rst) begin
      sb_head <= '0;
      sb_tail <= '0;
      sb_count <= '0;
      sb_second <= 1'b0;
      beats_out <= '0;
    end
    else begin
      if (sb_push) begin
        sb_tail <= sb_tail + 2'd1;
      end
      if (sb_pop) begin
        sb_head <= sb_head + 2'd1;
        sb_second <= 1'b0;
      end
      else if (send_check) begin
        sb_second <= 1'b1;
      end
      sb_count <= sb_count_next;
      beats_out <= beats_out + (summary_now ? 6'(burst_q) : 6'd0) - 6'(beat_back);
    end
  end

  // A beat buffer's clock runs while it is the tail, and the read channel's
  // valid, a port, stays in front of its flops.
  for (genvar i = 0; i < SBD; i++) begin : g_beat
    logic beat_clk;

    lsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (sb_tail == 2'(i)),
      .test_enable (scan_enable),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      if (sb_push) begin
        sb_data[i] <= r_data;
        sb_slot[i] <= r_slot;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // COPIES
  typedef enum logic [1:0] {
    COPY_IDLE,
    COPY_ALLOC,
    COPY_WAIT,
    COPY_PUSH
  } copy_state_t;

  copy_state_t       copy_state;
  logic [2:0]        copy_tag;
  logic              has_live;
  logic [2:0]        live_tag;
  logic              copy_start;
  logic              copy_done;
  logic              copy_refused;
  logic              new_sel;
  logic [95:0]       desc;
  logic              desc_valid;
  logic              fence_push;
  logic              push_copy;

  // A failed victim's blocks are never started: the tag update frees them in
  // the same cycle, while copy_state still reads idle.
  always_comb begin
    has_live = 1'b0;
    live_tag = '0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (t_busy[t] && t_live[t] && !t_drop[t] && !s_failed[t_slot[t]]) begin
        has_live = 1'b1;
        live_tag = 3'(t);
      end
    end
  end

  assign copy_start = (copy_state == COPY_IDLE) && (phase == PH_COLLECT) && has_live && !end_wanted
                   && (b_count != 5'(BATCH));
  assign alloc_valid = (copy_state == COPY_ALLOC);
  assign alloc_len = t_len[copy_tag];
  assign alloc_addr = t_addr[copy_tag];
  assign copy_refused = (copy_state == COPY_WAIT) && alloc_rsp_valid && !alloc_rsp_ok;
  assign new_sel = (b_segs != 2'd0) && (alloc_rsp_seg != b_seg[0]);
  assign fence_push = (phase == PH_FENCE) && (copy_state == COPY_IDLE) && !desc_valid && !held[next_seq];
  assign push_copy = desc_valid;
  assign copy_done = push_copy && copy_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_state <= COPY_IDLE;
      desc_valid <= 1'b0;
    end
    else begin
      case (copy_state)
        COPY_IDLE: begin
          if (copy_start) begin
            copy_state <= COPY_ALLOC;
          end
        end
        COPY_ALLOC: begin
          if (alloc_ready) begin
            copy_state <= COPY_WAIT;
          end
        end
        COPY_WAIT: begin
          if (alloc_rsp_valid) begin
            copy_state <= alloc_rsp_ok ? COPY_PUSH : COPY_IDLE;
          end
        end
        default: begin
          if (!desc_valid) begin
            copy_state <= COPY_IDLE;
          end
        end
      endcase
      if (copy_done) begin
        desc_valid <= 1'b0;
      end
      else if (((copy_state == COPY_WAIT) && alloc_rsp_valid && alloc_rsp_ok) || fence_push) begin
        desc_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy_start) begin
      copy_tag <= live_tag;
    end
  end

  logic desc_clk;

  lsc_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (((copy_state == COPY_WAIT) && alloc_rsp_valid && alloc_rsp_ok) || fence_push),
    .test_enable (scan_enable),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    if ((copy_state == COPY_WAIT) && alloc_rsp_valid && alloc_rsp_ok) begin
      desc <= {DESC_COPY, 6'd0, t_len[copy_tag],
               cfg_data_base + 40'({alloc_rsp_seg, alloc_rsp_off, 6'd0}),
               cfg_data_base + 40'({s_seg[t_slot[copy_tag]], t_off[copy_tag], 6'd0})};
    end
    else begin
      desc <= {DESC_FENCE, next_seq, 8'd0, cfg_completion_addr, 40'd0};
    end
  end

  assign copy_valid = desc_valid;
  assign copy_desc = desc;

  // ---------------------------------------------------------------------------
  // BATCH CONTROL
  logic              exhausted;
  logic              end_batch;
  logic              batch_add;
  logic              abandon;
  logic              timed_out;
  logic              reloc_answer;
  logic [1:0]        reloc_slot;
  logic              reloc_sel;
  logic [3:0]        abandon_index;
  logic              abandon_step;
  logic              reclaim;

  // A victim whose every entry is checked and whose live blocks are all in the batch ends
  // the batch, so that it is done and its slot taken again without waiting for the others.
  logic [SLOTS-1:0]  checked;

  always_comb begin
    exhausted = (t_busy == '0) && (sb_count == 3'd0) && (beats_out == 6'd0) && !read_want && !read_valid;
    for (int k = 0; k < SLOTS; k++) begin
      checked[k] = (s_state[k] == SLOT_RUN) && !s_failed[k] && (s_batch[k] != 5'd0) && (s_fetched[k] == s_total[k]);
      for (int t = 0; t < TAGS; t++) begin
        if (t_busy[t] && (t_slot[t] == 2'(k))) begin
          checked[k] = 1'b0;
        end
      end
    end
  end

  assign batch_add = (copy_state == COPY_WAIT) && alloc_rsp_valid && alloc_rsp_ok;
  // A batch without copies is ended only to cover the abandoned copies of an earlier one.
  assign end_batch = (phase == PH_COLLECT) && (copy_state == COPY_IDLE)
                  && (((b_count != 5'd0) && ((b_count == 5'(BATCH)) || end_wanted || exhausted || (checked != '0)))
                      || ((b_count == 5'd0) && cover_wanted && !desc_valid));
  assign reloc_answer = rsp_reloc;
  assign reloc_slot = rsp_slot;
  assign reloc_sel = rsp_tag[0];
  assign zero_valid = (phase == PH_ZERO);
  assign reclaim = poll_back && !poll_error && (poll_word != 6'd0) && held[poll_word];
  assign timed_out = (phase == PH_POLL) && !poll_match && (timer >= cfg_fence_timeout);
  assign abandon = timed_out || ((phase == PH_ZERO_WAIT) && zero_done && zero_error);
  assign abandon_step = (phase == PH_ABANDON);
  assign abandon_index = b_answered[3:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PH_COLLECT;
      seq <= '0;
      timer <= '0;
      b_count <= '0;
      b_sent <= '0;
      b_answered <= '0;
      b_segs <= '0;
      end_wanted <= 1'b0;
      poll_out <= 1'b0;
      ev_fence_timeout <= 1'b0;
    end
    else begin
      ev_fence_timeout <= timed_out;

      if (poll_now) begin
        poll_out <= 1'b1;
      end
      else if (poll_back) begin
        poll_out <= 1'b0;
      end

      if (copy_refused && (b_count != 5'd0)) begin
        end_wanted <= 1'b1;
      end

      if (batch_add) begin
        b_count <= b_count + 5'd1;
        if (b_segs == 2'd0) begin
          b_segs <= 2'd1;
        end
        else if (new_sel) begin
          b_segs <= 2'd2;
        end
      end

      if (phase == PH_FENCE || phase == PH_POLL) begin
        timer <= (timer == 24'hffffff) ? timer : timer + 24'd1;
      end

      case (phase)
        PH_COLLECT: begin
          if (end_batch) begin
            phase <= PH_ZERO;
          end
        end
        PH_ZERO: begin
          if (zero_ready) begin
            phase <= PH_ZERO_WAIT;
          end
        end
        PH_ZERO_WAIT: begin
          if (zero_done) begin
            phase <= zero_error ? PH_ABANDON : PH_FENCE;
            b_answered <= '0;
          end
        end
        PH_FENCE: begin
          if (fence_push) begin
            phase <= PH_POLL;
          end
          else if (&held) begin
            phase <= PH_RECLAIM;
          end
        end
        PH_POLL: begin
          if (poll_match) begin
            phase <= (b_count == 5'd0) ? PH_COLLECT : PH_RELOCATE;
            b_sent <= '0;
            b_answered <= '0;
          end
          else if (timed_out) begin
            phase <= PH_ABANDON;
            b_answered <= '0;
          end
        end
        PH_RELOCATE: begin
          if (send_reloc) begin
            b_sent <= b_sent + 5'd1;
          end
          if (reloc_answer) begin
            b_answered <= b_answered + 5'd1;
          end
          if (reloc_answer && (b_answered + 5'd1 == b_count)) begin
            phase <= PH_COLLECT;
            b_count <= '0;
            b_segs <= '0;
            end_wanted <= 1'b0;
          end
        end
        PH_RECLAIM: begin
          if (reclaim) begin
            phase <= PH_ZERO;
          end
        end
        default: begin
          b_answered <= b_answered + 5'd1;
          if ((b_count == 5'd0) || (b_answered + 5'd1 == b_count)) begin
            phase <= PH_COLLECT;
            b_count <= '0;
            b_segs <= '0;
            end_wanted <= 1'b0;
          end
        end
      endcase

      if (fence_push) begin
        seq <= next_seq;
        timer <= '0;
      end
    end
  end

  // FENCE NUMBERS
  // A timed-out fence can still complete at any time, so its number is held
  // until a poll reads it back, and no later fence takes it. A number read
  // back in the zero or fence phases stays held, because the completion word
  // may then hold it after this batch's zero write.
  always_ff @(posedge clk) begin
    if (rst) begin
      next_seq <= 6'd1;
      held <= '0;
    end
    else begin
      if (fence_push || held[next_seq]) begin
        next_seq <= (next_seq == 6'd63) ? 6'd1 : next_seq + 6'd1;
      end
      if (timed_out) begin
        held[seq] <= 1'b1;
      end
      if (reclaim && (phase != PH_ZERO) && (phase != PH_ZERO_WAIT) && (phase != PH_FENCE)) begin
        held[poll_word] <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < BATCH; i++) begin : g_batch
    logic batch_clk;

    lsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (batch_add && (b_count[3:0] == 4'(i))),
      .test_enable (scan_enable),
      .gated_clk   (batch_clk)
    );

    always_ff @(posedge batch_clk) begin
      b_slice[i] <= slice_index(t_addr[copy_tag])[10:9];
      b_saddr[i] <= {t_addr[copy_tag][41:11], slice_index(t_addr[copy_tag])[8:0]};
      b_sel[i] <= new_sel;
      b_new_off[i] <= alloc_rsp_off;
      b_old_off[i] <= t_off[copy_tag];
      b_slot[i] <= t_slot[copy_tag];
    end
  end

  // The first segment of a batch goes to entry 0, a second one to entry 1.
  for (genvar j = 0; j < 2; j++) begin : g_batch_seg
    logic seg_clk;

    lsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (batch_add && ((j == 0) ? (b_segs == 2'd0) : new_sel)),
      .test_enable (scan_enable),
      .gated_clk   (seg_clk)
    );

    always_ff @(posedge seg_clk) begin
      b_seg[j] <= alloc_rsp_seg;
    end
  end

  // ---------------------------------------------------------------------------
  // CLEANER SEGMENT COUNTS
  always_ff @(posedge clk) begin
    if (rst) begin
      reloc_valid <= 1'b0;
    end
    else begin
      reloc_valid <= (reloc_answer && (phase == PH_RELOCATE)) || (abandon_step && (b_count != 5'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (abandon_step) begin
      reloc_seg <= b_seg[b_sel[abandon_index]];
      reloc_success <= 1'b0;
      reloc_len <= '0;
    end
    else begin
      reloc_seg <= b_seg[reloc_sel];
      reloc_success <= rsp_reloc_ok;
      reloc_len <= rsp_data[7:0];
    end
  end

  // ---------------------------------------------------------------------------
  // DECREMENT FIFO
  logic              finish_want;
  logic [1:0]        finish_slot;
  logic              finish_now;
  logic              dq_push;
  logic [SEG_W-1:0]  dq_push_seg;
  logic [10:0]       dq_push_amount;

  always_comb begin
    finish_want = 1'b0;
    finish_slot = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if ((s_state[k] == SLOT_RUN) && !s_failed[k] && (s_resolved[k] == s_total[k])) begin
        finish_want = 1'b1;
        finish_slot = 2'(k);
      end
    end
  end

  assign finish_now = finish_want && !(reloc_answer && rsp_reloc_ok) && ((dq_count + relocs_out) < 3'(DECQ));
  assign dq_push = (reloc_answer && rsp_reloc_ok && (phase == PH_RELOCATE)) || finish_now;
  assign dq_push_seg = finish_now ? s_seg[finish_slot] : rsp_data[29:18];
  assign dq_push_amount = finish_now ? 11'd0 : 11'(rsp_data[7:0]) + 11'd1;
  // The last decrement of a victim waits until every host decrement answered before it
  // has reached the decrement queue, so that the count it judges is final.
  assign dec_valid = (dq_count != 3'd0) && (!dq_finish[dq_head] || host_dec_quiet);
  assign dec_seg = dq_seg[dq_head];
  assign dec_amount = dq_amount[dq_head];
  assign dec_finish = dq_finish[dq_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      dq_head <= '0;
      dq_tail <= '0;
      dq_count <= '0;
      relocs_out <= '0;
    end
    else begin
      if (dq_push) begin
        dq_tail <= dq_tail + 2'd1;
      end
      if (dec_valid && dec_ready) begin
        dq_head <= dq_head + 2'd1;
      end
      dq_count <= dq_count + 3'(dq_push) - 3'(dec_valid && dec_ready);
      relocs_out <= relocs_out + 3'(send_reloc) - 3'(reloc_answer && (relocs_out != 3'd0));
    end
  end

  for (genvar i = 0; i < DECQ; i++) begin : g_decrement
    logic decrement_clk;

    lsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (dq_push && (dq_tail == 2'(i))),
      .test_enable (scan_enable),
      .gated_clk   (decrement_clk)
    );

    always_ff @(posedge decrement_clk) begin
      dq_seg[i] <= dq_push_seg;
      dq_amount[i] <= dq_push_amount;
      dq_finish[i] <= finish_now;
    end
  end

  // ---------------------------------------------------------------------------
  // SLOT UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < SLOTS; k++) begin
        s_state[k] <= SLOT_FREE;
        s_beats_out[k] <= '0;
        s_batch[k] <= '0;
      end
      s_failed <= '0;
    end
    else begin
      for (int k = 0; k < SLOTS; k++) begin
        // per-slot counters
        s_beats_out[k] <= s_beats_out[k] + ((summary_now && (read_pick_q == 2'(k))) ? burst_q : 5'd0)
                        - 5'(beat_back && (beat_slot == 2'(k)));
        if (summary_now && (read_pick_q == 2'(k))) begin
          s_rows_req[k] <= s_rows_req[k] + 8'(burst_q);
        end
        if (send_check && (head_slot == 2'(k))) begin
          s_fetched[k] <= s_fetched[k] + 9'd1;
        end
        if (send_setv && (setv_slot == 2'(k))) begin
          s_setv_sent[k] <= s_setv_sent[k] + 3'd1;
        end
        if (rsp_setv && (rsp_slot == 2'(k))) begin
          s_setv_ack[k] <= s_setv_ack[k] + 3'd1;
        end
        if ((rsp_check && !rsp_live && (rsp_slot == 2'(k)) && !t_drop[rsp_tag])
            || (reloc_answer && (phase == PH_RELOCATE) && (reloc_slot == 2'(k)))) begin
          s_resolved[k] <= s_resolved[k] + 9'd1;
        end
        s_batch[k] <= s_batch[k] + 5'(batch_add && (t_slot[copy_tag] == 2'(k)))
                    - 5'((reloc_answer && (phase == PH_RELOCATE) && (reloc_slot == 2'(k)))
                         || (abandon_step && (b_count != 5'd0) && (b_slot[abandon_index] == 2'(k))));

        // state
        if (take_back && (take_slot == 2'(k))) begin
          s_state[k] <= result.ok ? SLOT_SETV : SLOT_FREE;
        end
        else if (take_now && (free_slot == 2'(k))) begin
          s_state[k] <= SLOT_TAKE;
        end
        if (take_back && (take_slot == 2'(k))) begin
          s_total[k] <= 9'(result.entry[LT_ENTRIES_LSB +: 10]);
          s_rows_req[k] <= '0;
          s_fetched[k] <= '0;
          s_resolved[k] <= '0;
          s_setv_sent[k] <= '0;
          s_setv_ack[k] <= '0;
          s_failed[k] <= 1'b0;
        end
        if ((s_state[k] == SLOT_SETV) && (s_setv_ack[k] == 3'd4) && !s_failed[k]) begin
          s_state[k] <= SLOT_RUN;
        end
        if (finish_now && (finish_slot == 2'(k))) begin
          s_state[k] <= SLOT_FREE;
        end
        if (return_now && (return_slot == 2'(k))) begin
          s_state[k] <= SLOT_END;
        end
        if ((s_state[k] == SLOT_END) && result.valid && (result.kind == OP_RETURN) && (result.seg == s_seg[k])) begin
          s_state[k] <= SLOT_FREE;
        end

        // failures
        if ((beat_fail && (beat_slot == 2'(k))) || (abandon && ((s_state[k] == SLOT_RUN) || (s_state[k] == SLOT_SETV)))) begin
          s_failed[k] <= 1'b1;
        end
      end
    end
  end

  // A victim's segment is loaded with its TAKE, outside reset.
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic seg_clk;

    lsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst && take_now && (free_slot == 2'(k)) && !(take_back && (take_slot == 2'(k)))),
      .test_enable (scan_enable),
      .gated_clk   (seg_clk)
    );

    always_ff @(posedge seg_clk) begin
      s_seg[k] <= cand_seg;
    end
  end

  // ---------------------------------------------------------------------------
  // TAG UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      t_busy <= '0;
      t_live <= '0;
      t_drop <= '0;
    end
    else begin
      for (int t = 0; t < TAGS; t++) begin
        if (send_check && (free_tag == 3'(t))) begin
          t_busy[t] <= 1'b1;
          t_live[t] <= 1'b0;
          t_drop[t] <= 1'b0;
        end
        if (rsp_check && (rsp_tag == 3'(t))) begin
          if (rsp_live && !t_drop[t] && !s_failed[t_slot[t]]) begin
            t_live[t] <= 1'b1;
          end
          else begin
            t_busy[t] <= 1'b0;
          end
        end
        if (batch_add && (copy_tag == 3'(t))) begin
          t_busy[t] <= 1'b0;
          t_live[t] <= 1'b0;
        end
        // a failed victim drops its waiting blocks now and its open CHECKs on return
        if (t_busy[t] && s_failed[t_slot[t]]) begin
          if (t_live[t] && !((copy_state != COPY_IDLE) && (copy_tag == 3'(t)))) begin
            t_busy[t] <= 1'b0;
            t_live[t] <= 1'b0;
          end
          else if (!t_live[t]) begin
            t_drop[t] <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar t = 0; t < TAGS; t++) begin : g_tag
    logic tag_clk;

    lsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (send_check && (free_tag == 3'(t))),
      .test_enable (scan_enable),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      t_slot[t] <= head_slot;
      t_addr[t] <= entry_addr;
      t_off[t] <= entry[51:42];
      t_len[t] <= entry[59:52];
    end
  end

  assign idle = !active && (phase == PH_COLLECT) && (b_count == 5'd0) && (t_busy == '0) && !poll_out
             && (relocs_out == 3'd0) && (dq_count == 3'd0) && !clean_req_valid && (copy_state == COPY_IDLE)
             && !desc_valid && !read_valid && (beats_out == 6'd0) && !op_valid;

endmodule
