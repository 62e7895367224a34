# OWN CHECKS
# Scan shift, reset from an unknown state, and the targets that sign-off
# does not measure. They read the databases that the layout left and never
# rebuild one, so no database is a prerequisite here.
CHECKS        := $(BUILD)/checks
CHECK_THREADS := 4
CHECK_TARGETS := scan-slice scan-top scan-bad-slice xcheck xcheck-bad \
	targets-slice targets-top targets-bad-slice targets-bad-top
.PHONY: $(CHECK_TARGETS)

# The newest of a level's databases among the stages given. While a stage
# is being rerun, the later stages' databases are older than its own and
# describe an earlier layout.
latest_db = $(if $(wildcard $(addprefix $($(1)_CHECK_DIR)/,$(2))),$(firstword $(shell ls -t $(wildcard $(addprefix $($(1)_CHECK_DIR)/,$(2))))))
PLACED_STAGES := 3_place_dp.odb 4_cts.odb 5_route.odb 6_final.odb
TREE_STAGES   := 4_cts.odb 5_route.odb 6_final.odb
ROUTED_STAGES := 5_route.odb 6_final.odb
SLICE_DB = $(call latest_db,lsc_index_slice,$(PLACED_STAGES))
TOP_DB   = $(call latest_db,hadleigh_lsc,$(PLACED_STAGES))

# $(call need_db,DB,WHAT): stops the recipe when a level has no database.
need_db = test -n "$(1)" || { echo "FAULT: no $(2) database"; exit 1; }

# $(call logged,COMMAND,LOG,WORDS): runs COMMAND, which writes LOG, shows
# the log's verdict lines and returns the command's status.
logged = status=0; $(1) || status=$$?; grep -E '^($(3)|FAULT|Error|ERROR|error)' $(2) || true; exit $$status

# CELL MODELS
# The kit models only its RVT cells. The LVT and SLVT copies rename every
# module and leave out the shared primitives, which the RVT files define.
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
CHECK_CELLS := $(CHECKS)/cells/cells.f

$(CHECK_CELLS):
	@mkdir -p $(@D)
	@for file in $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v; do \
	  name=$(@D)/$$(basename $$file .v); \
	  cp $$file $$name.v; echo $$name.v; \
	  for vt in L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e '/^primitive/,/^endprimitive/d' $$file > $${name}_$$vt.v; \
	    echo $${name}_$$vt.v; \
	  done; \
	done > $@

# SCAN SHIFT
# $(call scan_trace,DB,COUNT,OUT,CASE,BLOCK_TABLES): chains, netlist and
# simulation files of one database in OUT.
define scan_trace
	@mkdir -p $(3)
	@echo "scan trace: $(1)$(if $(4), with $(4))"
	@$(call logged,DB=$(1) OUT=$(3) PACKAGE=$(ROOT)/rtl/lsc_pkg.sv CHAIN_COUNT=$(2) CASE=$(4) \
	  BLOCK_TABLES='$(5)' $(LAYOUT_TCL) $(ROOT)/scripts/scan_chains.tcl > $(3)/trace.log 2>&1,$(3)/trace.log,note|SCAN)
endef

# $(call scan_shift,OUT,NETLISTS): the shift simulation of a traced level.
define scan_shift
	@printf '%s\n' $(ROOT)/tb/models/fakeram_256x64.sv $(ROOT)/tb/models/fakeram7_2048x39.sv $(2) \
	  $(1)/scan_chains_pkg.sv $(1)/scan_dut.sv $(ROOT)/tests/scan_shift_tb.sv > $(1)/sim.f
	@$(call logged,$(call sim_cells_run,$(CHECK_CELLS) $(1)/sim.f,scan_shift_tb,,$(1)/sim.log),$(1)/sim.log,SCAN)
endef

# Every part runs, and any one fails the check.
scan_check = $(MAKE) --no-print-directory -k $(1) THREADS=$(CHECK_THREADS)

SCAN_SLICE := $(CHECKS)/scan/lsc_index_slice
SCAN_TOP   := $(CHECKS)/scan/hadleigh_lsc

scan-slice: $(CHECK_CELLS)
	@$(call need_db,$(SLICE_DB),placed slice)
	@$(call scan_check,scan-slice-trace scan-slice-shift)

.PHONY: scan-slice-trace scan-slice-shift scan-top-trace scan-top-shift
scan-slice-trace:
	$(call scan_trace,$(SLICE_DB),SLICE_CHAINS,$(SCAN_SLICE))

scan-slice-shift:
	$(call scan_shift,$(SCAN_SLICE),$(SCAN_SLICE)/netlist.v)

