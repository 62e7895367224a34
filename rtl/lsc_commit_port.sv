// West commit port: decode, allocation and seal in port order, slice dispatch and answers.
module lsc_commit_port
  import lsc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_enable,
  input  logic                   block,
  input  logic                   enable,

  // HOST
  input  logic                   commit_req_valid,
  output logic                   commit_req_ready,
  input  logic [63:0]            commit_req_data,
  input  logic [15:0]            commit_req_tag,
  output logic                   commit_rsp_valid,
  output logic [63:0]            commit_rsp_data,
  output logic [15:0]            commit_rsp_tag,

  // ALLOCATION
  output logic                   alloc_req_valid,
  input  logic                   alloc_req_ready,
  output logic [LEN_W-1:0]       alloc_req_len,
  output logic [ADDR_W-1:0]      alloc_req_addr,
  input  logic                   alloc_rsp_valid,
  input  logic                   alloc_rsp_ok,
  input  logic [SEG_W-1:0]       alloc_rsp_seg,
  input  logic [OFF_W-1:0]       alloc_rsp_off,

  // WRITE OUTCOME AND DECREMENTS
  output logic                   host_done_valid,
  output logic                   host_done_success,
  output logic [SEG_W-1:0]       host_done_seg,
  output logic [LEN_W-1:0]       host_done_len,
  output logic                   dec_valid,
  input  logic                   dec_ready,
  output logic [LOC_W-1:0]       dec_loc,

  // SEAL
  output logic                   seal_req_valid,
  input  logic                   seal_req_ready,
  output logic [SEG_W-1:0]       seal_req_seg,
  input  logic                   seal_rsp_valid,
  input  logic                   seal_rsp_ok,

  // CROSSBAR
  output logic                   lane_push,
  output logic [1:0]             lane_slice,
  output logic [79:0]            lane_data,
  input  logic [3:0]             lane_room,

  // SLICE ANSWERS
  input  logic                   answer_valid,
  input  logic [COMMIT_ID_W-1:0] answer_id,
  input  logic [3:0]             answer_status,
  input  logic [LOC_W-1:0]       answer_location,
  input  logic [LOC_W-1:0]       answer_old_location,
  output logic                   answer_take,

  // INDEX ERROR INJECTION
  input  logic                   inject_index,
  output logic                   inject_index_used,

  // STATUS
  output logic                   accepted,       // registered, one per commit (a DESTAGE counts once)
  output logic                   idle
);

  // A WRITE waits three cycles for its allocation, so two entries carry 0.67
  // commits a cycle against the sustained 0.5.
  localparam int PENDING_DEPTH = 2;

  localparam logic [2:0] KIND_WRITE      = 3'd1;
  localparam logic [2:0] KIND_INVALIDATE = 3'd2;
  localparam logic [2:0] KIND_DESTAGE    = 3'd3;
  localparam logic [2:0] KIND_SEAL       = 3'd4;
  localparam logic [2:0] KIND_BAD        = 3'd5;

  // A WRITE keeps its length and clean flag where a DESTAGE or SEAL keeps
  // its segment.
  typedef struct packed {
    logic [2:0]              kind;
    logic [HOST_TAG_W-1:0]   tag;
    logic [1:0]              slice;
    logic [SLICE_ADDR_W-1:0] address;     // {stored tag, bucket}
    logic [SEG_W-1:0]        segment;     // DESTAGE and SEAL, or {length, clean} of a WRITE
    logic [OFF_W-1:0]        offset;      // DESTAGE
  } pending_t;

  // A written entry's length comes back in its answer, so only the segment
  // is kept for the WRITE outcome. Other commits mark an INVALIDATE in its
  // place.
  typedef struct packed {
    logic [HOST_TAG_W-1:0]   tag;
    logic                    write;
    logic [SEG_W-1:0]        segment;     // WRITE, or bit 0 for an INVALIDATE
  } tracked_t;

  typedef struct packed {
    logic                    ok;
    logic [SEG_W-1:0]        segment;
    logic [OFF_W-1:0]        offset;
  } allocation_t;

  function automatic pending_t build(input logic [2:0] kind, input logic [HOST_TAG_W-1:0] tag,
                                     input logic [ADDR_W-1:0] addr, input logic [LEN_W-1:0] length,
                                     input logic clean, input logic [SEG_W-1:0] segment,
                                     input logic [OFF_W-1:0] offset);
    logic [10:0] index;
    index = slice_index(addr);
    build.kind = kind;
    build.tag = tag;
    build.slice = index[10:9];
    build.address = {addr[ADDR_W-1:ADDR_W-TAG_W], index[BUCKET_W-1:0]};
    build.segment = (kind == KIND_WRITE) ? {3'd0, length, clean} : segment;
    build.offset = offset;
  endfunction

  // INPUT REGISTER
  logic                  accept;
  logic                  beat_valid;
  logic [79:0]           beat;
  logic                  beat_take;
  logic                  skid_valid;
  logic [63:0]           beat_data;
  logic [HOST_TAG_W-1:0] beat_tag;
  logic [3:0]            beat_op;

  lsc_input_skid #(
    .WIDTH (80)
  ) u_input (
    .clk         (clk),
    .rst         (rst),
    .scan_enable (scan_enable),
    .block       (block),
    .enable      (enable),
    .in_valid    (commit_req_valid),
    .in_ready    (commit_req_ready),
    .in_data     ({commit_req_tag, commit_req_data}),
    .accepted    (accept),
    .out_valid   (beat_valid),
    .out_data    (beat),
    .out_take    (beat_take),
    .skid_valid  (skid_valid),
    .skid_data   ()
  );

  assign beat_data = beat[63:0];
  assign beat_tag = beat[79:64];
  assign beat_op = beat_data[63:60];

  // DECODE AND ISSUE IN PORT ORDER
  // A WRITE asks for its allocation here. A SEAL waits until every earlier
  // allocation is answered and a WRITE until every earlier SEAL is, so the
  // segment manager sees both in port order.
  logic                  held_valid;     // first beat of a DESTAGE
  logic [ADDR_W-1:0]     held_addr;
  logic [HOST_TAG_W-1:0] held_tag;
  logic                  held_load;
  logic                  held_clear;
  logic                  pending_push;
  pending_t              pending_new;
  logic                  pending_pop;
  pending_t              pending_head;
  logic                  pending_empty;
  logic                  pending_full;
  logic [2:0]            allocs_outstanding;
  logic [2:0]            seals_outstanding;

  assign alloc_req_len = beat_data[59:52];
  assign alloc_req_addr = beat_data[ADDR_W-1:0];
  assign seal_req_seg = beat_data[SEG_W-1:0];

  always_comb begin
    alloc_req_valid = 1'b0;
    seal_req_valid = 1'b0;
    pending_push = 1'b0;
    pending_new = build(KIND_BAD, beat_tag, beat_data[ADDR_W-1:0], beat_data[59:52], beat_data[51], beat_data[SEG_W-1:0], '0);
    beat_take = 1'b0;
    held_load = 1'b0;
    held_clear = 1'b0;
    if (held_valid) begin
      if (beat_valid && !pending_full) begin
        held_clear = 1'b1;
        pending_push = 1'b1;
        if (beat_op == COP_DESTAGE_LOC) begin
          pending_new = build(KIND_DESTAGE, held_tag, held_addr, '0, 1'b0, beat_data[21:10], beat_data[9:0]);
          beat_take = 1'b1;
        end else begin
          pending_new = build(KIND_BAD, held_tag, held_addr, '0, 1'b0, '0, '0);
        end
      end
    end else if (beat_valid) begin
      case (beat_op)
        COP_DESTAGE: begin
          held_load = 1'b1;
          beat_take = 1'b1;
        end
        COP_WRITE: begin
          alloc_req_valid = !pending_full && (seals_outstanding == 3'd0);
          pending_new = build(KIND_WRITE, beat_tag, beat_data[ADDR_W-1:0], beat_data[59:52], beat_data[51], '0, '0);
          pending_push = alloc_req_valid && alloc_req_ready;
          beat_take = pending_push;
        end
        COP_SEAL: begin
          seal_req_valid = !pending_full && (allocs_outstanding == 3'd0);
          pending_new.kind = KIND_SEAL;
          pending_push = seal_req_valid && seal_req_ready;
          beat_take = pending_push;
        end
        COP_INVALIDATE: begin
          pending_new.kind = KIND_INVALIDATE;
          pending_push = !pending_full;
          beat_take = pending_push;
        end
        default: begin
          pending_push = !pending_full;
          beat_take = pending_push;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      allocs_outstanding <= '0;
      seals_outstanding <= '0;
      accepted <= 1'b0;
    end else begin
      if (held_load) begin
        held_valid <= 1'b1;
      end else if (held_clear) begin
        held_valid <= 1'b0;
      end
      allocs_outstanding <= allocs_outstanding + 3'(alloc_req_valid && alloc_req_ready) - 3'(alloc_rsp_valid);
      seals_outstanding <= seals_outstanding + 3'(seal_req_valid && seal_req_ready) - 3'(seal_rsp_valid);
      accepted <= beat_take && !(held_valid && (beat_op == COP_DESTAGE_LOC));
    end
  end

  logic held_clk;

  lsc_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_addr <= beat_data[ADDR_W-1:0];
    held_tag <= beat_tag;
  end

  // PENDING COMMITS, ALLOCATIONS AND SEALS
  allocation_t allocation;
  logic        allocation_empty;
  logic        allocation_pop;
  logic        seal_ok;
  logic        seal_empty;
  logic        seal_pop;

  lsc_fifo #(
    .WIDTH ($bits(pending_t)),
    .DEPTH (PENDING_DEPTH)
  ) u_pending (
    .clk         (clk),
    .rst         (rst),
    .scan_enable (scan_enable),
    .push        (pending_push),
    .push_data   (pending_new),
    .pop         (pending_pop),
    .head        (pending_head),
    .empty       (pending_empty),
    .full        (pending_full),
    .count       ()
  );

  lsc_fifo #(
    .WIDTH ($bits(allocation_t)),
    .DEPTH (PENDING_DEPTH)
  ) u_allocations (
    .clk         (clk),
    .rst         (rst),
    .scan_enable (scan_enable),
    .push        (alloc_rsp_valid),
    .push_data   ({alloc_rsp_ok, alloc_rsp_seg, alloc_rsp_off}),
    .pop         (allocation_pop),
    .head        (allocation),
    .empty       (allocation_empty),
    .full        (),
    .count       ()
  );

  lsc_fifo #(
    .WIDTH (1),
    .DEPTH (PENDING_DEPTH)
  ) u_seals (
    .clk         (clk),
    .rst         (rst),
    .scan_enable (scan_enable),
    .push        (seal_rsp_valid),
    .push_data   (seal_rsp_ok),
    .pop         (seal_pop),
    .head        (seal_ok),
    .empty       (seal_empty),
    .full        (),
    .count       ()
  );

  // DISPATCH FROM THE HEAD
  logic                   table_free;
  logic [COMMIT_ID_W-1:0] table_id;
  tracked_t               table_new;
  tracked_t               tracked;
  logic                   table_empty;
  logic                   target_room;
  logic                   local_free;
  logic                   local_load;
  logic [3:0]             local_status;
  logic                   local_valid;
  logic [3:0]             local_answer;
  logic [SEG_W-1:0]       local_segment;
  logic [63:0]            local_data;
  logic [HOST_TAG_W-1:0]  local_tag;
  logic                   reply_valid;

  assign target_room = lane_room[pending_head.slice];
  assign lane_slice = pending_head.slice;

  // The local answer register empties whenever the slice answer register is
  // idle, so it is free for the next answer in either case below.
  assign local_free = !local_valid || !reply_valid;

  always_comb begin
    lane_push = 1'b0;
    local_load = 1'b0;
    local_status = ST_BAD_REQUEST;
    pending_pop = 1'b0;
    allocation_pop = 1'b0;
    seal_pop = 1'b0;
    if (!pending_empty) begin
      case (pending_head.kind)
        KIND_WRITE: begin
          if (!allocation_empty) begin
            if (allocation.ok) begin
              lane_push = target_room && table_free;
            end else begin
              local_load = local_free;
              local_status = ST_NO_SPACE;
            end
            pending_pop = lane_push || local_load;
            allocation_pop = pending_pop;
          end
        end
        KIND_INVALIDATE, KIND_DESTAGE: begin
          lane_push = target_room && table_free;
          pending_pop = lane_push;
        end
        KIND_SEAL: begin
          local_load = !seal_empty && local_free;
          local_status = seal_ok ? ST_OK : ST_BAD_REQUEST;
          pending_pop = local_load;
          seal_pop = local_load;
        end
        default: begin
          local_load = local_free;
          pending_pop = local_load;
        end
      endcase
    end
  end

  always_comb begin
    case (pending_head.kind)
      KIND_WRITE: begin
        lane_data = {SOP_WRITE, table_id, allocation.segment, allocation.offset, pending_head.segment[LEN_W:0],
                     inject_index, pending_head.address};
      end
      KIND_DESTAGE: begin
        lane_data = {SOP_DESTAGE, table_id, pending_head.segment, pending_head.offset, 10'd0, pending_head.address};
      end
      default: begin
        lane_data = {SOP_INVALIDATE, table_id, 32'd0, pending_head.address};
      end
    endcase
  end

  assign inject_index_used = lane_push && (pending_head.kind == KIND_WRITE) && inject_index;

  assign table_new.tag = pending_head.tag;
  assign table_new.write = (pending_head.kind == KIND_WRITE);
  assign table_new.segment = (pending_head.kind == KIND_WRITE) ? allocation.segment : SEG_W'(pending_head.kind == KIND_INVALIDATE);

  // TRACKING TABLE
  logic dec_full;
  logic dec_push;
  logic [LOC_W-1:0] dec_new;
  logic dec_empty;

  lsc_commit_table #(
    .WIDTH ($bits(tracked_t))
  ) u_table (
    .clk           (clk),
    .rst           (rst),
    .free_valid    (table_free),
    .free_id       (table_id),
    .allocate      (lane_push),
    .allocate_data (table_new),
    .read_id       (answer_id),
    .read_data     (tracked),
    .release_entry (answer_take),
    .empty         (table_empty)
  );

  // SLICE ANSWERS
  // The slice returns the replaced, evicted or removed location in its old
  // location field, and the entry's location in its location field.
  logic is_write;
  logic is_invalidate;
  logic written;
  logic moved;
  logic located;
  logic removed;
  logic reply_done;
  logic reply_success;
  logic [SEG_W-1:0] reply_segment;
  logic [LEN_W-1:0] reply_length;
  logic [63:0] reply_data;
  logic [HOST_TAG_W-1:0] reply_tag;
  logic [LOC_W-1:0] reply_location;

  assign is_write = tracked.write;
  assign is_invalidate = !tracked.write && tracked.segment[0];
  assign written = (answer_status == ST_WRITE_NEW) || (answer_status == ST_REPLACED) || (answer_status == ST_EVICTED);
  assign moved = (answer_status == ST_REPLACED) || (answer_status == ST_EVICTED);
  assign located = written || (answer_status == ST_OK) || (answer_status == ST_STALE);
  assign removed = is_invalidate && (answer_status == ST_OK);
  assign reply_location = removed ? answer_old_location : (located ? answer_location : LOC_W'(0));

  // An answer waits while the local answer register has lost a cycle to the
  // slice answer register, so both share the output fairly.
  assign answer_take = answer_valid && !(local_valid && reply_valid) && !dec_full;

  assign dec_push = answer_take && ((is_write && moved) || removed);
  assign dec_new = answer_old_location;

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_valid <= 1'b0;
      reply_done <= 1'b0;
    end else begin
      reply_valid <= answer_take;
      reply_done <= answer_take && is_write;
    end
  end

  // Loaded every cycle, because reply_valid and reply_done qualify them.
  always_ff @(posedge clk) begin
    reply_data <= {answer_status, (is_write && moved) ? answer_old_location : LOC_W'(0), reply_location};
    reply_tag <= tracked.tag;
    reply_success <= written;
    reply_segment <= tracked.segment;
    reply_length <= answer_location[LEN_W-1:0];
  end

  assign host_done_valid = reply_done;
  assign host_done_success = reply_success;
  assign host_done_seg = reply_segment;
  assign host_done_len = reply_length;

  // DECREMENTS
  lsc_fifo #(
    .WIDTH (LOC_W),
    .DEPTH (2)
  ) u_decrements (
    .clk         (clk),
    .rst         (rst),
    .scan_enable (scan_enable),
    .push        (dec_push),
    .push_data   (dec_new),
    .pop         (dec_valid && dec_ready),
    .head        (dec_loc),
    .empty       (dec_empty),
    .full        (dec_full),
    .count       ()
  );

  assign dec_valid = !dec_empty;

  // LOCAL ANSWERS
  always_ff @(posedge clk) begin
    if (rst) begin
      local_valid <= 1'b0;
    end else begin
      local_valid <= (local_valid && reply_valid) || local_load;
    end
  end

  logic local_clk;

  lsc_clock_gate u_local_gate (
    .clk         (clk),
    .enable      (local_load),
    .test_enable (scan_enable),
    .gated_clk   (local_clk)
  );

  always_ff @(posedge local_clk) begin
    local_answer <= local_status;
    local_segment <= (pending_head.kind == KIND_SEAL && seal_ok) ? pending_head.segment : SEG_W'(0);
    local_tag <= pending_head.tag;
  end

  assign local_data = {local_answer, 48'd0, local_segment};

  // ANSWER REGISTER
  logic answer_out_valid;

  logic answer_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_out_valid <= 1'b0;
    end else begin
      answer_out_valid <= reply_valid || local_valid;
    end
  end

  lsc_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (rst || reply_valid || local_valid),
    .test_enable (scan_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (rst) begin
      commit_rsp_data <= '0;
      commit_rsp_tag <= '0;
    end else if (reply_valid) begin
      commit_rsp_data <= reply_data;
      commit_rsp_tag <= reply_tag;
    end else begin
      commit_rsp_data <= local_data;
      commit_rsp_tag <= local_tag;
    end
  end

  assign commit_rsp_valid = answer_out_valid && !block;

  // IDLE
  // A DESTAGE first beat waiting for its second is not counted, because a
  // disabled port cannot take the second beat and an enable waits for idle.
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= !beat_valid && !skid_valid && !accept && pending_empty && table_empty
           && !reply_valid && !local_valid && dec_empty && (allocs_outstanding == 3'd0)
           && (seals_outstanding == 3'd0) && allocation_empty && seal_empty;
    end
  end

endmodule
