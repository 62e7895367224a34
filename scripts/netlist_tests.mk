# TESTS ON THE FINAL NETLISTS
# Each test reads the 6_final files of both levels and never the database
# of an earlier stage, which is newer while a level is being rebuilt. Like
# the other own checks they rebuild no layout: a missing file stops them.
NETLIST         := $(CHECKS)/netlist
SLICE_FINAL     := $(lsc_index_slice_CHECK_DIR)/6_final
TOP_FINAL       := $(hadleigh_lsc_CHECK_DIR)/6_final
FINAL_NETLISTS  := $(SLICE_FINAL).v $(TOP_FINAL).v
NETLIST_TARGETS := netlist-bist netlist-bist-bad netlist-bist-faults netlist-bist-faults-bad \
	netlist-bench netlist-bench-bad netlist-scan netlist-scan-bad scan-table netlist-xcheck netlist-xcheck-bad
.PHONY: netlist-tests $(NETLIST_TARGETS)

netlist-tests $(NETLIST_TARGETS): THREADS = $(CHECK_THREADS)

# Every test runs, and any one fails the whole.
netlist-tests:
	@$(MAKE) --no-print-directory -k $(filter-out scan-table,$(NETLIST_TARGETS)) THREADS=$(CHECK_THREADS)

# $(call need_files,FILES): stops the recipe at the first missing file.
need_files = for file in $(1); do test -s $$file || { echo "FAULT: no $$file"; exit 1; }; done

# $(call netlist_list,DIR,NETLISTS,TESTBENCH): macro models, netlists, the
# packages the testbench imports, and the testbench.
define netlist_list
	@mkdir -p $(1)
	@printf '%s\n' $(CHECK_SOURCES)/tb/models/fakeram_256x64.sv $(CHECK_SOURCES)/tb/models/fakeram7_2048x39.sv $(2) \
	  $(ROOT)/rtl/lsc_pkg.sv $(CHECK_SOURCES)/tb/lsc_ref_model.sv $(CHECK_SOURCES)/tb/lsc_tb_pkg.sv $(ROOT)/tests/$(3) > $(1)/sim.f
endef

# $(call case_netlist,DB,CASE,OUT): the netlist of DB after a case's edit.
case_netlist = DB=$(1) CASE=$(ROOT)/tests/cases/$(2) NETLIST_OUT=$(3) \
	$(LAYOUT_TCL) $(ROOT)/scripts/case_netlist.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }

# MEMORY BIST AT SS
# The routed top with its slices, timed flat at SS with every level's SPEF,
# gives the SDF. Its mean clock arrivals place the testbench's drive and
# sample points, because the port budgets count from them.
BIST_DIR  := $(NETLIST)/bist
BIST_SDF  := $(NETLIST)/sdf/hadleigh_lsc_ss.sdf
BIST_LIBS  = $(call kit_libs,SS) $(MACRO_LIBS) $(TOP_MACRO_LIBS)
BIST_SDF_INPUTS := $(FINAL_NETLISTS) $(SLICE_FINAL).spef $(TOP_FINAL).spef

.PHONY: netlist-sdf
netlist-sdf:
	@$(call need_files,$(BIST_SDF_INPUTS))
	@mkdir -p $(dir $(BIST_SDF))
	@echo "SDF at SS: $(BIST_SDF)"
	@SDF_LIBS='$(BIST_LIBS)' SDF_TOP_NETLIST=$(TOP_FINAL).v SDF_TOP_SPEF=$(TOP_FINAL).spef \
	  SDF_SLICE_NETLIST=$(SLICE_FINAL).v SDF_SLICE_SPEF=$(SLICE_FINAL).spef \
	  SDF_SDC=$(ROOT)/constraints/hadleigh_lsc/func.sdc SDF_OUT=$(BIST_SDF) \
	  $(LAYOUT_TCL) $(ROOT)/scripts/write_sdf.tcl > $(BIST_SDF).log 2>&1 \
	  || { grep -E 'SDF-ERROR|Error' $(BIST_SDF).log | tail -5; exit 1; }
	@grep '^SDF ' $(BIST_SDF).log

