// Summary staging buffer: two rings of 128 beats and the write-out queue.
module lsc_summary_stage
  import lsc_pkg::*;
  import lsc_segment_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               test_mode,
  input  logic               scan_enable,

  // ENTRIES AND CLOSES, index 1 is the cleaner stream
  input  logic [1:0]         item_valid,
  output logic [1:0]         item_ready,
  input  summary_item_t      item [2],

  // WRITE DESCRIPTORS
  output logic               write_valid,
  input  logic               write_ready,
  output summary_write_t     write_desc,

  // BEATS, in descriptor order
  output logic               beat_valid,
  input  logic               beat_ready,
  output logic [127:0]       beat_data,
  output logic               beat_half,      // upper entry absent

  output logic               idle,

  // BIST
  input  logic               bist_active,
  output logic               bist_done,
  output logic [1:0]         bist_fail
);

  // INPUT FIFOS
  summary_item_t [1:0][1:0]  in_q;
  logic [1:0]     in_head;
  logic [1:0]     in_tail;
  logic [1:0]     in_count [2];
  logic [1:0]     in_pop;
  summary_item_t  head_item [2];

  // RING STATE
  logic [7:0]        wr_ptr [2];
  logic [7:0]        rd_ptr [2];
  logic [1:0]        half;
  logic [4:0]        filled [2];
  logic [6:0]        base_row [2];
  logic [1:0][SEG_W-1:0]  cur_seg;

  for (genvar s = 0; s < 2; s++) begin : g_in
    logic [7:0] used;

    assign used = wr_ptr[s] - rd_ptr[s];
    assign item_ready[s] = (in_count[s] != 2'd2) && (used < 8'd124);
    assign head_item[s] = in_q[s][in_head[s]];

    always_ff @(posedge clk) begin
      if (rst) begin
        in_head[s] <= 1'b0;
        in_tail[s] <= 1'b0;
        in_count[s] <= '0;
      end
      else begin
        if (item_valid[s] && item_ready[s]) begin
          in_tail[s] <= !in_tail[s];
        end
        if (in_pop[s]) begin
          in_head[s] <= !in_head[s];
        end
        in_count[s] <= in_count[s] + 2'(item_valid[s] && item_ready[s]) - 2'(in_pop[s]);
      end
    end

    for (genvar i = 0; i < 2; i++) begin : g_entry
      logic entry_clk;

      lsc_clock_gate u_gate (
        .clk         (clk),
        .enable      (item_valid[s] && item_ready[s] && (in_tail[s] == 1'(i))),
        .test_enable (scan_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        in_q[s][i] <= item[s];
      end
    end
  end

  // QUEUES
  localparam int QD = 4;

  summary_write_t [QD-1:0]  d_q;
  logic [1:0]      d_head;
  logic [1:0]      d_tail;
  logic [2:0]      d_count;
  logic [QD-1:0]            j_stream;
  logic [QD-1:0][6:0]      j_ring;
  logic [QD-1:0][4:0]      j_beats;
  logic [QD-1:0]            j_half;
  logic [1:0]      j_head;
  logic [1:0]      j_tail;
  logic [2:0]      j_count;
  logic [4:0]      j_done;          // beats of the head job already read
  logic            d_push;
  summary_write_t  d_new;
  logic            j_push;
  logic [6:0]      j_new_ring;
  logic [4:0]      j_new_beats;
  logic            j_pop;

  // BEAT FIFO
  logic [QD-1:0][127:0]    b_data;
  logic [QD-1:0]            b_half;
  logic [1:0]      b_head;
  logic [1:0]      b_tail;
  logic [2:0]      b_count;
  logic [1:0]      in_flight;

  // ARBITRATION
  logic            want_read;
  logic [1:0]      want_item;
  logic            room;
  logic            do_read;
  logic            do_item;
  logic            item_sel;
  logic            prefer_read;
  logic            prefer_cleaner;

  assign room = (d_count != 3'(QD)) && (j_count != 3'(QD));
  assign want_read = (j_count != 3'd0) && ((b_count + 3'(in_flight)) < 3'(QD));
  assign want_item[0] = (in_count[0] != 2'd0) && room;
  assign want_item[1] = (in_count[1] != 2'd0) && room;
  assign do_read = want_read && (prefer_read || (want_item == 2'b00));
  assign do_item = !do_read && (|want_item);
  assign item_sel = want_item[1] && (prefer_cleaner || !want_item[0]);
  assign in_pop[0] = do_item && !item_sel;
  assign in_pop[1] = do_item && item_sel;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_read <= 1'b0;
      prefer_cleaner <= 1'b0;
    end
    else begin
      if (do_read || do_item) begin
        prefer_read <= !do_read;
      end
      if (do_item) begin
        prefer_cleaner <= !item_sel;
      end
    end
  end

  // ITEM PROCESSING
  summary_item_t  cur;
  logic           odd;
  logic           full_burst;
  logic [4:0]     close_beats;

  assign cur = head_item[item_sel];
  assign odd = cur.index[0];
  assign full_burst = !cur.close && odd && (filled[item_sel] == 5'd15);
  assign close_beats = filled[item_sel] + 5'(half[item_sel]);

  always_comb begin
    d_new = '0;
    d_new.stream = item_sel;
    d_new.seg = cur_seg[item_sel];
    d_new.row = base_row[item_sel];
    d_new.beats = 5'd16;
    d_new.last = 1'b0;
    j_new_ring = wr_ptr[item_sel][6:0] - 7'd15;
    j_new_beats = 5'd16;
    if (cur.close) begin
      d_new.seg = cur.seg;
      d_new.beats = close_beats;
      d_new.last = 1'b1;
      j_new_ring = wr_ptr[item_sel][6:0] - 7'(filled[item_sel]);
      j_new_beats = close_beats;
    end
  end

  assign d_push = do_item && (cur.close || full_burst);
  assign j_push = d_push && (d_new.beats != 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 2; s++) begin
        wr_ptr[s] <= '0;
        filled[s] <= '0;
        base_row[s] <= '0;
      end
      half <= '0;
    end
    else if (do_item) begin
      if (cur.close) begin
        wr_ptr[item_sel] <= wr_ptr[item_sel] + 8'(half[item_sel]);
        half[item_sel] <= 1'b0;
        filled[item_sel] <= '0;
        base_row[item_sel] <= '0;
      end
      else if (!odd) begin
        half[item_sel] <= 1'b1;
      end
      else begin
        half[item_sel] <= 1'b0;
        wr_ptr[item_sel] <= wr_ptr[item_sel] + 8'd1;
        if (full_burst) begin
          filled[item_sel] <= '0;
          base_row[item_sel] <= base_row[item_sel] + 7'd16;
        end
        else begin
          filled[item_sel] <= filled[item_sel] + 5'd1;
        end
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_segment
    logic segment_clk;

    lsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (do_item && !cur.close && (cur.index == 8'd0) && (item_sel == 1'(s))),
      .test_enable (scan_enable),
      .gated_clk   (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      cur_seg[s] <= cur.seg;
    end
  end

  // DESCRIPTOR AND JOB QUEUES
  assign write_valid = (d_count != 3'd0);
  assign write_desc = d_q[d_head];
  assign j_pop = do_read && (j_done + 5'd1 == j_beats[j_head]);

  always_ff @(posedge clk) begin
    if (rst) begin
      d_head <= '0;
      d_tail <= '0;
      d_count <= '0;
      j_head <= '0;
      j_tail <= '0;
      j_count <= '0;
      j_done <= '0;
    end
    else begin
      if (d_push) begin
        d_tail <= d_tail + 2'd1;
      end
      if (write_valid && write_ready) begin
        d_head <= d_head + 2'd1;
      end
      d_count <= d_count + 3'(d_push) - 3'(write_valid && write_ready);
      if (j_push) begin
        j_tail <= j_tail + 2'd1;
      end
      if (j_pop) begin
        j_head <= j_head + 2'd1;
        j_done <= '0;
      end
      else if (do_read) begin
        j_done <= j_done + 5'd1;
      end
      j_count <= j_count + 3'(j_push) - 3'(j_pop);
    end
  end

  for (genvar i = 0; i < QD; i++) begin : g_queue
    logic descriptor_clk;
    logic job_clk;

    lsc_clock_gate u_descriptor_gate (
      .clk         (clk),
      .enable      (d_push && (d_tail == 2'(i))),
      .test_enable (scan_enable),
      .gated_clk   (descriptor_clk)
    );

    lsc_clock_gate u_job_gate (
      .clk         (clk),
      .enable      (j_push && (j_tail == 2'(i))),
      .test_enable (scan_enable),
      .gated_clk   (job_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      d_q[i] <= d_new;
    end

    always_ff @(posedge job_clk) begin
      j_stream[i] <= item_sel;
      j_ring[i] <= j_new_ring;
      j_beats[i] <= j_new_beats;
      j_half[i] <= cur.close && half[item_sel];
    end
  end

  // READ POINTERS
  logic read_stream;

  assign read_stream = j_stream[j_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr[0] <= '0;
      rd_ptr[1] <= '0;
    end
    else if (do_read) begin
      rd_ptr[read_stream] <= rd_ptr[read_stream] + 8'd1;
    end
  end

  // MACRO COMMAND REGISTER
  logic         cmd_valid;
  logic         cmd_read;
  logic         cmd_odd;
  logic [7:0]   cmd_addr;
  logic [63:0]  cmd_wdata;
  logic         cmd_half;
  logic         r1_valid;
  logic         r1_half;
  logic         r2_valid;
  logic         r2_half;
  logic [63:0]  rdata [2];
  logic [1:0][63:0]  word;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
      cmd_read <= 1'b0;
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
    end
    else begin
      cmd_valid <= do_read || (do_item && !cur.close);
      cmd_read <= do_read;
      r1_valid <= cmd_valid && cmd_read;
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (do_read) begin
      cmd_addr <= {read_stream, j_ring[j_head] + 7'(j_done)};
      cmd_half <= j_half[j_head] && j_pop;
    end
    else begin
      cmd_addr <= {item_sel, wr_ptr[item_sel][6:0]};
    end
    cmd_odd <= odd;
    cmd_wdata <= cur.data;
    r1_half <= cmd_half;
    r2_half <= r1_half;
  end

  assign in_flight = 2'(cmd_valid && cmd_read) + 2'(r1_valid) + 2'(r2_valid);

  // MACROS, even entries in 0 and odd ones in 1
  logic         bist_select;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [63:0]  bist_wdata;

  for (genvar m = 0; m < 2; m++) begin : g_ram
    logic ram_ce;
    logic ram_we;

    assign ram_ce = cmd_valid && (cmd_read || (cmd_odd == 1'(m)));
    assign ram_we = cmd_valid && !cmd_read;

    lsc_sram_256x64 u_sram (
      .clk         (clk),
      .test_mode   (test_mode),
      .scan_enable (scan_enable),
      .ce          (ram_ce),
      .we          (ram_we),
      .addr        (cmd_addr),
      .wdata       (cmd_wdata),
      .rdata       (rdata[m]),
      .bist_select (bist_select),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata)
    );

    logic word_clk;

    lsc_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (r1_valid || bist_active),
      .test_enable (scan_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word[m] <= rdata[m];
    end
  end

  // BEAT FIFO
  assign beat_valid = (b_count != 3'd0);
  assign beat_data = b_data[b_head];
  assign beat_half = b_half[b_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      b_head <= '0;
      b_tail <= '0;
      b_count <= '0;
    end
    else begin
      if (r2_valid) begin
        b_tail <= b_tail + 2'd1;
      end
      if (beat_valid && beat_ready) begin
        b_head <= b_head + 2'd1;
      end
      b_count <= b_count + 3'(r2_valid) - 3'(beat_valid && beat_ready);
    end
  end

  for (genvar i = 0; i < QD; i++) begin : g_beat
    logic beat_clk;

    lsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (r2_valid && (b_tail == 2'(i))),
      .test_enable (scan_enable),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      b_data[i] <= {word[1], word[0]};
      b_half[i] <= r2_half;
    end
  end

  assign idle = (in_count[0] == 2'd0) && (in_count[1] == 2'd0) && (d_count == 3'd0) && (j_count == 3'd0)
             && (b_count == 3'd0) && !cmd_valid && !r1_valid && !r2_valid;

  // BIST
  lsc_bist_march #(
    .DEPTH        (256),
    .WIDTH        (64),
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
    .read_data   ({word[1], word[0]}),
    .done        (bist_done),
    .fail        (bist_fail)
  );

endmodule
