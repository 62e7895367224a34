# RESET ORDER
# The top from an unknown start with its two resets released in each order,
# then traffic, in the four-state simulator. RESET_ORDER_RTL is the folder
# that holds rtl/, so that a patched copy can be run in place of the frozen
# sources.
RESET_ORDER_DIR       ?= $(CHECKS)/reset_order
RESET_ORDER_RTL       ?= $(ROOT)
RESET_ORDER_TOP       ?= $(TOP_FINAL).v
RESET_ORDER_SLICE     ?= $(SLICE_FINAL).v
RESET_ORDER_SCENARIOS := lite_first core_first together core_only \
	core_only_4_lite core_only_4_between core_only_5_lite core_only_5_between
.PHONY: reset-order reset-order-rtl reset-order-bad reset-order-bad-rtl

reset-order reset-order-rtl reset-order-bad reset-order-bad-rtl: THREADS = $(CHECK_THREADS)

# $(call reset_order_sources,FOLDER,LISTED): the top's sources in FOLDER as
# LISTED/rtl/files_top.f names them. A recipe is expanded before it runs, so
# a copy that the recipe makes takes its list from the frozen sources.
reset_order_sources = $(addprefix $(1)/,$(shell sed -e 's/\#.*//' $(2)/rtl/files_top.f 2>/dev/null))

# $(call reset_order_list,DIR,SOURCES[,NETLIST]): macro models, sources and
# the testbench. Every run also reads the kit's cell models, which the RTL
# needs for its clock gates' cell. A top NETLIST gives +define+RESET_ORDER_NETLIST and a
# csr_probe.svh that names the CSR flop as that netlist does, since its
# name carries the flop type that synthesis chose.
define reset_order_list
	@mkdir -p $(1)
	@rm -f $(1)/csr_probe.svh
	$(if $(3),@flop=$$(grep -o -m 1 '\\u_csr\.clean_threshold\[0\]\$$_[A-Z0-9_]*' $(3)); \
	  test -n "$$flop" || { echo "FAULT: no CSR flop clean_threshold[0] in $(3)"; exit 1; }; \
	  printf 'wire csr_probe = !dut.%s .QN;\n' "$$flop" > $(1)/csr_probe.svh)
	@printf '%s\n' $(if $(3),+define+RESET_ORDER_NETLIST +incdir+$(1)) \
	  $(ROOT)/tb/models/fakeram_256x64.sv $(ROOT)/tb/models/fakeram7_2048x39.sv $(2) \
	  $(ROOT)/tests/reset_order_tb.sv > $(1)/sim.f
endef

# $(call reset_order_runs,DIR,LISTS,RUN): one simulation a scenario with the
# simulation recipe RUN. Every scenario runs, and each must end in RESET
# ORDER PASSED.
define reset_order_runs
	failed=0; for scenario in $(RESET_ORDER_SCENARIOS); do \
	  log=$(1)/$$scenario.log; \
	  $(call $(3),$(2),reset_order_tb,+scenario=$$scenario,$$log) || failed=1; \
	  grep -E '^(FAULT|RESET ORDER|RESET TIMING|Error|ERROR|error)' $$log || true; \
	  [ "$$(grep -v '^\s*$$' $$log | tail -n 1)" = "RESET ORDER PASSED" ] || failed=1; \
	done; exit $$failed
endef

# The RTL and the netlists both run, and either failing fails the target.
reset-order: $(CHECK_CELLS)
	@$(call need_files,$(RESET_ORDER_RTL)/rtl/files_top.f $(RESET_ORDER_TOP) $(RESET_ORDER_SLICE))
	$(call reset_order_list,$(RESET_ORDER_DIR)/rtl,$(call reset_order_sources,$(RESET_ORDER_RTL),$(RESET_ORDER_RTL)))
	$(call reset_order_list,$(RESET_ORDER_DIR)/final,$(RESET_ORDER_SLICE) $(RESET_ORDER_TOP) $(RESET_ORDER_RTL)/rtl/lsc_pkg.sv,$(RESET_ORDER_TOP))
	@status=0; \
	echo "reset order: RTL in $(RESET_ORDER_RTL)"; \
	( $(call reset_order_runs,$(RESET_ORDER_DIR)/rtl,$(CHECK_CELLS) $(RESET_ORDER_DIR)/rtl/sim.f,sim_run) ) || status=1; \
	echo "reset order: $(RESET_ORDER_TOP) with $(RESET_ORDER_SLICE)"; \
	( $(call reset_order_runs,$(RESET_ORDER_DIR)/final,$(CHECK_CELLS) $(RESET_ORDER_DIR)/final/sim.f,sim_cells_run) ) || status=1; \
	exit $$status

# The RTL half alone, for a base that has no routed top yet.
reset-order-rtl: $(CHECK_CELLS)
	@$(call need_files,$(RESET_ORDER_RTL)/rtl/files_top.f)
	$(call reset_order_list,$(RESET_ORDER_DIR)/rtl,$(call reset_order_sources,$(RESET_ORDER_RTL),$(RESET_ORDER_RTL)))
	@echo "reset order: RTL in $(RESET_ORDER_RTL)"
	@$(call reset_order_runs,$(RESET_ORDER_DIR)/rtl,$(CHECK_CELLS) $(RESET_ORDER_DIR)/rtl/sim.f,sim_run)