# $(call bist_timed,DIR,PLUSARGS): one BIST run with the SS delays.
bist_arrivals = +insertion_ns=$$(awk '$$1 == "clk" {print $$2}' $(BIST_SDF).clocks) \
	+lite_insertion_ns=$$(awk '$$1 == "lite_clk" {print $$2}' $(BIST_SDF).clocks)
bist_sim = $(call sim_timed_run,$(CHECK_CELLS) $(1)/sim.f,netlist_bist_tb,$(bist_arrivals) $(2),$(1)/sim.log,netlist_bist_tb.dut,$(BIST_SDF),$(1)/violations.txt)

define bist_timed
	$(call netlist_list,$(1),$(FINAL_NETLISTS),netlist_bist_tb.sv)
	@$(call logged,$(call bist_sim,$(1),$(2)),$(1)/sim.log,clk period|FIGURE|BIST_FAIL|NETLIST BIST)
	@$(call sim_timed_verdict,$(1)/sim.log)
	@grep -q '^NETLIST BIST PASSED' $(1)/sim.log
endef

netlist-bist: $(CHECK_CELLS) netlist-sdf
	$(call bist_timed,$(BIST_DIR))

# The same run with clk at 0.7 ns, faster than the SS delays allow, must
# show timing violations and a BIST failure.
BIST_BAD_CASE := netlist_bist_fast_clock.f

netlist-bist-bad: $(CHECK_CELLS) netlist-sdf
	@! $(MAKE) --no-print-directory bist-timed-case THREADS=$(CHECK_THREADS) BIST_DIR=$(NETLIST)/bist_bad \
	  BIST_CASE_LIST=$(ROOT)/tests/cases/$(BIST_BAD_CASE)
	@grep -q '^NETLIST BIST FAILED' $(NETLIST)/bist_bad/sim.log
	@! $(call sim_timed_verdict,$(NETLIST)/bist_bad/sim.log) > /dev/null
	@echo "$(BIST_BAD_CASE) refused"

.PHONY: bist-timed-case
bist-timed-case: $(CHECK_CELLS)
	$(call bist_timed,$(BIST_DIR),-f $(BIST_CASE_LIST))

# FAULT MAP
# A stuck bit in one macro model of one slice copy, then in one macro of
# the top. Each run must flag exactly that macro in BIST_FAIL_HI:LO (bits
# 22 and 35). The map does not depend on delays, so these runs take none.
BIST_FAULTS := slice:slice2.u_sram_b1_w2 top:live_table.g_ram[1]

# $(call fault_runs,DIR,TOP_NETLIST,FAULTS): one run a fault, each must pass.
define fault_runs
	$(call netlist_list,$(1),$(SLICE_FINAL).v $(2),netlist_bist_tb.sv)
	@failed=0; for fault in $(3); do \
	  log=$(1)/$${fault%%:*}.log; \
	  $(call sim_cells_run,$(CHECK_CELLS) $(1)/sim.f,netlist_bist_tb,"+fault=$${fault#*:}",$$log) || failed=1; \
	  grep -E '^(stuck|FIGURE|BIST_FAIL|FAULT|NETLIST BIST|Error|ERROR)' $$log || true; \
	  grep -q '^NETLIST BIST PASSED' $$log || failed=1; \
	done; exit $$failed
endef

netlist-bist-faults: $(CHECK_CELLS)
	@$(call need_files,$(FINAL_NETLISTS))
	$(call fault_runs,$(NETLIST)/faults,$(TOP_FINAL).v,$(BIST_FAULTS))

