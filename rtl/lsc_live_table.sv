// Live-byte table of 4,096 segments with its read-modify-write pipeline.
module lsc_live_table
  import lsc_pkg::*;
  import lsc_segment_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_mode,
  input  logic                          scan_enable,

  input  logic [19:0]                   cfg_grace,
  input  logic                          inject_parity,
  output logic                          init_done,
  output logic [13:0]                   age_now,

  // REQUESTS, index 0 has the highest priority and index 5 is the sweep
  input  logic [5:0]                    req_valid,
  output logic [5:0]                    req_ready,
  input  table_op_t [5:0]               req_op,

  // SEGMENTS THE CLEANER STILL OWNS
  input  logic [NUM_VICTIMS-1:0]        victim_valid,
  input  logic [NUM_VICTIMS*SEG_W-1:0]  victim_seg,

  output table_result_t                 result,
  output logic                          busy,
  output logic                          ev_live_parity,
  output logic                          ev_victim_not_empty,
  output logic                          ev_segment_freed,

  // BIST
  input  logic                          bist_active,
  output logic                          bist_done,
  output logic [1:0]                    bist_fail
);

  // AGE AND GRACE
  logic [5:0]   age_tick;
  logic [13:0]  grace_units;

  always_ff @(posedge clk) begin
    if (rst) begin
      age_tick <= '0;
      age_now <= '0;
    end
    else begin
      age_tick <= age_tick + 6'd1;
      if (age_tick == 6'd63) begin
        age_now <= age_now + 14'd1;
      end
    end
  end

  // The stamp can lag the true time by up to 63 cycles, so the grace is rounded up to
  // whole age units and one more unit must pass.
  logic [14:0] grace_ceiling;

  assign grace_ceiling = 15'(cfg_grace[19:6]) + 15'(cfg_grace[5:0] != 6'd0) + 15'd1;

  always_ff @(posedge clk) begin
    grace_units <= (grace_ceiling > 15'h3fff) ? 14'h3fff : grace_ceiling[13:0];
  end

  // INITIALISATION
  logic         initializing;
  logic         init_write;
  logic [10:0]  init_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      initializing <= 1'b1;
      init_done <= 1'b0;
      init_row <= '0;
    end
    else if (initializing) begin
      init_row <= init_row + 11'd1;
      if (init_row == 11'h7ff) begin
        initializing <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  assign init_write = initializing && !rst;

  // PIPELINE REGISTERS
  logic             p1_valid;
  table_op_t        p1_op;
  logic             p2_valid;
  table_op_t        p2_op;
  logic             p3_valid;
  table_op_t        p3_op;
  logic             p3_fwd4;
  logic             p3_fwd5;
  logic             p3_victim;
  logic             p4_valid;
  logic [3:0]       p4_kind;
  logic [SEG_W-1:0] p4_seg;
  logic [37:0]      p4_entry;
  logic             p4_we;
  logic             p4_bad;        // stored parity is wrong
  logic             p4_ok;
  logic             p4_parity;
  logic [37:0]      p5_entry;
  logic             p5_bad;
  logic [1:0][38:0]      raw;
  logic [38:0]      rdata [2];

  // ARBITER
  // An op may not read a macro in the cycle in which the op now in P3 writes it.
  // After three cycles without a grant the sweep goes first, so that a round of the
  // sweep takes at most seven cycles a segment under any load.
  logic [5:0]  grant;
  logic [5:0]  eligible;
  logic        p3_may_write;
  logic        issue;
  table_op_t   issue_op;
  logic [1:0]  sweep_waits;

  assign p3_may_write = p3_valid && (p3_op.kind != OP_READ);

  always_comb begin
    grant = '0;
    for (int i = 5; i >= 0; i--) begin
      eligible[i] = req_valid[i] && !(p3_may_write && (req_op[i].seg[0] == p3_op.seg[0]));
      if (eligible[i]) begin
        grant = 6'(1) << i;
      end
    end
    if (eligible[5] && (sweep_waits == 2'd3)) begin
      grant = 6'b100000;
    end
    if (!init_done || rst) begin
      grant = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || grant[5] || !req_valid[5]) begin
      sweep_waits <= '0;
    end
    else if (sweep_waits != 2'd3) begin
      sweep_waits <= sweep_waits + 2'd1;
    end
  end

  assign req_ready = grant;
  assign issue = |grant;

  always_comb begin
    issue_op = '0;
    for (int i = 0; i < 6; i++) begin
      if (grant[i]) begin
        issue_op = req_op[i];
      end
    end
  end

  // P1: MACRO READ
  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
    end
    else begin
      p1_valid <= issue;
    end
  end

  logic p1_clk;

  lsc_clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_enable),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_op <= issue_op;
  end

  // MACROS
  logic [1:0]   ram_ce;
  logic [1:0]   ram_we;
  logic [10:0]  ram_addr [2];
  logic [38:0]  ram_wdata;
  logic         bist_select;
  logic         bist_ce;
  logic         bist_we;
  logic [10:0]  bist_addr;
  logic [38:0]  bist_wdata;

  assign ram_wdata = init_write ? '0 : {p4_parity, p4_entry};

  for (genvar m = 0; m < 2; m++) begin : g_ram
    logic read_here;
    logic write_here;

    assign read_here = p1_valid && (p1_op.seg[0] == 1'(m));
    assign write_here = p4_valid && p4_we && (p4_seg[0] == 1'(m));
    assign ram_ce[m] = read_here || write_here || init_write;
    assign ram_we[m] = write_here || init_write;
    assign ram_addr[m] = init_write ? init_row : (write_here ? p4_seg[11:1] : p1_op.seg[11:1]);

    lsc_sram_2048x39 u_sram (
      .clk         (clk),
      .test_mode   (test_mode),
      .scan_enable (scan_enable),
      .ce          (ram_ce[m]),
      .we          (ram_we[m]),
      .addr        (ram_addr[m]),
      .wdata       (ram_wdata),
      .rdata       (rdata[m]),
      .bist_select (bist_select),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata)
    );

    // Read data goes straight into this register, which is also the BIST compare point.
    logic raw_clk;

    lsc_clock_gate u_raw_gate (
      .clk         (clk),
      .enable      (bist_active || (p2_valid && (p2_op.seg[0] == 1'(m)))),
      .test_enable (scan_enable),
      .gated_clk   (raw_clk)
    );

    always_ff @(posedge raw_clk) begin
      raw[m] <= rdata[m];
    end
  end

  // P2: FORWARDING AND OWNER MATCH
  logic victim_match;

  always_comb begin
    victim_match = 1'b0;
    for (int v = 0; v < NUM_VICTIMS; v++) begin
      if (victim_valid[v] && (victim_seg[v*SEG_W +: SEG_W] == p2_op.seg)) begin
        victim_match = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end
    else begin
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_op <= p1_op;
    p3_op <= p2_op;
    p3_fwd4 <= p3_valid && (p3_op.seg == p2_op.seg);
    p3_fwd5 <= p4_valid && (p4_seg == p2_op.seg);
    p3_victim <= victim_match;
  end

  // P3: MODIFY
  logic [38:0]  raw_entry;
  logic [37:0]  cur;
  logic         cur_bad;
  logic [10:0]  cur_live;
  logic [1:0]   cur_state;
  logic [13:0]  cur_age;
  logic         cur_cleaner;
  logic [10:0]  dec_live;
  logic [10:0]  add_live;
  logic         cur_zero;
  logic         dec_zero;
  logic         add_zero;
  logic         grace_over;
  logic [37:0]  next_entry;
  logic         next_we;
  logic         next_ok;
  logic         next_freed;
  logic         next_not_empty;
  logic         inject_pending;

  assign raw_entry = p3_op.seg[0] ? raw[1] : raw[0];

  always_comb begin
    if (p3_fwd4) begin
      cur = p4_entry;
      cur_bad = p4_bad;
    end
    else if (p3_fwd5) begin
      cur = p5_entry;
      cur_bad = p5_bad;
    end
    else begin
      cur = raw_entry[37:0];
      cur_bad = ^raw_entry;
    end
  end

  assign cur_live = cur[LT_LIVE_LSB +: 11];
  assign cur_state = cur[LT_STATE_LSB +: 2];
  assign cur_cleaner = cur[LT_ENTRIES_LSB + 10];
  assign cur_age = cur[LT_AGE_LSB +: 14];
  assign dec_live = cur_live - p3_op.amount;
  assign add_live = cur_live + p3_op.amount;
  assign cur_zero = (cur_live == 11'd0);
  assign dec_zero = (dec_live == 11'd0);
  assign add_zero = (add_live == 11'd0);
  assign grace_over = (14'(age_now - cur_age) >= grace_units);

  always_comb begin
    next_entry = cur;
    next_we = 1'b0;
    next_ok = 1'b0;
    next_freed = 1'b0;
    next_not_empty = 1'b0;
    case (p3_op.kind)
      OP_DEC: begin
        next_we = 1'b1;
        next_ok = 1'b1;
        next_entry[LT_LIVE_LSB +: 11] = dec_live;
        if (dec_zero && ((cur_state == SEG_SEALED) || (cur_state == SEG_CLEANING))) begin
          next_entry[LT_STATE_LSB +: 2] = SEG_CLEANING;
          next_entry[LT_AGE_LSB +: 14] = age_now;
        end
        if (p3_op.finish && (cur_state == SEG_CLEANING) && !dec_zero) begin
          next_not_empty = 1'b1;
        end
      end
      OP_ADD: begin
        next_we = 1'b1;
        next_ok = 1'b1;
        next_entry[LT_LIVE_LSB +: 11] = add_live;
        next_entry[LT_STATE_LSB +: 2] = (p3_op.state == SEG_SEALED && add_zero) ? SEG_CLEANING : p3_op.state;
        next_entry[LT_ENTRIES_LSB +: 11] = {p3_op.cleaner, p3_op.entries};
        next_entry[LT_AGE_LSB +: 14] = age_now;
      end
      OP_SEALED, OP_SEAL: begin
        if ((cur_state == SEG_OPEN) && !(p3_op.kind == OP_SEAL && cur_cleaner)) begin
          next_we = 1'b1;
          next_ok = 1'b1;
          next_entry[LT_STATE_LSB +: 2] = cur_zero ? SEG_CLEANING : SEG_SEALED;
          if (cur_zero) begin
            next_entry[LT_AGE_LSB +: 14] = age_now;
          end
        end
      end
      OP_TAKE: begin
        if (cur_state == SEG_SEALED) begin
          next_we = 1'b1;
          next_ok = 1'b1;
          next_entry[LT_STATE_LSB +: 2] = SEG_CLEANING;
        end
      end
      OP_RETURN: begin
        if (cur_state == SEG_CLEANING) begin
          next_we = 1'b1;
          next_ok = 1'b1;
          next_entry[LT_STATE_LSB +: 2] = cur_zero ? SEG_CLEANING : SEG_SEALED;
          if (cur_zero) begin
            next_entry[LT_AGE_LSB +: 14] = age_now;
          end
        end
      end
      OP_CLAIM: begin
        if (cur_state == SEG_FREE) begin
          next_we = 1'b1;
          next_ok = 1'b1;
          next_entry = '0;
          next_entry[LT_STATE_LSB +: 2] = SEG_OPEN;
          next_entry[LT_ENTRIES_LSB + 10] = 1'b1;
          next_entry[LT_AGE_LSB +: 14] = age_now;
        end
      end
      OP_SCAN: begin
        if ((cur_state == SEG_CLEANING) && cur_zero && grace_over && !p3_victim) begin
          next_we = 1'b1;
          next_ok = 1'b1;
          next_freed = 1'b1;
          next_entry = '0;
        end
        else if ((cur_state == SEG_SEALED) && cur_zero) begin
          next_we = 1'b1;
          next_entry[LT_STATE_LSB +: 2] = SEG_CLEANING;
          next_entry[LT_AGE_LSB +: 14] = age_now;
        end
      end
      default: begin
      end
    endcase
  end

  // PARITY INJECTION
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_pending <= 1'b0;
    end
    else if (inject_parity) begin
      inject_pending <= 1'b1;
    end
    else if (p3_valid && next_we) begin
      inject_pending <= 1'b0;
    end
  end

  // P4: MACRO WRITE AND RESULT
  always_ff @(posedge clk) begin
    if (rst) begin
      p4_valid <= 1'b0;

      ev_live_parity <= 1'b0;
      ev_victim_not_empty <= 1'b0;
      ev_segment_freed <= 1'b0;
    end
    else begin
      p4_valid <= p3_valid;

      ev_live_parity <= p3_valid && cur_bad;
      ev_victim_not_empty <= p3_valid && next_not_empty;
      ev_segment_freed <= p3_valid && next_freed;
    end
  end

  always_ff @(posedge clk) begin
    p4_kind <= p3_op.kind;
    p4_seg <= p3_op.seg;
    p4_entry <= next_entry;
    p4_we <= next_we;
    p4_ok <= next_ok;
    p4_bad <= next_we ? inject_pending : cur_bad;
    p5_entry <= p4_entry;
    p5_bad <= p4_bad;
  end

  assign p4_parity = (^p4_entry) ^ p4_bad;

  assign result.valid = p4_valid;
  assign result.kind = p4_kind;
  assign result.seg = p4_seg;
  assign result.entry = {p4_parity, p4_entry};
  assign result.ok = p4_ok;

  // The sweep never stops, so its own operations do not count as work in flight.
  assign busy = (p1_valid && (p1_op.kind != OP_SCAN)) || (p2_valid && (p2_op.kind != OP_SCAN))
             || (p3_valid && (p3_op.kind != OP_SCAN)) || (p4_valid && (p4_kind != OP_SCAN));

  // BIST
  lsc_bist_march #(
    .DEPTH        (2048),
    .WIDTH        (39),
    .MACROS       (2),
    .READ_LATENCY (2)
  ) u_bist (
    .clk         (clk),
    .rst         (1'b0),
    .enable      (bist_active),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .read_data   ({raw[1], raw[0]}),
    .done        (bist_done),
    .fail        (bist_fail)
  );

endmodule
