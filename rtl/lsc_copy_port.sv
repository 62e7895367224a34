// Copy-descriptor output register with one entry of slack.
module lsc_copy_port (
  input  logic         clk,
  input  logic         rst,

  input  logic         push_valid,
  output logic         push_ready,
  input  logic [95:0]  push_desc,

  output logic         copy_valid,
  input  logic         copy_ready,
  output logic [95:0]  copy_desc,

  output logic         ev_copy_taken,
  output logic         empty
);

  logic         spare_valid;
  logic [95:0]  spare_desc;
  logic         take;

  assign push_ready = !spare_valid;
  assign take = copy_valid && copy_ready;
  assign empty = !copy_valid && !spare_valid;

  // A descriptor goes to the output register when it is free, else it waits in the spare.
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_valid <= 1'b0;
      spare_valid <= 1'b0;
      ev_copy_taken <= 1'b0;
    end
    else begin
      ev_copy_taken <= take && (copy_desc[95:94] == lsc_pkg::DESC_COPY);
      if (!copy_valid || take) begin
        copy_valid <= spare_valid || (push_valid && push_ready);
      end
      if (spare_valid && (!copy_valid || take)) begin
        spare_valid <= 1'b0;
      end
      else if (push_valid && push_ready && copy_valid && !take) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // The descriptor registers load on copy_ready, a port, and keep the free
  // clock.
  always_ff @(posedge clk) begin
    if (!copy_valid || take) begin
      copy_desc <= spare_valid ? spare_desc : push_desc;
    end
    if (push_valid && push_ready && copy_valid && !take) begin
      spare_desc <= push_desc;
    end
  end

endmodule
