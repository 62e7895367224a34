// Behavioural model of the 2048x39 kit macro with a registered read and a plain write.
// Stuck-at-one read bits that a testbench plants, a mask for each instance.
package fakeram7_2048x39_faults;
  string          names[$];
  logic [38:0]    stuck[$];

  function automatic int enrol(string name);
    names.push_back(name);
    stuck.push_back('0);
    return names.size() - 1;
  endfunction
endpackage

module fakeram7_2048x39 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 39;
  parameter WORD_DEPTH = 2048;
  parameter ADDR_WIDTH = 11;
  parameter corrupt_mem_on_X_p = 1;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  integer j;
  integer fault_index;

  initial fault_index = fakeram7_2048x39_faults::enrol($sformatf("%m"));

  // READ OLD WORD, WRITE NEW ONE
  // An unknown write enable or address spoils the whole array, as in the kit's model.
  always @(posedge clk) begin
    if (ce_in) begin
      if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
        for (j = 0; j < WORD_DEPTH; j = j + 1) begin
          mem[j] <= {BITS{1'bx}};
        end
        rd_out <= {BITS{1'bx}};
      end
      else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in] | fakeram7_2048x39_faults::stuck[fault_index];
      end
    end
    else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
