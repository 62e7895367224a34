`timescale 1ns/1ps
module lsc_copy_engine
  import lsc_pkg::*;
  import lsc_ref_model::*;
  import lsc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        reset,          // system reset, active high
  input  logic        copy_valid,
  output logic        copy_ready,
  input  logic [95:0] copy_desc
);

  // KNOBS
  int     ready_percent = 90;
  int     copy_delay_min = 2;
  int     copy_delay_max = 30;
  int     fence_delay_min = 1;
  int     fence_delay_max = 8;
  int     drop_fences = 0;                 // fences never completed
  int     late_fences = 0;                 // fences completed after twice the timeout
  bit     in_order = 0;                    // each copy or fence starts once every earlier one is done
  bit     hold_fence = 0;                  // the next fence with copies waits for release_held()
  bit     release_on_reuse = 0;            // ... or for a later fence with its sequence
  int     resume_gap = 64;                 // cycles between the released fence and the next job

  // OBSERVATIONS
  longint copies = 0;
  longint fences = 0;
  longint fences_completed = 0;
  longint fences_dropped = 0;
  longint fences_late = 0;
  int     batch_copies = 0;
  int     max_batch_copies = 0;

  typedef struct {
    logic [39:0] src;
    logic [39:0] dst;
    int          bytes;
    longint      delay;
    longint      due;
    longint      number;
  } copy_t;

  typedef struct {
    int            seq;
    longint        covers;
    longint        taken;
    longint        delay;
    longint        due;
    bit            dropped;
    bit            late;
    bit            stale;          // taken before a reset
    lsc_copy_batch batch;
  } fence_t;

  copy_t  pending_copies[$];
  fence_t pending_fences[$];
  longint copies_done_upto = 0;         // every copy up to this number completed
  longint copy_number = 0;
  longint done_numbers[longint];
  longint last_fence_edge = -1;
  int     last_seq = -1;
  // The timeout runs from when a fence is queued, and a poll sees its
  // completion some cycles after the write, so a fence completed within
  // this margin of its timeout may count either way.
  localparam int POLL_MARGIN = 128;

  longint seq_taken[int];               // last fence of each sequence since the reset, taken
  longint seq_done[int];                // ... and completed, NEVER while it is not
  longint serial_end = 0;               // in order: when the last job taken is done
  bit     holding = 0;
  int     held_seq = 0;
  longint held_edge = -1;

  bit          hold_valid = 0;
  logic [95:0] hold_desc;

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic void do_copy(copy_t c);
    for (int k = 0; k < c.bytes / 16; k++) begin
      longint from = beat_key(c.src + 40'(16 * k));
      longint to   = beat_key(c.dst + 40'(16 * k));
      if (dram.exists(from))
        dram[to] = dram[from];
      else if (dram.exists(to))
        dram.delete(to);
    end
  endfunction

  function automatic void retire_copies();
    for (int k = pending_copies.size() - 1; k >= 0; k--)
      if (pending_copies[k].due <= edge_count) begin
        do_copy(pending_copies[k]);
        done_numbers[pending_copies[k].number] = 1;
        pending_copies.delete(k);
      end
    while (done_numbers.exists(copies_done_upto + 1)) begin
      done_numbers.delete(copies_done_upto + 1);
      copies_done_upto++;
    end
  endfunction

  function automatic void retire_fences();
    for (int k = 0; k < pending_fences.size(); k++) begin
      fence_t f = pending_fences[k];
      if (copies_done_upto < f.covers || !f.dropped && edge_count < f.due)
        continue;
      pending_fences.delete(k);
      k--;
      if (f.dropped)
        continue;
      dram_write(completion_addr, 128'(f.seq), 16'h000F);
      if (!f.stale && seq_taken.exists(f.seq) && seq_taken[f.seq] == f.taken)
        seq_done[f.seq] = edge_count;
      fences_completed++;
      if (model.verbose)
        $display("%0d fence %0d completed, covers %0d copies%s", edge_count, f.seq, f.covers, f.late ? ", late" : "");
      if (!f.stale)
        model.fence_completed(f.batch, edge_count,
                              !f.late && edge_count - f.taken <= longint'(fence_timeout) + POLL_MARGIN);
    end
  endfunction

  // A job taken in order starts when the one before it is done; behind a
  // held fence it has no start yet.
  function automatic longint schedule(longint delay);
    if (!in_order)
      return edge_count + delay;
    if (serial_end == NEVER)
      return NEVER;
    serial_end = (serial_end > edge_count ? serial_end : edge_count) + delay;
    return serial_end;
  endfunction

  // The held fence and every job behind it start again, in order, from now.
  function automatic void release_held();
    longint t = edge_count;
    int     j = 0;
    foreach (pending_fences[k]) begin
      while (j < pending_copies.size() && pending_copies[j].number <= pending_fences[k].covers) begin
        t += pending_copies[j].delay;
        pending_copies[j].due = t;
        j++;
      end
      t += pending_fences[k].delay;
      pending_fences[k].due = t;
      if (pending_fences[k].taken == held_edge)
        t += resume_gap;
    end
    for (; j < pending_copies.size(); j++) begin
      t += pending_copies[j].delay;
      pending_copies[j].due = t;
    end
    serial_end = t;
    holding    = 1'b0;
    if (model.verbose)
      $display("%0d held fence %0d released, %0d copies and %0d fences queued", edge_count, held_seq,
               pending_copies.size(), pending_fences.size());
  endfunction

  // Sequences run from 1 to 63 and round again. A fence never carries the
  // number of an earlier fence that is not complete, and a number is
  // skipped only when its last fence timed out.
  function automatic bit seq_may_be_held(int seq);
    return seq_taken.exists(seq) && seq_done[seq] > seq_taken[seq] + longint'(fence_timeout) - POLL_MARGIN;
  endfunction

  function automatic void check_seq(int seq);
    int expected = last_seq < 0 ? 1 : last_seq % 63 + 1;
    if (seq_taken.exists(seq) && seq_done[seq] == NEVER)
      fail($sformatf("fence %0d sent while the earlier fence with that number, taken at %0d, is not complete", seq,
                     seq_taken[seq]));
    for (int n = 0; n < 63 && expected != seq; n++) begin
      if (!seq_may_be_held(expected)) begin
        fail($sformatf("fence sequence %0d after %0d skips %0d, whose last fence did not time out", seq, last_seq,
                       expected));
        break;
      end
      expected = expected % 63 + 1;
    end
  endfunction

  function automatic void take(logic [95:0] desc);
    int          kind   = int'(desc[95:94]);
    int          seq    = int'(desc[93:88]);
    int          length = int'(desc[87:80]);
    logic [39:0] dst    = desc[79:40];
    logic [39:0] src    = desc[39:0];
    if (model.verbose)
      $display("%0d descriptor %h", edge_count, desc);
    if (kind == 0) begin
      copy_t c;
      int    src_segment, src_offset, dst_segment, dst_offset;
      bit    src_aligned, dst_aligned;
      split_data_addr(src, src_segment, src_offset, src_aligned);
      split_data_addr(dst, dst_segment, dst_offset, dst_aligned);
      if (seq != 0 || src_segment < 0 || dst_segment < 0 || !src_aligned || !dst_aligned ||
          src_offset + length + 1 > SEG_UNITS || dst_offset + length + 1 > SEG_UNITS)
        fail($sformatf("bad copy descriptor %h", desc));
      else if (edge_count + 1 != core_reset_edge)
        model.copy_taken(src_segment, src_offset, dst_segment, dst_offset, length + 1, edge_count);
      copy_number++;
      copies++;
      batch_copies++;
      c.src    = src;
      c.dst    = dst;
      c.bytes  = (length + 1) * 64;
      c.delay  = pick(copy_delay_min, copy_delay_max);
      c.due    = schedule(c.delay);
      c.number = copy_number;
      pending_copies.push_back(c);
    end else if (kind == 1) begin
      fence_t f;
      if (seq < 1 || seq > 63 || length != 0 || src != 0 || dst != completion_addr)
        fail($sformatf("bad fence descriptor %h (completion word %h)", desc, completion_addr));
      else
        check_seq(seq);
      if (!(completion_zero_edge > last_fence_edge && completion_zero_edge < edge_count + 1))
        fail($sformatf("fence %0d sent without a zero write of the completion word answered since the last fence",
                       seq));
      if (batch_copies > 16)
        fail($sformatf("fence after a batch of %0d copies", batch_copies));
      if (batch_copies > max_batch_copies)
        max_batch_copies = batch_copies;
      batch_copies    = 0;
      last_seq        = seq;
      last_fence_edge = edge_count + 1;
      fences++;
      f.seq     = seq;
      f.covers  = copy_number;
      f.taken   = edge_count;
      f.delay   = pick(fence_delay_min, fence_delay_max);
      f.dropped = 1'b0;
      f.late    = 1'b0;
      f.stale   = edge_count + 1 == core_reset_edge;
      f.batch   = model.fence_taken(edge_count);
      if (drop_fences > 0) begin
        drop_fences--;
        f.dropped = 1'b1;
        fences_dropped++;
      end else if (late_fences > 0) begin
        late_fences--;
        f.late  = 1'b1;
        f.delay = 2 * longint'(fence_timeout);
        fences_late++;
      end
      if (hold_fence && in_order && f.batch.version.size() > 0) begin
        hold_fence = 1'b0;
        holding    = 1'b1;
        held_seq   = seq;
        held_edge  = edge_count;
        serial_end = NEVER;
      end
      f.due = schedule(f.delay);
      if (!f.stale) begin
        seq_taken[seq] = edge_count;
        seq_done[seq]  = NEVER;
      end
      pending_fences.push_back(f);
      if (holding && release_on_reuse && seq == held_seq && edge_count > held_edge)
        release_held();
    end else
      fail($sformatf("descriptor of kind %0d: %h", kind, desc));
  endfunction

  // Outstanding work is drained during a reset, as the system must before it
  // releases rst_n, but nothing new is taken. Ready is chosen first, so a
  // descriptor seen now is the one the next rising edge takes. A descriptor
  // taken on the edge that starts a core reset is carried out but not
  // reported, because the model has already been reset.
  always @(negedge clk) begin
    retire_copies();
    retire_fences();
    if (reset) begin
      copy_ready = 1'b0;
      hold_valid = 1'b0;
      foreach (pending_fences[k])
        pending_fences[k].stale = 1'b1;
      seq_taken.delete();
      seq_done.delete();
      if (holding)
        release_held();
      last_seq        = -1;
      last_fence_edge = edge_count + 1;
      batch_copies    = 0;
    end else begin
      if (hold_valid && (!copy_valid || copy_desc != hold_desc))
        fail("copy_valid or its descriptor dropped before copy_ready");
      copy_ready = $urandom_range(99) < ready_percent;
      hold_valid = copy_valid && !copy_ready;
      hold_desc  = copy_desc;
      if (copy_valid && copy_ready)
        take(copy_desc);
    end
  end

  function automatic bit idle();
    return pending_copies.size() == 0 && pending_fences.size() == 0;
  endfunction

  // A copy into the location is still queued.
  function automatic bit queued_into(loc_t loc);
    logic [39:0] dst = data_addr(loc_segment(loc), loc_offset(loc));
    foreach (pending_copies[k])
      if (pending_copies[k].dst == dst)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int queued_into_segment(int segment);
    int n = 0;
    foreach (pending_copies[k])
      if (pending_copies[k].dst >= data_addr(segment, 0) && pending_copies[k].dst < data_addr(segment + 1, 0))
        n++;
    return n;
  endfunction

  // Seeds the completion word with the sequence the next fence will carry.
  function automatic void preload(int seq);
    dram_write(completion_addr, 128'(seq), 16'h000F);
  endfunction

  function automatic int next_seq();
    return last_seq < 0 ? 1 : (last_seq == 63 ? 1 : last_seq + 1);
  endfunction

endmodule
