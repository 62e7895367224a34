// Shared widths, opcodes, status codes and field positions of Hadleigh-LSC.
package lsc_pkg;

  // SIZES
  localparam int ADDR_W        = 42;   // block address, 16 KiB units
  localparam int TAG_W         = 31;   // stored tag, addr[41:11]
  localparam int BUCKET_W      = 9;    // bucket within a slice
  localparam int SLICE_ADDR_W  = 40;   // {tag, bucket}
  localparam int SEG_W         = 12;   // segment number
  localparam int OFF_W         = 10;   // offset in a segment, 64-byte units
  localparam int LEN_W         = 8;    // length less one, 64-byte units
  localparam int LOC_W         = 30;   // {segment, offset, length less one}
  localparam int HOST_TAG_W    = 16;
  localparam int COMMIT_ID_W   = 5;    // commit tracking index or cleaner slot
  localparam int SEG_UNITS     = 1024; // 64 KiB in 64-byte units
  localparam int SUMMARY_MAX   = 256;  // summary entries a segment
  localparam int NUM_SEGMENTS  = 4096;
  localparam int NUM_SLICES    = 4;
  localparam int NUM_VICTIMS   = 4;

  // SCAN CHAINS
  localparam int SLICE_CHAINS  = 12;
  localparam int TOP_CHAINS    = 32;
  localparam int SCAN_W        = TOP_CHAINS + NUM_SLICES * SLICE_CHAINS;

  // HOST COMMIT OPCODES, data[63:60]
  localparam logic [3:0] COP_WRITE      = 4'h1;
  localparam logic [3:0] COP_INVALIDATE = 4'h2;
  localparam logic [3:0] COP_DESTAGE    = 4'h3;
  localparam logic [3:0] COP_DESTAGE_LOC = 4'h4; // second beat of DESTAGE
  localparam logic [3:0] COP_SEAL       = 4'h5;

  // STATUS CODES, response data[63:60] and slice response
  localparam logic [3:0] ST_OK          = 4'h0;
  localparam logic [3:0] ST_HIT         = 4'h1;
  localparam logic [3:0] ST_MISS        = 4'h2;
  localparam logic [3:0] ST_WRITE_NEW   = 4'h3;
  localparam logic [3:0] ST_REPLACED    = 4'h4;
  localparam logic [3:0] ST_EVICTED     = 4'h5;
  localparam logic [3:0] ST_FULL        = 4'h6;
  localparam logic [3:0] ST_NO_SPACE    = 4'h7;
  localparam logic [3:0] ST_STALE       = 4'h8;
  localparam logic [3:0] ST_NOT_FOUND   = 4'h9;
  localparam logic [3:0] ST_PARITY      = 4'hA;
  localparam logic [3:0] ST_BAD_REQUEST = 4'hB;
  localparam logic [3:0] ST_LIVE        = 4'hC;
  localparam logic [3:0] ST_DEAD        = 4'hD;

  // SLICE REQUEST OPCODES, req_data[79:77]
  localparam logic [2:0] SOP_LOOKUP     = 3'd0;
  localparam logic [2:0] SOP_WRITE      = 3'd1;
  localparam logic [2:0] SOP_INVALIDATE = 3'd2;
  localparam logic [2:0] SOP_DESTAGE    = 3'd3;
  localparam logic [2:0] SOP_CHECK      = 3'd4;
  localparam logic [2:0] SOP_RELOCATE   = 3'd5;
  localparam logic [2:0] SOP_SET_VICTIM = 3'd6;

  // RESPONSE STREAMS, rsp_data[95:94]
  localparam logic [1:0] STREAM_LOOKUP  = 2'd0;
  localparam logic [1:0] STREAM_COMMIT  = 2'd1;
  localparam logic [1:0] STREAM_CLEANER = 2'd2;

  // LIVE-TABLE SEGMENT STATES
  localparam logic [1:0] SEG_FREE       = 2'd0;
  localparam logic [1:0] SEG_OPEN       = 2'd1;
  localparam logic [1:0] SEG_SEALED     = 2'd2;
  localparam logic [1:0] SEG_CLEANING   = 2'd3;

  // COPY DESCRIPTOR KINDS, copy_desc[95:94]
  localparam logic [1:0] DESC_COPY      = 2'd0;
  localparam logic [1:0] DESC_FENCE     = 2'd1;

  // INDEX ENTRY FIELDS
  localparam int ENT_PARITY   = 63;
  localparam int ENT_VALID    = 62;
  localparam int ENT_DESTAGED = 61;
  localparam int ENT_TAG_LSB  = 30;  // tag [60:30]
  localparam int ENT_SEG_LSB  = 18;  // segment [29:18]
  localparam int ENT_OFF_LSB  = 8;   // offset [17:8]

  // LIVE-TABLE ENTRY FIELDS
  localparam int LT_LIVE_LSB    = 0;   // live count [10:0]
  localparam int LT_STATE_LSB   = 11;  // state [12:11]
  localparam int LT_ENTRIES_LSB = 13;  // summary entries [23:13], bit 23 marks a cleaner segment
  localparam int LT_AGE_LSB     = 24;  // age [37:24]
  localparam int LT_PARITY      = 38;

  // SLICE INDEX
  function automatic logic [10:0] fold11(input logic [TAG_W-1:0] upper);
    fold11 = upper[10:0] ^ upper[21:11] ^ {2'b00, upper[30:22]};
  endfunction

  function automatic logic [10:0] slice_index(input logic [ADDR_W-1:0] addr);
    slice_index = addr[10:0] ^ fold11(addr[41:11]);
  endfunction

endpackage
