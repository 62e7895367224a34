package lsc_ref_model;
  import lsc_pkg::*;

  typedef logic [ADDR_W-1:0] addr_t;
  typedef logic [LOC_W-1:0]  loc_t;
  typedef longint            cycle_t;   // clk edge number

  localparam cycle_t NEVER       = 64'sh3fff_ffff_ffff_ffff;
  localparam int     NUM_BUCKETS = 2048; // four slices of 512
  localparam int     HOST        = 0;
  localparam int     CLEANER     = 1;

  // LOCATIONS AND DATA

  function automatic int loc_segment(loc_t loc);
    return int'(loc[29:18]);
  endfunction

  function automatic int loc_offset(loc_t loc);
    return int'(loc[17:8]);
  endfunction

  function automatic int loc_units(loc_t loc);
    return int'(loc[7:0]) + 1;
  endfunction

  function automatic loc_t make_loc(int segment, int offset, int units);
    loc_t loc;
    loc[29:18] = segment[11:0];
    loc[17:8]  = offset[9:0];
    loc[7:0]   = 8'(units - 1);
    return loc;
  endfunction

  function automatic int unit_key(int segment, int offset);
    return segment * SEG_UNITS + offset;
  endfunction

  function automatic string loc_text(loc_t loc);
    return $sformatf("%0d:%0d+%0d", loc_segment(loc), loc_offset(loc), loc_units(loc));
  endfunction

  // First 16 bytes of every 64-byte unit of a block version.
  function automatic logic [127:0] signature(addr_t addr, int version, int unit);
    return {16'h5157, 16'(unit), 32'(version), 22'h0, addr};
  endfunction

  function automatic int bucket_of(addr_t addr);
    return int'(slice_index(addr));
  endfunction

  // Address in the given bucket ({slice, bucket}) with the given stored tag.
  function automatic addr_t addr_in_bucket(int bucket, logic [TAG_W-1:0] tag);
    addr_t addr;
    addr[41:11] = tag;
    addr[10:0]  = 11'(bucket) ^ fold11(tag);
    return addr;
  endfunction

  // INDEX

  class lsc_index_model;
    bit       valid    [NUM_BUCKETS][4];
    bit       destaged [NUM_BUCKETS][4];
    bit       bad      [NUM_BUCKETS][4];
    addr_t    addr     [NUM_BUCKETS][4];
    bit [2:0] plru     [NUM_BUCKETS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int b = 0; b < NUM_BUCKETS; b++) begin
        plru[b] = 3'b000;
        for (int w = 0; w < 4; w++) begin
          valid[b][w]    = 1'b0;
          destaged[b][w] = 1'b0;
          bad[b][w]      = 1'b0;
          addr[b][w]     = '0;
        end
      end
    endfunction

    function int find(addr_t a);
      int b = bucket_of(a);
      for (int w = 0; w < 4; w++)
        if (valid[b][w] && addr[b][w] == a)
          return w;
      return -1;
    endfunction

    function int lowest_invalid(int b);
      for (int w = 0; w < 4; w++)
        if (!valid[b][w])
          return w;
      return -1;
    endfunction

    function int used_ways(int b);
      int n = 0;
      for (int w = 0; w < 4; w++)
        n += valid[b][w];
      return n;
    endfunction

    function bit any_destaged(int b);
      for (int w = 0; w < 4; w++)
        if (valid[b][w] && destaged[b][w])
          return 1'b1;
      return 1'b0;
    endfunction

    // Point every bit on the way's path away from it.
    function void touch(int b, int w);
      if (w < 2) begin
        plru[b][0] = 1'b1;
        plru[b][1] = (w == 0);
      end else begin
        plru[b][0] = 1'b0;
        plru[b][2] = (w == 2);
      end
    endfunction

    // Pseudo-LRU walk restricted to destaged ways, -1 when there is none.
    function int evict_choice(int b);
      bit left  = destaged[b][0] | destaged[b][1];
      bit right = destaged[b][2] | destaged[b][3];
      int w;
      if (!left && !right)
        return -1;
      if (plru[b][0] ? right : !left) begin
        w = plru[b][2] ? 3 : 2;
        if (!destaged[b][w])
          w = 5 - w;
      end else begin
        w = plru[b][1] ? 1 : 0;
        if (!destaged[b][w])
          w = 1 - w;
      end
      return w;
    endfunction

    function void put(int b, int w, addr_t a, bit is_destaged, bit is_bad);
      valid[b][w]    = 1'b1;
      addr[b][w]     = a;
      destaged[b][w] = is_destaged;
      bad[b][w]      = is_bad;
    endfunction

    function void drop(int b, int w);
      valid[b][w]    = 1'b0;
      destaged[b][w] = 1'b0;
      bad[b][w]      = 1'b0;
    endfunction
  endclass

  // BLOCK VERSIONS
  // Place 0 is the host location; later places are cleaner copies, each with
  // the place it was copied from.

  class lsc_version;
    int     id;
    addr_t  addr;
    int     units;
    loc_t   place[$];
    int     parent[$];
    cycle_t usable[$];        // data write or covering fence complete, else NEVER
    int     confirm_place[$];
    cycle_t confirm_edge[$];

    function new(int id, addr_t addr, loc_t loc);
      this.id    = id;
      this.addr  = addr;
      this.units = loc_units(loc);
      place.push_back(loc);
      parent.push_back(-1);
      usable.push_back(NEVER);
      confirm_place.push_back(0);
      confirm_edge.push_back(-1);
    endfunction

    function int find_place(loc_t loc);
      for (int i = place.size() - 1; i >= 0; i--)
        if (place[i] == loc)
          return i;
      return -1;
    endfunction

    function int find_unit(int segment, int offset);
      for (int i = place.size() - 1; i >= 0; i--)
        if (loc_segment(place[i]) == segment && loc_offset(place[i]) == offset)
          return i;
      return -1;
    endfunction

    function bit is_ancestor(int a, int d);
      int p = parent[d];
      while (p >= 0) begin
        if (p == a)
          return 1'b1;
        p = parent[p];
      end
      return 1'b0;
    endfunction

    // Place confirmed by an answer delivered before the given edge.
    function int confirmed_before(cycle_t at);
      int c = 0;
      for (int k = 0; k < confirm_place.size(); k++)
        if (confirm_edge[k] < at && (confirm_place[k] == c || is_ancestor(c, confirm_place[k])))
          c = confirm_place[k];
      return c;
    endfunction

    function int latest_confirmed();
      return confirmed_before(NEVER);
    endfunction

    // A place may be named by an answer accepted at edge ta and delivered at
    // edge tr when it is not behind a place confirmed before ta and, for a
    // cleaner copy, its fence completed before tr.
    function bit place_allowed(int i, cycle_t ta, cycle_t tr);
      int c = confirmed_before(ta);
      if (i != c && !is_ancestor(c, i))
        return 1'b0;
      if (i > 0 && usable[i] >= tr)
        return 1'b0;
      return 1'b1;
    endfunction

    function void confirm(int i, cycle_t at);
      confirm_place.push_back(i);
      confirm_edge.push_back(at);
    endfunction

    // Deepest copy below the latest confirmed place whose fence completed.
    function int deepest_landed();
      int c    = latest_confirmed();
      int best = c;
      for (int i = 0; i < place.size(); i++)
        if (i > 0 && usable[i] != NEVER && is_ancestor(c, i))
          if (best == c || is_ancestor(best, i))
            best = i;
      return best;
    endfunction
  endclass

  class lsc_state;
    lsc_version version;   // null while the address is not mapped
    bit         destaged;
    cycle_t     accepted;  // commit that made this state
    cycle_t     answered;

    function new(lsc_version version, bit destaged, cycle_t accepted, cycle_t answered);
      this.version  = version;
      this.destaged = destaged;
      this.accepted = accepted;
      this.answered = answered;
    endfunction
  endclass

  class lsc_block;
    addr_t    addr;
    lsc_state history[$];

    function new(addr_t addr);
      lsc_state initial_state = new(null, 1'b0, -1, -1);
      this.addr = addr;
      history.push_back(initial_state);
    endfunction

    function lsc_state last();
      return history[history.size() - 1];
    endfunction

    function void add(lsc_state s);
      history.push_back(s);
      if (history.size() > 24)
        void'(history.pop_front());
    endfunction
  endclass

  // REQUEST RECORDS

  class lsc_commit;
    int           tag;
    logic [63:0]  data;
    logic [63:0]  second;     // DESTAGE location beat
    bit           paired;
    bit           broken;     // DESTAGE followed by another opcode
    int           version;    // data version of a WRITE
    cycle_t       accepted;
    bit           answered;
    logic [63:0]  rsp;
    cycle_t       answered_edge;

    function new();
      tag           = 0;
      data          = '0;
      second        = '0;
      paired        = 1'b0;
      broken        = 1'b0;
      version       = 0;
      accepted      = 0;
      answered      = 1'b0;
      rsp           = '0;
      answered_edge = 0;
    endfunction

    function logic [3:0] opcode();
      return data[63:60];
    endfunction
  endclass

  class lsc_lookup;
    int           tag;
    addr_t        addr;
    cycle_t       accepted;
    cycle_t       answered;
    logic [63:0]  rsp;
    logic [127:0] seen[$];      // data at the answered place, when answered
    logic [127:0] seen_late[$]; // the same, read again in_segment the grace period
  endclass

  class lsc_segment_life;
    int     segment;
    int     kind;
    cycle_t opened;
    bit     closed;
    bit     sealed;           // SEAL answered OK, or last covering fence complete
    bit     seal_issued;
    int     writes;           // successful WRITEs or copies
    int     last_copy;        // number of the last copy into it
    int     members[int];     // version ids placed here
    addr_t  copy_addr[int];   // cleaner segment: block copied to each offset
    int     copy_units[int];
    bit     copied[int];      // units written by copies
    addr_t  entry_addr[int];  // summary entries seen ahead of their copy
    int     entry_units[int];

    function new(int segment, int kind, cycle_t opened);
      this.segment = segment;
      this.kind    = kind;
      this.opened  = opened;
      closed       = 1'b0;
      sealed       = 1'b0;
      seal_issued  = 1'b0;
      writes       = 0;
      last_copy    = 0;
    endfunction
  endclass

  class lsc_copy_batch;
    int     version[$];
    int     place[$];
    int     sources[int];
    int     targets[int];
    int     covers;           // copies taken before the fence
    cycle_t fence_edge;

    function new();
      covers     = 0;
      fence_edge = 0;
    endfunction
  endclass

  // MODEL

  class lsc_model;
    lsc_index_model  index;
    lsc_block        blocks[addr_t];
    lsc_version      versions[int];
    longint          place_map[int];   // unit key -> {version id, place}
    lsc_segment_life segments[int];

    lsc_commit       pending[int];     // by tag
    lsc_commit       order[$];         // port order
    lsc_commit       open_destage;
    lsc_lookup       lookups[int];
    lsc_lookup       ready_lookups[$];

    bit              exact_plru;
    bit              inject_index;
    int              segment_limit;
    int              errors;
    int              parity_answers;
    int              reused_segments;
    int              max_batch_targets;
    int              max_batch_sources;
    string           first_error;

    // host append stream
    int              host_segment;
    int              host_fill;
    int              host_entries;
    bit              host_closed;
    int              unrevealed[$];

    // cleaner stream
    int              cleaner_segment;
    int              cleaner_fill;
    int              cleaner_entries;
    int              copies_taken;
    int              completed_cover;
    lsc_copy_batch   batch;
    cycle_t          seal_accepted[int];
    cycle_t          victim_read[int];     // first summary read of the victim's current cleaning
    cycle_t          parity_seen[addr_t];  // lookup that found a bad entry, by address
    int              parity_lost[int];     // units a parity invalidation left counted, by segment

    // outcome counts
    int              count_status[16];
    int              count_lookup[16];

    function new();
      index             = new();
      segment_limit     = NUM_SEGMENTS;
      exact_plru        = 1'b0;
      verbose           = 1'b0;
      errors            = 0;
      parity_answers    = 0;
      reused_segments   = 0;
      max_batch_targets = 0;
      max_batch_sources = 0;
      foreach (count_status[k])
        count_status[k] = 0;
      foreach (count_lookup[k])
        count_lookup[k] = 0;
      reset();
    endfunction

    function void error(string text);
      errors++;
      if (errors == 1)
        first_error = text;
      if (errors <= 40)
        $display("ERROR model: %s", text);
    endfunction

    // Core reset or BIST: empty index and live table.
    function void reset();
      index.clear();
      blocks.delete();
      versions.delete();
      place_map.delete();
      segments.delete();
      pending.delete();
      order.delete();
      lookups.delete();
      ready_lookups.delete();
      seal_accepted.delete();
      victim_read.delete();
      parity_seen.delete();
      parity_lost.delete();
      open_destage    = null;
      inject_index    = 1'b0;
      host_segment    = -1;
      host_fill       = 0;
      host_entries    = 0;
      host_closed     = 1'b0;
      unrevealed.delete();
      cleaner_segment = -1;
      cleaner_fill    = 0;
      cleaner_entries = 0;
      copies_taken    = 0;
      completed_cover = 0;
      batch           = new();
    endfunction

    function lsc_block block(addr_t a);
      if (!blocks.exists(a))
        blocks[a] = new(a);
      return blocks[a];
    endfunction

    // Edge of the answer that took the version out of the index, NEVER while
    // it is still mapped or its history is gone.
    function cycle_t removed_at(lsc_version v);
      lsc_block blk = blocks.exists(v.addr) ? blocks[v.addr] : null;
      bit       seen = 1'b0;
      if (blk == null)
        return NEVER;
      foreach (blk.history[k]) begin
        if (seen && blk.history[k].version != v)
          return blk.history[k].answered;
        if (blk.history[k].version == v)
          seen = 1'b1;
      end
      return NEVER;
    endfunction

    function lsc_version current(addr_t a);
      if (!blocks.exists(a))
        return null;
      return blocks[a].last().version;
    endfunction

    function bit is_current(lsc_version v);
      return current(v.addr) == v;
    endfunction

    function int outstanding_commits();
      return order.size();
    endfunction

    // An earlier WRITE or INVALIDATE of the block still waits for its answer.
    function bit update_unanswered(addr_t a);
      foreach (pending[tag])
        if ((pending[tag].opcode() == COP_WRITE || pending[tag].opcode() == COP_INVALIDATE) &&
            pending[tag].data[41:0] == a)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit write_unanswered();
      foreach (order[k])
        if (order[k].opcode() == COP_WRITE)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit open_host_segment(int s);
      return s == host_segment && !host_closed;
    endfunction

    function int outstanding_lookups();
      return lookups.size();
    endfunction

    // COMMIT PORT

    function void commit_accepted(int tag, logic [63:0] data, cycle_t at, int version);
      lsc_commit c;
      if (data[63:60] == COP_DESTAGE_LOC && open_destage != null) begin
        open_destage.second = data;
        open_destage.paired = 1'b1;
        if (tag != open_destage.tag)
          error($sformatf("DESTAGE beats with tags %0d and %0d", open_destage.tag, tag));
        open_destage = null;
        drain();
        return;
      end
      if (open_destage != null) begin
        open_destage.broken = 1'b1;
        open_destage = null;
      end
      if (pending.exists(tag))
        error($sformatf("commit tag %0d reused while outstanding", tag));
      c          = new();
      c.tag      = tag;
      c.data     = data;
      c.version  = version;
      c.accepted = at;
      if (data[63:60] == COP_SEAL)
        seal_accepted[int'(data[11:0])] = at;
      pending[tag] = c;
      order.push_back(c);
      if (data[63:60] == COP_DESTAGE)
        open_destage = c;
      drain();
    endfunction

    // Returns the record of the answered commit, null for an unknown tag.
    function lsc_commit commit_answered(int tag, logic [63:0] rsp, cycle_t at);
      lsc_commit c;
      if (!pending.exists(tag)) begin
        error($sformatf("commit answer with unknown tag %0d (%h)", tag, rsp));
        return null;
      end
      c = pending[tag];
      if (c == open_destage) begin
        error($sformatf("DESTAGE tag %0d answered before its second beat", tag));
        open_destage = null;
      end
      pending.delete(tag);
      c.answered      = 1'b1;
      c.rsp           = rsp;
      c.answered_edge = at;
      count_status[rsp[63:60]]++;
      place_write(c);
      drain();
      return c;
    endfunction

    // A successful WRITE names its place as soon as it is answered.
    function void place_write(lsc_commit c);
      logic [3:0] st = c.rsp[63:60];
      loc_t       loc = c.rsp[29:0];
      addr_t      a;
      lsc_version v;
      if (c.opcode() != COP_WRITE)
        return;
      if (st != ST_WRITE_NEW && st != ST_REPLACED && st != ST_EVICTED)
        return;
      // Pass the address through a variable: a part-select passed straight
      // to a constructor keeps its upper bits in Verilator.
      a = c.data[41:0];
      v = new(c.version, a, loc);
      versions[c.version] = v;
      place_map[unit_key(loc_segment(loc), loc_offset(loc))] = {32'(c.version), 32'd0};
    endfunction

    function void drain();
      while (order.size() > 0 && order[0].answered && !(order[0] == open_destage)) begin
        lsc_commit c = order.pop_front();
        process(c);
      end
      release_lookups();
    endfunction

    bit verbose;

    function void process(lsc_commit c);
      logic [3:0] st = c.rsp[63:60];
      if (verbose)
        $display("commit %s", commit_text(c));
      case (c.opcode())
        COP_WRITE:      process_write(c);
        COP_INVALIDATE: process_invalidate(c);
        COP_DESTAGE:    process_destage(c);
        COP_SEAL:       process_seal(c);
        default: begin
          if (st != ST_BAD_REQUEST || c.rsp[59:0] != 0)
            error($sformatf("opcode %0d tag %0d answered %h, expected BAD_REQUEST", c.opcode(), c.tag, c.rsp));
        end
      endcase
    endfunction

    function string commit_text(lsc_commit c);
      return $sformatf("tag %0d data %h accepted %0d answered %0d rsp %h", c.tag, c.data, c.accepted,
                       c.answered_edge, c.rsp);
    endfunction

    // A place of the current version of addr that an answer to commit c
    // names, or -1.
    function int named_place(lsc_version v, loc_t loc, lsc_commit c);
      int i;
      if (v == null)
        return -1;
      i = v.find_place(loc);
      if (i < 0)
        return -1;
      if (!v.place_allowed(i, c.accepted, c.answered_edge))
        return -1;
      return i;
    endfunction

    // A bad entry is written invalid but its segment keeps the block's units,
    // because the entry's location cannot be trusted.
    function void parity_loss(addr_t a);
      lsc_version v = current(a);
      int         s;
      if (v == null)
        return;
      s = loc_segment(v.place[v.latest_confirmed()]);
      if (!parity_lost.exists(s))
        parity_lost[s] = 0;
      parity_lost[s] += v.units;
    endfunction

    function void map_state(addr_t a, lsc_version v, bit is_destaged, lsc_commit c);
      lsc_state s = new(v, is_destaged, c.accepted, c.answered_edge);
      block(a).add(s);
    endfunction

    function void process_write(lsc_commit c);
      logic [3:0] st     = c.rsp[63:60];
      loc_t       loc    = c.rsp[29:0];
      loc_t       old    = c.rsp[59:30];
      addr_t      a      = c.data[41:0];
      int         units  = int'(c.data[59:52]) + 1;
      bit         clean  = c.data[51];
      int         b      = bucket_of(a);
      int         w      = index.find(a);
      lsc_version v_old  = current(a);
      lsc_version v_new;
      int         i;

      if (st == ST_NO_SPACE) begin
        if (c.rsp[59:0] != 0)
          error($sformatf("NO_SPACE with a location: %s", commit_text(c)));
        if (!needs_new_segment(units) && unrevealed.size() == 0)
          error($sformatf("NO_SPACE while the WRITE fits the open host segment %0d at %0d: %s",
                          host_segment, host_fill, commit_text(c)));
        return;
      end

      if (st == ST_PARITY) begin
        if (c.rsp[59:0] != 0)
          error($sformatf("PARITY with a location: %s", commit_text(c)));
        unrevealed.push_back(units);
        parity_answers++;
        if (w >= 0 && index.bad[b][w]) begin
          parity_loss(a);
          index.drop(b, w);
          map_state(a, null, 1'b0, c);
          return;
        end
        if (w < 0 && index.lowest_invalid(b) < 0) begin
          for (int k = 0; k < 4; k++)
            if (index.bad[b][k] && index.destaged[b][k]) begin
              parity_loss(index.addr[b][k]);
              map_state(index.addr[b][k], null, 1'b0, c);
              index.drop(b, k);
              return;
            end
        end
        error($sformatf("PARITY answer without a bad entry: %s", commit_text(c)));
        return;
      end

      if (w >= 0) begin
        // hit: REPLACED
        if (index.bad[b][w])
          error($sformatf("WRITE hit a bad entry but was answered %0d: %s", st, commit_text(c)));
        if (st != ST_REPLACED) begin
          error($sformatf("WRITE of a mapped block answered %0d, expected REPLACED: %s", st, commit_text(c)));
          return;
        end
        i = named_place(v_old, old, c);
        if (i < 0) begin
          error($sformatf("REPLACED names %s, not a place of the block: %s", loc_text(old), commit_text(c)));
        end else
          v_old.confirm(i, c.answered_edge);
      end else begin
        int free_way = index.lowest_invalid(b);
        if (free_way >= 0) begin
          if (st != ST_WRITE_NEW || old != 0) begin
            error($sformatf("WRITE into bucket %0d with way %0d free answered %h, expected WRITE_NEW: %s",
                            b, free_way, c.rsp, commit_text(c)));
            return;
          end
          w = free_way;
        end else if (!index.any_destaged(b)) begin
          if (st != ST_FULL || c.rsp[59:0] != 0)
            error($sformatf("WRITE into full bucket %0d with no destaged way answered %h, expected FULL: %s",
                            b, c.rsp, commit_text(c)));
          if (st == ST_FULL)
            unrevealed.push_back(units);
          return;
        end else begin
          int choice = index.evict_choice(b);
          int k;
          if (st != ST_EVICTED) begin
            error($sformatf("WRITE into bucket %0d with destaged ways answered %h, expected EVICTED: %s",
                            b, c.rsp, commit_text(c)));
            if (st == ST_FULL)
              unrevealed.push_back(units);
            return;
          end
          for (k = 0; k < 4; k++)
            if (index.destaged[b][k] && named_place(current(index.addr[b][k]), old, c) >= 0)
              break;
          if (k == 4) begin
            error($sformatf("EVICTED names %s, not a destaged block of bucket %0d: %s", loc_text(old), b,
                            commit_text(c)));
            return;
          end
          if (exact_plru && k != choice)
            error($sformatf("EVICTED way %0d of bucket %0d, pseudo-LRU walk gives way %0d (bits %b): %s", k, b,
                            choice, index.plru[b], commit_text(c)));
          begin
            lsc_version ev = current(index.addr[b][k]);
            ev.confirm(ev.find_place(old), c.answered_edge);
            map_state(index.addr[b][k], null, 1'b0, c);
          end
          w = k;
        end
      end

      // success
      if (loc_units(loc) != units)
        error($sformatf("WRITE location %s has the wrong length: %s", loc_text(loc), commit_text(c)));
      reveal_host(loc, units, c);
      v_new = versions.exists(c.version) ? versions[c.version] : null;
      if (v_new == null) begin
        error($sformatf("WRITE version %0d lost: %s", c.version, commit_text(c)));
        return;
      end
      index.put(b, w, a, clean, inject_index);
      if (inject_index)
        inject_index = 1'b0;
      index.touch(b, w);
      map_state(a, v_new, clean, c);
      if (segments.exists(loc_segment(loc))) begin
        segments[loc_segment(loc)].members[c.version] = 1;
        segments[loc_segment(loc)].writes++;
      end
    endfunction

    function void process_invalidate(lsc_commit c);
      logic [3:0] st  = c.rsp[63:60];
      loc_t       loc = c.rsp[29:0];
      addr_t      a   = c.data[41:0];
      int         b   = bucket_of(a);
      int         w   = index.find(a);
      int         i;
      if (w < 0) begin
        if (st != ST_NOT_FOUND || c.rsp[59:0] != 0)
          error($sformatf("INVALIDATE of an unmapped block answered %h: %s", c.rsp, commit_text(c)));
        return;
      end
      if (index.bad[b][w] && st == ST_PARITY) begin
        parity_answers++;
        parity_loss(a);
        index.drop(b, w);
        map_state(a, null, 1'b0, c);
        return;
      end
      if (st != ST_OK || c.rsp[59:30] != 0) begin
        error($sformatf("INVALIDATE of a mapped block answered %h: %s", c.rsp, commit_text(c)));
        return;
      end
      i = named_place(current(a), loc, c);
      if (i < 0)
        error($sformatf("INVALIDATE removed %s, not a place of the block: %s", loc_text(loc), commit_text(c)));
      else
        current(a).confirm(i, c.answered_edge);
      index.drop(b, w);
      map_state(a, null, 1'b0, c);
    endfunction

    function void process_destage(lsc_commit c);
      logic [3:0] st     = c.rsp[63:60];
      loc_t       loc    = c.rsp[29:0];
      addr_t      a      = c.data[41:0];
      int         segment = int'(c.second[21:10]);
      int         offset  = int'(c.second[9:0]);
      int         b      = bucket_of(a);
      int         w      = index.find(a);
      lsc_version v      = current(a);
      int         i;
      if (c.broken || !c.paired) begin
        if (st != ST_BAD_REQUEST || c.rsp[59:0] != 0)
          error($sformatf("DESTAGE without its second beat answered %h: %s", c.rsp, commit_text(c)));
        return;
      end
      if (w < 0) begin
        if (st != ST_NOT_FOUND || c.rsp[59:0] != 0)
          error($sformatf("DESTAGE of an unmapped block answered %h: %s", c.rsp, commit_text(c)));
        return;
      end
      if (index.bad[b][w] && st == ST_PARITY) begin
        parity_answers++;
        parity_loss(a);
        index.drop(b, w);
        map_state(a, null, 1'b0, c);
        return;
      end
      i = named_place(v, loc, c);
      if (c.rsp[59:30] != 0 || i < 0) begin
        error($sformatf("DESTAGE answered %h, %s is not a place of the block: %s", c.rsp, loc_text(loc),
                        commit_text(c)));
        return;
      end
      v.confirm(i, c.answered_edge);
      if (loc_segment(loc) == segment && loc_offset(loc) == offset) begin
        if (st != ST_OK)
          error($sformatf("DESTAGE of the entry's own location answered %0d: %s", st, commit_text(c)));
        index.destaged[b][w] = 1'b1;
        map_state(a, v, 1'b1, c);
      end else if (st != ST_STALE)
        error($sformatf("DESTAGE of %0d:%0d while the entry holds %s answered %0d, expected STALE: %s", segment,
                        offset, loc_text(loc), st, commit_text(c)));
    endfunction

    function void process_seal(lsc_commit c);
      logic [3:0] st      = c.rsp[63:60];
      int         segment = int'(c.data[11:0]);
      bit         allowed;
      allowed = segments.exists(segment) && segments[segment].kind == HOST && !segments[segment].sealed;
      if (allowed) begin
        if (st != ST_OK || c.rsp[59:12] != 0 || int'(c.rsp[11:0]) != segment)
          error($sformatf("SEAL of unsealed host segment %0d answered %h: %s", segment, c.rsp, commit_text(c)));
        segments[segment].sealed = 1'b1;
        segments[segment].closed = 1'b1;
        if (segment == host_segment)
          host_closed = 1'b1;
      end else if (st != ST_BAD_REQUEST || c.rsp[59:0] != 0)
        error($sformatf("SEAL of segment %0d (not an unsealed host segment) answered %h: %s", segment, c.rsp,
                        commit_text(c)));
    endfunction

    // HOST APPEND STREAM

    function int unrevealed_units(int from);
      int n = 0;
      for (int k = from; k < unrevealed.size(); k++)
        n += unrevealed[k];
      return n;
    endfunction

    function bit needs_new_segment(int units);
      return host_segment < 0 || host_closed || host_fill + unrevealed_units(0) + units > SEG_UNITS ||
             host_entries + unrevealed.size() >= SUMMARY_MAX;
    endfunction

    function void reveal_host(loc_t loc, int units, lsc_commit c);
      int s = loc_segment(loc);
      int o = loc_offset(loc);
      int k;
      if (s == host_segment && !host_closed) begin
        if (o != host_fill + unrevealed_units(0))
          error($sformatf("WRITE placed at offset %0d of open segment %0d, expected %0d: %s", o, s,
                          host_fill + unrevealed_units(0), commit_text(c)));
        host_entries += unrevealed.size() + 1;
        host_fill = o + units;
        unrevealed.delete();
        return;
      end
      for (k = 0; k <= unrevealed.size(); k++)
        if (unrevealed_units(k) == o)
          break;
      if (k > unrevealed.size()) begin
        error($sformatf("WRITE placed at offset %0d of new segment %0d: %s", o, s, commit_text(c)));
        k = unrevealed.size();
      end else begin
        int first = (k < unrevealed.size()) ? unrevealed[k] : units;
        int fill  = host_fill + unrevealed_units(0) - unrevealed_units(k);
        if (!(host_segment < 0 || host_closed || fill + first > SEG_UNITS || host_entries + k >= SUMMARY_MAX))
          error($sformatf("host segment %0d closed at %0d units and %0d entries, next block of %0d units: %s",
                          host_segment, fill, host_entries + k, first, commit_text(c)));
      end
      if (host_segment >= 0 && segments.exists(host_segment))
        segments[host_segment].closed = 1'b1;
      open_segment(s, HOST, c.answered_edge);
      host_segment = s;
      host_closed  = 1'b0;
      host_entries = unrevealed.size() - k + 1;
      host_fill    = o + units;
      unrevealed.delete();
    endfunction

    // SEGMENT LIFE

    // A segment seen in use again must hold no block that is still mapped there.
    function void open_segment(int s, int kind, cycle_t at);
      lsc_segment_life life;
      if (s >= segment_limit)
        error($sformatf("segment %0d used, limit %0d", s, segment_limit));
      if (kind == HOST && s == cleaner_segment || kind == CLEANER && s == host_segment && !host_closed)
        error($sformatf("segment %0d opened while it is the other stream's open segment", s));
      if (parity_lost.exists(s) && parity_lost[s] > 0)
        error($sformatf("segment %0d reused at %0d, though a parity error left %0d units counted in it", s, at,
                        parity_lost[s]));
      if (segments.exists(s)) begin
        life = segments[s];
        reused_segments++;
        if (life.kind == HOST && life.writes > 0 && !life.sealed)
          error($sformatf("host segment %0d reused at %0d before it was sealed", s, at));
        if (life.kind == CLEANER && life.last_copy > completed_cover)
          error($sformatf("cleaner segment %0d reused at %0d before its fences completed", s, at));
        foreach (life.members[id]) begin
          lsc_version v = versions.exists(id) ? versions[id] : null;
          int c;
          if (v == null || !is_current(v))
            continue;
          c = v.latest_confirmed();
          if (loc_segment(v.place[c]) != s)
            continue;
          c = v.deepest_landed();
          if (loc_segment(v.place[c]) == s)
            error($sformatf("segment %0d reused at %0d while block %h (version %0d) is mapped at %s", s, at,
                            v.addr, v.id, loc_text(v.place[c])));
          else
            v.confirm(c, at);
        end
      end
      life = new(s, kind, at);
      segments[s] = life;
      if (seal_accepted.exists(s))
        seal_accepted.delete(s);
    endfunction

    function bit segment_sealed_for_cleaning(int s, cycle_t at);
      if (!segments.exists(s))
        return 1'b0;
      if (segments[s].kind == HOST)
        return seal_accepted.exists(s) && seal_accepted[s] < at || segments[s].writes == 0;
      return segments[s].closed && segments[s].last_copy <= completed_cover;
    endfunction

    function string life_text(int s);
      if (!segments.exists(s))
        return "never opened";
      return $sformatf("%s segment opened at %0d, closed %0d, %0d placed, last copy %0d of %0d completed",
                       segments[s].kind == HOST ? "host" : "cleaner", segments[s].opened, segments[s].closed,
                       segments[s].writes, segments[s].last_copy, completed_cover);
    endfunction

    // A summary entry must name the block placed at its offset, where the
    // answer or the copy that placed it has been seen.
    function void summary_entry(int s, addr_t a, int offset, int units, cycle_t at);
      longint     entry;
      lsc_version v;
      int         key = unit_key(s, offset);
      if (segments.exists(s) && segments[s].kind == CLEANER) begin
        lsc_segment_life life = segments[s];
        if (!life.copy_addr.exists(offset)) begin
          life.entry_addr[offset]  = a;
          life.entry_units[offset] = units;
        end else
          cleaner_entry(s, offset, a, units, at);
        return;
      end
      if (!place_map.exists(key) || !segments.exists(s))
        return;
      entry = place_map[key];
      if (!segments[s].members.exists(int'(entry[63:32])) || !versions.exists(int'(entry[63:32])))
        return;
      v = versions[int'(entry[63:32])];
      // A segment refilled by FULL answers alone is reused unseen, so only a
      // block that is still mapped there, and has no completed copy elsewhere,
      // is compared.
      if (!is_current(v) || loc_segment(v.place[v.latest_confirmed()]) != s ||
          loc_segment(v.place[v.deepest_landed()]) != s)
        return;
      if (v.addr != a || v.units != units)
        error($sformatf("summary of segment %0d at %0d names %h of %0d units, block %h of %0d units was placed there",
                        s, at, a, units, v.addr, v.units));
    endfunction

    // A cleaner segment's summary entry names the block copied to its offset,
    // with the copy's length, whichever of the two is seen first.
    function void cleaner_entry(int s, int offset, addr_t a, int units, cycle_t at);
      lsc_segment_life life = segments[s];
      if (life.copy_addr[offset] != a || life.copy_units[offset] != units)
        error($sformatf("summary of cleaner segment %0d at %0d names %h of %0d units at offset %0d, the copy there was %h of %0d units",
                        s, at, a, units, offset, life.copy_addr[offset], life.copy_units[offset]));
    endfunction

    // The first summary read of a victim: it must be sealed and below the
    // live threshold, which counts only fall towards.
    function void summary_read(int s, cycle_t at, int threshold);
      int low, high;
      victim_read[s] = at;
      if (!segment_sealed_for_cleaning(s, at))
        error($sformatf("summary of segment %0d read at %0d before the segment was sealed (%s)", s, at, life_text(s)));
      expected_live(s, low, high);
      if (low >= threshold)
        error($sformatf("segment %0d taken as a victim at %0d with %0d live units, LIVE_THRESHOLD %0d", s, at, low,
                        threshold));
    endfunction

    // CLEANER STREAM

    function void copy_taken(int src_segment, int src_offset, int dst_segment, int dst_offset, int units,
                             cycle_t at);
      longint     entry;
      lsc_version v;
      int         i;
      int         j;
      loc_t       dst = make_loc(dst_segment, dst_offset, units);
      int         key = unit_key(src_segment, src_offset);
      if (!segment_sealed_for_cleaning(src_segment, at))
        error($sformatf("copy at %0d from segment %0d, which is not sealed (%s)", at, src_segment,
                        life_text(src_segment)));
      if (!place_map.exists(key)) begin
        error($sformatf("copy at %0d from %0d:%0d, where no block was placed", at, src_segment, src_offset));
        return;
      end
      entry = place_map[key];
      v     = versions.exists(int'(entry[63:32])) ? versions[int'(entry[63:32])] : null;
      if (v == null) begin
        error($sformatf("copy at %0d from %0d:%0d of an unknown version", at, src_segment, src_offset));
        return;
      end
      i = v.find_unit(src_segment, src_offset);
      if (i < 0 || v.units != units)
        error($sformatf("copy at %0d from %0d:%0d of %0d units, the block there has %0d", at, src_segment,
                        src_offset, units, v.units));
      if (i < 0)
        return;

      // destination stream
      if (dst_segment != cleaner_segment) begin
        if (dst_offset != 0)
          error($sformatf("copy at %0d opens cleaner segment %0d at offset %0d", at, dst_segment, dst_offset));
        if (cleaner_segment >= 0) begin
          if (!(cleaner_fill + units > SEG_UNITS || cleaner_entries >= SUMMARY_MAX))
            error($sformatf("cleaner segment %0d closed at %0d units with a block of %0d to come", cleaner_segment,
                            cleaner_fill, units));
          if (segments.exists(cleaner_segment))
            segments[cleaner_segment].closed = 1'b1;
        end
        open_segment(dst_segment, CLEANER, at);
        cleaner_segment = dst_segment;
        cleaner_fill    = 0;
        cleaner_entries = 0;
      end else if (dst_offset != cleaner_fill)
        error($sformatf("copy at %0d to %0d:%0d, the cleaner segment is filled to %0d", at, dst_segment,
                        dst_offset, cleaner_fill));
      cleaner_fill = dst_offset + units;
      cleaner_entries++;

      // own place in the cleaner segment, from a block still mapped when its
      // victim's summary was read
      begin
        lsc_segment_life life = segments[dst_segment];
        cycle_t          gone = removed_at(v);
        for (int u = dst_offset; u < dst_offset + units; u++)
          if (life.copied.exists(u)) begin
            error($sformatf("copy at %0d to %s overlaps an earlier copy into cleaner segment %0d", at,
                            loc_text(dst), dst_segment));
            break;
          end
        for (int u = dst_offset; u < dst_offset + units; u++)
          life.copied[u] = 1'b1;
        life.copy_addr[dst_offset]  = v.addr;
        life.copy_units[dst_offset] = units;
        if (life.entry_addr.exists(dst_offset))
          cleaner_entry(dst_segment, dst_offset, life.entry_addr[dst_offset], life.entry_units[dst_offset], at);
        if (victim_read.exists(src_segment) && gone < victim_read[src_segment])
          error($sformatf("copy at %0d of block %h from %0d:%0d, removed from the index at %0d, before its victim's summary read at %0d",
                          at, v.addr, src_segment, src_offset, gone, victim_read[src_segment]));
      end

      copies_taken++;
      v.place.push_back(dst);
      v.parent.push_back(i);
      v.usable.push_back(NEVER);
      j = v.place.size() - 1;
      place_map[unit_key(dst_segment, dst_offset)] = {32'(v.id), 32'(j)};
      segments[dst_segment].members[v.id] = 1;
      segments[dst_segment].writes++;
      segments[dst_segment].last_copy = copies_taken;
      batch.version.push_back(v.id);
      batch.place.push_back(j);
      batch.sources[src_segment] = 1;
      batch.targets[dst_segment] = 1;
    endfunction

    function lsc_copy_batch fence_taken(cycle_t at);
      lsc_copy_batch done = batch;
      done.covers     = copies_taken;
      done.fence_edge = at;
      if (done.sources.num() > max_batch_sources)
        max_batch_sources = done.sources.num();
      if (done.targets.num() > max_batch_targets)
        max_batch_targets = done.targets.num();
      batch = new();
      return done;
    endfunction

    // The copy engine wrote the fence's sequence. A fence completed after
    // its timeout has been abandoned, so its copies never become places.
    // A fence that completes after its timeout covers nothing, so a cleaner
    // segment with abandoned copies waits for a later fence.
    function void fence_completed(lsc_copy_batch done, cycle_t at, bit in_time);
      if (!in_time)
        return;
      if (done.covers > completed_cover)
        completed_cover = done.covers;
      for (int k = 0; k < done.version.size(); k++)
        if (versions.exists(done.version[k]))
          versions[done.version[k]].usable[done.place[k]] = at;
    endfunction

    function void data_written(int version, cycle_t at);
      if (versions.exists(version))
        versions[version].usable[0] = at;
    endfunction

    function bit data_done(int version);
      return versions.exists(version) && versions[version].usable[0] != NEVER;
    endfunction

    // At a quiet point every completed copy of a current block has been
    // relocated.
    function void settle(cycle_t at);
      foreach (versions[id]) begin
        lsc_version v = versions[id];
        int d;
        if (!is_current(v))
          continue;
        d = v.deepest_landed();
        if (d != v.latest_confirmed())
          v.confirm(d, at);
      end
    endfunction

    // Live units in a segment, as far as answers and completed fences tell.
    function void expected_live(int s, output int low, output int high);
      low  = parity_lost.exists(s) ? parity_lost[s] : 0;
      high = low;
      if (!segments.exists(s))
        return;
      foreach (segments[s].members[id]) begin
        lsc_version v = versions.exists(id) ? versions[id] : null;
        int  c;
        bit  in_segment;
        bit  outside;
        if (v == null || !is_current(v))
          continue;
        c       = v.latest_confirmed();
        in_segment  = loc_segment(v.place[c]) == s;
        outside = !in_segment;
        for (int i = 0; i < v.place.size(); i++)
          if (v.usable[i] != NEVER && v.is_ancestor(c, i)) begin
            if (loc_segment(v.place[i]) == s)
              in_segment = 1'b1;
            else
              outside = 1'b1;
          end
        if (in_segment)
          high += v.units;
        if (in_segment && !outside)
          low += v.units;
      end
    endfunction

    // Closed host segments with every data write done and no SEAL yet.
    function void seal_candidates(ref int list[$]);
      list.delete();
      foreach (segments[s]) begin
        lsc_segment_life life = segments[s];
        bit ready = life.kind == HOST && life.closed && !life.sealed && !life.seal_issued && life.writes > 0;
        if (ready)
          foreach (life.members[id])
            if (versions.exists(id) && versions[id].usable[0] == NEVER)
              ready = 1'b0;
        if (ready)
          list.push_back(s);
      end
    endfunction

    // LOOKUP PORT

    function void lookup_accepted(int tag, addr_t a, cycle_t at);
      lsc_lookup l = new();
      if (lookups.exists(tag))
        error($sformatf("lookup tag %0d reused while outstanding", tag));
      l.tag      = tag;
      l.addr     = a;
      l.accepted = at;
      l.answered = -1;
      lookups[tag] = l;
    endfunction

    function lsc_lookup lookup_answered(int tag, logic [63:0] rsp, cycle_t at);
      if (!lookups.exists(tag)) begin
        error($sformatf("lookup answer with unknown tag %0d (%h)", tag, rsp));
        return null;
      end
      lookups[tag].rsp      = rsp;
      lookups[tag].answered = at;
      count_lookup[rsp[63:60]]++;
      return lookups[tag];
    endfunction

    // Called once the data seen at the answered place has been read twice.
    function void lookup_checked(lsc_lookup l);
      lookups.delete(l.tag);
      ready_lookups.push_back(l);
      release_lookups();
    endfunction

    // A lookup is judged once every commit accepted before its answer has been processed.
    function void release_lookups();
      while (ready_lookups.size() > 0) begin
        if (order.size() > 0 && order[0].accepted < ready_lookups[0].answered)
          break;
        check_lookup(ready_lookups.pop_front());
      end
    endfunction

    function string lookup_text(lsc_lookup l);
      return $sformatf("lookup tag %0d addr %h accepted %0d answered %0d rsp %h", l.tag, l.addr, l.accepted,
                       l.answered, l.rsp);
    endfunction

    function void check_lookup(lsc_lookup l);
      logic [3:0] st  = l.rsp[63:60];
      loc_t       loc = l.rsp[29:0];
      lsc_block   blk = blocks.exists(l.addr) ? blocks[l.addr] : null;
      int         low = 0;
      int         high = 0;
      bit         found;

      if (l.rsp[59:31] != 0)
        error($sformatf("lookup answer with bits [59:31] set: %s", lookup_text(l)));
      if (blk != null)
        for (int k = 0; k < blk.history.size(); k++) begin
          if (blk.history[k].answered < l.accepted)
            low = k;
          if (blk.history[k].accepted < l.answered)
            high = k;
        end

      case (st)
        ST_MISS: begin
          if (l.rsp[30:0] != 0)
            error($sformatf("MISS with a location: %s", lookup_text(l)));
          found = blk == null;
          for (int k = low; k <= high && !found; k++)
            found = blk.history[k].version == null;
          if (!found)
            error($sformatf("MISS of a mapped block (%s): %s", loc_text(blk.history[high].version.place[0]),
                            lookup_text(l)));
        end
        ST_HIT: begin
          found = 1'b0;
          for (int k = high; k >= low && blk != null && !found; k--) begin
            lsc_state   s = blk.history[k];
            lsc_version v = s.version;
            int         i;
            if (v == null || s.destaged != l.rsp[30])
              continue;
            i = v.find_place(loc);
            if (i < 0 || !v.place_allowed(i, l.accepted, l.answered))
              continue;
            found = 1'b1;
            v.confirm(i, l.answered);
            if (v.usable[i] < l.answered)
              check_data(l, v, i);
          end
          if (!found)
            error($sformatf("HIT at %s destaged %0d matches no state of the block: %s", loc_text(loc), l.rsp[30],
                            lookup_text(l)));
          else if (exact_plru && index.find(l.addr) >= 0)
            index.touch(bucket_of(l.addr), index.find(l.addr));
        end
        ST_PARITY: begin
          int b = bucket_of(l.addr);
          int w = index.find(l.addr);
          if (l.rsp[59:0] != 0)
            error($sformatf("PARITY with a location: %s", lookup_text(l)));
          if (w >= 0 && index.bad[b][w]) begin
            lsc_state s = new(null, 1'b0, l.accepted, l.answered);
            parity_loss(l.addr);
            index.drop(b, w);
            block(l.addr).add(s);
            parity_seen[l.addr] = l.accepted;
          end else if (!(parity_seen.exists(l.addr) && l.accepted <= parity_seen[l.addr] + 3))
            error($sformatf("PARITY answer without a bad entry: %s", lookup_text(l)));
          parity_answers++;
        end
        default: error($sformatf("lookup answered status %0d: %s", st, lookup_text(l)));
      endcase
    endfunction

    function void check_data(lsc_lookup l, lsc_version v, int i);
      for (int u = 0; u < v.units; u++) begin
        logic [127:0] want = signature(v.addr, v.id, u);
        if (u < l.seen.size() && l.seen[u] !== want) begin
          error($sformatf("HIT at %s: unit %0d holds %h, expected %h: %s", loc_text(v.place[i]), u, l.seen[u], want,
                          lookup_text(l)));
          return;
        end
        if (u < l.seen_late.size() && l.seen_late[u] !== want) begin
          error($sformatf("HIT at %s: unit %0d overwritten in_segment the grace period (%h): %s", loc_text(v.place[i]), u,
                          l.seen_late[u], lookup_text(l)));
          return;
        end
      end
    endfunction

    // Index state for directed checks.
    function bit mapped(addr_t a);
      return index.find(a) >= 0;
    endfunction

    function loc_t place_of(addr_t a);
      lsc_version v = current(a);
      if (v == null)
        return '0;
      return v.place[v.latest_confirmed()];
    endfunction
  endclass

endpackage
