`timescale 1ns/1ps
// Shifts random bits through every scan chain of a netlist and checks each scan_out against the traced chain.
module scan_shift_tb;
  import scan_chains_pkg::*;

  localparam real PERIOD = 10.0; // 100 MHz shift clock
  localparam int  WINDOW = 96;   // bits compared at each scan_out

  logic              clk = 1'b0;
  logic              scan_enable = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // STREAMS
  // Step m drives sent[m] a quarter period after the m-th rising edge and
  // first samples seen[m], so a chain of n cycles gives seen[m] = sent[m - n].
  int                longest;
  int                steps;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  function automatic bit follows(int out_bit, int in_bit, int cycles, bit inverted, int length);
    for (int m = cycles; m < cycles + length; m++) begin
      if (seen[m][out_bit] !== (sent[m - cycles][in_bit] ^ inverted)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // What a failing scan_out shows: the input, shift length and polarity
  // that its bits follow, if any.
  function automatic string observed(int out_bit);
    for (int in_bit = 0; in_bit < CHAINS; in_bit++) begin
      for (int cycles = 1; cycles + WINDOW <= steps; cycles++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (follows(out_bit, in_bit, cycles, inverted, WINDOW)) begin
            return $sformatf("scan_in[%0d] after %0d cycles%s", in_bit, cycles, inverted ? ", inverted" : "");
          end
        end
      end
    end
    return $sformatf("no input (%0d unknown bits)", unknown_bits(out_bit));
  endfunction

  function automatic int unknown_bits(int out_bit);
    int count = 0;
    for (int m = 0; m < steps; m++) begin
      count += $isunknown(seen[m][out_bit]);
    end
    return count;
  endfunction

  // SHIFT
  initial begin
    int failed;
    process::self().srandom(1);
    longest = 0;
    foreach (CYCLES[k]) begin
      longest = CYCLES[k] > longest ? CYCLES[k] : longest;
    end
    steps = longest + WINDOW + 1;
    sent = new[steps];
    seen = new[steps];

    for (int m = 0; m < steps; m++) begin
      if (m > 0) begin
        @(posedge clk);
        #(PERIOD / 4);
      end
      seen[m] = scan_out;
      for (int k = 0; k < CHAINS; k++) begin
        sent[m][k] = $urandom_range(1);
      end
      scan_in = sent[m];
    end

    // CHECK
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (CYCLES[k] < 0) begin
        $display("FAULT: scan_out[%0d] ends no traced chain; it shows %s", k, observed(k));
        failed++;
      end else if (!follows(k, k, CYCLES[k], INVERTED[k], WINDOW)) begin
        $display("FAULT: scan_out[%0d] should follow scan_in[%0d] after %0d cycles%s; it shows %s",
                 k, k, CYCLES[k], INVERTED[k] ? ", inverted" : "", observed(k));
        failed++;
      end
    end
    if (failed > 0) begin
      $display("SCAN SHIFT FAILED: %0d of %0d chains", failed, CHAINS);
      $error("scan shift");
    end else begin
      $display("SCAN SHIFT PASSED: %0d chains, the longest %0d cycles, %0d bits each", CHAINS, longest, WINDOW);
    end
    $finish;
  end
endmodule
