  // CLEANING CAPACITY

  // Host side of the capacity run. 64-unit WRITEs are offered at a fixed
  // rate. Once a host segment has closed, all but its last few blocks are
  // invalidated and it is sealed, so every victim has the same live fraction.
  real    offer_rate = 0.0;                // WRITEs offered a cycle
  int     keep_blocks = 4;                 // of the 16 blocks of a segment
  longint offered_writes = 0;
  longint placed_writes = 0;
  longint refused_writes = 0;
  longint full_writes = 0;
  bit     trace_on = 0;                    // free level and counters along the run, with +trace

  task automatic capacity_host();
    real         credit = 0.0;
    int          tags[$];
    addr_t       addrs[$];
    addr_t       placed[int][$];
    longint      placed_life[int];          // opening time of the segment's current use
    bit          shaped[int];
    int          list[$];
    logic [63:0] rsp;
    forever begin
      @(negedge clk);
      credit += offer_rate;
      if (credit >= 1.0) begin
        addr_t a = fresh_addr();
        credit -= 1.0;
        tags.push_back(host.new_write(a, 63, 1'b0, 1'b1));
        addrs.push_back(a);
        offered_writes++;
      end

      // answers in port order
      while (tags.size() > 0 && host.commit_answers.exists(tags[0])) begin
        addr_t a = addrs.pop_front();
        rsp = host.commit_answers[tags[0]];
        host.commit_answers.delete(tags.pop_front());
        case (rsp[63:60])
          ST_WRITE_NEW: begin
            int s = loc_segment(rsp[29:0]);
            if (!placed_life.exists(s) || placed_life[s] != model.segments[s].opened) begin
              placed[s].delete();
              shaped.delete(s);
              placed_life[s] = model.segments[s].opened;
            end
            placed[s].push_back(a);
            placed_writes++;
          end
          ST_NO_SPACE: refused_writes++;
          ST_FULL:     full_writes++;
          default:     fail($sformatf("capacity: WRITE of a new block answered %h", rsp));
        endcase
      end

      // closed segments shaped, then sealed behind their INVALIDATEs
      foreach (placed[s])
        if (!shaped.exists(s) && model.segments.exists(s) && model.segments[s].closed) begin
          for (int k = 0; k + keep_blocks < placed[s].size(); k++)
            void'(host.new_invalidate(placed[s][k], 1'b0));
          shaped[s] = 1'b1;
        end
      model.seal_candidates(list);
      foreach (list[k])
        if (shaped.exists(list[k])) begin
          model.segments[list[k]].seal_issued = 1'b1;
          void'(host.new_seal(list[k], 1'b0));
        end
    end
  endtask

  // One measured window: WRITEs placed and refused, segments freed by
  // cleaning (FREED_COUNT), copies taken and the free level read back to back.
  typedef struct {
    int  cycles;
    real offered;                          // WRITEs a cycle
    real placed;
    longint refused;
    real gross;                            // segments freed per 1,000 cycles
    real net;                              // less the cleaner segments filled
    int  free_min;
    real free_mean;
  } capacity_point_t;

  task automatic capacity_window(input int length, output capacity_point_t p);
    logic [31:0] freed0, freed1, value;
    longint      start, offered0, placed0, refused0, copies0;
    longint      sum = 0;
    int          samples = 0;
    csr_read(REG_FREED_COUNT, freed0);
    start    = edge_count;
    offered0 = offered_writes;
    placed0  = placed_writes;
    refused0 = refused_writes;
    copies0  = copier.copies;
    p.free_min = 8192;
    while (edge_count - start < length) begin
      csr_read(REG_FREE_COUNT, value);
      value = value & 32'h1FFF;
      if (int'(value) < p.free_min)
        p.free_min = int'(value);
      sum += value;
      samples++;
      if (trace_on && samples % 50 == 0) begin
        csr_read(REG_FREED_COUNT, freed1);
        $display("%0d trace: free %0d freed %0d, placed %0d refused %0d, copies %0d fences %0d", edge_count,
                 value, freed1, placed_writes, refused_writes, copier.copies, copier.fences);
      end
    end
    csr_read(REG_FREED_COUNT, freed1);
    p.cycles    = int'(edge_count - start);
    p.offered   = real'(offered_writes - offered0) / real'(p.cycles);
    p.placed    = real'(placed_writes - placed0) / real'(p.cycles);
    p.refused   = refused_writes - refused0;
    p.gross     = 1000.0 * real'(freed1 - freed0) / real'(p.cycles);
    p.net       = p.gross - 1000.0 * real'(copier.copies - copies0) / 16.0 / real'(p.cycles);
    p.free_mean = real'(sum) / real'(samples);
  endtask

  function automatic void capacity_report(string name, capacity_point_t p);
    $display("%s: %0d cycles, WRITEs offered %0.4f and placed %0.4f a cycle, %0d NO_SPACE", name, p.cycles, p.offered,
             p.placed, p.refused);
    $display("%s: segments freed per 1,000 cycles %0.2f gross, %0.2f net; free level lowest %0d, mean %0.1f", name,
             p.gross, p.net, p.free_min, p.free_mean);
    $display("FIGURE %s_commit_rate %0.4f", name, p.placed);
    $display("FIGURE %s_freed_gross %0.2f", name, p.gross);
    $display("FIGURE %s_freed_net %0.2f", name, p.net);
    $display("FIGURE %s_free_min %0d", name, p.free_min);
    $display("FIGURE %s_free_mean %0.1f", name, p.free_mean);
  endfunction

  // The plan's figures for 64-unit blocks at L = 100 and f = 0.25, with the
  // copy engine completing a fence 2L after it is taken. WRITEs are offered
  // at the net rate, 16 to a segment, then at four times that, and last the
  // backlog is cleaned with no WRITEs.
  localparam real PLAN_GROSS      = 2.3;
  localparam real PLAN_NET        = 1.7;
  localparam real RATE_TOLERANCE  = 0.03;    // placed against offered
  localparam real GROSS_TOLERANCE = 0.10;    // saturated gross against the plan

  task automatic test_capacity();
    int              limit = 64, reserve = 8, threshold = 24;
    int              latency = 100, settle = 3000;
    real             kept_rate;
    capacity_point_t kept, over, alone;
    logic [31:0]     value;
    longint          start;
    kept_rate = PLAN_NET * 16.0 / 1000.0;
    trace_on  = $test$plusargs("trace");
    watchdog_edges = 80000;
    power_up();
    configure(limit, reserve, threshold, 768, 256);
    enable_core();
    axi.ready_percent      = 100;
    axi.latency_min        = latency;
    axi.latency_max        = latency;
    copier.ready_percent   = 100;
    copier.copy_delay_min  = 20;
    copier.copy_delay_max  = 2 * latency;
    copier.fence_delay_min = 2 * latency;
    copier.fence_delay_max = 2 * latency;
    fork
      capacity_host();
    join_none

    // fill the pool quickly down to the cleaning threshold
    offer_rate = 0.25;
    start = edge_count;
    do
      csr_read(REG_FREE_COUNT, value);
    while ((value & 32'h1FFF) >= threshold && edge_count - start < 8000);
    offer_rate = kept_rate;
    capacity_window(settle, kept);
    capacity_window(12000, kept);
    capacity_report("capacity", kept);

    offer_rate = 4.0 * kept_rate;
    capacity_window(settle, over);
    capacity_window(8000, over);
    capacity_report("overload", over);
    offer_rate = 0.0;

    // the backlog cleaned with no host traffic
    csr_write(REG_CLEAN_THRESHOLD, limit);
    capacity_window(4000, alone);
    capacity_report("backlog", alone);
    trace_on = 1'b0;

    // at the plan's net rate every WRITE is placed and the pool stays above RESERVE
    if (kept.refused != 0 || kept.placed < (1.0 - RATE_TOLERANCE) * kept.offered)
      fail($sformatf("capacity: %0.4f WRITEs placed a cycle of %0.4f offered, %0d NO_SPACE, at the plan's net rate",
                     kept.placed, kept.offered, kept.refused));
    if (kept.free_min <= reserve)
      fail($sformatf("capacity: free level fell to %0d, RESERVE is %0d", kept.free_min, reserve));

    // above it the WRITEs are held back and cleaning runs at its full rate
    if (over.refused == 0 || over.placed > (1.0 - RATE_TOLERANCE) * over.offered)
      fail($sformatf("overload: %0.4f WRITEs placed a cycle of %0.4f offered, %0d NO_SPACE, expected back-pressure",
                     over.placed, over.offered, over.refused));
    if (over.gross < (1.0 - GROSS_TOLERANCE) * PLAN_GROSS)
      fail($sformatf("overload: %0.2f segments freed per 1,000 cycles, the plan gives %0.1f at L %0d",
                     over.gross, PLAN_GROSS, latency));
    if (alone.gross < (1.0 - GROSS_TOLERANCE) * PLAN_GROSS)
      fail($sformatf("backlog: %0.2f segments freed per 1,000 cycles, the plan gives %0.1f at L %0d",
                     alone.gross, PLAN_GROSS, latency));
    if (full_writes > 0)
      $display("note: %0d WRITEs answered FULL", full_writes);

    while (host.busy())
      @(negedge clk);
    cycles(200);
    final_drain();
  endtask