# Slice 2's fail bits of ways 2 and 3 of bank 1 swapped where the top takes
# them: the slice fault must then show on the wrong bit.
FAULTS_BAD_CASE := netlist_bist_fail_swapped.tcl
FAULTS_BAD_DIR  := $(NETLIST)/faults_bad

netlist-bist-faults-bad: $(CHECK_CELLS)
	@$(call need_files,$(FINAL_NETLISTS) $(TOP_FINAL).odb)
	@mkdir -p $(FAULTS_BAD_DIR)
	@$(call case_netlist,$(TOP_FINAL).odb,$(FAULTS_BAD_CASE),$(FAULTS_BAD_DIR)/hadleigh_lsc.v)
	@! $(MAKE) --no-print-directory fault-runs-case THREADS=$(CHECK_THREADS) FAULTS_BAD_DIR=$(FAULTS_BAD_DIR)
	@grep -q '^FAULT: fail map' $(FAULTS_BAD_DIR)/slice.log
	@echo "$(FAULTS_BAD_CASE) refused"

.PHONY: fault-runs-case
fault-runs-case: $(CHECK_CELLS)
	$(call fault_runs,$(FAULTS_BAD_DIR),$(FAULTS_BAD_DIR)/hadleigh_lsc.v,$(firstword $(BIST_FAULTS)))

# TESTBENCH RUNS
# The top-level testbench's reset, first-access and BIST runs on both final
# netlists together, from an unknown start and without delays.
NETLIST_BENCH_RUNS := resets bist_midtraffic bist bist_faults

# $(call bench_runs,DIR,TOP_NETLIST,RUNS): each run must end in BENCH PASS.
define bench_runs
	@mkdir -p $(1)
	@{ printf '%s\n' $(CHECK_SOURCES)/tb/models/fakeram_256x64.sv $(CHECK_SOURCES)/tb/models/fakeram7_2048x39.sv $(SLICE_FINAL).v $(2) \
	    $(ROOT)/rtl/lsc_pkg.sv $(CHECK_SOURCES)/rtl/lsc_segment_pkg.sv; \
	  grep -v '^tb/models/' $(CHECK_SOURCES)/tb/bench.f | sed 's#^#$(CHECK_SOURCES)/#'; } > $(1)/sim.f
	@failed=0; for run in $(3); do \
	  log=$(1)/$$run.log; start=$$(date +%s); \
	  $(call sim_cells_run,$(CHECK_CELLS) $(1)/sim.f,$(BENCH_TOP),+test=$$run +period_ns=$(BENCH_PERIOD),$$log) || true; \
	  last=$$(grep -v '^\s*$$' $$log | tail -n 1); \
	  printf '%-16s %4d s  %s\n' $$run $$(( $$(date +%s) - start )) "$$last"; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed
endef

netlist-bench: $(CHECK_CELLS)
	@$(call need_files,$(FINAL_NETLISTS))
	$(call bench_runs,$(NETLIST)/bench,$(TOP_FINAL).v,$(NETLIST_BENCH_RUNS))

# The resets run on a top whose m_axi_awvalid flop is fed from its own
# output must fail.
BENCH_BAD_CASE := netlist_awvalid_unreset.tcl
BENCH_BAD_DIR  := $(NETLIST)/bench_bad

netlist-bench-bad: $(CHECK_CELLS)
	@$(call need_files,$(FINAL_NETLISTS) $(TOP_FINAL).odb)
	@mkdir -p $(BENCH_BAD_DIR)
	@$(call case_netlist,$(TOP_FINAL).odb,$(BENCH_BAD_CASE),$(BENCH_BAD_DIR)/hadleigh_lsc.v)
	@! $(MAKE) --no-print-directory bench-runs-case THREADS=$(CHECK_THREADS)
	@grep -q '^BENCH FAIL' $(BENCH_BAD_DIR)/resets.log
	@echo "$(BENCH_BAD_CASE) refused"

