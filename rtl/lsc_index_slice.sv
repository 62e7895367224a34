// One quarter of the hashed block index, 512 buckets of four ways.
module lsc_index_slice
  import lsc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // REQUESTS FROM THE SPINE
  input  logic                    req_valid,
  input  logic [79:0]             req_data,
  output logic                    req_credit,

  // RESPONSES TO THE SPINE
  output logic                    rsp_valid,
  output logic [95:0]             rsp_data,
  input  logic                    rsp_credit,

  // TEST
  input  logic                    test_mode,
  input  logic                    scan_enable,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,
  input  logic                    bist_enable,
  output logic                    bist_done,
  output logic [7:0]              bist_fail
);

  // RESET PIPELINE
  logic       reset_sample;       // rst_n after one flop
  logic       bist_sample;
  logic       core_rst;           // functional reset, also held during BIST
  logic       credit_rst;
  logic       bist_rst;
  logic       bist_run;

  // The core reset ends one cycle after bist_run, when the march has let go
  // of the SRAM collars, so that the initialisation's write of row 0 lands.
  always_ff @(posedge clk) begin
    reset_sample <= rst_n;
    bist_sample <= bist_enable;
    core_rst <= !reset_sample || bist_sample || bist_run;
    bist_rst <= !reset_sample;
    bist_run <= bist_sample;
  end

  assign credit_rst = !reset_sample || bist_sample;

  // INITIALISATION
  // Every way is written invalid, one row of all eight macros a cycle.
  logic       init_busy;
  logic [7:0] init_row;
  logic       init_write;
  logic       running;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      init_busy <= 1'b1;
      init_row <= '0;
    end
    else if (init_busy) begin
      init_row <= init_row + 1'b1;
      if (init_row == 8'hFF) begin
        init_busy <= 1'b0;
      end
    end
  end

  assign init_write = init_busy && !core_rst;
  assign running = !init_busy;

  // S0: QUEUE, HAZARD AND ISSUE
  logic        issue;
  logic [79:0] request;
  logic        request_update;
  logic        room;

  logic        s1_valid;
  logic        s1_update;
  logic [2:0]  s1_opcode;
  logic [1:0]  s1_stream;
  logic [15:0] s1_id;
  logic [30:0] s1_tag;
  logic [8:0]  s1_bucket;
  logic [31:0] s1_operand;

  logic        s2_valid;
  logic        s2_update;
  logic [2:0]  s2_opcode;
  logic [1:0]  s2_stream;
  logic [15:0] s2_id;
  logic [8:0]  s2_bucket;
  logic [21:0] s2_location;         // {segment, offset} operand
  logic [2:0]  s2_plru;
  logic        s2_follows;          // same bucket as the request one ahead
  logic [63:0] s2_write_entry;
  logic        s2_move_parity;
  logic [9:0]  s2_expected_offset;
  logic [7:0]  s2_hit;              // hit-and-way register, bank*4 + way
  logic [7:0][63:0] s2_words;

  logic        store_valid;
  logic        store_bank;
  logic [1:0]  store_way;
  logic [7:0]  store_row;
  logic [63:0] store_entry;

  lsc_slice_issue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_issue (
    .clk           (clk),
    .rst           (core_rst),
    .test_enable   (scan_enable),
    .running       (running),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .req_credit    (req_credit),
    .read_valid    (s1_valid),
    .read_update   (s1_update),
    .read_bucket   (s1_bucket),
    .decide_valid  (s2_valid),
    .decide_update (s2_update),
    .decide_bucket (s2_bucket),
    .store_valid   (store_valid),
    .store_bank    (store_bank),
    .room          (room),
    .issue         (issue),
    .request       (request),
    .update        (request_update)
  );

  // S1 REGISTER
  always_ff @(posedge clk) begin
    if (core_rst) begin
      s1_valid <= 1'b0;
    end
    else begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    s1_update <= request_update;
    s1_opcode <= request[79:77];
    s1_tag <= request[39:9];
    s1_bucket <= request[8:0];
    s1_operand <= request[71:40];
    if (request[79:77] == SOP_LOOKUP) begin
      s1_stream <= STREAM_LOOKUP;
      s1_id <= request[76:61];
    end
    else begin
      s1_stream <= (request[79:77] == SOP_CHECK || request[79:77] == SOP_RELOCATE || request[79:77] == SOP_SET_VICTIM) ? STREAM_CLEANER : STREAM_COMMIT;
      s1_id <= {11'd0, request[76:72]};
    end
  end

  // SRAM ARRAY
  logic [7:0][63:0] sram_rdata;
  logic [63:0]      sram_wdata;

  logic             bist_select;
  logic             bist_ce;
  logic             bist_we;
  logic [7:0]       bist_addr;
  logic [63:0]      bist_wdata;

  logic [1:0]       store_here;
  logic [1:0][7:0]  sram_addr;
  logic [7:0]       sram_ce;
  logic [7:0]       sram_we;

  // The write register holds zero whenever the decision stage is empty,
  // which includes reset and the whole initialisation.
  assign sram_wdata = store_entry;

  // Macro m = bank*4 + way. A bank's four ways share the address, and a
  // write takes it from a read, which the issue stage has already held off.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      store_here[b] = store_valid && (store_bank == b[0]);
      if (init_write) begin
        sram_addr[b] = init_row;
      end
      else if (store_here[b]) begin
        sram_addr[b] = store_row;
      end
      else begin
        sram_addr[b] = request[7:0];
      end
      for (int w = 0; w < 4; w++) begin
        sram_we[b*4 + w] = init_write || (store_here[b] && (store_way == w[1:0]));
        sram_ce[b*4 + w] = sram_we[b*4 + w] || (issue && (request[8] == b[0]));
      end
    end
  end

  lsc_sram_256x64 u_sram_b0_w0 (
    .clk         (clk),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .ce          (sram_ce[0]),
    .we          (sram_we[0]),
    .addr        (sram_addr[0]),
    .wdata       (sram_wdata),
    .rdata       (sram_rdata[0]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  lsc_sram_256x64 u_sram_b0_w1 (
    .clk         (clk),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .ce          (sram_ce[1]),
    .we          (sram_we[1]),
    .addr        (sram_addr[0]),
    .wdata       (sram_wdata),
    .rdata       (sram_rdata[1]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  lsc_sram_256x64 u_sram_b0_w2 (
    .clk         (clk),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .ce          (sram_ce[2]),
    .we          (sram_we[2]),
    .addr        (sram_addr[0]),
    .wdata       (sram_wdata),
    .rdata       (sram_rdata[2]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  lsc_sram_256x64 u_sram_b0_w3 (
    .clk         (clk),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .ce          (sram_ce[3]),
    .we          (sram_we[3]),
    .addr        (sram_addr[0]),
    .wdata       (sram_wdata),
    .rdata       (sram_rdata[3]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  lsc_sram_256x64 u_sram_b1_w0 (
    .clk         (clk),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .ce          (sram_ce[4]),
    .we          (sram_we[4]),
    .addr        (sram_addr[1]),
    .wdata       (sram_wdata),
    .rdata       (sram_rdata[4]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  lsc_sram_256x64 u_sram_b1_w1 (
    .clk         (clk),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .ce          (sram_ce[5]),
    .we          (sram_we[5]),
    .addr        (sram_addr[1]),
    .wdata       (sram_wdata),
    .rdata       (sram_rdata[5]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  lsc_sram_256x64 u_sram_b1_w2 (
    .clk         (clk),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .ce          (sram_ce[6]),
    .we          (sram_we[6]),
    .addr        (sram_addr[1]),
    .wdata       (sram_wdata),
    .rdata       (sram_rdata[6]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  lsc_sram_256x64 u_sram_b1_w3 (
    .clk         (clk),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .ce          (sram_ce[7]),
    .we          (sram_we[7]),
    .addr        (sram_addr[1]),
    .wdata       (sram_wdata),
    .rdata       (sram_rdata[7]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  // S2: TAG COMPARE AND REGISTER
  // The hit-and-way register sees only the compare behind the read data.
  // All eight words are kept so that BIST and the decision stage read them
  // from flops.
  logic [2:0] plru_read;
  logic       plru_touch;
  logic [2:0] plru_next;
  logic       plru_forward_valid;
  logic [8:0] plru_forward_bucket;
  logic [2:0] plru_forward_bits;

  lsc_slice_plru u_plru (
    .clk          (clk),
    .rst          (core_rst),
    .test_enable  (scan_enable),
    .read_bucket  (s1_bucket),
    .read_bits    (plru_read),
    .write        (plru_forward_valid),
    .write_bucket (plru_forward_bucket),
    .write_bits   (plru_forward_bits)
  );

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      s2_hit[m] <= sram_rdata[m][ENT_VALID] && (sram_rdata[m][ENT_TAG_LSB +: TAG_W] == s1_tag);
    end
  end

  // The macros hold their output between accesses, so a word register loads
  // only in the cycle after its macro was clocked.
  logic [7:0] word_load;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      word_load[m] <= !test_mode && (bist_select ? bist_ce : sram_ce[m]);
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_word
    logic word_clk;

    lsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_load[m]),
      .test_enable (scan_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      s2_words[m] <= sram_rdata[m];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      s2_valid <= 1'b0;
    end
    else begin
      s2_valid <= s1_valid;
    end
  end

  logic [62:0] write_body;

  assign write_body = {1'b1, s1_operand[1], s1_tag, s1_operand[31:10], s1_operand[9:2]};

  always_ff @(posedge clk) begin
    s2_update <= s1_update;
    s2_opcode <= s1_opcode;
    s2_stream <= s1_stream;
    s2_id <= s1_id;
    s2_bucket <= s1_bucket;
    s2_location <= s1_operand[31:10];
    s2_plru <= (plru_forward_valid && (plru_forward_bucket == s1_bucket)) ? plru_forward_bits : plru_read;
    s2_follows <= s2_valid && (s2_bucket == s1_bucket);
    s2_write_entry <= {(^write_body) ^ s1_operand[0], write_body};
    s2_move_parity <= ^s1_operand[31:10];
    s2_expected_offset <= (s1_opcode == SOP_DESTAGE) ? s1_operand[19:10] : s1_operand[9:0];
  end

  // S3: DECISION
  logic [NUM_VICTIMS-1:0][SEG_W-1:0] victims;
  logic [SEG_W-1:0] expected_segment;
  logic [2:0]       plru_current;

  logic [3:0]       result_status;
  logic             result_destaged;
  logic [LOC_W-1:0] result_location;
  logic [LOC_W-1:0] result_old;
  logic             result_store;
  logic [1:0]       result_way;
  logic [63:0]      result_entry;
  logic [95:0]      result_data;
  logic [3:0]       cleared_ways;

  assign expected_segment = (s2_opcode == SOP_DESTAGE) ? s2_location[21:10] : victims[s2_id[4:3]];

  // An update of the pseudo-LRU bits waits a cycle in the forwarding
  // register before it reaches the flops, so that the decision stage does
  // not drive all 512 buckets. The request two behind takes it at its read
  // and the request one behind takes it here.
  assign plru_current = (s2_follows && plru_forward_valid) ? plru_forward_bits : s2_plru;

  lsc_slice_resolve u_resolve (
    .opcode       (s2_opcode),
    .move_location (s2_location),
    .bank         (s2_bucket[8]),
    .plru         (plru_current),
    .write_entry  (s2_write_entry),
    .move_parity  (s2_move_parity),
    .expected     ({expected_segment, s2_expected_offset}),
    .hit          (s2_hit),
    .words        (s2_words),
    .cleared      (cleared_ways),
    .status       (result_status),
    .destaged     (result_destaged),
    .location     (result_location),
    .old_location (result_old),
    .store        (result_store),
    .store_way    (result_way),
    .store_entry  (result_entry),
    .touch        (plru_touch),
    .plru_next    (plru_next)
  );

  assign result_data = {s2_stream, s2_id, result_status, result_destaged, 13'd0, result_location, result_old};

  // VICTIM TABLE
  for (genvar v = 0; v < NUM_VICTIMS; v++) begin : g_victim
    logic victim_clk;

    lsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (core_rst || (s2_valid && (s2_opcode == SOP_SET_VICTIM) && (s2_id[4:3] == 2'(v)))),
      .test_enable (scan_enable),
      .gated_clk   (victim_clk)
    );

    always_ff @(posedge victim_clk) begin
      if (core_rst) begin
        victims[v] <= '0;
      end
      else begin
        victims[v] <= s2_location[21:10];
      end
    end
  end

  // CLEARED WAY FORWARDING
  // A lookup or check that meets a parity error writes its way invalid
  // without holding later requests of the bucket, which are not updates.
  // The two requests behind it read the SRAM before that write, so the
  // cleared way is masked in their decision instead.
  logic       clear_valid;
  logic [8:0] clear_bucket;
  logic [1:0] clear_way;
  logic       clear_last_valid;
  logic [8:0] clear_last_bucket;
  logic [1:0] clear_last_way;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      clear_valid <= 1'b0;
      clear_last_valid <= 1'b0;
    end
    else begin
      clear_valid <= s2_valid && result_store && !s2_update;
      clear_last_valid <= clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    clear_bucket <= s2_bucket;
    clear_way <= result_way;
    clear_last_bucket <= clear_bucket;
    clear_last_way <= clear_way;
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      cleared_ways[w] = (clear_valid && (clear_bucket == s2_bucket) && (clear_way == w[1:0])) || (clear_last_valid && (clear_last_bucket == s2_bucket) && (clear_last_way == w[1:0]));
    end
  end

  // PSEUDO-LRU FORWARDING
  always_ff @(posedge clk) begin
    if (core_rst) begin
      plru_forward_valid <= 1'b0;
    end
    else begin
      plru_forward_valid <= s2_valid && plru_touch;
    end
  end

  always_ff @(posedge clk) begin
    plru_forward_bucket <= s2_bucket;
    plru_forward_bits <= plru_next;
  end

  // S4: SRAM WRITE
  always_ff @(posedge clk) begin
    if (core_rst) begin
      store_valid <= 1'b0;
    end
    else begin
      store_valid <= s2_valid && result_store;
    end
  end

  always_ff @(posedge clk) begin
    store_bank <= s2_bucket[8];
    store_way <= result_way;
    store_row <= s2_bucket[7:0];
    store_entry <= s2_valid ? result_entry : 64'd0;
  end

  // S4: RESPONSE QUEUE AND OUTPUT REGISTER
  lsc_slice_response #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_response (
    .clk          (clk),
    .rst          (core_rst),
    .credit_rst   (credit_rst),
    .test_enable  (scan_enable),
    .issue        (issue),
    .result_valid (s2_valid),
    .result_data  (result_data),
    .room         (room),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .rsp_credit   (rsp_credit)
  );

  // MEMORY BIST
  lsc_bist_march #(
    .DEPTH        (256),
    .WIDTH        (64),
    .MACROS       (8),
    .READ_LATENCY (2)
  ) u_bist (
    .clk         (clk),
    .rst         (bist_rst),
    .enable      (bist_run),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .read_data   (s2_words),
    .done        (bist_done),
    .fail        (bist_fail)
  );

  // SCAN
  // Chains are stitched after synthesis, so the outputs are tied off here.
  assign scan_out = '0;

endmodule
