  // SUMMARY READ ERRORS

  // Addresses of the summary_errors trials come from a counter, so that the
  // trials run alike under any seed and after any other test.
  int next_ring_block = 1;

  function automatic addr_t ring_block();
    addr_t a;
    do begin
      a = {10'h2A5, 32'(next_ring_block * 32'h9E37_79B1)};
      next_ring_block++;
    end while (model.blocks.exists(a));
    return a;
  endfunction

  task automatic write_victim(input int trial, input int entries, ref addr_t written[$], output int segment);
    addr_t       blocks[$];
    logic [63:0] rsps[$];
    logic [63:0] rsp;
    for (int k = 0; k < entries; k++)
      blocks.push_back(ring_block());
    write_burst(blocks, 0, rsps);
    segment = loc_segment(rsps[0][29:0]);
    foreach (rsps[k])
      if (rsps[k][63:60] != ST_WRITE_NEW || loc_segment(rsps[k][29:0]) != segment)
        fail($sformatf("trial %0d: WRITE %0d of a victim answered %h", trial, k, rsps[k]));
    foreach (blocks[k])
      written.push_back(blocks[k]);
    seal_open_segment(rsp);
    expect_status(rsp, ST_OK, "SEAL of the open segment");
  endtask

  // One trial. A lone victim of lead one-unit blocks is cleaned first, which
  // sets where the next victims' summary beats fall in the cleaner's buffer
  // of four beats. Then three sealed segments of one-unit blocks, all live,
  // the first the emptiest: RESERVE 2 lets the cleaner take the first two,
  // and the second one's second summary read is answered with an error on
  // its last beat while its first beat still waits behind the first
  // victim's last. The second victim goes back to SEALED, the third takes
  // its slot, and every victim must be freed without victim_not_empty.
  task automatic summary_error_trial(input int trial, input int lead, input int entries);
    addr_t       written[$];
    int          lone;
    int          victims[3];
    logic [31:0] value;
    write_victim(trial, lead, written, lone);
    csr_write(REG_CLEAN_THRESHOLD, 16);
    wait_freed(lone, 20000, $sformatf("trial %0d, lone victim", trial));
    csr_write(REG_CLEAN_THRESHOLD, 0);
    wait_idle();

    foreach (victims[v])
      write_victim(trial, entries + 12 * v, written, victims[v]);
    axi.error_segment = victims[1];
    axi.error_read    = 1;
    csr_write(REG_CLEAN_THRESHOLD, 16);
    foreach (victims[v])
      wait_freed(victims[v], 20000, $sformatf("trial %0d (%0d and %0d entries)", trial, lead, entries));
    csr_write(REG_CLEAN_THRESHOLD, 0);
    wait_idle();
    csr_read(REG_ERROR, value);
    if (value[ERROR_VICTIM])
      fail($sformatf("trial %0d: ERROR.victim_not_empty after a summary read answered with an error", trial));
    if (axi.error_segment >= 0)
      fail($sformatf("trial %0d: victim %0d read in one summary read, no error given", trial, victims[1]));
    else if (!value[ERROR_AXI])
      fail($sformatf("trial %0d: ERROR %h after a summary read answered with an error", trial, value));
    axi.error_segment = -1;
    csr_write(REG_ERROR, 32'h1F);

    // the copies are removed, so that the cleaner segments empty
    foreach (written[k])
      void'(host.new_invalidate(written[k], 1'b0));
    host.drain();
  endtask

  // The sizes are swept so that, in some trials, the failed victim's waiting
  // beat lies behind a wrapped head of the buffer.
  task automatic test_summary_errors();
    int trial = 0;
    int e0 = 44, e1 = 60, l0 = 2, l1 = 8, lat = 16, fence = 40;
    void'($value$plusargs("e0=%d", e0));
    void'($value$plusargs("e1=%d", e1));
    void'($value$plusargs("l0=%d", l0));
    void'($value$plusargs("l1=%d", l1));
    void'($value$plusargs("lat=%d", lat));
    void'($value$plusargs("fence=%d", fence));
    watchdog_edges = 3000000;
    power_up();
    configure(16, 2, 0, 100, 64);
    enable_core();
    axi.ready_percent        = 100;
    axi.latency_min          = lat;
    axi.latency_max          = lat;
    copier.ready_percent     = 100;
    copier.copy_delay_min    = 10;
    copier.copy_delay_max    = 10;
    copier.fence_delay_min   = fence;
    copier.fence_delay_max   = fence;
    host.data_delay_min      = 4;
    host.data_delay_max      = 4;
    host.random_ignored_bits = 1'b0;
    for (int entries = e0; entries <= e1; entries += 2)
      for (int lead = l0; lead <= l1; lead += 2)
        summary_error_trial(trial++, lead, entries);
    victim_failure_sweep();
    final_drain();
  endtask

  // VICTIM FAILING AS ITS BLOCK IS CHOSEN
  // Victim A holds 40 live blocks of two units and victim B 40 blocks of four
  // units, a third of them removed, so A is the emptier and both are taken
  // at once. The summary read that holds A's last beat is answered with an
  // error, its data held back until delay cycles after B's first summary
  // read, while A's checked live blocks wait for their copies. A goes back
  // to SEALED and its waiting blocks are dropped. The bench's own checks
  // judge the rest: each copy against the block allocated at its place and
  // the cleaner segment's summary, and a lookup of every block at the end.
  task automatic victim_failure_trial(input int delay);
    addr_t       blocks_a[$], blocks_b[$];   // 40 each, 20 summary beats
    logic [63:0] rsps[$];
    logic [63:0] rsp;
    int          a, b;
    int          errors_before = total_errors();
    logic [31:0] value;
    wait_data();
    if (model.host_segment >= 0 && !model.host_closed)
      seal_open_segment(rsp);
    for (int k = 0; k < 40; k++)
      blocks_a.push_back(ring_block());
    write_burst(blocks_a, 1, rsps);
    a = loc_segment(rsps[0][29:0]);
    seal_open_segment(rsp);
    for (int k = 0; k < 40; k++)
      blocks_b.push_back(ring_block());
    write_burst(blocks_b, 3, rsps);
    b = loc_segment(rsps[0][29:0]);
    for (int k = 0; k < 40; k += 3)
      void'(host.new_invalidate(blocks_b[k], 1'b0));
    host.drain();
    seal_open_segment(rsp);

    axi.error_segment  = a;
    axi.error_beat     = 19;               // A's last
    axi.error_after    = delay;
    axi.error_trigger  = -1;
    axi.error_due_edge = -1;
    csr_write(REG_CLEAN_THRESHOLD, 8);
    wait_freed(a, 8000, $sformatf("victim failure, delay %0d, victim A", delay));
    wait_freed(b, 8000, $sformatf("victim failure, delay %0d, victim B", delay));
    csr_write(REG_CLEAN_THRESHOLD, 0);
    wait_idle(400);
    if (axi.error_trigger < 0 || axi.error_due_edge != axi.error_trigger + delay)
      fail($sformatf("victim failure, delay %0d: the failed read of victim %0d was not held until victim %0d's first",
                     delay, a, b));
    csr_read(REG_ERROR, value);
    if (value[ERROR_VICTIM] || !value[ERROR_AXI])
      fail($sformatf("victim failure, delay %0d: ERROR %h, expected axi alone", delay, value));
    csr_write(REG_ERROR, 32'h1F);

    // every block read back, then removed
    foreach (blocks_a[k])
      if (model.mapped(blocks_a[k]))
        void'(host.new_lookup(blocks_a[k], 1'b0));
    foreach (blocks_b[k])
      if (model.mapped(blocks_b[k]))
        void'(host.new_lookup(blocks_b[k], 1'b0));
    host.drain();
    foreach (blocks_a[k])
      void'(host.new_invalidate(blocks_a[k], 1'b0));
    foreach (blocks_b[k])
      void'(host.new_invalidate(blocks_b[k], 1'b0));
    host.drain();
    if (total_errors() > errors_before) begin
      $display("victim failure, delay %0d: %0d errors, core reset", delay, total_errors() - errors_before);
      core_reset();
      enable_core();
    end
  endtask

  // The failed read is answered 12 to 23 cycles after the next victim's first
  // summary read. While A's checked blocks wait, one is chosen for copying
  // every six cycles, so the sweep meets the choice of at least two.
  task automatic victim_failure_sweep();
    int d0 = 12, d1 = 23;
    void'($value$plusargs("d0=%d", d0));
    void'($value$plusargs("d1=%d", d1));
    core_reset();
    configure(8, 2, 0, 768, 64);
    enable_core();
    for (int delay = d0; delay <= d1; delay++)
      victim_failure_trial(delay);
    axi.error_after = -1;
    axi.error_beat  = -1;
    $display("victim failure: failed read answered %0d to %0d cycles after the next victim's first", d0, d1);
  endtask