.PHONY: bench-runs-case
bench-runs-case: $(CHECK_CELLS)
	$(call bench_runs,$(BENCH_BAD_DIR),$(BENCH_BAD_DIR)/hadleigh_lsc.v,resets)

# SCAN
# The trace and the shift simulation of the scan check, on each level's
# final database and netlist; the top's chains run on through the slice's.
# SCAN_RUN names a variant and SCAN_CUT its case, whose edited netlist is
# then simulated in place of the final one.
NETLIST_SCAN := $(NETLIST)/scan
SCAN_RUN     ?=
SCAN_CUT     ?=
SCAN_CUT_CASE := scan_chain_cut.tcl

.PHONY: netlist-scan-trace-slice netlist-scan-shift-slice netlist-scan-trace-top netlist-scan-shift-top
netlist-scan-trace-slice:
	$(call scan_trace,$(SLICE_FINAL).odb,SLICE_CHAINS,$(NETLIST_SCAN)/$(SCAN_RUN)slice,$(SCAN_CUT))

netlist-scan-shift-slice:
	$(call scan_shift,$(NETLIST_SCAN)/$(SCAN_RUN)slice,\
		$(if $(SCAN_CUT),$(NETLIST_SCAN)/$(SCAN_RUN)slice/netlist.v,$(SLICE_FINAL).v))

netlist-scan-trace-top:
	$(call scan_trace,$(TOP_FINAL).odb,TOP_CHAINS,$(NETLIST_SCAN)/$(SCAN_RUN)top,$(SCAN_CUT),\
		lsc_index_slice $(NETLIST_SCAN)/slice/chains.txt)

netlist-scan-shift-top:
	$(call scan_shift,$(NETLIST_SCAN)/$(SCAN_RUN)top,$(SLICE_FINAL).v \
		$(if $(SCAN_CUT),$(NETLIST_SCAN)/$(SCAN_RUN)top/netlist.v,$(TOP_FINAL).v))

# $(call chain_table,DOC_MODE): the table of every chain at the top's ports,
# in the build folder, and compared with or written into the integration
# notes.
define chain_table
	@echo "chain table: $(TOP_FINAL).odb"
	@$(call logged,DB=$(TOP_FINAL).odb SLICE_TABLE=$(NETLIST_SCAN)/slice/chains.txt PACKAGE=$(ROOT)/rtl/lsc_pkg.sv \
	  TABLE_OUT=$(NETLIST_SCAN)/chain_table.rst DOC=$(ROOT)/doc/integration.rst DOC_MODE=$(1) \
	  $(LAYOUT_TCL) $(ROOT)/scripts/scan_table.tcl > $(NETLIST_SCAN)/table.log 2>&1,$(NETLIST_SCAN)/table.log,note|SCAN TABLE)
endef

netlist-scan: $(CHECK_CELLS)
	@$(call need_files,$(FINAL_NETLISTS) $(SLICE_FINAL).odb $(TOP_FINAL).odb)
	@$(MAKE) --no-print-directory netlist-scan-trace-slice netlist-scan-shift-slice \
	  netlist-scan-trace-top netlist-scan-shift-top THREADS=$(CHECK_THREADS)
	$(call chain_table,compare)

scan-table:
	@$(call need_files,$(TOP_FINAL).odb $(SLICE_FINAL).odb)
	@$(MAKE) --no-print-directory netlist-scan-trace-slice THREADS=$(CHECK_THREADS)
	$(call chain_table,write)

