`timescale 1ns/1ps
module lsc_host_agent
  import lsc_pkg::*;
  import lsc_ref_model::*;
  import lsc_tb_pkg::*;
(
  input  logic        clk,

  output logic        lookup_req_valid,
  input  logic        lookup_req_ready,
  output logic [63:0] lookup_req_data,
  output logic [15:0] lookup_req_tag,
  input  logic        lookup_rsp_valid,
  input  logic [63:0] lookup_rsp_data,
  input  logic [15:0] lookup_rsp_tag,

  output logic        commit_req_valid,
  input  logic        commit_req_ready,
  output logic [63:0] commit_req_data,
  output logic [15:0] commit_req_tag,
  input  logic        commit_rsp_valid,
  input  logic [63:0] commit_rsp_data,
  input  logic [15:0] commit_rsp_tag
);

  // TRAFFIC KNOBS
  bit     lookup_traffic = 0;
  bit     commit_traffic = 0;
  int     lookup_percent        = 100;  // chance of a new lookup in a free cycle
  int     lookup_working_percent = 50;  // share of lookups to the working set
  real    commit_per_cycle      = 0.5;  // offered commit beats a cycle
  int     write_percent         = 80;
  int     invalidate_percent    = 10;   // the rest are DESTAGEs when any is due
  int     destage_percent       = 40;   // data writes later destaged
  int     length_min            = 0;    // length less one
  int     length_max            = 7;
  int     clean_percent         = 5;
  int     data_delay_min        = 1;
  int     data_delay_max        = 24;
  int     destage_delay_min     = 40;
  int     destage_delay_max     = 400;
  int     reread_max            = 64;   // grace re-read, below GRACE
  bit     seal_policy           = 1'b1;
  bit     retry_no_space        = 1'b1;
  bit     random_ignored_bits   = 1'b1;
  addr_t  working[$];

  // OBSERVATIONS
  longint lookups_accepted = 0;
  longint commit_beats = 0;
  longint commits_answered = 0;
  longint lookups_answered = 0;
  int     max_latency = 0;
  int     window_max_latency = 0;
  longint destages_dropped = 0;
  longint no_space_answers = 0;
  longint write_successes = 0;
  longint reset_edge = -1000;           // answers right after a reset are ignored
  int     reset_answer_window = 1;   // cycles after a reset edge before the ports must be quiet
  bit     track_commits = 0;         // first offer and acceptance of each commit tag, for directed timing
  longint offered_at[int];
  longint accepted_at[int];

  typedef struct {
    logic [63:0] data;
    int          tag;
    int          version;
  } beat_t;

  typedef struct {
    int          tag;
    addr_t       addr;
  } probe_t;

  typedef struct {
    longint      due;
    loc_t        loc;
    addr_t       addr;
    int          version;
  } data_write_t;

  typedef struct {
    longint      due;
    addr_t       addr;
    int          version;
    loc_t        loc;
  } intent_t;

  typedef struct {
    longint      due;
    lsc_lookup   lookup;
    loc_t        loc;
  } reread_t;

  typedef struct {
    longint      due;
    addr_t       addr;
    int          length;
  } retry_t;

  probe_t      lookup_queue[$];
  beat_t       commit_queue[$];
  data_write_t data_writes[$];
  intent_t     intents[$];
  reread_t     rereads[$];
  retry_t      retries[$];
  int          seals_due[$];
  logic [63:0] lookup_answers[int];
  logic [63:0] commit_answers[int];
  bit          wanted_lookup[int];
  bit          wanted_commit[int];
  longint      lookup_accept_edge[int];
  int          last_write_version[addr_t];
  bit          destage_source[int];     // WRITE accepted with no earlier update of its block unanswered
  bit          invalidated[addr_t];

  int          next_lookup_tag = 0;
  int          next_commit_tag = 0;
  int          next_version = 1;
  real         tokens = 0.0;
  int          current_lookup_tag = 0;
  addr_t       current_lookup_addr;
  int          current_commit_version = 0;
  bit          paused = 0;                  // present nothing, as around a reset
  bit          lookup_taken = 0;
  bit          commit_taken = 0;
  longint      now = 0;

  initial begin
    lookup_req_valid = 1'b0;
    lookup_req_data  = '0;
    lookup_req_tag   = '0;
    commit_req_valid = 1'b0;
    commit_req_data  = '0;
    commit_req_tag   = '0;
  end

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic logic [63:0] random_bits();
    return random_ignored_bits ? {$urandom, $urandom} : 64'd0;
  endfunction

  function automatic addr_t random_addr();
    addr_t a;
    a = {$urandom, $urandom};
    return a;
  endfunction

  function automatic addr_t working_addr();
    return working[$urandom_range(working.size() - 1)];
  endfunction

  // REQUEST BUILDING

  function automatic int new_lookup(addr_t a, bit wanted);
    probe_t p;
    p.tag  = next_lookup_tag;
    p.addr = a;
    next_lookup_tag = (next_lookup_tag + 1) % 65536;
    lookup_queue.push_back(p);
    if (wanted)
      wanted_lookup[p.tag] = 1'b1;
    return p.tag;
  endfunction

  function automatic int take_commit_tag();
    int t = next_commit_tag;
    next_commit_tag = (next_commit_tag + 1) % 65536;
    return t;
  endfunction

  // A later WRITE or INVALIDATE of a block drops its pending DESTAGEs.
  function automatic void drop_intents(addr_t a);
    for (int k = intents.size() - 1; k >= 0; k--)
      if (intents[k].addr == a) begin
        intents.delete(k);
        destages_dropped++;
      end
  endfunction

  function automatic int new_write(addr_t a, int length, bit clean, bit wanted);
    beat_t b;
    logic [63:0] d = random_bits();
    d[63:60] = COP_WRITE;
    d[59:52] = 8'(length);
    d[51]    = clean;
    d[41:0]  = a;
    b.data    = d;
    b.tag     = take_commit_tag();
    b.version = next_version++;
    drop_intents(a);
    last_write_version[a] = b.version;
    invalidated[a]        = 1'b0;
    commit_queue.push_back(b);
    if (wanted)
      wanted_commit[b.tag] = 1'b1;
    return b.tag;
  endfunction

  function automatic int new_invalidate(addr_t a, bit wanted);
    beat_t b;
    logic [63:0] d = random_bits();
    d[63:60]  = COP_INVALIDATE;
    d[41:0]   = a;
    b.data    = d;
    b.tag     = take_commit_tag();
    b.version = 0;
    drop_intents(a);
    invalidated[a] = 1'b1;
    commit_queue.push_back(b);
    if (wanted)
      wanted_commit[b.tag] = 1'b1;
    return b.tag;
  endfunction

  // Any two beats under one tag; the DESTAGE rule is checked by the caller.
  function automatic int new_pair(logic [63:0] first, logic [63:0] second, bit wanted);
    beat_t b;
    b.tag     = take_commit_tag();
    b.version = 0;
    b.data    = first;
    commit_queue.push_back(b);
    b.data    = second;
    commit_queue.push_back(b);
    if (wanted)
      wanted_commit[b.tag] = 1'b1;
    return b.tag;
  endfunction

  function automatic int new_destage(addr_t a, loc_t loc, bit wanted);
    logic [63:0] first  = random_bits();
    logic [63:0] second = random_bits();
    first[63:60]  = COP_DESTAGE;
    first[41:0]   = a;
    second[63:60] = COP_DESTAGE_LOC;
    second[21:10] = loc[29:18];
    second[9:0]   = loc[17:8];
    return new_pair(first, second, wanted);
  endfunction

  function automatic int new_raw(logic [63:0] data, bit wanted);
    beat_t b;
    b.data    = data;
    b.tag     = take_commit_tag();
    b.version = 0;
    commit_queue.push_back(b);
    if (wanted)
      wanted_commit[b.tag] = 1'b1;
    return b.tag;
  endfunction

  // The host seals its open segment only while none of its WRITEs is
  // unanswered and every data write is done.
  function automatic int new_seal(int segment, bit wanted);
    logic [63:0] d = random_bits();
    assert (!model.open_host_segment(segment) || !model.write_unanswered() && data_writes.size() == 0 &&
            !queued_write())
      else fail($sformatf("host SEAL of its open segment %0d with a WRITE or data write outstanding", segment));
    d[63:60] = COP_SEAL;
    d[11:0]  = segment[11:0];
    return new_raw(d, wanted);
  endfunction

  function automatic bit queued_write();
    foreach (commit_queue[k])
      if (commit_queue[k].data[63:60] == COP_WRITE)
        return 1'b1;
    return 1'b0;
  endfunction

  // The host DESTAGEs only the location of the block's latest WRITE.
  function automatic void issue_intent(intent_t i);
    assert (last_write_version.exists(i.addr) && last_write_version[i.addr] == i.version && !invalidated[i.addr])
      else fail($sformatf("host DESTAGE of %h version %0d after a later WRITE or INVALIDATE", i.addr, i.version));
    assert (destage_source.exists(i.version) && destage_source[i.version])
      else fail($sformatf("host DESTAGE of %h from a WRITE accepted behind an unanswered update of the block", i.addr));
    void'(new_destage(i.addr, i.loc, 1'b0));
  endfunction

  // Pending DESTAGE of a block, as after the host's flash write.
  function automatic void note_destage(addr_t a, loc_t loc);
    intent_t i;
    i.due     = edge_count + 100000;
    i.addr    = a;
    i.version = last_write_version.exists(a) ? last_write_version[a] : 0;
    i.loc     = loc;
    intents.push_back(i);
  endfunction

  // RANDOM COMMITS

  function automatic void generate_commit();
    if (seals_due.size() > 0) begin
      void'(new_seal(seals_due.pop_front(), 1'b0));
      tokens -= 1.0;
      return;
    end
    if (intents.size() > 0 && intents[0].due <= now) begin
      issue_intent(intents.pop_front());
      tokens -= 2.0;
      return;
    end
    if (retries.size() > 0 && retries[0].due <= now) begin
      retry_t r = retries.pop_front();
      void'(new_write(r.addr, r.length, 1'b0, 1'b0));
      tokens -= 1.0;
      return;
    end
    if ($urandom_range(99) < write_percent)
      void'(new_write(working_addr(), pick(length_min, length_max), $urandom_range(99) < clean_percent, 1'b0));
    else
      void'(new_invalidate(working_addr(), 1'b0));
    tokens -= 1.0;
  endfunction

  function automatic void find_seals();
    int list[$];
    model.seal_candidates(list);
    foreach (list[k]) begin
      model.segments[list[k]].seal_issued = 1'b1;
      seals_due.push_back(list[k]);
    end
  endfunction

  // ANSWERS

  function automatic void commit_answer(int tag, logic [63:0] rsp);
    lsc_commit c;
    if (now < reset_edge + reset_answer_window)
      return;
    c = model.commit_answered(tag, rsp, now);
    commits_answered++;
    if (wanted_commit.exists(tag)) begin
      commit_answers[tag] = rsp;
      wanted_commit.delete(tag);
    end
    if (c == null || c.opcode() != COP_WRITE)
      return;
    if (rsp[63:60] == ST_WRITE_NEW || rsp[63:60] == ST_REPLACED || rsp[63:60] == ST_EVICTED) begin
      data_write_t w;
      write_successes++;
      w.due     = now + pick(data_delay_min, data_delay_max);
      w.loc     = rsp[29:0];
      w.addr    = c.data[41:0];
      w.version = c.version;
      data_writes.push_back(w);
    end else if (rsp[63:60] == ST_NO_SPACE) begin
      no_space_answers++;
      if (commit_traffic && retry_no_space) begin
        retry_t r;
        r.due    = now + 64;
        r.addr   = c.data[41:0];
        r.length = int'(c.data[59:52]);
        retries.push_back(r);
      end
    end
  endfunction

  function automatic void lookup_answer(int tag, logic [63:0] rsp);
    lsc_lookup l;
    if (now < reset_edge + reset_answer_window)
      return;
    l = model.lookup_answered(tag, rsp, now);
    lookups_answered++;
    if (lookup_accept_edge.exists(tag)) begin
      int latency = int'(now - lookup_accept_edge[tag]);
      if (latency > max_latency)
        max_latency = latency;
      if (latency > window_max_latency)
        window_max_latency = latency;
      lookup_accept_edge.delete(tag);
    end
    if (wanted_lookup.exists(tag)) begin
      lookup_answers[tag] = rsp;
      wanted_lookup.delete(tag);
    end
    if (l == null)
      return;
    if (rsp[63:60] == ST_HIT) begin
      reread_t r;
      l.seen = read_block(rsp[29:0]);
      r.due    = now + pick(0, reread_max);
      r.lookup = l;
      r.loc    = rsp[29:0];
      rereads.push_back(r);
    end else
      model.lookup_checked(l);
  endfunction

  function automatic void retire_background();
    for (int k = data_writes.size() - 1; k >= 0; k--)
      if (data_writes[k].due <= now) begin
        data_write_t w = data_writes[k];
        data_writes.delete(k);
        write_block(w.loc, w.addr, w.version);
        model.data_written(w.version, now);
        if (commit_traffic && $urandom_range(99) < destage_percent && last_write_version[w.addr] == w.version &&
            !invalidated[w.addr] && destage_source.exists(w.version) && destage_source[w.version]) begin
          intent_t i;
          i.due     = now + pick(destage_delay_min, destage_delay_max);
          i.addr    = w.addr;
          i.version = w.version;
          i.loc     = w.loc;
          intents.push_back(i);
        end
      end
    for (int k = rereads.size() - 1; k >= 0; k--)
      if (rereads[k].due <= now) begin
        reread_t r = rereads[k];
        rereads.delete(k);
        r.lookup.seen_late = read_block(r.loc);
        model.lookup_checked(r.lookup);
      end
  endfunction

  // DRIVERS
  // At a falling edge the port shows what the next rising edge takes; that
  // edge is "now" for every stamp. A taken request stays on the port through
  // that edge and is replaced at the next falling edge.

  always @(negedge clk) begin
    now = edge_count + 1;
    if (lookup_rsp_valid) begin
      lookup_answer(int'(lookup_rsp_tag), lookup_rsp_data);
    end
    if (commit_rsp_valid) begin
      commit_answer(int'(commit_rsp_tag), commit_rsp_data);
    end

    retire_background();
    if (seal_policy && commit_traffic && now % 16 == 0)
      find_seals();

    // lookup port
    if (paused)
      lookup_req_valid = 1'b0;
    else if (!lookup_req_valid || lookup_taken) begin
      if (lookup_queue.size() == 0 && lookup_traffic && $urandom_range(99) < lookup_percent)
        void'(new_lookup(($urandom_range(99) < lookup_working_percent && working.size() > 0) ?
                         working_addr() : random_addr(), 1'b0));
      if (lookup_queue.size() > 0) begin
        automatic probe_t p = lookup_queue.pop_front();
        automatic logic [63:0] d = random_bits();
        d[41:0] = p.addr;
        lookup_req_valid    = 1'b1;
        lookup_req_data     = d;
        lookup_req_tag      = 16'(p.tag);
        current_lookup_tag  = p.tag;
        current_lookup_addr = p.addr;
      end else
        lookup_req_valid = 1'b0;
    end
    lookup_taken = lookup_req_valid && lookup_req_ready;
    if (lookup_taken) begin
      model.lookup_accepted(current_lookup_tag, current_lookup_addr, now);
      lookup_accept_edge[current_lookup_tag] = now;
      lookups_accepted++;
    end

    // commit port
    if (commit_traffic) begin
      tokens += commit_per_cycle;
      if (tokens > 8.0)
        tokens = 8.0;
    end
    if (paused)
      commit_req_valid = 1'b0;
    else if (!commit_req_valid || commit_taken) begin
      if (commit_queue.size() == 0 && commit_traffic && tokens >= 1.0)
        generate_commit();
      if (commit_queue.size() > 0) begin
        automatic beat_t b = commit_queue.pop_front();
        commit_req_valid       = 1'b1;
        commit_req_data        = b.data;
        commit_req_tag         = 16'(b.tag);
        current_commit_version = b.version;
        if (track_commits && !offered_at.exists(b.tag))
          offered_at[b.tag] = now;
      end else
        commit_req_valid = 1'b0;
    end
    commit_taken = commit_req_valid && commit_req_ready;
    if (commit_taken && commit_req_data[63:60] == COP_WRITE) begin
      automatic addr_t a = commit_req_data[41:0];
      destage_source[current_commit_version] = !model.update_unanswered(a);
    end
    if (commit_taken) begin
      if (track_commits && !accepted_at.exists(int'(commit_req_tag)))
        accepted_at[int'(commit_req_tag)] = now;
      model.commit_accepted(int'(commit_req_tag), commit_req_data, now, current_commit_version);
      commit_beats++;
    end
  end

  // DIRECTED ACCESS

  task automatic lookup(input addr_t a, output logic [63:0] rsp);
    int t = new_lookup(a, 1'b1);
    while (!lookup_answers.exists(t))
      @(negedge clk);
    rsp = lookup_answers[t];
    lookup_answers.delete(t);
  endtask

  task automatic wait_commit(input int t, output logic [63:0] rsp);
    while (!commit_answers.exists(t))
      @(negedge clk);
    rsp = commit_answers[t];
    commit_answers.delete(t);
  endtask

  task automatic write(input addr_t a, input int length, input bit clean, output logic [63:0] rsp);
    wait_commit(new_write(a, length, clean, 1'b1), rsp);
  endtask

  task automatic invalidate(input addr_t a, output logic [63:0] rsp);
    wait_commit(new_invalidate(a, 1'b1), rsp);
  endtask

  task automatic destage(input addr_t a, input loc_t loc, output logic [63:0] rsp);
    wait_commit(new_destage(a, loc, 1'b1), rsp);
  endtask

  task automatic seal(input int segment, output logic [63:0] rsp);
    wait_commit(new_seal(segment, 1'b1), rsp);
  endtask

  // SEAL of the open host segment, held until no WRITE is unanswered and
  // every data write is done.
  task automatic seal_open(output logic [63:0] rsp, output longint issued);
    longint start = edge_count;
    while (model.write_unanswered() || data_writes.size() > 0 || queued_write()) begin
      if (edge_count - start == 2000)
        fail($sformatf("SEAL of the open segment still held after 2000 cycles: %0d commits unanswered (%s)",
                       model.outstanding_commits(), model.outstanding_commits() > 0 ?
                       model.commit_text(model.order[0]) : "none"));
      @(negedge clk);
    end
    issued = edge_count;
    wait_commit(new_seal(model.host_segment, 1'b1), rsp);
  endtask

  task automatic raw(input logic [63:0] data, output logic [63:0] rsp);
    wait_commit(new_raw(data, 1'b1), rsp);
  endtask

  function automatic bit busy();
    return lookup_queue.size() > 0 || commit_queue.size() > 0 || lookup_req_valid || commit_req_valid ||
           model.outstanding_commits() > 0 || model.outstanding_lookups() > 0 || data_writes.size() > 0 ||
           rereads.size() > 0;
  endfunction

  task automatic drain();
    while (busy())
      @(negedge clk);
  endtask

  // Requests taken in the first cycles of a reset are dropped without answers.
  function automatic void forget_in_flight();
    lookup_accept_edge.delete();
    model.reset();
  endfunction

  // Core reset or BIST entry: the host completes its data writes and forgets
  // every location, pending DESTAGE and SEAL; work in flight is dropped
  // without answers.
  function automatic void reset_begin();
    foreach (data_writes[k])
      write_block(data_writes[k].loc, data_writes[k].addr, data_writes[k].version);
    destage_source.delete();
    lookup_queue.delete();
    commit_queue.delete();
    data_writes.delete();
    intents.delete();
    rereads.delete();
    retries.delete();
    seals_due.delete();
    lookup_answers.delete();
    commit_answers.delete();
    wanted_lookup.delete();
    wanted_commit.delete();
    lookup_accept_edge.delete();
    offered_at.delete();
    accepted_at.delete();
    last_write_version.delete();
    invalidated.delete();
    lookup_req_valid = 1'b0;
    commit_req_valid = 1'b0;
    lookup_taken     = 1'b0;
    commit_taken     = 1'b0;
    tokens     = 0.0;
    reset_edge = edge_count + 1;
    core_reset_edge = reset_edge;
    model.reset();
  endfunction

endmodule
