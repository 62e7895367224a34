`timescale 1ns/1ps
module lsc_answer_rules
  import lsc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        system_reset,

  input  logic        lookup_rsp_valid,
  input  logic [63:0] lookup_rsp_data,
  input  logic [15:0] lookup_rsp_tag,
  input  logic        commit_rsp_valid,
  input  logic [63:0] commit_rsp_data,
  input  logic [15:0] commit_rsp_tag
);

  // HELD ANSWERS
  // An answer port keeps its last answer until the next one, and reads zero
  // from a core reset until its first answer. The answer registers are
  // cleared a few cycles into a reset, so the rules rest while it acts.
  int          quiet_edges = 0;
  bit          lookup_cleared = 1'b0;
  bit          commit_cleared = 1'b0;
  logic [79:0] lookup_last;
  logic [79:0] commit_last;
  int          lookup_faults = 0;
  int          commit_faults = 0;

  always @(posedge clk) begin
    if (system_reset)
      quiet_edges = 0;
    else if (quiet_edges < 8)
      quiet_edges++;
    if (quiet_edges == 8 && lookup_rsp_valid === 1'b0 && {lookup_rsp_tag, lookup_rsp_data} !== lookup_last) begin
      if (lookup_faults < 4)
        fail($sformatf("lookup answer port changed to %h tag %0d between answers (was %h tag %0d)", lookup_rsp_data,
                       lookup_rsp_tag, lookup_last[63:0], lookup_last[79:64]));
      lookup_faults++;
    end
    if (quiet_edges == 8 && commit_rsp_valid === 1'b0 && {commit_rsp_tag, commit_rsp_data} !== commit_last) begin
      if (commit_faults < 4)
        fail($sformatf("commit answer port changed to %h tag %0d between answers (was %h tag %0d)", commit_rsp_data,
                       commit_rsp_tag, commit_last[63:0], commit_last[79:64]));
      commit_faults++;
    end
    if (rst_n === 1'b0) begin
      lookup_cleared = 1'b1;
      commit_cleared = 1'b1;
    end
    if (lookup_rsp_valid === 1'b1)
      lookup_cleared = 1'b0;
    if (commit_rsp_valid === 1'b1)
      commit_cleared = 1'b0;
    if (quiet_edges == 8 && lookup_cleared && {lookup_rsp_tag, lookup_rsp_data} !== '0 && lookup_faults < 4) begin
      fail($sformatf("lookup answer port reads %h tag %0d after a core reset, before any answer", lookup_rsp_data,
                     lookup_rsp_tag));
      lookup_faults++;
    end
    if (quiet_edges == 8 && commit_cleared && {commit_rsp_tag, commit_rsp_data} !== '0 && commit_faults < 4) begin
      fail($sformatf("commit answer port reads %h tag %0d after a core reset, before any answer", commit_rsp_data,
                     commit_rsp_tag));
      commit_faults++;
    end
    lookup_last = {lookup_rsp_tag, lookup_rsp_data};
    commit_last = {commit_rsp_tag, commit_rsp_data};
  end

endmodule
