  // SUMMARY READ ERRORS

  // Three sealed host segments of one-unit blocks, every block live and the
  // first the emptiest. RESERVE 2 lets the cleaner take the first two; a read
  // of the second one's summary is answered with an error, so it goes back to
  // SEALED, and the third takes its place.
  task automatic summary_error_trial(input int trial, input int lead, input int entries, input int failing_read);
    addr_t       blocks[$];
    addr_t       written[$];
    int          victims[3];
    logic [63:0] rsps[$];
    logic [63:0] rsp;
    logic [31:0] value;

    // a lone victim of lead entries first, which sets where the next
    // victim's summary beats fall in the cleaner's ring of four
    for (int k = 0; k < lead; k++)
      blocks.push_back(fresh_addr());
    write_burst(blocks, 0, rsps);
    victims[0] = loc_segment(rsps[0][29:0]);
    foreach (blocks[k])
      written.push_back(blocks[k]);
    seal_open_segment(rsp);
    csr_write(REG_CLEAN_THRESHOLD, 16);
    wait_freed(victims[0], 20000, $sformatf("trial %0d, lead victim", trial));
    csr_write(REG_CLEAN_THRESHOLD, 0);
    wait_idle();

    for (int v = 0; v < 3; v++) begin
      blocks.delete();
      for (int k = 0; k < entries + 12 * v; k++)
        blocks.push_back(fresh_addr());
      write_burst(blocks, 0, rsps);
      victims[v] = loc_segment(rsps[0][29:0]);
      foreach (rsps[k])
        if (rsps[k][63:60] != ST_WRITE_NEW || loc_segment(rsps[k][29:0]) != victims[v])
          fail($sformatf("trial %0d: WRITE %0d of victim %0d answered %h", trial, k, v, rsps[k]));
      foreach (blocks[k])
        written.push_back(blocks[k]);
      seal_open_segment(rsp);
      expect_status(rsp, ST_OK, "SEAL of the open segment");
    end

    axi.error_segment = victims[1];
    axi.error_read    = failing_read;
    axi.error_whole   = $test$plusargs("whole");
    csr_write(REG_CLEAN_THRESHOLD, 16);
    foreach (victims[v])
      wait_freed(victims[v], 20000, $sformatf("trial %0d (%0d entries, read %0d failed)", trial, entries,
                                               failing_read));
    csr_write(REG_CLEAN_THRESHOLD, 0);
    wait_idle();
    csr_read(REG_ERROR, value);
    if (value[ERROR_VICTIM])
      fail($sformatf("trial %0d: ERROR.victim_not_empty after a failed summary read", trial));
    if (axi.error_segment < 0 && !value[ERROR_AXI])
      fail($sformatf("trial %0d: ERROR %h after a summary read answered with an error", trial, value));
    if (axi.error_segment >= 0)
      $display("note: trial %0d: victim %0d read in fewer than %0d reads", trial, victims[1], failing_read + 1);
    axi.error_segment = -1;
    csr_write(REG_ERROR, 32'h1F);

    // the copies are removed, so that the cleaner segments empty
    foreach (written[k])
      void'(host.new_invalidate(written[k], 1'b0));
    host.drain();
  endtask

  task automatic test_summary_errors();
    int first_min = 36, first_max = 36, read_min = 1, read_max = 1, repeats = 1, trials = 0, lead_min = 2, lead_max = 2, latency = 8, fence_delay = 20;
    void'($value$plusargs("first_min=%d", first_min));
    void'($value$plusargs("first_max=%d", first_max));
    void'($value$plusargs("read_min=%d", read_min));
    void'($value$plusargs("read_max=%d", read_max));
    watchdog_edges = 400000;
    power_up();
    configure(16, 2, 0, 100, 64);
    enable_core();
    void'($value$plusargs("lat=%d", latency));
    void'($value$plusargs("fence=%d", fence_delay));
    axi.ready_percent        = 100;
    axi.latency_min          = latency;
    axi.latency_max          = latency;
    copier.ready_percent     = 100;
    copier.copy_delay_min    = 10;
    copier.copy_delay_max    = 10;
    copier.fence_delay_min   = fence_delay;
    copier.fence_delay_max   = fence_delay;
    host.data_delay_min      = 4;
    host.data_delay_max      = 4;
    host.random_ignored_bits = 1'b0;
    void'($value$plusargs("repeat=%d", repeats));
    void'($value$plusargs("lead_min=%d", lead_min));
    void'($value$plusargs("lead_max=%d", lead_max));
    for (int n = 0; n < repeats; n++)
      for (int e = first_min; e <= first_max; e += 2)
        for (int l = lead_min; l <= lead_max; l += 2)
          for (int r = read_min; r <= read_max; r++)
            summary_error_trial(trials++, l, e, r);
    final_drain();
  endtask