# The top's chains run on through each slice, traced and simulated from
# the slice's own latest database.
scan-top: $(CHECK_CELLS)
	@$(call need_db,$(TOP_DB),placed top)
	@$(call need_db,$(SLICE_DB),placed slice)
	@$(call scan_check,scan-slice-trace scan-top-trace scan-top-shift)

scan-top-trace:
	$(call scan_trace,$(TOP_DB),TOP_CHAINS,$(SCAN_TOP),,lsc_index_slice $(SCAN_SLICE)/chains.txt)

scan-top-shift:
	$(call scan_shift,$(SCAN_TOP),$(SCAN_SLICE)/netlist.v $(SCAN_TOP)/netlist.v)

# Each case must fail the shift simulation. The open shift enable leaves
# every chain whole, so the trace passes it.
SCAN_BAD_CASES := scan_chain_cut scan_flops_swapped scan_enable_open

scan-bad-slice: $(CHECK_CELLS)
	@$(call need_db,$(SLICE_DB),placed slice)
	@for case in $(SCAN_BAD_CASES); do \
	  $(MAKE) --no-print-directory -k scan-bad-slice-trace scan-bad-slice-shift SCAN_CASE=$$case THREADS=$(CHECK_THREADS) \
	    && { echo "FAULT: the scan check passed $$case"; exit 1; }; \
	  grep -q '^SCAN SHIFT FAILED' $(CHECKS)/scan/$$case/sim.log \
	    || { echo "FAULT: the shift simulation passed $$case"; exit 1; }; \
	  echo "$$case refused"; \
	done

.PHONY: scan-bad-slice-trace scan-bad-slice-shift
scan-bad-slice-trace:
	$(call scan_trace,$(SLICE_DB),SLICE_CHAINS,$(CHECKS)/scan/$(SCAN_CASE),$(ROOT)/tests/cases/$(SCAN_CASE).tcl)

scan-bad-slice-shift:
	$(call scan_shift,$(CHECKS)/scan/$(SCAN_CASE),$(CHECKS)/scan/$(SCAN_CASE)/netlist.v)

