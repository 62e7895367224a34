// Append engine: host and cleaner streams, decrement routing and SEAL.
module lsc_append
  import lsc_pkg::*;
  import lsc_segment_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_enable,
  input  logic [12:0]        free_count,
  input  logic [12:0]        cfg_reserve,

  // HOST ALLOCATION
  input  logic               alloc_req_valid,
  output logic               alloc_req_ready,
  input  logic [LEN_W-1:0]   alloc_req_len,
  input  logic [ADDR_W-1:0]  alloc_req_addr,
  output logic               alloc_rsp_valid,
  output logic               alloc_rsp_ok,
  output logic [SEG_W-1:0]   alloc_rsp_seg,
  output logic [OFF_W-1:0]   alloc_rsp_off,

  input  logic               host_done_valid,
  input  logic               host_done_success,
  input  logic [SEG_W-1:0]   host_done_seg,
  input  logic [LEN_W-1:0]   host_done_len,

  // HOST DECREMENTS
  input  logic               dec_valid,
  output logic               dec_ready,
  input  logic [LOC_W-1:0]   dec_loc,
  output logic               queue_valid,
  input  logic               queue_ready,
  output logic [SEG_W-1:0]   queue_seg,
  output logic [10:0]        queue_amount,

  // SEAL
  input  logic               seal_req_valid,
  output logic               seal_req_ready,
  input  logic [SEG_W-1:0]   seal_req_seg,
  output logic               seal_rsp_valid,
  output logic               seal_rsp_ok,

  // CLEANER ALLOCATION
  input  logic               clean_alloc_valid,
  output logic               clean_alloc_ready,
  input  logic [LEN_W-1:0]   clean_alloc_len,
  input  logic [ADDR_W-1:0]  clean_alloc_addr,
  output logic               clean_rsp_valid,
  output logic               clean_rsp_ok,
  output logic [SEG_W-1:0]   clean_rsp_seg,
  output logic [OFF_W-1:0]   clean_rsp_off,

  input  logic               fence_done,      // every copy so far is covered by a completed fence
  output logic               cover_wanted,
  output logic               dec_quiet,       // no host decrement waits here
  input  logic               reloc_valid,
  input  logic [SEG_W-1:0]   reloc_seg,
  input  logic               reloc_success,
  input  logic [LEN_W-1:0]   reloc_len,

  // FREE QUEUE
  input  logic               free_valid,
  input  logic [SEG_W-1:0]   free_seg,
  output logic               free_pop,

  // SUMMARY STAGING, index 1 is the cleaner stream
  output logic [1:0]         sum_valid,
  input  logic [1:0]         sum_ready,
  output summary_item_t      sum_item [2],
  input  logic [1:0]         sum_written,

  // LIVE TABLE
  output logic               op_valid,
  input  logic               op_ready,
  output table_op_t          op,
  input  table_result_t      result,

  output logic               idle
);

  logic [12:0] reserve;

  always_ff @(posedge clk) begin
    reserve <= (cfg_reserve < 13'd2) ? 13'd2 : cfg_reserve;
  end

  // STREAM SIGNALS
  logic               host_ready;
  logic               host_free_want;
  logic               host_free_grant;
  logic               clean_free_want;
  logic               clean_free_grant;
  logic [1:0]         dec_open;
  logic [1:0]         dec_closing;
  logic [10:0]        dec_amount;
  logic [1:0]         open_valid;
  logic [SEG_W-1:0]   open_seg [2];
  logic [1:0]         closing_valid;
  logic [SEG_W-1:0]   closing_seg [2];
  logic               seal_valid;
  logic [SEG_W-1:0]   seal_seg;
  logic               seal_done;
  logic               seal_found;
  logic               seal_hit;
  logic [1:0]         stream_op_valid;
  logic [1:0]         stream_op_ready;
  table_op_t          stream_op [2];
  logic [1:0]         stream_idle;
  logic               unused_cover_wanted;
  logic               unused_seal_done;
  logic               unused_seal_found;
  logic               unused_seal_hit;

  assign alloc_req_ready = host_ready;

  // HOST OUTCOMES, registered once
  logic               done_valid;
  logic               done_success;
  logic [SEG_W-1:0]   done_seg;
  logic [LEN_W-1:0]   done_len;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end
    else begin
      done_valid <= host_done_valid;
    end
    done_success <= host_done_success;
    done_seg <= host_done_seg;
    done_len <= host_done_len;
  end

  // FREE QUEUE, cleaner first
  assign clean_free_grant = clean_free_want && free_valid;
  assign host_free_grant = host_free_want && free_valid && !clean_free_want;
  assign free_pop = clean_free_grant || host_free_grant;

  lsc_append_stream #(
    .CLEANER (1'b0)
  ) u_host (
    .clk           (clk),
    .rst           (rst),
    .scan_enable   (scan_enable),
    .free_count    (free_count),
    .reserve       (reserve),
    .req_valid     (alloc_req_valid),
    .req_ready     (host_ready),
    .req_len       (alloc_req_len),
    .req_addr      (alloc_req_addr),
    .rsp_valid     (alloc_rsp_valid),
    .rsp_ok        (alloc_rsp_ok),
    .rsp_seg       (alloc_rsp_seg),
    .rsp_off       (alloc_rsp_off),
    .free_want     (host_free_want),
    .free_grant    (host_free_grant),
    .free_seg      (free_seg),
    .fence_cover   (1'b0),
    .done_valid    (done_valid),
    .done_seg      (done_seg),
    .done_success  (done_success),
    .done_len      (done_len),
    .dec_open      (dec_open[0]),
    .dec_closing   (dec_closing[0]),
    .dec_amount    (dec_amount),
    .open_valid    (open_valid[0]),
    .open_seg      (open_seg[0]),
    .closing_valid (closing_valid[0]),
    .closing_seg   (closing_seg[0]),
    .seal_valid    (seal_valid),
    .seal_seg      (seal_seg),
    .seal_done     (seal_done),
    .seal_found    (seal_found),
    .seal_hit      (seal_hit),
    .sum_valid     (sum_valid[0]),
    .sum_ready     (sum_ready[0]),
    .sum_item      (sum_item[0]),
    .sum_written   (sum_written[0]),
    .op_valid      (stream_op_valid[0]),
    .op_ready      (stream_op_ready[0]),
    .op            (stream_op[0]),
    .cover_wanted  (unused_cover_wanted),
    .idle          (stream_idle[0])
  );

  lsc_append_stream #(
    .CLEANER (1'b1)
  ) u_cleaner (
    .clk           (clk),
    .rst           (rst),
    .scan_enable   (scan_enable),
    .free_count    (free_count),
    .reserve       (reserve),
    .req_valid     (clean_alloc_valid),
    .req_ready     (clean_alloc_ready),
    .req_len       (clean_alloc_len),
    .req_addr      (clean_alloc_addr),
    .rsp_valid     (clean_rsp_valid),
    .rsp_ok        (clean_rsp_ok),
    .rsp_seg       (clean_rsp_seg),
    .rsp_off       (clean_rsp_off),
    .free_want     (clean_free_want),
    .free_grant    (clean_free_grant),
    .free_seg      (free_seg),
    .fence_cover   (fence_done),
    .done_valid    (reloc_valid),
    .done_seg      (reloc_seg),
    .done_success  (reloc_success),
    .done_len      (reloc_len),
    .dec_open      (dec_open[1]),
    .dec_closing   (dec_closing[1]),
    .dec_amount    (dec_amount),
    .open_valid    (open_valid[1]),
    .open_seg      (open_seg[1]),
    .closing_valid (closing_valid[1]),
    .closing_seg   (closing_seg[1]),
    .seal_valid    (1'b0),
    .seal_seg      ('0),
    .seal_done     (unused_seal_done),
    .seal_found    (unused_seal_found),
    .seal_hit      (unused_seal_hit),
    .sum_valid     (sum_valid[1]),
    .sum_ready     (sum_ready[1]),
    .sum_item      (sum_item[1]),
    .sum_written   (sum_written[1]),
    .op_valid      (stream_op_valid[1]),
    .op_ready      (stream_op_ready[1]),
    .op            (stream_op[1]),
    .cover_wanted  (cover_wanted),
    .idle          (stream_idle[1])
  );

  // DECREMENT ROUTING
  // Open and closing segments keep their counts in flops, everything else goes through the table.
  logic [1:0][LOC_W-1:0]  d_loc;
  logic              d_head;
  logic              d_tail;
  logic [1:0]        d_count;
  logic              d_pop;
  logic              d_any;
  logic [SEG_W-1:0]  d_seg;
  logic [1:0]        d_open;
  logic [1:0]        d_closing;
  logic              d_local;

  assign dec_ready = (d_count != 2'd2);
  assign d_any = (d_count != 2'd0);
  assign d_seg = d_loc[d_head][29:18];
  assign dec_amount = 11'(d_loc[d_head][7:0]) + 11'd1;

  for (genvar s = 0; s < 2; s++) begin : g_route
    assign d_open[s] = open_valid[s] && (open_seg[s] == d_seg);
    assign d_closing[s] = closing_valid[s] && (closing_seg[s] == d_seg);
    assign dec_open[s] = d_any && d_open[s];
    assign dec_closing[s] = d_any && d_closing[s];
  end

  assign d_local = (|d_open) || (|d_closing);
  assign queue_valid = d_any && !d_local;
  assign queue_seg = d_seg;
  assign queue_amount = dec_amount;
  assign d_pop = d_any && (d_local || queue_ready);

  // Registered to keep the port off the decrement queue's merge path. A decrement seen a
  // cycle late is still ahead of the victim answer that follows it from the same slice.
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_quiet <= 1'b1;
    end
    else begin
      dec_quiet <= !d_any && !dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d_head <= 1'b0;
      d_tail <= 1'b0;
      d_count <= '0;
    end
    else begin
      if (dec_valid && dec_ready) begin
        d_tail <= !d_tail;
      end
      if (d_pop) begin
        d_head <= !d_head;
      end
      d_count <= d_count + 2'(dec_valid && dec_ready) - 2'(d_pop);
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_decrement
    logic decrement_clk;

    lsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (dec_valid && dec_ready && (d_tail == 1'(i))),
      .test_enable (scan_enable),
      .gated_clk   (decrement_clk)
    );

    always_ff @(posedge decrement_clk) begin
      d_loc[i] <= dec_loc;
    end
  end

  // SEAL
  typedef enum logic [1:0] {
    SEAL_IDLE,
    SEAL_LOCAL,
    SEAL_PUSH,
    SEAL_TABLE
  } seal_state_t;

  seal_state_t  seal_state;
  logic         seal_push;

  assign seal_req_ready = (seal_state == SEAL_IDLE);
  assign seal_valid = (seal_state == SEAL_LOCAL);

  always_ff @(posedge clk) begin
    if (rst) begin
      seal_state <= SEAL_IDLE;
      seal_rsp_valid <= 1'b0;
    end
    else begin
      seal_rsp_valid <= 1'b0;
      case (seal_state)
        SEAL_IDLE: begin
          if (seal_req_valid && seal_req_ready) begin
            seal_state <= SEAL_LOCAL;
          end
        end
        SEAL_LOCAL: begin
          if (seal_done && seal_found) begin
            seal_rsp_valid <= 1'b1;
            seal_state <= SEAL_IDLE;
          end
          else if (seal_done) begin
            seal_state <= SEAL_PUSH;
          end
        end
        SEAL_PUSH: begin
          if (seal_push) begin
            seal_state <= SEAL_TABLE;
          end
        end
        default: begin
          if (result.valid && (result.kind == OP_SEAL)) begin
            seal_rsp_valid <= 1'b1;
            seal_state <= SEAL_IDLE;
          end
        end
      endcase
    end
  end

  logic seal_clk;

  lsc_clock_gate u_seal_gate (
    .clk         (clk),
    .enable      (seal_req_valid && seal_req_ready),
    .test_enable (scan_enable),
    .gated_clk   (seal_clk)
  );

  always_ff @(posedge seal_clk) begin
    seal_seg <= seal_req_seg;
  end

  always_ff @(posedge clk) begin
    if (seal_state == SEAL_LOCAL) begin
      seal_rsp_ok <= seal_hit;
    end
    else if (seal_state == SEAL_TABLE) begin
      seal_rsp_ok <= result.ok;
    end
  end

  // TABLE OPERATIONS, one a cycle into a short FIFO
  localparam int OPQ = 4;

  table_op_t [OPQ-1:0]   q_op;
  logic [1:0]  q_head;
  logic [1:0]  q_tail;
  logic [2:0]  q_count;
  logic        q_room;
  logic        q_push;
  table_op_t   push_op;

  assign q_room = (q_count != 3'(OPQ));
  assign stream_op_ready[0] = q_room;
  assign stream_op_ready[1] = q_room && !stream_op_valid[0];
  assign seal_push = q_room && (seal_state == SEAL_PUSH) && !(|stream_op_valid);
  assign q_push = (q_room && (|stream_op_valid)) || seal_push;

  always_comb begin
    if (stream_op_valid[0]) begin
      push_op = stream_op[0];
    end
    else if (stream_op_valid[1]) begin
      push_op = stream_op[1];
    end
    else begin
      push_op = table_op(OP_SEAL, seal_seg);
    end
  end

  assign op_valid = (q_count != 3'd0);
  assign op = q_op[q_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      q_head <= '0;
      q_tail <= '0;
      q_count <= '0;
    end
    else begin
      if (q_push) begin
        q_tail <= q_tail + 2'd1;
      end
      if (op_valid && op_ready) begin
        q_head <= q_head + 2'd1;
      end
      q_count <= q_count + 3'(q_push) - 3'(op_valid && op_ready);
    end
  end

  for (genvar i = 0; i < OPQ; i++) begin : g_op
    logic op_clk;

    lsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (q_push && (q_tail == 2'(i))),
      .test_enable (scan_enable),
      .gated_clk   (op_clk)
    );

    always_ff @(posedge op_clk) begin
      q_op[i] <= push_op;
    end
  end

  assign idle = (&stream_idle) && (d_count == 2'd0) && (seal_state == SEAL_IDLE) && (q_count == 3'd0);

endmodule
