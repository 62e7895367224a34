# TESTBENCH
# Every run of the top-level testbench in the four-state simulator (bench) and
# in Verilator as sign-off builds it (bench-verilator). Each run's log is kept
# in build/bench, and a run passes when its last line is BENCH PASS (the
# lines that Verilator prints at the finish, starting "- ", aside).

BENCH_RUNS    := workload bist bist_faults bist_midtraffic resets csr index space cleaner fences protocol contention \
	contention_slow capacity summary_errors
# Sign-off takes twelve runs at most, so its lists in design.json and
# designs/lsc_index_slice.json run bist_faults right after bist in one
# simulation (+test=bist +then=bist_faults), and design.json runs capacity
# after space and summary_errors after protocol.
# The RTL's clock gates instantiate the kit's cell. The four-state simulator
# reads the kit's cell models, and Verilator, which does not run the kit's
# latch primitive, reads a behavioural model of the gate.
BENCH_CELLS   := $(BUILD)/checks/cells/cells.f
BENCH_LISTS   := rtl/files_top.f tb/bench.f
BENCH_TOP     := hadleigh_lsc_tb
BENCH_PERIOD  := 1.111
BENCH_DIR     := $(BUILD)/bench
BENCH_SOURCES := $(shell cat rtl/files_top.f tb/bench.f 2>/dev/null)
BENCH_BINARY  := $(BENCH_DIR)/verilator/sim

# $(call bench_verdicts,COMMAND): COMMAND runs +test=$$run into $$log; the
# target fails when any run's last line is not BENCH PASS.
define bench_verdicts
	@mkdir -p $(BENCH_DIR)
	@failed=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run$(2).log; start=$$(date +%s%N); \
	  $(1) || true; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  printf '%-16s %6d ms  %s\n' $$run $$(( ($$(date +%s%N) - start) / 1000000 )) "$$last"; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed
endef

.PHONY: bench bench-verilator

bench: $(BENCH_CELLS)
	$(call bench_verdicts,$(call sim_run,$(BENCH_LISTS) $(BENCH_CELLS),$(BENCH_TOP),+test=$$run +period_ns=$(BENCH_PERIOD),$$log))

bench-verilator: $(BENCH_BINARY)
	$(call bench_verdicts,$(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1,-verilator)

$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_LISTS) $(wildcard tb/*.svh) tests/models/ICGx1_ASAP7_75t_R.sv
	@mkdir -p $(dir $@)
	verilator --binary --timing -Wno-fatal --top $(BENCH_TOP) $(foreach list,$(BENCH_LISTS),-f $(list)) tests/models/ICGx1_ASAP7_75t_R.sv \
	  -Mdir $(dir $@) -o sim -j 4 > $(BENCH_DIR)/verilator-build.log 2>&1 \
	  || { grep -A3 '%Error' $(BENCH_DIR)/verilator-build.log | head -40; exit 1; }