# The top synthesized from a copy of rtl/ with the core-reset fix taken
# out, whose core takes enable toggles from lite flops that no reset has
# reached, as release 1.1 did. One of its core_only runs must fail with each
# of the five outputs unknown.
RESET_ORDER_BAD_DIR     := $(RESET_ORDER_DIR)/bad
RESET_ORDER_BAD_PATCH   ?= $(ROOT)/tests/cases/core_reset_lite_removed.patch
RESET_ORDER_BAD_OUTPUTS := lookup_req_ready commit_req_ready lookup_rsp_valid commit_rsp_valid m_axi_arvalid
RESET_ORDER_BAD_SOURCES  = $(addprefix $(RESET_ORDER_BAD_DIR)/copy/,$(hadleigh_lsc_SOURCES))
RESET_ORDER_BAD_NETLISTS = $(RESET_ORDER_SLICE) $(RESET_ORDER_BAD_DIR)/synth/synth.v $(RESET_ORDER_BAD_DIR)/copy/rtl/lsc_pkg.sv

reset-order-bad: private SYNTH_LIBS = $(call kit_libs,SS) $(MACRO_LIBS) \
	$(TOP_MACRO_LIBS) $(TOP_SLICE_VIEWS)/lsc_index_slice_slow.lib
reset-order-bad: private SYNTH_LEFS = $(KIT_LEFS) $(TOP_MACRO_LEFS) $(TOP_SLICE_LEF)
reset-order-bad: $(CHECK_CELLS)
	@$(call need_files,$(RESET_ORDER_SLICE) $(TOP_SLICE_VIEWS)/lsc_index_slice_slow.lib $(TOP_SLICE_LEF))
	@rm -rf $(RESET_ORDER_BAD_DIR)
	@mkdir -p $(RESET_ORDER_BAD_DIR)/copy
	@cp -r $(ROOT)/rtl $(RESET_ORDER_BAD_DIR)/copy/
	@patch -s -d $(RESET_ORDER_BAD_DIR)/copy -p1 --no-backup-if-mismatch < $(RESET_ORDER_BAD_PATCH)
	@echo "synthesis: hadleigh_lsc with $(notdir $(RESET_ORDER_BAD_PATCH))"
	@date +%s > $(RESET_ORDER_BAD_DIR)/synth.start
	$(call synth_run,hadleigh_lsc,$(RESET_ORDER_BAD_SOURCES),$(hadleigh_lsc_SDC),$(hadleigh_lsc_PARAMS),$(RESET_ORDER_BAD_DIR)/synth)
	@echo "synthesis: $$(( $$(date +%s) - $$(cat $(RESET_ORDER_BAD_DIR)/synth.start) )) s"
	$(call reset_order_list,$(RESET_ORDER_BAD_DIR),$(RESET_ORDER_BAD_NETLISTS),$(RESET_ORDER_BAD_DIR)/synth/synth.v)
	@echo "reset order: the top without the core-reset fix with $(RESET_ORDER_SLICE), which must fail"
	@! ( $(call reset_order_runs,$(RESET_ORDER_BAD_DIR),$(CHECK_CELLS) $(RESET_ORDER_BAD_DIR)/sim.f,sim_cells_run) )
	@for name in $(RESET_ORDER_BAD_OUTPUTS); do \
	  grep -q "^FAULT: $$name unknown in core_only" $(RESET_ORDER_BAD_DIR)/core_only*.log \
	    || { echo "FAULT: no core_only scenario showed $$name unknown"; exit 1; }; \
	done
	@echo "the top without the core-reset fix refused"

# The first core-reset fix, which left csr_rst behind the lite pipeline. With
# rst_n low for four cycles, or five from an edge at a lite edge, the readies
# rise a lite cycle before the CSR reset acts, so a write taken then is
# erased without a response. The simulator's RTL takes the else branch of an
# unknown toggle, so the core's share of the fault shows on a netlist only.
RESET_ORDER_BAD_RTL_DIR   := $(RESET_ORDER_DIR)/bad_rtl
RESET_ORDER_BAD_RTL_PATCH ?= $(ROOT)/tests/cases/core_reset_lite_first.patch
RESET_ORDER_BAD_RTL_CASES := core_only_4_lite core_only_4_between core_only_5_lite

reset-order-bad-rtl: $(CHECK_CELLS)
	@rm -rf $(RESET_ORDER_BAD_RTL_DIR)/copy
	@mkdir -p $(RESET_ORDER_BAD_RTL_DIR)/copy
	@cp -r $(ROOT)/rtl $(RESET_ORDER_BAD_RTL_DIR)/copy/
	@patch -s -d $(RESET_ORDER_BAD_RTL_DIR)/copy -p1 < $(RESET_ORDER_BAD_RTL_PATCH)
	$(call reset_order_list,$(RESET_ORDER_BAD_RTL_DIR),$(call reset_order_sources,$(RESET_ORDER_BAD_RTL_DIR)/copy,$(ROOT)))
	@echo "reset order: RTL with the first core-reset fix, which must fail"
	@! ( $(call reset_order_runs,$(RESET_ORDER_BAD_RTL_DIR),$(CHECK_CELLS) $(RESET_ORDER_BAD_RTL_DIR)/sim.f,sim_run) )
	@for scenario in $(RESET_ORDER_BAD_RTL_CASES); do \
	  for name in GRACE FENCE_TIMEOUT; do \
	    grep -q "^FAULT: write of $$name not completed in $$scenario " $(RESET_ORDER_BAD_RTL_DIR)/$$scenario.log \
	      || { echo "FAULT: $$scenario did not lose the $$name write"; exit 1; }; \
	  done; \
	done
	@echo "first core-reset fix refused"
