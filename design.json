{
  "top": "hadleigh_lsc",
  "files": [
    "rtl/lsc_pkg.sv",
    "rtl/lsc_segment_pkg.sv",
    "rtl/lsc_clock_gate.sv",
    "rtl/lsc_sram_256x64.sv",
    "rtl/lsc_sram_2048x39.sv",
    "rtl/lsc_bist_march.sv",
    "rtl/lsc_slice_queue.sv",
    "rtl/lsc_slice_plru.sv",
    "rtl/lsc_slice_issue.sv",
    "rtl/lsc_slice_resolve.sv",
    "rtl/lsc_slice_response.sv",
    "rtl/lsc_index_slice.sv",
    "rtl/lsc_live_table.sv",
    "rtl/lsc_decrement_queue.sv",
    "rtl/lsc_scanner.sv",
    "rtl/lsc_append_stream.sv",
    "rtl/lsc_append.sv",
    "rtl/lsc_summary_stage.sv",
    "rtl/lsc_axi_master.sv",
    "rtl/lsc_copy_port.sv",
    "rtl/lsc_cleaner.sv",
    "rtl/lsc_segment_manager.sv",
    "rtl/lsc_fifo.sv",
    "rtl/lsc_round_robin.sv",
    "rtl/lsc_input_skid.sv",
    "rtl/lsc_stream_queue.sv",
    "rtl/lsc_reset_ctrl.sv",
    "rtl/lsc_lookup_port.sv",
    "rtl/lsc_commit_table.sv",
    "rtl/lsc_commit_port.sv",
    "rtl/lsc_crossbar_lane.sv",
    "rtl/lsc_crossbar.sv",
    "rtl/lsc_landing_buffer.sv",
    "rtl/lsc_response_merge.sv",
    "rtl/lsc_csr.sv",
    "rtl/lsc_core_control.sv",
    "rtl/lsc_bist_status.sv",
    "rtl/hadleigh_lsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "lite_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hadleigh_lsc_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_2048x39.sv",
      "tb/lsc_ref_model.sv",
      "tb/lsc_tb_pkg.sv",
      "tb/lsc_live_rules.sv",
      "tb/lsc_axi_slave.sv",
      "tb/lsc_answer_rules.sv",
      "tb/lsc_copy_engine.sv",
      "tb/lsc_lite_master.sv",
      "tb/lsc_host_agent.sv",
      "tb/hadleigh_lsc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist +then=bist_faults",
      "+test=bist_midtraffic",
      "+test=resets",
      "+test=csr",
      "+test=index",
      "+test=space +then=capacity",
      "+test=cleaner",
      "+test=fences",
      "+test=protocol +then=summary_errors",
      "+test=contention",
      "+test=contention_slow"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/lsc_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_2048x39",
    "lsc_index_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hadleigh_lsc/config.mk",
    "sdc": [
      "constraints/hadleigh_lsc/flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
