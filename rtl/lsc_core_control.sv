// Core-domain control: enable, loaded configuration, sticky errors, counters and diagnostic read.
module lsc_core_control
  import lsc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              lite_rst,            // CSR reset, its toggles are not events

  // EVENTS FROM THE CSR BLOCK, as toggles
  input  logic              ctrl_toggle,
  input  logic              ctrl_enable,
  input  logic              error_toggle,
  input  logic [4:0]        error_clear,
  input  logic              inject_toggle,
  input  logic [1:0]        inject_value,
  input  logic              diag_toggle,
  input  logic [SEG_W-1:0]  diag_segment,

  // LOAD FIELDS
  input  logic [39:0]       load_data_base,
  input  logic [39:0]       load_summary_base,
  input  logic [39:0]       load_completion_addr,
  input  logic [12:0]       load_segment_limit,

  // ENABLE AND LOADED CONFIGURATION
  input  logic [3:0]        slice_ready,
  input  logic              segment_init_done,
  input  logic              front_idle,
  input  logic              segment_idle,
  output logic              core_enable,
  output logic              initialised,
  output logic              idle,
  output logic [39:0]       cfg_data_base,
  output logic [39:0]       cfg_summary_base,
  output logic [39:0]       cfg_completion_addr,
  output logic [12:0]       cfg_segment_limit,

  // ERRORS
  input  logic              ev_index_parity,
  input  logic              ev_live_parity,
  input  logic              ev_fence_timeout,
  input  logic              ev_victim_not_empty,
  input  logic              ev_axi_error,
  output logic [4:0]        error,

  // COUNTERS
  input  logic              lookup_accepted,
  input  logic              commit_accepted,
  input  logic              ev_segment_freed,
  input  logic              ev_copy_taken,
  output logic [31:0]       lookup_count,
  output logic [31:0]       commit_count,
  output logic [31:0]       freed_count,
  output logic [31:0]       copy_count,

  // ERROR INJECTION
  output logic              inject_index,
  input  logic              inject_index_used,
  output logic              inject_live_parity,

  // DIAGNOSTIC READ
  output logic              diag_req_valid,
  output logic [SEG_W-1:0]  diag_req_seg,
  input  logic              diag_rsp_valid,
  input  logic [38:0]       diag_rsp_data,
  output logic [38:0]       diag_data,
  output logic              diag_done
);

  logic ctrl_seen;
  logic error_seen;
  logic inject_seen;
  logic diag_seen;
  logic ctrl_event;
  logic error_event;
  logic inject_event;
  logic diag_event;
  logic apply_pending;
  logic [39:4] completion_copy;
  logic apply;

  // EVENTS
  // A lite register holds for two core cycles, so each toggle is compared
  // with its copy of the cycle before. The copies track through every reset,
  // and a toggle cleared by the lite reset is not taken as an event.
  always_ff @(posedge clk) begin
    ctrl_seen <= ctrl_toggle;
    error_seen <= error_toggle;
    inject_seen <= inject_toggle;
    diag_seen <= diag_toggle;
  end

  assign ctrl_event = (ctrl_toggle != ctrl_seen) && !lite_rst;
  assign error_event = (error_toggle != error_seen) && !lite_rst;
  assign inject_event = (inject_toggle != inject_seen) && !lite_rst;
  assign diag_event = (diag_toggle != diag_seen) && !lite_rst;

  // ENABLE
  // A write of 1 while disabled waits for the end of initialisation and for
  // idle, then loads the configuration. A write of 0 stops the ports. A reset
  // returns the copies to the registers' reset values, so the segment limit
  // stays in its range.
  assign apply = apply_pending && initialised && idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      initialised <= 1'b0;
      idle <= 1'b0;
      apply_pending <= 1'b0;
      core_enable <= 1'b0;
      cfg_data_base <= '0;
      cfg_summary_base <= '0;
      completion_copy <= '0;
      cfg_segment_limit <= 13'd4096;
    end else begin
      initialised <= (&slice_ready) && segment_init_done;
      idle <= front_idle && segment_idle;
      if (ctrl_event && !ctrl_enable) begin
        apply_pending <= 1'b0;
        core_enable <= 1'b0;
      end else if (ctrl_event && !core_enable) begin
        apply_pending <= 1'b1;
      end else if (apply) begin
        apply_pending <= 1'b0;
        core_enable <= 1'b1;
      end
      if (apply && !ctrl_event) begin
        cfg_data_base <= load_data_base;
        cfg_summary_base <= load_summary_base;
        completion_copy <= load_completion_addr[39:4];
        cfg_segment_limit <= load_segment_limit;
      end
    end
  end

  assign cfg_completion_addr = {completion_copy, 4'd0};

  // STICKY ERRORS
  logic [4:0] error_set;

  assign error_set = {ev_axi_error, ev_victim_not_empty, ev_fence_timeout, ev_live_parity, ev_index_parity};

  always_ff @(posedge clk) begin
    if (rst) begin
      error <= '0;
    end else if (error_event) begin
      error <= (error & ~error_clear) | error_set;
    end else begin
      error <= error | error_set;
    end
  end

  // COUNTERS
  // Held inverted, so that the inverted outputs of the library's flops give
  // the counts without inverters.
  logic [31:0] lookup_inverted;
  logic [31:0] commit_inverted;
  logic [31:0] freed_inverted;
  logic [31:0] copy_inverted;

  assign lookup_count = ~lookup_inverted;
  assign commit_count = ~commit_inverted;
  assign freed_count = ~freed_inverted;
  assign copy_count = ~copy_inverted;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_inverted <= '1;
      commit_inverted <= '1;
      freed_inverted <= '1;
      copy_inverted <= '1;
    end else begin
      lookup_inverted <= lookup_inverted - 32'(lookup_accepted);
      commit_inverted <= commit_inverted - 32'(commit_accepted);
      freed_inverted <= freed_inverted - 32'(ev_segment_freed);
      copy_inverted <= copy_inverted - 32'(ev_copy_taken);
    end
  end

  // ERROR INJECTION
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_index <= 1'b0;
      inject_live_parity <= 1'b0;
    end else begin
      if (inject_event) begin
        inject_index <= inject_value[0];
      end else if (inject_index_used) begin
        inject_index <= 1'b0;
      end
      inject_live_parity <= inject_event && inject_value[1];
    end
  end

  // DIAGNOSTIC READ
  always_ff @(posedge clk) begin
    if (rst || lite_rst) begin
      diag_req_valid <= 1'b0;
      diag_req_seg <= '0;
      diag_data <= '0;
      diag_done <= 1'b0;
    end else begin
      diag_req_valid <= diag_event;
      if (diag_event) begin
        diag_req_seg <= diag_segment;
        diag_done <= 1'b0;
      end else if (diag_rsp_valid) begin
        diag_data <= diag_rsp_data;
        diag_done <= 1'b1;
      end
    end
  end

endmodule
