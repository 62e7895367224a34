// Internal codes and records of the segment manager.
package lsc_segment_pkg;

  import lsc_pkg::*;

  // LIVE-TABLE OPERATIONS
  localparam logic [3:0] OP_SCAN    = 4'd0;  // free a drained CLEANING segment after the grace period
  localparam logic [3:0] OP_DEC     = 4'd1;  // subtract, optionally finish a victim
  localparam logic [3:0] OP_ADD     = 4'd2;  // final count of a closed segment
  localparam logic [3:0] OP_SEALED  = 4'd3;  // OPEN to SEALED once the summary is written
  localparam logic [3:0] OP_SEAL    = 4'd4;  // SEAL of a closed host segment
  localparam logic [3:0] OP_TAKE    = 4'd5;  // SEALED to CLEANING for a new victim
  localparam logic [3:0] OP_RETURN  = 4'd6;  // CLEANING back to SEALED
  localparam logic [3:0] OP_CLAIM   = 4'd7;  // FREE to OPEN for the free queue
  localparam logic [3:0] OP_READ    = 4'd8;  // diagnostic read

  typedef struct packed {
    logic [3:0]        kind;
    logic [SEG_W-1:0]  seg;
    logic [10:0]       amount;
    logic              finish;
    logic [1:0]        state;
    logic [9:0]        entries;
    logic              cleaner;
  } table_op_t;

  typedef struct packed {
    logic              valid;
    logic [3:0]        kind;
    logic [SEG_W-1:0]  seg;
    logic [38:0]       entry;
    logic              ok;
  } table_result_t;

  // SUMMARY STAGING
  typedef struct packed {
    logic              close;
    logic [SEG_W-1:0]  seg;
    logic [7:0]        index;
    logic [63:0]       data;
  } summary_item_t;

  typedef struct packed {
    logic              stream;    // 1 for the cleaner
    logic [SEG_W-1:0]  seg;
    logic [6:0]        row;       // first row within the segment
    logic [4:0]        beats;     // 0 to 16; 0 marks a close with nothing left to write
    logic              last;      // last write of the segment
  } summary_write_t;

  // READ KINDS ON THE AXI4 PORT
  localparam logic READ_SUMMARY = 1'b0;
  localparam logic READ_POLL    = 1'b1;

  function automatic table_op_t table_op(input logic [3:0] kind, input logic [SEG_W-1:0] seg);
    table_op = '0;
    table_op.kind = kind;
    table_op.seg = seg;
  endfunction

endpackage
