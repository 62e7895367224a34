package lsc_tb_pkg;
  import lsc_pkg::*;
  import lsc_ref_model::*;

  // SHARED STATE
  longint       edge_count = 0;          // clk rising edges so far
  lsc_model     model;
  int           errors = 0;
  string        first_error;
  bit           model_first = 0;         // the model's first error came before the bench's
  bit           quiet_checks = 0;        // ports must stay idle (reset, BIST, disabled)
  longint       completion_zero_edge = -1; // B of the last zero write to the completion word
  longint       core_reset_edge = -1;    // first edge of the last core reset or BIST entry

  // Configuration the core runs with, as last applied by an enable.
  logic [39:0]  data_base = '0;
  logic [39:0]  summary_base = '0;
  logic [39:0]  completion_addr = '0;
  int           segment_limit = NUM_SEGMENTS;
  int           fence_timeout = 65536;
  int           live_threshold = 512;
  int           clean_threshold = 64;
  longint       clean_threshold_edge = 0; // when CLEAN_THRESHOLD was last written

  // REGISTERS
  localparam logic [15:0] REG_ID              = 16'h00;
  localparam logic [15:0] REG_CTRL            = 16'h04;
  localparam logic [15:0] REG_STATUS          = 16'h08;
  localparam logic [15:0] REG_ERROR           = 16'h0C;
  localparam logic [15:0] REG_DATA_BASE_LO    = 16'h10;
  localparam logic [15:0] REG_DATA_BASE_HI    = 16'h14;
  localparam logic [15:0] REG_SUMMARY_BASE_LO = 16'h18;
  localparam logic [15:0] REG_SUMMARY_BASE_HI = 16'h1C;
  localparam logic [15:0] REG_COMPLETION_LO   = 16'h20;
  localparam logic [15:0] REG_COMPLETION_HI   = 16'h24;
  localparam logic [15:0] REG_SEGMENT_LIMIT   = 16'h28;
  localparam logic [15:0] REG_LIVE_THRESHOLD  = 16'h2C;
  localparam logic [15:0] REG_CLEAN_THRESHOLD = 16'h30;
  localparam logic [15:0] REG_RESERVE         = 16'h34;
  localparam logic [15:0] REG_GRACE           = 16'h38;
  localparam logic [15:0] REG_FENCE_TIMEOUT   = 16'h3C;
  localparam logic [15:0] REG_ERR_INJECT      = 16'h40;
  localparam logic [15:0] REG_DIAG_SEGMENT    = 16'h44;
  localparam logic [15:0] REG_DIAG_DATA_LO    = 16'h48;
  localparam logic [15:0] REG_DIAG_DATA_HI    = 16'h4C;
  localparam logic [15:0] REG_FREE_COUNT      = 16'h50;
  localparam logic [15:0] REG_LOOKUP_COUNT    = 16'h54;
  localparam logic [15:0] REG_COMMIT_COUNT    = 16'h58;
  localparam logic [15:0] REG_FREED_COUNT     = 16'h5C;
  localparam logic [15:0] REG_COPY_COUNT      = 16'h60;
  localparam logic [15:0] REG_BIST_FAIL_LO    = 16'h64;
  localparam logic [15:0] REG_BIST_FAIL_HI    = 16'h68;

  localparam int STATUS_ENABLED     = 0;
  localparam int STATUS_INITIALISED = 1;
  localparam int STATUS_CLEANING    = 2;
  localparam int STATUS_IDLE        = 3;
  localparam int STATUS_BIST_DONE   = 4;
  localparam int STATUS_BIST_FAIL   = 5;

  localparam int ERROR_INDEX_PARITY = 0;
  localparam int ERROR_LIVE_PARITY  = 1;
  localparam int ERROR_FENCE        = 2;
  localparam int ERROR_VICTIM       = 3;
  localparam int ERROR_AXI          = 4;

  // SPARSE DRAM, one entry a 16-byte beat
  logic [127:0] dram [longint];

  function automatic void fail(string text);
    errors++;
    if (errors == 1) begin
      first_error = text;
      model_first = model != null && model.errors > 0;
    end
    if (errors <= 40)
      $display("ERROR %0d: %s", edge_count, text);
  endfunction

  function automatic longint beat_key(logic [39:0] byte_addr);
    return longint'(byte_addr[39:4]);
  endfunction

  function automatic logic [127:0] dram_read(logic [39:0] byte_addr);
    longint key = beat_key(byte_addr);
    if (dram.exists(key))
      return dram[key];
    return '0;
  endfunction

  function automatic void dram_write(logic [39:0] byte_addr, logic [127:0] data, logic [15:0] strobe);
    longint       key = beat_key(byte_addr);
    logic [127:0] word = dram.exists(key) ? dram[key] : '0;
    for (int i = 0; i < 16; i++)
      if (strobe[i])
        word[8*i +: 8] = data[8*i +: 8];
    dram[key] = word;
  endfunction

  function automatic logic [39:0] data_addr(int segment, int offset);
    return data_base + 40'(segment) * 65536 + 40'(offset) * 64;
  endfunction

  // Host data write of one block version.
  function automatic void write_block(loc_t loc, addr_t addr, int version);
    for (int u = 0; u < loc_units(loc); u++) begin
      logic [39:0] base = data_addr(loc_segment(loc), loc_offset(loc) + u);
      dram_write(base, signature(addr, version, u), 16'hFFFF);
      for (int k = 1; k < 4; k++)
        dram.delete(beat_key(base + 40'(16 * k)));
    end
  endfunction

  typedef logic [127:0] words_t[$];

  function automatic words_t read_block(loc_t loc);
    words_t words;
    for (int u = 0; u < loc_units(loc); u++)
      words.push_back(dram_read(data_addr(loc_segment(loc), loc_offset(loc) + u)));
    return words;
  endfunction

  // Location of a data address, -1 segment when outside the data region.
  function automatic void split_data_addr(logic [39:0] byte_addr, output int segment, output int offset,
                                          output bit aligned);
    logic [39:0] rel = byte_addr - data_base;
    aligned = rel[5:0] == 0;
    segment = (byte_addr >= data_base && rel < 40'h1000_0000) ? int'(rel[27:16]) : -1;
    offset  = int'(rel[15:6]);
  endfunction

  function automatic int total_errors();
    return errors + (model == null ? 0 : model.errors);
  endfunction

  function automatic string verdict_reason();
    if (errors > 0 && !model_first)
      return first_error;
    return model.first_error;
  endfunction

endpackage