# One flop in the middle of the name order loses its scan input, on each
# level in turn; the shift simulation must fail.
netlist-scan-bad: $(CHECK_CELLS)
	@$(call need_files,$(FINAL_NETLISTS) $(SLICE_FINAL).odb $(TOP_FINAL).odb)
	@$(MAKE) --no-print-directory netlist-scan-trace-slice THREADS=$(CHECK_THREADS)
	@for level in slice top; do \
	  $(MAKE) --no-print-directory -k netlist-scan-trace-$$level netlist-scan-shift-$$level THREADS=$(CHECK_THREADS) \
	    SCAN_RUN=cut_ SCAN_CUT=$(ROOT)/tests/cases/$(SCAN_CUT_CASE) \
	    && { echo "FAULT: the scan check passed $(SCAN_CUT_CASE) on the $$level"; exit 1; }; \
	  grep -q '^SCAN SHIFT FAILED' $(NETLIST_SCAN)/cut_$$level/sim.log \
	    || { echo "FAULT: the shift simulation passed $(SCAN_CUT_CASE) on the $$level"; exit 1; }; \
	  echo "$(SCAN_CUT_CASE) refused on the $$level"; \
	done

# RESET FROM UNKNOWN
# Each reset alone from an unknown state, on the RTL and on the final
# netlists, in the four-state simulator. The RTL's clock gates instantiate
# the kit's cell, so its run reads the cell models too.
XCHECK_DIR := $(NETLIST)/xcheck

# $(call reset_list,DIR,SOURCES): sources, macro models and the testbench.
define reset_list
	@mkdir -p $(1)
	@printf '%s\n' $(CHECK_SOURCES)/tb/models/fakeram_256x64.sv $(CHECK_SOURCES)/tb/models/fakeram7_2048x39.sv $(2) \
	  $(ROOT)/tests/reset_alone_x_tb.sv > $(1)/sim.f
endef

netlist-xcheck: $(CHECK_CELLS)
	@$(call need_files,$(FINAL_NETLISTS))
	$(call reset_list,$(XCHECK_DIR)/rtl,$(addprefix $(CHECK_SOURCES)/,$(shell sed -e 's/#.*//' rtl/files_top.f)))
	@echo "reset from unknown: RTL"
	@$(call logged,$(call sim_run,$(CHECK_CELLS) $(XCHECK_DIR)/rtl/sim.f,reset_alone_x_tb,,$(XCHECK_DIR)/rtl/sim.log),\
		$(XCHECK_DIR)/rtl/sim.log,XCHECK)
	$(call reset_list,$(XCHECK_DIR)/final,$(FINAL_NETLISTS) $(ROOT)/rtl/lsc_pkg.sv)
	@echo "reset from unknown: final netlists"
	@$(call logged,$(call sim_cells_run,$(CHECK_CELLS) $(XCHECK_DIR)/final/sim.f,reset_alone_x_tb,,$(XCHECK_DIR)/final/sim.log),\
		$(XCHECK_DIR)/final/sim.log,XCHECK)

# The flop of m_axi_awvalid fed from its own output, in the top's netlist.
XCHECK_BAD_CASE := netlist_awvalid_unreset.tcl
XCHECK_BAD_DIR  := $(XCHECK_DIR)/bad

netlist-xcheck-bad: $(CHECK_CELLS)
	@$(call need_files,$(FINAL_NETLISTS) $(TOP_FINAL).odb)
	@mkdir -p $(XCHECK_BAD_DIR)
	@$(call case_netlist,$(TOP_FINAL).odb,$(XCHECK_BAD_CASE),$(XCHECK_BAD_DIR)/hadleigh_lsc.v)
	$(call reset_list,$(XCHECK_BAD_DIR),$(SLICE_FINAL).v $(XCHECK_BAD_DIR)/hadleigh_lsc.v $(ROOT)/rtl/lsc_pkg.sv)
	@! ( $(call sim_cells_run,$(CHECK_CELLS) $(XCHECK_BAD_DIR)/sim.f,reset_alone_x_tb,,$(XCHECK_BAD_DIR)/sim.log) )
	@grep -E '^(FAULT|XCHECK FAILED)' $(XCHECK_BAD_DIR)/sim.log
	@grep -q '^FAULT: .*m_axi_awvalid unknown' $(XCHECK_BAD_DIR)/sim.log
	@echo "$(XCHECK_BAD_CASE) refused"
