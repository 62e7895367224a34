  // CONTENTION

  // Address in a random bucket of one slice.
  function automatic addr_t addr_in_slice(int slice);
    return addr_in_bucket(slice * 512 + int'($urandom_range(511)), TAG_W'({$urandom, $urandom}));
  endfunction

  // A commit to a slice is answered while lookups to that slice arrive every
  // cycle. The lookups go on until the answer comes, so a commit that never
  // gets past them shows as a fault and not as a late answer.
  longint longest_commit_wait = 0;

  task automatic commit_behind_lookups(input int slice, input int tag, input int bound);
    longint start = edge_count;
    while (!host.commit_answers.exists(tag)) begin
      while (host.lookup_queue.size() < 4)
        void'(host.new_lookup(addr_in_slice(slice), 1'b0));
      if (edge_count - start > bound) begin
        fail($sformatf("commit to slice %0d unanswered after %0d cycles of lookups to its slice", slice, bound));
        return;
      end
      @(negedge clk);
    end
    host.commit_answers.delete(tag);
    if (edge_count - start > longest_commit_wait)
      longest_commit_wait = edge_count - start;
  endtask

  // A commit to a quiet slice is answered while the answers of two busy
  // slices queue up behind the decrements of a stream of INVALIDATEs, which
  // the live table takes more slowly than they come when all of them fall in
  // even segments. Its answer must not wait for the stream to end.
  task automatic commit_among_backlog(input int quiet_slice);
    addr_t       blocks[int][$];
    addr_t       order[$];
    logic [63:0] rsp;
    int          tag = -1;
    int          left;
    for (int k = 0; k < 160; k++) begin
      addr_t x = addr_in_slice(quiet_slice ^ (2 + k % 2));
      host.write(x, 255, 1'b0, rsp);
      expect_status(rsp, ST_WRITE_NEW, "WRITE of a full-size block");
      if (loc_segment(rsp[29:0]) % 2 == 0)
        blocks[loc_segment(rsp[29:0])].push_back(x);
    end
    wait_data();
    for (int n = 0; n < 4; n++)
      foreach (blocks[s])
        if (blocks[s].size() > n)
          order.push_back(blocks[s][n]);
    foreach (order[k]) begin
      if (k == 32)
        tag = host.new_invalidate(addr_in_slice(quiet_slice), 1'b1);
      void'(host.new_invalidate(order[k], 1'b0));
    end
    while (!host.commit_answers.exists(tag))
      @(negedge clk);
    host.commit_answers.delete(tag);
    left = host.commit_queue.size();
    $display("commit to slice %0d answered with %0d of %0d INVALIDATEs to other slices still to offer", quiet_slice,
             left, order.size());
    if (left == 0)
      fail($sformatf("commit to slice %0d answered only once the INVALIDATEs to slices %0d and %0d had all been taken",
                     quiet_slice, quiet_slice ^ 2, quiet_slice ^ 3));
    host.drain();
  endtask

  // Two victims are cleaned in one batch, the emptier one first, while a
  // stream of INVALIDATEs keeps host decrements waiting. The first victim's
  // last decrement must then wait for them, with the second victim's
  // relocations answered behind it.
  task automatic relocations_under_decrements();
    addr_t       victim_blocks[$];
    logic [63:0] rsps[$];
    addr_t       blocks[int][$];
    addr_t       order[$];
    logic [63:0] rsp;
    int          live[int];
    longint      start;
    longint      fences;
    for (int k = 0; k < 128; k++)
      victim_blocks.push_back(fresh_addr());
    write_burst(victim_blocks, 15, rsps);
    foreach (rsps[k]) begin
      int segment = loc_segment(rsps[k][29:0]);
      if (!live.exists(segment))
        live[segment] = 0;
      if (live[segment] < (segment == loc_segment(rsps[0][29:0]) ? 4 : 24))
        live[segment]++;
      else
        void'(host.new_invalidate(victim_blocks[k], 1'b0));
    end
    for (int k = 0; k < 200; k++) begin
      addr_t x = fresh_addr();
      host.write(x, 255, 1'b0, rsp);
      if (loc_segment(rsp[29:0]) % 2 == 0)
        blocks[loc_segment(rsp[29:0])].push_back(x);
    end
    host.drain();
    seal_closed(model.host_segment);
    for (int n = 0; n < 4; n++)
      foreach (blocks[s])
        if (blocks[s].size() > n)
          order.push_back(blocks[s][n]);
    fences = copier.fences_completed;
    csr_write(REG_CLEAN_THRESHOLD, 64);
    start = edge_count;
    while (copier.fences_completed == fences && edge_count - start < 5000)
      @(negedge clk);
    foreach (order[k])
      void'(host.new_invalidate(order[k], 1'b0));
    host.drain();
    wait_cleaning_done(64, 6000, "victims cleaned under host decrements");
    check_closed_segments("after cleaning under host decrements");
    $display("cleaning under host decrements: %0d copies, %0d fences, %0d INVALIDATEs", copier.copies, copier.fences,
             order.size());
  endtask

  // Two SEALs back to back of the open segment: the first closes it and the
  // second must meet it sealed and waiting for its count or summary. Seven
  // segments in a row pass through every place that a closed segment waits
  // in.
  task automatic seals_of_waiting_segments();
    logic [63:0] rsp;
    int          open;
    int          first, second;
    for (int n = 0; n < 7; n++) begin
      for (int k = 0; k < 2; k++) begin
        host.write(fresh_addr(), 127, 1'b0, rsp);
        expect_status(rsp, ST_WRITE_NEW, "WRITE before a SEAL of the open segment");
      end
      wait_data();
      open   = model.host_segment;
      first  = host.new_seal(open, 1'b1);
      second = host.new_seal(open, 1'b1);
      host.wait_commit(first, rsp);
      expect_status(rsp, ST_OK, $sformatf("SEAL of open segment %0d", open));
      host.wait_commit(second, rsp);
      expect_status(rsp, ST_BAD_REQUEST, $sformatf("second SEAL of segment %0d", open));
    end
    host.drain();
  endtask

  // Victims cleaned while host decrements wait. In each trial a victim keeps
  // 12 of its 64 blocks, and INVALIDATEs that empty eight even segments in
  // turn, whose decrements the live table takes more slowly than they come,
  // start 0 to 23 cycles after the victim's fence is taken. The victim's
  // relocations are then answered while host decrements wait, at a different
  // point of the backlog in each trial. All its live blocks are relocated, so
  // the victim is done with a count of 0 and must not set
  // ERROR.victim_not_empty. Addresses, delays and ready are fixed, so the
  // trials run alike in both simulators and under any seed.
  int trial_blocks = 0;

  function automatic addr_t trial_addr();
    trial_blocks++;
    return addr_in_bucket(trial_blocks * 389 % NUM_BUCKETS, TAG_W'(32'h6000_0000 + trial_blocks));
  endfunction

  task automatic victim_behind_host_decrements(input int trial, input int offset);
    addr_t       fill[$];
    addr_t       even[int][$];
    addr_t       odd[$];
    addr_t       victim_blocks[$];
    addr_t       order[$];
    logic [63:0] rsps[$];
    logic [63:0] rsp;
    logic [31:0] value;
    longint      fences;
    longint      start;
    int          victim;

    // sixteen full segments, then the victim in a segment of its own
    for (int k = 0; k < 64; k++)
      fill.push_back(trial_addr());
    write_burst(fill, 255, rsps);
    foreach (fill[k])
      if (loc_segment(rsps[k][29:0]) % 2 == 0)
        even[loc_segment(rsps[k][29:0])].push_back(fill[k]);
      else
        odd.push_back(fill[k]);
    for (int k = 0; k < 64; k++)
      victim_blocks.push_back(trial_addr());
    write_burst(victim_blocks, 15, rsps);
    victim = loc_segment(rsps[0][29:0]);
    for (int k = 12; k < 64; k++)
      void'(host.new_invalidate(victim_blocks[k], 1'b0));
    host.drain();
    seal_closed(model.host_segment);
    seal_open_segment(rsp);
    expect_status(rsp, ST_OK, $sformatf("SEAL of victim %0d", victim));

    // the INVALIDATE stream, started after the victim's fence
    for (int n = 0; n < 4; n++)
      foreach (even[s])
        order.push_back(even[s][n]);
    fences = copier.fences;
    csr_write(REG_CLEAN_THRESHOLD, 64);
    start = edge_count;
    while (copier.fences == fences && edge_count - start < 5000)
      @(negedge clk);
    cycles(offset);
    foreach (order[k])
      void'(host.new_invalidate(order[k], 1'b0));
    host.drain();
    wait_freed(victim, 5000, $sformatf("victim %0d of trial %0d", victim, trial));
    csr_read(REG_ERROR, value);
    if (value[ERROR_VICTIM])
      fail($sformatf("trial %0d: victim %0d, all of its live blocks relocated, set ERROR.victim_not_empty", trial,
                     victim));
    csr_write(REG_ERROR, 32'h1 << ERROR_VICTIM);

    // empty the rest, so that every segment is freed for the next trial
    csr_write(REG_CLEAN_THRESHOLD, 0);
    foreach (odd[k])
      void'(host.new_invalidate(odd[k], 1'b0));
    for (int k = 0; k < 12; k++)
      void'(host.new_invalidate(victim_blocks[k], 1'b0));
    wait_idle();
  endtask

  task automatic test_contention();
    longint start;
    watchdog_edges = 100000;
    power_up();
    configure(4096, 4, 0, 768, 256);
    enable_core();
    commit_among_backlog(0);
    core_reset();
    configure(64, 2, 0, 768, 256);
    enable_core();
    relocations_under_decrements();
    core_reset();
    configure(16, 4, 16, 768, 256);
    enable_core();
    seals_of_waiting_segments();

    // commits under a flood of lookups to their slice
    for (int slice = 0; slice < 4; slice++)
      for (int n = 0; n < 6; n++) begin
        addr_t x = addr_in_slice(slice);
        int    tag = (n % 2 == 0) ? host.new_write(x, n, 1'b0, 1'b1) : host.new_invalidate(x, 1'b1);
        commit_behind_lookups(slice, tag, 600);
      end
    host.drain();
    $display("longest commit answer behind lookups to its slice: %0d cycles", longest_commit_wait);

    // cleaning under host traffic with AXI4 requests taken late, so that the
    // completion word write meets a summary write still waiting for awready
    random_working_set(512);
    host.length_max     = 15;
    axi.ready_percent   = 15;
    host.lookup_traffic = 1'b1;
    host.commit_traffic = 1'b1;
    start = edge_count;
    while (axi.completion_writes < 16 && edge_count - start < 30000)
      @(negedge clk);
    if (axi.completion_writes < 16)
      fail($sformatf("%0d completion word writes in %0d cycles of cleaning", axi.completion_writes, edge_count - start));
    axi.ready_percent = 80;
    final_drain();

    // victims cleaned behind host decrements, with fixed timing
    core_reset();
    configure(64, 2, 0, 768, 128);
    enable_core();
    axi.ready_percent        = 100;
    axi.latency_min          = 8;
    axi.latency_max          = 8;
    copier.ready_percent     = 100;
    copier.copy_delay_min    = 10;
    copier.copy_delay_max    = 10;
    copier.fence_delay_min   = 20;
    copier.fence_delay_max   = 20;
    host.data_delay_min      = 4;
    host.data_delay_max      = 4;
    host.random_ignored_bits = 1'b0;
    for (int trial = 0; trial < 24; trial++)
      victim_behind_host_decrements(trial, trial);
    final_drain();
  endtask

  // CONTENTION WITH HELD SUMMARY WRITES

  // Each round holds every AXI4 write back while its segments are sealed
  // twice, so that each segment waits for its summary behind the others of
  // its round when the second SEAL arrives. The second SEAL follows the first
  // after a gap swept from 0 to 7 cycles. Rounds of four segments and of one
  // alternate, so that a segment waits behind none to three others, starting
  // from every place of a ring of four. Once the writes are let go and the
  // engine is idle, each segment is sealed a third time.
  task automatic seals_behind_held_summaries();
    int          sizes[$] = '{4, 1, 4, 1, 4, 1, 4};
    int          gaps[4] = '{0, 1, 3, 7};
    int          round_segments[$];
    int          open;
    int          first, second;
    int          sealed = 0;
    longint      issued;
    logic [63:0] rsp;
    foreach (sizes[r]) begin
      round_segments.delete();
      axi.hold_writes = 1'b1;
      for (int n = 0; n < sizes[r]; n++) begin
        for (int k = 0; k < 2; k++) begin
          host.write(fresh_addr(), 127, 1'b0, rsp);
          expect_status(rsp, ST_WRITE_NEW, "WRITE before a SEAL of the open segment");
        end
        wait_data();
        open  = model.host_segment;
        first = host.new_seal(open, 1'b1);
        cycles(gaps[sealed % 4]);
        issued = edge_count;
        second = host.new_seal(open, 1'b1);
        host.wait_commit(first, rsp);
        expect_status(rsp, ST_OK, $sformatf("SEAL of open segment %0d", open));
        host.wait_commit(second, rsp);
        if (rsp[63:60] != ST_BAD_REQUEST)
          fail($sformatf("second SEAL of segment %0d at cycle %0d, summary write held: answered %h, not BAD_REQUEST",
                         open, issued, rsp));
        round_segments.push_back(open);
        sealed++;
      end
      axi.hold_writes = 1'b0;
      wait_idle();
      foreach (round_segments[k]) begin
        host.seal(round_segments[k], rsp);
        expect_status(rsp, ST_BAD_REQUEST,
                      $sformatf("third SEAL of segment %0d, its summary written", round_segments[k]));
      end
    end
    $display("%0d segments sealed twice with their summary writes held", sealed);
  endtask

  task automatic test_contention_slow();
    watchdog_edges = 40000;
    power_up();
    configure(64, 4, 0, 768, 256);
    enable_core();
    seals_behind_held_summaries();
    final_drain();
  endtask
