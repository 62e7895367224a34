// AXI4 master for summary writes, completion-word writes, summary reads and polls.
module lsc_axi_master
  import lsc_pkg::*;
  import lsc_segment_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic [39:0]        cfg_summary_base,
  input  logic [39:0]        cfg_completion_addr,

  // SUMMARY WRITES
  input  logic               write_valid,
  output logic               write_ready,
  input  summary_write_t     write_desc,
  input  logic               beat_valid,
  output logic               beat_ready,
  input  logic [127:0]       beat_data,
  input  logic               beat_half,
  output logic [1:0]         sum_written,     // last write of a closed segment answered, by stream

  // COMPLETION WORD
  input  logic               zero_valid,
  output logic               zero_ready,
  output logic               zero_done,
  output logic               zero_error,

  // READS
  input  logic               read_valid,
  output logic               read_ready,
  input  logic               read_kind,
  input  logic [1:0]         read_slot,
  input  logic [SEG_W-1:0]   read_seg,
  input  logic [6:0]         read_row,
  input  logic [4:0]         read_beats,
  output logic               r_valid,
  output logic               r_kind,
  output logic [1:0]         r_slot,
  output logic               r_error,
  input  logic               r_space_next,    // the summary buffer can take a beat next cycle

  // AXI4
  output logic               m_axi_awvalid,
  input  logic               m_axi_awready,
  output logic [39:0]        m_axi_awaddr,
  output logic [7:0]         m_axi_awlen,
  output logic [2:0]         m_axi_awsize,
  output logic [1:0]         m_axi_awburst,
  output logic               m_axi_wvalid,
  input  logic               m_axi_wready,
  output logic [127:0]       m_axi_wdata,
  output logic [15:0]        m_axi_wstrb,
  output logic               m_axi_wlast,
  input  logic               m_axi_bvalid,
  output logic               m_axi_bready,
  input  logic [1:0]         m_axi_bresp,
  output logic               m_axi_arvalid,
  input  logic               m_axi_arready,
  output logic [39:0]        m_axi_araddr,
  output logic [7:0]         m_axi_arlen,
  output logic [2:0]         m_axi_arsize,
  output logic [1:0]         m_axi_arburst,
  input  logic               m_axi_rvalid,
  output logic               m_axi_rready,
  input  logic [1:0]         m_axi_rresp,
  input  logic               m_axi_rlast,

  output logic               ev_axi_error,
  output logic               idle
);

  localparam logic [1:0] B_SUMMARY = 2'd0;
  localparam logic [1:0] B_ZERO    = 2'd1;
  localparam logic [1:0] B_MARKER  = 2'd2;

  assign m_axi_awsize = 3'd4;
  assign m_axi_awburst = 2'd1;
  assign m_axi_arsize = 3'd4;
  assign m_axi_arburst = 2'd1;

  // WRITE RESPONSE ORDER
  localparam int BD = 8;

  logic [1:0]   bq_kind [BD];
  logic         bq_stream [BD];
  logic         bq_last [BD];
  logic [2:0]   bq_head;
  logic [2:0]   bq_tail;
  logic [3:0]   bq_count;
  logic         bq_push;
  logic [1:0]   bq_push_kind;
  logic         bq_pop;

  // W JOBS
  localparam int WD = 4;

  logic         wj_zero [WD];
  logic [4:0]   wj_beats [WD];
  logic [1:0]   wj_head;
  logic [1:0]   wj_tail;
  logic [2:0]   wj_count;
  logic [4:0]   w_sent;
  logic         wj_push;
  logic         wj_pop;

  // AW
  logic         aw_free;
  logic         marker;
  logic         take_zero;
  logic         take_summary;
  logic [24:0]  summary_offset;

  assign aw_free = !m_axi_awvalid || m_axi_awready;
  assign marker = (write_desc.beats == 5'd0);
  assign take_zero = aw_free && zero_valid && (bq_count != 4'(BD)) && (wj_count != 3'(WD));
  assign take_summary = !zero_valid && write_valid && (bq_count != 4'(BD)) && (marker || (aw_free && (wj_count != 3'(WD))));
  assign zero_ready = take_zero;
  assign write_ready = take_summary;
  assign summary_offset = {write_desc.seg, 2'b00, write_desc.row, 4'b0000};

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_awvalid <= 1'b0;
    end
    else if (take_zero || (take_summary && !marker)) begin
      m_axi_awvalid <= 1'b1;
    end
    else if (m_axi_awready) begin
      m_axi_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_zero) begin
      m_axi_awaddr <= cfg_completion_addr;
      m_axi_awlen <= 8'd0;
    end
    else if (take_summary && !marker) begin
      m_axi_awaddr <= cfg_summary_base + 40'(summary_offset);
      m_axi_awlen <= 8'(write_desc.beats - 5'd1);
    end
  end

  assign bq_push = take_zero || take_summary;
  assign bq_push_kind = take_zero ? B_ZERO : (marker ? B_MARKER : B_SUMMARY);
  assign wj_push = take_zero || (take_summary && !marker);

  // W
  logic         w_free;
  logic         w_load;
  logic         job_zero;
  logic         job_last;

  assign w_free = !m_axi_wvalid || m_axi_wready;
  assign job_zero = wj_zero[wj_head];
  assign job_last = (w_sent + 5'd1 == wj_beats[wj_head]);
  assign w_load = w_free && (wj_count != 3'd0) && (job_zero || beat_valid);
  assign beat_ready = w_load && !job_zero;
  assign wj_pop = w_load && (job_zero || job_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_wvalid <= 1'b0;
      w_sent <= '0;
    end
    else begin
      if (w_load) begin
        m_axi_wvalid <= 1'b1;
      end
      else if (m_axi_wready) begin
        m_axi_wvalid <= 1'b0;
      end
      if (wj_pop) begin
        w_sent <= '0;
      end
      else if (w_load) begin
        w_sent <= w_sent + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      m_axi_wdata <= job_zero ? '0 : beat_data;
      m_axi_wstrb <= job_zero ? 16'h000f : (beat_half ? 16'h00ff : 16'hffff);
      m_axi_wlast <= job_zero || job_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wj_head <= '0;
      wj_tail <= '0;
      wj_count <= '0;
    end
    else begin
      if (wj_push) begin
        wj_tail <= wj_tail + 2'd1;
      end
      if (wj_pop) begin
        wj_head <= wj_head + 2'd1;
      end
      wj_count <= wj_count + 3'(wj_push) - 3'(wj_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (wj_push) begin
      wj_zero[wj_tail] <= take_zero;
      wj_beats[wj_tail] <= take_zero ? 5'd1 : write_desc.beats;
    end
  end

  // B
  // Responses are parked in a two-entry buffer so that a close with nothing left to
  // write can retire in order between them.
  logic [1:0]   bb_error;
  logic [1:0]   bb_count;
  logic         bb_push;
  logic         bb_pop;
  logic         head_marker;
  logic [1:0]   bb_count_next;

  assign bb_push = m_axi_bvalid && m_axi_bready;
  assign head_marker = (bq_count != 4'd0) && (bq_kind[bq_head] == B_MARKER);
  assign bb_pop = !head_marker && (bq_count != 4'd0) && (bb_count != 2'd0);
  assign bq_pop = head_marker || bb_pop;
  assign bb_count_next = bb_count + 2'(bb_push) - 2'(bb_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      bb_count <= '0;
      m_axi_bready <= 1'b0;
    end
    else begin
      bb_count <= bb_count_next;
      m_axi_bready <= (bb_count_next == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (bb_pop) begin
      bb_error <= {1'b0, bb_error[1]};
    end
    if (bb_push) begin
      bb_error[bb_pop ? bb_count[1] : bb_count[0]] <= (m_axi_bresp != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bq_head <= '0;
      bq_tail <= '0;
      bq_count <= '0;
      sum_written <= '0;
      zero_done <= 1'b0;
      zero_error <= 1'b0;
    end
    else begin
      if (bq_push) begin
        bq_tail <= bq_tail + 3'd1;
      end
      if (bq_pop) begin
        bq_head <= bq_head + 3'd1;
      end
      bq_count <= bq_count + 4'(bq_push) - 4'(bq_pop);
      sum_written <= '0;
      if (bq_pop && (bq_kind[bq_head] != B_ZERO) && bq_last[bq_head]) begin
        sum_written[bq_stream[bq_head]] <= 1'b1;
      end
      zero_done <= bq_pop && (bq_kind[bq_head] == B_ZERO);
      zero_error <= bb_error[0];
    end
  end

  always_ff @(posedge clk) begin
    if (bq_push) begin
      bq_kind[bq_tail] <= bq_push_kind;
      bq_stream[bq_tail] <= write_desc.stream;
      bq_last[bq_tail] <= write_desc.last;
    end
  end

  // AR
  localparam int RD = 8;

  logic         rq_kind [RD];
  logic [1:0]   rq_slot [RD];
  logic [2:0]   rq_head;
  logic [2:0]   rq_tail;
  logic [3:0]   rq_count;
  logic         ar_take;
  logic         r_fire;
  logic         rq_pop;
  logic [24:0]  read_offset;

  assign ar_take = read_valid && (!m_axi_arvalid || m_axi_arready) && (rq_count != 4'(RD));
  assign read_ready = ar_take;
  assign read_offset = {read_seg, 2'b00, read_row, 4'b0000};

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_arvalid <= 1'b0;
    end
    else if (ar_take) begin
      m_axi_arvalid <= 1'b1;
    end
    else if (m_axi_arready) begin
      m_axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_take) begin
      m_axi_araddr <= (read_kind == READ_POLL) ? cfg_completion_addr : cfg_summary_base + 40'(read_offset);
      m_axi_arlen <= (read_kind == READ_POLL) ? 8'd0 : 8'(read_beats - 5'd1);
    end
  end

  // R
  logic  next_poll;

  assign r_fire = m_axi_rvalid && m_axi_rready;
  assign rq_pop = r_fire && m_axi_rlast;
  assign r_valid = r_fire;
  assign r_kind = rq_kind[rq_head];
  assign r_slot = rq_slot[rq_head];
  assign r_error = (m_axi_rresp != 2'b00);

  always_comb begin
    if (rq_pop) begin
      next_poll = (rq_count > 4'd1) && (rq_kind[rq_head + 3'd1] == READ_POLL);
    end
    else begin
      next_poll = (rq_count != 4'd0) && (rq_kind[rq_head] == READ_POLL);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_head <= '0;
      rq_tail <= '0;
      rq_count <= '0;
      m_axi_rready <= 1'b0;
      ev_axi_error <= 1'b0;
    end
    else begin
      if (ar_take) begin
        rq_tail <= rq_tail + 3'd1;
      end
      if (rq_pop) begin
        rq_head <= rq_head + 3'd1;
      end
      rq_count <= rq_count + 4'(ar_take) - 4'(rq_pop);
      m_axi_rready <= next_poll || r_space_next;
      ev_axi_error <= (bb_push && (m_axi_bresp != 2'b00)) || (r_fire && r_error);
    end
  end

  always_ff @(posedge clk) begin
    if (ar_take) begin
      rq_kind[rq_tail] <= read_kind;
      rq_slot[rq_tail] <= read_slot;
    end
  end

  assign idle = (bq_count == 4'd0) && (rq_count == 4'd0) && (wj_count == 3'd0) && !m_axi_awvalid
             && !m_axi_wvalid && !m_axi_arvalid;

endmodule
