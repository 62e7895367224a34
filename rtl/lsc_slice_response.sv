// Response queue, output register and response credits of the slice.
module lsc_slice_response #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        credit_rst,     // leaves reset a cycle before rst
  input  logic        test_enable,

  // RESULTS
  input  logic        issue,          // a request entered the pipeline
  input  logic        result_valid,
  input  logic [95:0] result_data,
  output logic        room,           // a further request may issue

  // PORT
  output logic        rsp_valid,
  output logic [95:0] rsp_data,
  input  logic        rsp_credit
);

  localparam int PENDING_W = $clog2(QUEUE_DEPTH + 1);
  localparam int CREDIT_W = 8;

  logic                 credit_in;
  logic [CREDIT_W-1:0]  credits;
  logic                 have_credit;
  logic                 queue_empty;
  logic [95:0]          head_data;
  logic                 send;
  logic [PENDING_W-1:0] pending;

  // CREDITS FROM THE TOP
  always_ff @(posedge clk) begin
    if (credit_rst) begin
      credit_in <= 1'b0;
      credits <= '0;
    end
    else begin
      credit_in <= rsp_credit;
      credits <= credits + CREDIT_W'(credit_in) - CREDIT_W'(send);
    end
  end

  assign have_credit = (credits != '0);

  // RESPONSE QUEUE
  // A result goes straight to the output register when the queue is empty
  // and a credit is held.
  lsc_slice_queue #(
    .WIDTH (96),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .load        (result_valid),
    .load_data   (result_data),
    .push        (result_valid && !(queue_empty && have_credit)),
    .pop         (have_credit && !queue_empty),
    .head_data   (head_data),
    .head_key    (),
    .empty       (queue_empty)
  );

  assign send = have_credit && (result_valid || !queue_empty);

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end
    else begin
      rsp_valid <= send;
    end
  end

  logic data_clk;

  lsc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rsp_data <= queue_empty ? result_data : head_data;
  end

  // RESPONSE SLOTS
  // Requests in the pipeline and results in the queue never outnumber the
  // queue, so the decision stage never has to stall.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end
    else begin
      pending <= pending + PENDING_W'(issue) - PENDING_W'(send);
    end
  end

  assign room = (pending < PENDING_W'(QUEUE_DEPTH));

endmodule
