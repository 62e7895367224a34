`timescale 1ns/1ps
module lsc_axi_slave
  import lsc_pkg::*;
  import lsc_ref_model::*;
  import lsc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         reset,        // system reset of the interconnect, active high

  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  // KNOBS
  int     ready_percent = 80;
  bit     hold_writes   = 0;             // awready and wready held low
  int     latency_min   = 4;
  int     latency_max   = 24;
  bit     error_next_b = 0;
  bit     error_next_r = 0;
  // One summary read of error_segment, after error_read others of it or,
  // with error_beat set, the one that holds that beat, is answered with an
  // error on its last beat, or on every beat with error_whole.
  // error_segment then goes back to -1.
  int     error_segment = -1;
  int     error_read = 0;
  int     error_beat = -1;
  bit     error_whole = 0;
  // With error_after set, the data of error_segment's failing read waits
  // until the first summary read of another segment has been taken, and
  // comes error_after cycles after it.
  int     error_after = -1;
  longint error_trigger = -1;            // the first summary read that let the held data go
  longint error_due_edge = -1;           // when the held data was let go
  int     error_held_segment = -1;
  longint error_held_edge = -1;

  // OBSERVATIONS
  longint completion_writes = 0;
  longint completion_polls = 0;
  longint summary_writes = 0;
  longint summary_reads = 0;
  longint last_summary_read[int];        // last summary read of each segment

  typedef struct {
    logic [39:0] addr;
    int          beats;
    int          done;
    int          kind;                   // 0 summary, 1 completion
    longint      due;
    bit          error;
    int          error_from;             // first beat of a read answered with an error
  } burst_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strobe;
    logic         last;
  } beat_t;

  burst_t write_bursts[$];
  beat_t  write_beats[$];
  burst_t write_done[$];
  burst_t read_bursts[$];

  bit          aw_hold_valid = 0;
  logic [39:0] aw_hold_addr;
  logic [7:0]  aw_hold_len;
  bit          ar_hold_valid = 0;
  logic [39:0] ar_hold_addr;
  logic [7:0]  ar_hold_len;
  bit          w_hold_valid = 0;
  logic [127:0] w_hold_data;

  function automatic int classify(logic [39:0] addr, int beats, bit is_write);
    logic [39:0] end_addr = addr + 40'(beats * 16) - 1;
    if (addr[3:0] != 0)
      fail($sformatf("AXI %s address %h not 16-byte aligned", is_write ? "write" : "read", addr));
    if (addr == completion_addr && beats == 1)
      return 1;
    if (addr >= summary_base && end_addr < summary_base + 40'(segment_limit) * 8192)
      return 0;
    fail($sformatf("AXI %s of %0d beats at %h, outside the summary area and the completion word",
                   is_write ? "write" : "read", beats, addr));
    return 2;
  endfunction

  function automatic void check_burst(logic [39:0] addr, logic [7:0] len, logic [2:0] size, logic [1:0] burst,
                                      string name);
    if (burst != 2'd1 || size != 3'd4 || len > 8'd15)
      fail($sformatf("AXI %s burst %0d size %0d len %0d at %h", name, burst, size, len, addr));
    if (addr[39:12] != (addr + 40'(len) * 16) >> 12)
      fail($sformatf("AXI %s burst at %h of %0d beats crosses 4 KiB", name, addr, len + 1));
  endfunction

  function automatic int segment_of_summary(logic [39:0] addr);
    return int'((addr - summary_base) >> 13);
  endfunction

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // At a falling edge the channels show what the next rising edge takes.
  // Ready is chosen first, so a transfer seen now is the one that edge takes.
  // A response seen taken stays on the channel through that edge.
  bit b_taken = 0;
  bit r_taken = 0;

  always @(negedge clk) begin
    if (reset) begin
      error_held_segment = -1;
      write_bursts.delete();
      write_beats.delete();
      write_done.delete();
      read_bursts.delete();
      awready = 1'b0;
      wready  = 1'b0;
      arready = 1'b0;
      bvalid  = 1'b0;
      rvalid  = 1'b0;
      rlast   = 1'b0;
      bresp   = 2'd0;
      rresp   = 2'd0;
      rdata   = '0;
      b_taken = 1'b0;
      r_taken = 1'b0;
      aw_hold_valid = 1'b0;
      ar_hold_valid = 1'b0;
      w_hold_valid  = 1'b0;
    end else begin

      // AXI HOLD RULES
      if (aw_hold_valid && (!awvalid || awaddr != aw_hold_addr || awlen != aw_hold_len))
        fail("AXI awvalid or its address dropped before awready");
      if (ar_hold_valid && (!arvalid || araddr != ar_hold_addr || arlen != ar_hold_len))
        fail("AXI arvalid or its address dropped before arready");
      if (w_hold_valid && (!wvalid || wdata != w_hold_data))
        fail("AXI wvalid or its data dropped before wready");

      awready = $urandom_range(99) < ready_percent && !hold_writes;
      wready  = $urandom_range(99) < ready_percent && !hold_writes;
      arready = $urandom_range(99) < ready_percent;
      aw_hold_valid = awvalid && !awready;
      aw_hold_addr  = awaddr;
      aw_hold_len   = awlen;
      ar_hold_valid = arvalid && !arready;
      ar_hold_addr  = araddr;
      ar_hold_len   = arlen;
      w_hold_valid  = wvalid && !wready;
      w_hold_data   = wdata;

      // WRITE ADDRESS
      if (awvalid && awready) begin
        burst_t b;
        check_burst(awaddr, awlen, awsize, awburst, "write");
        b.addr  = awaddr;
        b.beats = int'(awlen) + 1;
        b.done  = 0;
        b.kind  = classify(awaddr, b.beats, 1'b1);
        b.due   = 0;
        b.error = 1'b0;
        b.error_from = 0;
        if (model.verbose)
          $display("%0d AXI write %h len %0d", edge_count, awaddr, awlen);
        write_bursts.push_back(b);
      end

      // WRITE DATA
      // Data may come ahead of its address, so beats wait in order for one.
      if (wvalid && wready) begin
        beat_t beat;
        beat.data   = wdata;
        beat.strobe = wstrb;
        beat.last   = wlast;
        write_beats.push_back(beat);
      end
      while (write_bursts.size() > 0 && write_beats.size() > 0) begin
        automatic beat_t       beat      = write_beats.pop_front();
        automatic logic [39:0] beat_addr = write_bursts[0].addr + 40'(write_bursts[0].done * 16);
        automatic bit          is_last   = write_bursts[0].done == write_bursts[0].beats - 1;
        if (beat.last != is_last)
          fail($sformatf("AXI wlast %0d on beat %0d of %0d", beat.last, write_bursts[0].done + 1,
                         write_bursts[0].beats));
        if (write_bursts[0].kind == 1) begin
          if (beat.strobe != 16'h000F || beat.data[31:0] != 0)
            fail($sformatf("completion word write with strobes %h data %h", beat.strobe, beat.data[31:0]));
          completion_writes++;
        end
        if (write_bursts[0].kind == 0) begin
          if (beat.strobe[7:0] == 8'hFF && beat.data[63:60] != 0 ||
              beat.strobe[15:8] == 8'hFF && beat.data[127:124] != 0)
            fail($sformatf("summary entry with bits [63:60] set at %h: %h", beat_addr, beat.data));
          if (beat.strobe[7:0] != 8'hFF || beat.strobe[15:8] != 8'hFF && beat.strobe[15:8] != 8'h00)
            fail($sformatf("summary beat at %h with strobes %h", beat_addr, beat.strobe));
          summary_writes++;
          for (int half = 0; half < 2; half++)
            if (beat.strobe[8 * half] && beat.strobe[8 * half + 7]) begin
              automatic logic [63:0] e = beat.data[64 * half +: 64];
              automatic addr_t       a = e[41:0];
              model.summary_entry(segment_of_summary(beat_addr), a, int'(e[51:42]), int'(e[59:52]) + 1, edge_count);
            end
        end
        dram_write(beat_addr, beat.data, beat.strobe);
        write_bursts[0].done++;
        if (write_bursts[0].done == write_bursts[0].beats) begin
          automatic burst_t b = write_bursts.pop_front();
          b.due   = edge_count + pick(latency_min, latency_max);
          b.error = error_next_b;
          error_next_b = 1'b0;
          write_done.push_back(b);
        end
      end

      // WRITE RESPONSE
      if (b_taken) begin
        void'(write_done.pop_front());
        bvalid = 1'b0;
      end
      if (!bvalid && write_done.size() > 0 && write_done[0].due <= edge_count) begin
        bvalid = 1'b1;
        bresp  = write_done[0].error ? 2'b10 : 2'b00;
      end
      b_taken = bvalid && bready;
      if (b_taken && write_done[0].kind == 1)
        completion_zero_edge = edge_count + 1;

      // READ ADDRESS
      if (arvalid && arready) begin
        burst_t b;
        check_burst(araddr, arlen, arsize, arburst, "read");
        b.addr  = araddr;
        b.beats = int'(arlen) + 1;
        b.done  = 0;
        b.kind  = classify(araddr, b.beats, 1'b0);
        b.due   = edge_count + pick(latency_min, latency_max);
        b.error = error_next_r;
        b.error_from = 0;
        error_next_r = 1'b0;
        if (b.kind == 0 && segment_of_summary(b.addr) == error_segment) begin
          automatic int  first_beat = int'((b.addr - summary_base) >> 4) % 512;
          automatic bit  chosen = error_beat >= 0 ? first_beat <= error_beat && error_beat < first_beat + b.beats :
                                                    error_read == 0;
          if (chosen) begin
            b.error = 1'b1;
            b.error_from = error_whole ? 0 : b.beats - 1;
            error_segment = -1;
            if (error_after >= 0) begin
              b.due          = NEVER;
              error_held_segment = segment_of_summary(b.addr);
              error_held_edge    = edge_count;
            end
          end
          error_read--;
        end
        if (b.kind == 0 && error_held_segment >= 0 && segment_of_summary(b.addr) != error_held_segment &&
            b.addr == summary_base + 40'(segment_of_summary(b.addr)) * 8192) begin
          error_trigger = edge_count;
          release_error(edge_count + error_after);
        end
        if (model.verbose)
          $display("%0d AXI read %h len %0d", edge_count, araddr, arlen);
        if (b.kind == 0) begin
          summary_reads++;
          last_summary_read[segment_of_summary(b.addr)] = edge_count;
          if (b.addr == summary_base + 40'(segment_of_summary(b.addr)) * 8192 && edge_count + 1 != core_reset_edge) begin
            model.summary_read(segment_of_summary(b.addr), edge_count, live_threshold);
            if (clean_threshold == 0 && edge_count - clean_threshold_edge > 2000)
              fail($sformatf("summary of segment %0d read with CLEAN_THRESHOLD 0", segment_of_summary(b.addr)));
          end
        end else if (b.kind == 1)
          completion_polls++;
        read_bursts.push_back(b);
      end

      // READ DATA
      if (error_held_segment >= 0 && edge_count - error_held_edge > 400)
        release_error(edge_count);
      if (r_taken) begin
        read_bursts[0].done++;
        if (read_bursts[0].done == read_bursts[0].beats)
          void'(read_bursts.pop_front());
        rvalid = 1'b0;
        rlast  = 1'b0;
      end
      if (!rvalid && read_bursts.size() > 0 && read_bursts[0].due <= edge_count &&
          $urandom_range(99) < ready_percent) begin
        rvalid = 1'b1;
        rdata  = dram_read(read_bursts[0].addr + 40'(read_bursts[0].done * 16));
        rresp  = (read_bursts[0].error && read_bursts[0].done >= read_bursts[0].error_from) ? 2'b10 : 2'b00;
        rlast  = read_bursts[0].done == read_bursts[0].beats - 1;
      end
      r_taken = rvalid && rready;
    end
  end

  function automatic void release_error(longint due);
    foreach (read_bursts[k])
      if (read_bursts[k].due == NEVER)
        read_bursts[k].due = due;
    error_held_segment = -1;
    error_due_edge     = due;
  endfunction

  function automatic bit idle();
    return write_bursts.size() == 0 && write_beats.size() == 0 && write_done.size() == 0 && read_bursts.size() == 0 && !bvalid && !rvalid;
  endfunction

endmodule
