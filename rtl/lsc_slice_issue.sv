// Request input register, request queue, credits and the bucket hazard check.
module lsc_slice_issue
  import lsc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        running,         // initialisation finished

  // PORT
  input  logic        req_valid,
  input  logic [79:0] req_data,
  output logic        req_credit,

  // UPDATES IN FLIGHT
  input  logic        read_valid,      // request in the SRAM read
  input  logic        read_update,
  input  logic [8:0]  read_bucket,
  input  logic        decide_valid,    // request in the decision stage
  input  logic        decide_update,
  input  logic [8:0]  decide_bucket,
  input  logic        store_valid,     // write in progress
  input  logic        store_bank,
  input  logic        room,            // a response slot is free

  // ISSUE
  output logic        issue,
  output logic [79:0] request,
  output logic        update
);

  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);

  logic                in_valid;
  logic [79:0]         in_data;
  logic [79:0]         head_data;
  logic [8:0]          head_bucket;
  logic                queue_empty;
  logic                present;
  logic [8:0]          bucket;
  logic [2:0]          opcode;
  logic                hold;
  logic [CREDIT_W-1:0] credits_owed;
  logic                credit_send;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end
    else begin
      in_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= req_data;
  end

  // REQUEST QUEUE
  // A request that issues from the input register while the queue is empty
  // never takes a slot.
  lsc_slice_queue #(
    .WIDTH (80),
    .DEPTH (QUEUE_DEPTH),
    .KEY_W (9)
  ) u_queue (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .load        (in_valid),
    .load_data   (in_data),
    .push        (in_valid && !(queue_empty && issue)),
    .pop         (issue && !queue_empty),
    .head_data   (head_data),
    .head_key    (head_bucket),
    .empty       (queue_empty)
  );

  assign present = !queue_empty || in_valid;
  assign request = queue_empty ? in_data : head_data;

  // The hazard check takes the head's bucket from a flop, not through the
  // read mux of the queue.
  assign bucket = queue_empty ? in_data[8:0] : head_bucket;
  assign opcode = request[79:77];

  assign update = (opcode == SOP_WRITE) || (opcode == SOP_INVALIDATE) || (opcode == SOP_DESTAGE) || (opcode == SOP_RELOCATE);

  // HAZARD WINDOW
  // A request waits while an update of its bucket has not yet written the
  // SRAM, and while a write holds the port of its bank.
  assign hold = (read_valid && read_update && (read_bucket == bucket)) || (decide_valid && decide_update && (decide_bucket == bucket)) || (store_valid && (store_bank == bucket[8]));

  assign issue = running && present && !hold && room;

  // REQUEST CREDITS
  // The queue's depth goes out once initialisation ends, then one credit for
  // every request that leaves.
  assign credit_send = running && (credits_owed != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_owed <= CREDIT_W'(QUEUE_DEPTH);
      req_credit <= 1'b0;
    end
    else begin
      credits_owed <= credits_owed + CREDIT_W'(issue) - CREDIT_W'(credit_send);
      req_credit <= credit_send;
    end
  end

endmodule
