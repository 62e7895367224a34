{
  "top": "lsc_index_slice",
  "files": ["rtl/lsc_pkg.sv", "rtl/lsc_sram_256x64.sv", "rtl/lsc_bist_march.sv", "rtl/lsc_slice_queue.sv",
            "rtl/lsc_slice_plru.sv", "rtl/lsc_slice_issue.sv", "rtl/lsc_slice_resolve.sv",
            "rtl/lsc_slice_response.sv", "rtl/lsc_index_slice.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/lsc_index_slice/config.mk", "sdc": ["constraints/lsc_index_slice/flow.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