# RESET FROM UNKNOWN
# The RTL top with the SRAM models and the kit's cell models (for the clock
# gates' cell), from X, in the four-state simulator.
# $(call xcheck_list,DIR,RTL): the file list, RTL being the folder that
# holds rtl/.
define xcheck_list
	@mkdir -p $(1)
	@{ sed -e 's/#.*//' -e '/^\s*$$/d' -e 's#^#$(2)/#' rtl/files_top.f; \
	  printf '%s\n' $(CHECK_SOURCES)/tb/models/*.sv $(ROOT)/tests/reset_x_tb.sv; } > $(1)/sim.f
endef
xcheck_sim = $(call logged,$(call sim_run,$(1)/sim.f $(CHECK_CELLS),reset_x_tb,,$(1)/sim.log),$(1)/sim.log,XCHECK)

XCHECK_CASE := tests/cases/xcheck_awvalid_unreset.patch
XCHECK_RTL  ?= $(CHECK_SOURCES)

xcheck: $(CHECK_CELLS)
	$(call xcheck_list,$(CHECKS)/xcheck/rtl,$(XCHECK_RTL))
	@$(call xcheck_sim,$(CHECKS)/xcheck/rtl)

# The case is a patch on a copy of the RTL.
xcheck-bad: $(CHECK_CELLS)
	@rm -rf $(CHECKS)/xcheck/bad && mkdir -p $(CHECKS)/xcheck/bad
	@cp -r $(XCHECK_RTL)/rtl $(CHECKS)/xcheck/bad/rtl
	@patch -s -d $(CHECKS)/xcheck/bad -p1 < $(XCHECK_CASE)
	$(call xcheck_list,$(CHECKS)/xcheck/bad,$(CHECKS)/xcheck/bad)
	@! ( $(call xcheck_sim,$(CHECKS)/xcheck/bad) )
	@grep -q '^XCHECK FAILED' $(CHECKS)/xcheck/bad/sim.log

# TARGETS
# Floorplan, scan, utilization and partition pins of the slice come from
# the floorplan check on its placed DEF. The SLVT share is taken on the
# latest database, layers on the latest routed one, and the clock tree on
# the latest one with a tree, in every mode at both corners. A level
# without such a database fails that item.
CLOCK_MODES   := func shift bist
CLOCK_CORNERS := SS FF
clock_libs_SS  = $(call kit_libs,SS) $(MACRO_LIBS)
clock_libs_FF  = $(call kit_libs,FF) $(MACRO_LIBS)

# $(call target_items,DB,ITEMS,OUT,SETTINGS)
define target_items
	@mkdir -p $(3)
	@echo "targets $(2): $(1)"
	@$(call logged,DB=$(1) ITEMS='$(2)' OUT=$(3) $(4) $(LAYOUT_TCL) $(ROOT)/scripts/check_targets.tcl \
	  > $(3)/$(firstword $(2)).log 2>&1,$(3)/$(firstword $(2)).log,note|TARGETS)
endef

# $(call clock_items,LEVEL,DB,OUT,EXTRA_LIBS_SS,EXTRA_LIBS_FF,BLOCKS): one
# session a mode and corner; every session runs, and any one fails the
# item. BLOCKS pairs each hardened block with the folder of its own check.
define clock_items
	@mkdir -p $(3)
	@echo "clock tree: $(2)"
	@failed=0; for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    if [ $$corner = SS ]; then libs='$(clock_libs_SS) $(4)'; else libs='$(clock_libs_FF) $(5)'; fi; \
	    log=$(3)/clock_$${mode}_$$corner.log; rm -f $(3)/clock_$${mode}_$$corner.txt; \
	    DB=$(2) SPEF=$(basename $(2)).spef MODE=$$mode CORNER=$$corner LIBS="$$libs" OUT=$(3) BLOCK_LATENCY='$(6)' \
	      SDC=$(ROOT)/constraints/$(1)/$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	      $(LAYOUT_TCL) $(ROOT)/scripts/check_clock_tree.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^(CLOCK [a-z]+ [A-Z]+ |FAULT|Error)' $$log || true; \
	  done; \
	done; exit $$failed
endef

# The items run in turn with -k, so that one failure does not hide the rest.
targets_check = $(MAKE) --no-print-directory -k $(1) THREADS=$(CHECK_THREADS)

TARGETS_SLICE := $(CHECKS)/targets/lsc_index_slice
TARGETS_TOP   := $(CHECKS)/targets/hadleigh_lsc
SLICE_LAYERS_DB = $(or $(call latest_db,lsc_index_slice,$(ROUTED_STAGES)),$(SLICE_DB))
SLICE_CLOCK_DB  = $(or $(call latest_db,lsc_index_slice,$(TREE_STAGES)),$(SLICE_DB))
TOP_LAYERS_DB   = $(or $(call latest_db,hadleigh_lsc,$(ROUTED_STAGES)),$(TOP_DB))
TOP_CLOCK_DB    = $(or $(call latest_db,hadleigh_lsc,$(TREE_STAGES)),$(TOP_DB))
SLICE_PLACED_DB = $(lsc_index_slice_DIR)/3_place_dp.odb
SLICE_CHECK_DEF = LEFS='$(KIT_LEFS)' DEF=$(TARGETS_SLICE)/3_place_dp.def CONFIG=$(lsc_index_slice_CONFIG) \
	PACKAGE=rtl/lsc_pkg.sv openroad -no_init -exit scripts/check_floorplan.tcl 2>&1

.PHONY: targets-slice-floorplan targets-slice-cells targets-slice-layers targets-slice-clock targets-slice-spares
targets-slice:
	@$(call need_db,$(SLICE_DB),placed slice)
	@$(call targets_check,$(addprefix targets-slice-,floorplan cells layers clock spares))

# 54% +- 3 points, held by the floorplan check.
targets-slice-floorplan:
	@test -f $(SLICE_PLACED_DB) || { echo "FAULT: no detailed placement of the slice"; exit 1; }
	@mkdir -p $(TARGETS_SLICE)
	@DB_IN=$(SLICE_PLACED_DB) DEF_OUT=$(TARGETS_SLICE)/3_place_dp.def \
	  $(LAYOUT_TCL) $(ROOT)/flow/common/write_def.tcl > $(TARGETS_SLICE)/write_def.log 2>&1
	@echo "floorplan check: $(TARGETS_SLICE)/3_place_dp.def"
	@$(call logged,$(SLICE_CHECK_DEF) > $(TARGETS_SLICE)/floorplan.log,$(TARGETS_SLICE)/floorplan.log,note|FLOORPLAN)

targets-slice-cells:
	$(call target_items,$(SLICE_DB),slvt,$(TARGETS_SLICE),CASE=$(TARGETS_CASE))

targets-slice-layers:
	$(call target_items,$(SLICE_LAYERS_DB),layers,$(TARGETS_SLICE),MAX_SIGNAL_LAYER=M6 MAX_SUPPLY_LAYER=M6)

targets-slice-clock:
	$(call clock_items,lsc_index_slice,$(SLICE_CLOCK_DB),$(TARGETS_SLICE))

targets-slice-spares:
	$(call target_items,$(SLICE_LAYERS_DB),spares,$(TARGETS_SLICE),SPARE_SETTINGS=$(ROOT)/flow/lsc_index_slice/spares.tcl CASE=$(TARGETS_CASE))

# The top's SLVT share and clock latency also count the slices' cells and
# registers, from the slice's own latest database.
.PHONY: targets-top-cells targets-top-outline targets-top-layers targets-top-clock targets-top-spares
targets-top:
	@$(call need_db,$(TOP_DB),placed top)
	@$(call targets_check,targets-slice-cells targets-slice-clock $(addprefix targets-top-,cells outline layers clock spares))

targets-top-cells:
	$(call target_items,$(TOP_DB),slvt,$(TARGETS_TOP),BLOCK_CELLS=$(TARGETS_SLICE)/cells.txt)

targets-top-outline:
	$(call target_items,$(TOP_DB),channels pins,$(TARGETS_TOP),CASE=$(TARGETS_CASE))

targets-top-layers:
	$(call target_items,$(TOP_LAYERS_DB),layers,$(TARGETS_TOP),MAX_SIGNAL_LAYER=M7 MAX_SUPPLY_LAYER=M9 SUPPLY_LAYERS='M8 M9')

targets-top-spares:
	$(call target_items,$(TOP_LAYERS_DB),spares,$(TARGETS_TOP),SPARE_SETTINGS=$(ROOT)/flow/hadleigh_lsc/spares.tcl)

targets-top-clock:
	$(call clock_items,hadleigh_lsc,$(TOP_CLOCK_DB),$(TARGETS_TOP),\
		$(TOP_MACRO_LIBS) $(TOP_SLICE_VIEWS)/lsc_index_slice_slow.lib,\
		$(TOP_MACRO_LIBS) $(TOP_SLICE_VIEWS)/lsc_index_slice_fast.lib,lsc_index_slice $(TARGETS_SLICE))

# The SLVT case must fail the slice's cell count, the detailed placement
# the clock tree item, three spare groups taken out the spare item, and the
# outline case the top's pins and channels.
targets-bad-slice:
	@$(call need_db,$(SLICE_DB),placed slice)
	! $(MAKE) --no-print-directory targets-slice-cells THREADS=$(CHECK_THREADS) TARGETS_CASE=$(ROOT)/tests/cases/targets_slvt_slice.tcl \
	  TARGETS_SLICE=$(CHECKS)/targets/bad_slice
	@grep -q '^FAULT: SLVT share' $(CHECKS)/targets/bad_slice/slvt.log
	! $(MAKE) --no-print-directory targets-slice-clock THREADS=$(CHECK_THREADS) SLICE_CLOCK_DB=$(SLICE_PLACED_DB) \
	  TARGETS_SLICE=$(CHECKS)/targets/bad_slice
	@grep -q 'N/A: no clock tree' $(CHECKS)/targets/bad_slice/clock_func_SS.log
	! $(MAKE) --no-print-directory targets-slice-spares THREADS=$(CHECK_THREADS) TARGETS_CASE=$(ROOT)/tests/cases/targets_spares_slice.tcl \
	  TARGETS_SLICE=$(CHECKS)/targets/bad_slice
	@grep -q '^FAULT: [0-9]* cells have no spare group' $(CHECKS)/targets/bad_slice/spares.log
	! $(MAKE) --no-print-directory targets-slice-spares THREADS=$(CHECK_THREADS) TARGETS_CASE=$(ROOT)/tests/cases/targets_used_spare_open.tcl \
	  TARGETS_SLICE=$(CHECKS)/targets/bad_slice
	@grep -q '^FAULT: used spare spare_g[0-9]*_nand0 has pin A open' $(CHECKS)/targets/bad_slice/spares.log

targets-bad-top:
	@$(call need_db,$(TOP_DB),placed top)
	! $(MAKE) --no-print-directory targets-top-outline THREADS=$(CHECK_THREADS) TARGETS_CASE=$(ROOT)/tests/cases/targets_pins_top.tcl \
	  TARGETS_TOP=$(CHECKS)/targets/bad_top
	@grep -q '^FAULT: clk is' $(CHECKS)/targets/bad_top/channels.log
	@grep -q '^FAULT: the north channel' $(CHECKS)/targets/bad_top/channels.log

include scripts/netlist_tests.mk
