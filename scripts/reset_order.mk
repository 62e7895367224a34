# RESET ORDER
# The top from an unknown start with its two resets released in each order,
# then traffic, in the four-state simulator. RESET_ORDER_RTL is the folder
# that holds rtl/, so that a patched copy can be run in place of the frozen
# sources.
RESET_ORDER_DIR       ?= $(CHECKS)/reset_order
RESET_ORDER_RTL       ?= $(ROOT)
RESET_ORDER_TOP       ?= $(TOP_FINAL).v
RESET_ORDER_SLICE     ?= $(SLICE_FINAL).v
RESET_ORDER_SCENARIOS := lite_first core_first together core_only
.PHONY: reset-order reset-order-bad

reset-order reset-order-bad: THREADS = $(CHECK_THREADS)

reset_order_sources = $(addprefix $(RESET_ORDER_RTL)/,$(shell sed -e 's/\#.*//' $(RESET_ORDER_RTL)/rtl/files_top.f 2>/dev/null))

# $(call reset_order_list,DIR,SOURCES): macro models, sources and the testbench.
define reset_order_list
	@mkdir -p $(1)
	@printf '%s\n' $(ROOT)/tb/models/fakeram_256x64.sv $(ROOT)/tb/models/fakeram7_2048x39.sv $(2) \
	  $(ROOT)/tests/reset_order_tb.sv > $(1)/sim.f
endef

# $(call reset_order_runs,DIR,LISTS,RUN): one simulation a scenario with the
# simulation recipe RUN. Every scenario runs, and each must end in RESET
# ORDER PASSED.
define reset_order_runs
	failed=0; for scenario in $(RESET_ORDER_SCENARIOS); do \
	  log=$(1)/$$scenario.log; \
	  $(call $(3),$(2),reset_order_tb,+scenario=$$scenario,$$log) || failed=1; \
	  grep -E '^(FAULT|RESET ORDER|Error|ERROR|error)' $$log || true; \
	  [ "$$(grep -v '^\s*$$' $$log | tail -n 1)" = "RESET ORDER PASSED" ] || failed=1; \
	done; exit $$failed
endef

# The RTL and the netlists both run, and either failing fails the target.
reset-order: $(CHECK_CELLS)
	@$(call need_files,$(RESET_ORDER_RTL)/rtl/files_top.f $(RESET_ORDER_TOP) $(RESET_ORDER_SLICE))
	$(call reset_order_list,$(RESET_ORDER_DIR)/rtl,$(reset_order_sources))
	$(call reset_order_list,$(RESET_ORDER_DIR)/final,$(RESET_ORDER_SLICE) $(RESET_ORDER_TOP) $(RESET_ORDER_RTL)/rtl/lsc_pkg.sv)
	@status=0; \
	echo "reset order: RTL in $(RESET_ORDER_RTL)"; \
	( $(call reset_order_runs,$(RESET_ORDER_DIR)/rtl,$(RESET_ORDER_DIR)/rtl/sim.f,sim_run) ) || status=1; \
	echo "reset order: $(RESET_ORDER_TOP) with $(RESET_ORDER_SLICE)"; \
	( $(call reset_order_runs,$(RESET_ORDER_DIR)/final,$(CHECK_CELLS) $(RESET_ORDER_DIR)/final/sim.f,sim_cells_run) ) || status=1; \
	exit $$status

# A top netlist that takes enable toggles from lite flops that no reset has
# reached, as release 1.1 does. Its core_only run must fail with the five
# outputs unknown.
RESET_ORDER_BAD_TOP ?=
RESET_ORDER_BAD_DIR := $(RESET_ORDER_DIR)/bad
RESET_ORDER_BAD_OUTPUTS := lookup_req_ready commit_req_ready lookup_rsp_valid commit_rsp_valid m_axi_arvalid

reset-order-bad: $(CHECK_CELLS)
	@test -n "$(RESET_ORDER_BAD_TOP)" || { echo "FAULT: no bad top netlist given in RESET_ORDER_BAD_TOP"; exit 1; }
	@$(call need_files,$(RESET_ORDER_BAD_TOP) $(RESET_ORDER_SLICE))
	$(call reset_order_list,$(RESET_ORDER_BAD_DIR),$(RESET_ORDER_SLICE) $(RESET_ORDER_BAD_TOP) $(RESET_ORDER_RTL)/rtl/lsc_pkg.sv)
	@echo "reset order: $(RESET_ORDER_BAD_TOP) with $(RESET_ORDER_SLICE), which must fail"
	@! ( $(call reset_order_runs,$(RESET_ORDER_BAD_DIR),$(CHECK_CELLS) $(RESET_ORDER_BAD_DIR)/sim.f,sim_cells_run) )
	@for name in $(RESET_ORDER_BAD_OUTPUTS); do \
	  grep -q "^FAULT: $$name unknown in core_only" $(RESET_ORDER_BAD_DIR)/core_only.log \
	    || { echo "FAULT: core_only did not show $$name unknown"; exit 1; }; \
	done
	@echo "$(RESET_ORDER_BAD_TOP) refused"
