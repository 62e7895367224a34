SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

ROOT    := $(CURDIR)
BUILD   := $(ROOT)/build
THREADS ?= 8

include tools/tools.mk

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
KIT_VTS      := L R SL
kit_libs = $(foreach vt,$(KIT_VTS),$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_*.lib*)))
MACRO_LIBS := $(KIT_LIB_DIR)/fakeram_256x64.lib
SYNTH_LIBS := $(call kit_libs,SS) $(MACRO_LIBS)
KIT_LEFS   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(KIT_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef
SYNTH_LEFS := $(KIT_LEFS)

# The platform's list, plus the flops that have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# CONTENT STAMPS
# A stamp holds the sums of a stage's inputs and settings, and is written only
# when they change, so a stage reruns on a change of content, not of time.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(2)) /dev/null; echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# LAYOUT STEPS
# $(call layout,LEVEL,STAGES,LOG): stock flow steps, with the log kept in
# build/LEVEL/logs and its errors shown on failure.
define layout
	@mkdir -p $($(1)_DIR)/logs
	@echo "layout $(3): $(2)"
	@$($(1)_LAYOUT) $(2) > $($(1)_DIR)/logs/$(3).log 2>&1 || { \
	  grep -E 'Error|ERROR|FLOW CHECK|FAULT' $($(1)_DIR)/logs/$(3).log | tail -30; exit 1; }
endef

# LEVELS
# $(call level,NAME,SHORT) makes synth-SHORT, floorplan-SHORT, place-SHORT,
# dplace-SHORT and the checks of one level, with results in build/NAME.
# NAME_FILES (default: rtl/files_SHORT.f, else designs/NAME.json) and
# NAME_PARAMS (name value ...) may be set before the call.
level_files = $(or $($(1)_FILES),$(shell sed -e 's/#.*//' rtl/files_$(2).f 2>/dev/null),\
	$(shell python3 -c 'import json; \
	print(" ".join(f for f in json.load(open("designs/$(1).json"))["files"] if not f.startswith("tb/")))' \
	2>/dev/null))

define level
$(1)_DIR     := $(BUILD)/$(1)
$(1)_CONFIG  := $(ROOT)/flow/$(1)/config.mk
$(1)_SDC     := $(ROOT)/constraints/$(1)/flow.sdc
$(1)_RESULTS := $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
$(1)_REPORTS := $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base
$(1)_SOURCES := $$(call level_files,$(1),$(2))
$(1)_LATE    := $$(wildcard flow/$(1)/cts* flow/$(1)/route* flow/$(1)/eco* flow/common/eco* flow/common/metal_eco* flow/$(1)/metal_eco* \
	flow/$(1)/final* flow/$(1)/views* \
	flow/$(1)/stage_report.tcl constraints/$(1)/views.sdc)
$(1)_SCRIPTS := $$(filter-out $$($(1)_LATE),$$(wildcard flow/$(1)/* flow/common/* constraints/$(1)/*)) tools/tools.mk
$(1)_CTS_FILES   := $$(wildcard flow/$(1)/cts* flow/$(1)/stage_report.tcl) tools/tools.mk
$(1)_ROUTE_FILES := $$(wildcard flow/$(1)/route* flow/$(1)/stage_report.tcl) tools/tools.mk
$(1)_ECO_FILES   := $$(wildcard flow/$(1)/eco*) flow/common/eco.tcl tools/tools.mk
$(1)_FINAL_FILES := $$(wildcard flow/$(1)/final*) tools/tools.mk
$(1)_FINAL_STEPS := do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
$(1)_LAYOUT   = $$(LAYOUT_MAKE) DESIGN_CONFIG=$$($(1)_CONFIG) WORK_HOME=$$($(1)_DIR)/orfs \
	FLOW_ROOT=$(ROOT) LEVEL_SDC=$$($(1)_SDC)

.PHONY: synth-$(2) floorplan-$(2) spares-$(2) place-$(2) dplace-$(2) cts-$(2) grt-$(2) route-$(2) final-$(2)
synth-$(2): $$($(1)_DIR)/1_synth.odb
floorplan-$(2): $$($(1)_DIR)/2_floorplan.odb
spares-$(2): $$($(1)_DIR)/2_spares.odb
place-$(2): $$($(1)_DIR)/3_place_gp.def
dplace-$(2): $$($(1)_DIR)/3_place_dp.def
cts-$(2): $$($(1)_DIR)/4_cts.def
grt-$(2): $$($(1)_DIR)/5_1_grt.odb
route-$(2): $$($(1)_DIR)/5_route.def
final-$(2): $$($(1)_DIR)/6_final.def

# SYNTHESIS
$$($(1)_DIR)/synth.stamp: FORCE
	$$(call stamp,$(1) $$($(1)_PARAMS) $$(SYNTH_LIBS) $$(DONT_USE),\
		$$($(1)_SOURCES) $$(filter-out $$($(1)_LATE),$$(wildcard constraints/$(1)/*)) tools/synth.tcl tools/tools.mk)

$$($(1)_DIR)/synth/synth.v: $$($(1)_DIR)/synth.stamp
	@echo "synthesis: $(1) $$($(1)_PARAMS)"
	$$(call synth_run,$(1),$$(addprefix $(ROOT)/,$$($(1)_SOURCES)),$$($(1)_SDC),$$($(1)_PARAMS),$$($(1)_DIR)/synth)

$$($(1)_DIR)/layout.stamp: FORCE
	$$(call stamp,$(1) $$(THREADS),$$($(1)_SCRIPTS))

# The stock flow takes the netlist as its first result. Its SDC only sources
# the committed file, so that the constraints keep their own folder.
$$($(1)_DIR)/1_synth.odb: $$($(1)_DIR)/synth/synth.v $$($(1)_DIR)/layout.stamp
	@mkdir -p $$($(1)_RESULTS)
	@cp $$< $$($(1)_RESULTS)/1_2_yosys.v
	@echo 'source $$($(1)_SDC)' > $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(call layout,$(1),do-1_synth,1_synth)
	@cp $$($(1)_RESULTS)/1_synth.odb $$@

# FLOORPLAN: core size, SRAMs, taps, grid, scan flops
$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/1_synth.odb
	$$(call layout,$(1),do-floorplan,2_floorplan)
	@cp $$($(1)_RESULTS)/2_floorplan.odb $$@

# SPARE CELLS: groups fixed on the rows before the logic is placed
$$($(1)_DIR)/2_spares.odb: $$($(1)_DIR)/2_floorplan.odb
	$$(call layout,$(1),run RUN_SCRIPT=$(ROOT)/flow/common/spares.tcl SPARE_SETTINGS=$(ROOT)/flow/$(1)/spares.tcl \
		SPARE_DB_IN=$$< SPARE_DB_OUT=$$@.new,2_spares)
	@grep '^SPARE' $$($(1)_DIR)/logs/2_spares.log
	@mv -f $$@.new $$@

# GLOBAL PLACEMENT: cells, scan chains, pins, port buffers and design repair
$$($(1)_DIR)/3_place_gp.odb: $$($(1)_DIR)/2_spares.odb
	@cp $$< $$($(1)_RESULTS)/2_floorplan.odb
	$$(call layout,$(1),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized,3_place_gp)
	@cp $$($(1)_RESULTS)/3_4_place_resized.odb $$@

# DETAILED PLACEMENT
$$($(1)_DIR)/3_place_dp.odb: $$($(1)_DIR)/3_place_gp.odb
	$$(call layout,$(1),do-3_5_place_dp do-3_place do-3_place.sdc,3_place_dp)
	@cp $$($(1)_RESULTS)/3_place.odb $$@

# LATER STAGES
# Each stage's stamp holds the sums of its input database and its own
# settings, and the stage starts from that database, so that the layout can
# be taken up again at any stage whose inputs changed.
$$($(1)_DIR)/3_place_dp.sdc: $$($(1)_DIR)/3_place_dp.odb
	@cp $$($(1)_RESULTS)/3_place.sdc $$@

$$($(1)_DIR)/4_cts.stamp: $$($(1)_DIR)/3_place_dp.odb $$($(1)_DIR)/3_place_dp.sdc FORCE
	$$(call stamp,$(1) cts $$(THREADS),$$< $$($(1)_DIR)/3_place_dp.sdc $$($(1)_CTS_FILES))

$$($(1)_DIR)/5_1_grt.stamp: $$($(1)_DIR)/4_cts.odb FORCE
	$$(call stamp,$(1) grt $$(THREADS),$$< $$($(1)_ROUTE_FILES))

$$($(1)_DIR)/5_route.stamp: $$($(1)_DIR)/5_1_grt.odb FORCE
	$$(call stamp,$(1) route $$(THREADS),$$< $$($(1)_ROUTE_FILES))

$$($(1)_DIR)/5_eco.stamp: $$($(1)_DIR)/5_route.odb FORCE
	$$(call stamp,$(1) eco $$(THREADS),$$< $$($(1)_DIR)/5_route.sdc $$($(1)_ECO_FILES))

$$($(1)_DIR)/6_final.stamp: $$($(1)_DIR)/5_eco.odb FORCE
	$$(call stamp,$(1) final $$(THREADS) $$($(1)_FINAL_STEPS),$$< $$($(1)_FINAL_FILES))

# CLOCK TREE: tree, SRAM clock pins, setup and hold repair at both corners
$$($(1)_DIR)/4_cts.odb: $$($(1)_DIR)/4_cts.stamp
	@cp $$($(1)_DIR)/3_place_dp.odb $$($(1)_RESULTS)/3_place.odb
	@cp $$($(1)_DIR)/3_place_dp.sdc $$($(1)_RESULTS)/3_place.sdc
	$$(call layout,$(1),do-4_1_cts do-4_cts,4_cts)
	@grep '^STAGE' $$($(1)_DIR)/logs/4_cts.log || true
	@cp $$($(1)_RESULTS)/4_cts.sdc $$($(1)_DIR)/4_cts.sdc
	@cp $$($(1)_RESULTS)/4_cts.odb $$@

# GLOBAL ROUTE, with repair; any overflow stops the layout here
$$($(1)_DIR)/5_1_grt.odb: $$($(1)_DIR)/5_1_grt.stamp
	@cp $$($(1)_DIR)/4_cts.odb $$($(1)_RESULTS)/4_cts.odb
	@cp $$($(1)_DIR)/4_cts.sdc $$($(1)_RESULTS)/4_cts.sdc
	$$(call layout,$(1),do-5_1_grt,5_1_grt)
	@grep '^STAGE' $$($(1)_DIR)/logs/5_1_grt.log || true
	@overflow=$$$$(awk '/^Total/ {total = $$$$NF} END {print total}' $$($(1)_DIR)/logs/5_1_grt.log); \
	  echo "global route overflow: $$$${overflow:-unread}"; test "$$$$overflow" = 0
	@cp $$($(1)_RESULTS)/5_1_grt.sdc $$($(1)_DIR)/5_1_grt.sdc
	@cp $$($(1)_RESULTS)/5_1_grt.odb $$@

# DETAILED ROUTE, antenna repair and filler cells
$$($(1)_DIR)/5_route.odb: $$($(1)_DIR)/5_route.stamp
	@cp $$($(1)_DIR)/5_1_grt.odb $$($(1)_RESULTS)/5_1_grt.odb
	@cp $$($(1)_DIR)/5_1_grt.sdc $$($(1)_RESULTS)/5_1_grt.sdc
	$$(call layout,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route)
	@echo "router violations: $$$$(grep -c '^violation type' $$($(1)_REPORTS)/5_route_drc.rpt)"
	@cp $$($(1)_RESULTS)/5_route.sdc $$($(1)_DIR)/5_route.sdc
	@cp $$($(1)_RESULTS)/5_route.odb $$@

# ECO: timing repaired on the routed database, only where the extracted
# slack falls below the level's floors; otherwise the database passes as is
$$($(1)_DIR)/5_eco.odb: $$($(1)_DIR)/5_eco.stamp
	@mkdir -p $$($(1)_DIR)/eco
	$$(call layout,$(1),run RUN_SCRIPT=$(ROOT)/flow/common/eco.tcl ECO_SETTINGS=$(ROOT)/flow/$(1)/eco.tcl ECO_DB_IN=$$($(1)_DIR)/5_route.odb \
		ECO_SDC=$$($(1)_DIR)/5_route.sdc ECO_DIR=$$($(1)_DIR)/eco ECO_DB_OUT=$$@.new,5_eco)
	@grep '^ECO' $$($(1)_DIR)/logs/5_eco.log
	@mv -f $$@.new $$@
	@touch $$@

# FINAL: database, DEF, netlist, parasitics and GDS
$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/6_final.stamp
	@cp $$($(1)_DIR)/5_eco.odb $$($(1)_RESULTS)/5_route.odb
	@cp $$($(1)_DIR)/5_route.sdc $$($(1)_RESULTS)/5_route.sdc
	$$(call layout,$(1),$$($(1)_FINAL_STEPS),6_final)
	@cp $$($(1)_RESULTS)/6_final.odb $$@
	@for kind in def v sdc spef gds; do cp $$($(1)_RESULTS)/6_final.$$$$kind $$($(1)_DIR)/6_final.$$$$kind; done

$$($(1)_DIR)/6_final.def $$($(1)_DIR)/6_final.v $$($(1)_DIR)/6_final.gds $$($(1)_DIR)/6_final.spef: \
	$$($(1)_DIR)/6_final.odb ;

# DEF copies, for the open tools and sign-off
$$($(1)_DIR)/%.def: $$($(1)_DIR)/%.odb
	@DB_IN=$$< DEF_OUT=$$@ $$(LAYOUT_TCL) $(ROOT)/flow/common/write_def.tcl > $$@.log 2>&1

# CHECKS
.PHONY: equiv-$(2) early-$(2) timing-$(2) picture-$(2)

# Equivalence of the placed, stitched netlist with the RTL, scan held off,
# on the level's clocks and resets where it names them.
equiv-$(2): $$($(1)_DIR)/3_place_gp.odb
	EQUIV_CLOCKS='$$(or $$($(1)_EQUIV_CLOCKS),clk)' EQUIV_RESETS='$$($(1)_EQUIV_RESETS)' \
	$$(call equiv_run,$(1),$$(addprefix $(ROOT)/,$$($(1)_SOURCES)),$$($(1)_PARAMS),$$<,\
		$$($(1)_DIR)/synth/stages,scan_enable=0,scan_out,$$($(1)_DIR)/equiv)

early-$(2): $$($(1)_DIR)/3_place_gp.def
	signoff run signoff/$(1).toml --early $$<

# Slow-corner timing of the detailed placement in each mode and in the flow's SDC.
timing-$(2): $$($(1)_DIR)/3_place_dp.odb
	@mkdir -p $$($(1)_DIR)/reports
	@for mode in func shift bist flow; do \
	  DB=$$< LIBS='$$(SYNTH_LIBS)' SDC=constraints/$(1)/$$$$mode.sdc PLATFORM_DIR=$$(PLATFORM_DIR) \
	    REPORT=$$($(1)_DIR)/reports/$$$$mode.rpt $$(LAYOUT_TCL) scripts/report_timing.tcl 2>&1 \
	    | grep -E '^TIMING|Error'; \
	done

picture-$(2): $$($(1)_DIR)/3_place_dp.def
	LEFS='$$(KIT_LEFS)' DEF=$$< IMAGE=$$($(1)_DIR)/placed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit scripts/layout_image.tcl > $$($(1)_DIR)/picture.log 2>&1
endef

# LSC_INDEX_SLICE
lsc_index_slice_PARAMS ?=
$(eval $(call level,lsc_index_slice,slice))

# Floorplan and scan targets of the slice, held on its placed DEF.
SLICE_CHECK = LEFS='$(KIT_LEFS)' DEF=$< CONFIG=$(lsc_index_slice_CONFIG) PACKAGE=rtl/lsc_pkg.sv \
	openroad -no_init -exit scripts/check_floorplan.tcl 2>&1

.PHONY: check-floorplan-slice check-floorplan-bad-slice
check-floorplan-slice: $(lsc_index_slice_DIR)/3_place_gp.def
	$(SLICE_CHECK) | grep -E '^(note|FAULT|FLOORPLAN|Error)'

# The check must refuse a west SRAM that is not mirrored.
check-floorplan-bad-slice: $(lsc_index_slice_DIR)/3_place_gp.def
	! CASE=tests/cases/floorplan_unmirrored_macro.tcl $(SLICE_CHECK) | grep -E '^(FAULT|FLOORPLAN|Error)'

include flow/views.mk
include flow/metal_eco.mk

# PICTURES
.PHONY: picture-routed-slice
picture-routed-slice: $(lsc_index_slice_DIR)/6_final.def
	LEFS='$(KIT_LEFS)' DEF=$< IMAGE=$(lsc_index_slice_DIR)/routed.png RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit scripts/layout_image.tcl > $(lsc_index_slice_DIR)/picture_routed.log 2>&1

# HADLEIGH_LSC
include flow/hadleigh_lsc/top.mk

# TOP EQUIVALENCE
# The routed top against the RTL on both clocks from both resets, with the
# slices and SRAMs compared at their pins. EQUIV_TOP_BASE may name another
# folder with a routed top (6_final.odb) and its synthesis (synth/). Cases
# on that top test the proof: one gate changed, or the RTL with the
# core-reset fix taken out, must be found to differ.
EQUIV_TOP         := $(BUILD)/equiv-top
EQUIV_TOP_BASE    ?= $(hadleigh_lsc_DIR)
EQUIV_TOP_UNFIXED := tests/cases/core_reset_lite_removed.patch

# $(call top_equiv,SOURCES,ODB,SYNTH,DIR): the routed top's equivalence.
top_equiv = EQUIV_CLOCKS='$(hadleigh_lsc_EQUIV_CLOCKS)' EQUIV_RESETS='$(hadleigh_lsc_EQUIV_RESETS)' \
	$(call equiv_run,hadleigh_lsc,$(1),$(hadleigh_lsc_PARAMS),$(2),$(3)/stages,scan_enable=0,scan_out,$(4))

# $(call case_db,DB,CASE,OUT): DB after a case's edit.
case_db = DB=$(1) CASE=$(ROOT)/tests/cases/$(2) DB_OUT=$(3) \
	$(LAYOUT_TCL) $(ROOT)/scripts/case_db.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }

.PHONY: equiv-final-top equiv-bad-top
equiv-final-top equiv-bad-top: private SYNTH_LIBS = $(call kit_libs,SS) $(MACRO_LIBS) \
	$(TOP_MACRO_LIBS) $(TOP_SLICE_VIEWS)/lsc_index_slice_slow.lib

equiv-final-top:
	@test -s $(EQUIV_TOP_BASE)/6_final.odb || { echo "no routed top in $(EQUIV_TOP_BASE)"; exit 1; }
	@start=$$(date +%s); \
	$(call top_equiv,$(addprefix $(ROOT)/,$(hadleigh_lsc_SOURCES)),$(EQUIV_TOP_BASE)/6_final.odb,\
		$(EQUIV_TOP_BASE)/synth,$(EQUIV_TOP)/final); \
	echo "equivalence of the routed top: pass in $$(( $$(date +%s) - start )) s"

# Both bad cases must be found to differ, and a run without a verdict fails:
# one gate changed in the layout, and the routed top against the RTL without
# the core-reset fix, which only the proof of the synthesis can refuse.
equiv-bad-top:
	@test -s $(EQUIV_TOP_BASE)/6_final.odb || { echo "no routed top in $(EQUIV_TOP_BASE)"; exit 1; }
	@rm -rf $(EQUIV_TOP)/bad && mkdir -p $(EQUIV_TOP)/bad/gate $(EQUIV_TOP)/bad/unfixed
	@$(call case_db,$(EQUIV_TOP_BASE)/6_final.odb,netlist_accepted_or.tcl,$(EQUIV_TOP)/bad/gate/6_final.odb)
	@status=0; \
	$(call top_equiv,$(addprefix $(ROOT)/,$(hadleigh_lsc_SOURCES)),$(EQUIV_TOP)/bad/gate/6_final.odb,\
		$(EQUIV_TOP_BASE)/synth,$(EQUIV_TOP)/bad/gate/equiv) || status=$$?; \
	test $$status = 1 || { echo "the equivalence did not find the changed gate (exit $$status)"; exit 1; }
	@echo "netlist_accepted_or.tcl refused"
	@cp -r rtl $(EQUIV_TOP)/bad/unfixed/
	@patch -s -d $(EQUIV_TOP)/bad/unfixed -p1 --no-backup-if-mismatch < $(EQUIV_TOP_UNFIXED)
	@status=0; \
	$(call top_equiv,$(addprefix $(EQUIV_TOP)/bad/unfixed/,$(hadleigh_lsc_SOURCES)),$(EQUIV_TOP_BASE)/6_final.odb,\
		$(EQUIV_TOP_BASE)/synth,$(EQUIV_TOP)/bad/unfixed/equiv) || status=$$?; \
	test $$status = 1 || { echo "the equivalence did not find the core-reset fix taken out (exit $$status)"; exit 1; }
	@echo "the routed top against the RTL with $(notdir $(EQUIV_TOP_UNFIXED)) refused"

# SIGN-OFF
# Every level from a clean checkout to GDS, then the sign-off command on the
# slice and the top, and the project's own checks on both levels' final
# files and the RTL in rtl/. It runs outside CI. Every part runs even when
# an earlier one fails, and build/signoff/summary.txt keeps each verdict and
# its time.
# SIGNOFF_FLAGS=--release holds every configuration to the release bars.
# The slice's run goes beside the top's layout, and the own checks beside
# the top's run.
SIGNOFF_RUNS       := $(BUILD)/signoff
SIGNOFF_FLAGS      ?=
SIGNOFF_OWN_CHECKS := scan-slice scan-top xcheck targets-slice targets-top flat-timing netlist-tests \
	reset-order reset-order-bad reset-order-bad-rtl equiv-final-top equiv-bad-top
.PHONY: signoff signoff-top-build signoff-checks $(addprefix signoff-run-,lsc_index_slice hadleigh_lsc)
signoff:
	$(MAKE) --no-print-directory final-slice views-slice
	@mkdir -p $(SIGNOFF_RUNS) && : > $(SIGNOFF_RUNS)/summary.txt
	-$(MAKE) --no-print-directory -j 2 signoff-run-lsc_index_slice signoff-top-build SIGNOFF_JOBS=4
	-$(MAKE) --no-print-directory -j 2 signoff-run-hadleigh_lsc signoff-checks
	@cat $(SIGNOFF_RUNS)/summary.txt
	@test $$(wc -l < $(SIGNOFF_RUNS)/summary.txt) = $(words lsc_index_slice hadleigh_lsc $(SIGNOFF_OWN_CHECKS)) \
	  || { echo "some part of the sign-off gave no verdict"; exit 1; }
	@! grep -v -E ': (SIGNOFF PASS|PASS) ' $(SIGNOFF_RUNS)/summary.txt

# The top's build runs one job at a time, as it does alone, while the
# slice's sign-off takes the other job.
signoff-top-build:
	$(MAKE) --no-print-directory -j 1 final-top
	$(MAKE) --no-print-directory -j 1 views-top

SIGNOFF_JOBS ?= $(THREADS)
$(addprefix signoff-run-,lsc_index_slice hadleigh_lsc): signoff-run-%:
	@mkdir -p $(SIGNOFF_RUNS)
	@start=$$(date +%s); status=0; \
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUNS)/$* > $(SIGNOFF_RUNS)/$*.log 2>&1 || status=1; \
	verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_RUNS)/$*.log | tail -n 1); \
	echo "$*: $${verdict:-no verdict} ($$(( $$(date +%s) - start )) s)" | tee -a $(SIGNOFF_RUNS)/summary.txt; \
	exit $$status

signoff-checks:
	@status=0; for check in $(SIGNOFF_OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_RUNS)/$$check.log 2>&1; then verdict=PASS; \
	  else verdict=FAIL; status=1; fi; \
	  echo "$$check: $$verdict ($$(( $$(date +%s) - start )) s)" | tee -a $(SIGNOFF_RUNS)/summary.txt; \
	done; \
	exit $$status

# TESTBENCH AND PROTOCOL MODELS
include tb/bench.mk
include model/model.mk
include scripts/checks.mk
include scripts/reset_order.mk

# CONTINUOUS INTEGRATION
# Synthesis and global placement of the slice, which stop on unconstrained
# endpoints, unmatched SDC names, illegal macros and open supplies; then
# equivalence with the RTL, the early sign-off and the floorplan check,
# which must also refuse a bad floorplan.
.PHONY: ci-flow
ci-flow: place-slice
	$(MAKE) --no-print-directory equiv-slice
	$(MAKE) --no-print-directory early-slice
	$(MAKE) --no-print-directory check-floorplan-slice
	$(MAKE) --no-print-directory check-floorplan-bad-slice

# The README's test command: sign-off's function checks on the RTL and the
# bench (coverage and mutants included), the slice's flow through placement
# with its checks, and the early sign-off of the top on its synthesized
# netlist, which reads the routed slice's views.
SIGNOFF_CI := $(BUILD)/signoff-ci
CI_CHECKS  ?= lock,design,bench,coverage,mutants

# The function checks run beside the layout steps and their log follows
# the layout's at the end. The top's mutants set CI's time and run on
# alone for most of it once the layout steps end, so they take 14 jobs:
# with 11 they took 914 s once the bench had the four fault cases, which
# held .ci/run at 920 s.
CI_FUNCTION_JOBS ?= 14

.PHONY: ci ci-function ci-layout ci-early-top
ci:
	@mkdir -p $(SIGNOFF_CI)
	@$(MAKE) --no-print-directory ci-function > $(SIGNOFF_CI)/function.log 2>&1 & checks=$$!; \
	  layout=0; $(MAKE) --no-print-directory ci-layout || layout=$$?; \
	  function=0; wait $$checks || function=$$?; \
	  cat $(SIGNOFF_CI)/function.log; \
	  [ $$layout -eq 0 ] && [ $$function -eq 0 ]

ci-function:
	signoff run signoff/hadleigh_lsc.toml --only $(CI_CHECKS) -j $(CI_FUNCTION_JOBS) --out $(SIGNOFF_CI)/hadleigh_lsc

ci-layout: ci-flow
	$(MAKE) --no-print-directory dplace-slice
	$(MAKE) --no-print-directory ci-early-top

ci-early-top: $(hadleigh_lsc_DIR)/synth/synth.v $(SLICE_VIEW_FILES)
	signoff run signoff/hadleigh_lsc.toml --early $< -j $(THREADS) --out $(SIGNOFF_CI)/hadleigh_lsc.early

# HELP
.PHONY: help
help:
	@echo "synth-slice       synthesis of lsc_index_slice"
	@echo "floorplan-slice   floorplan, SRAMs, grid and scan flops"
	@echo "spares-slice      spare-cell groups fixed on the rows (spares-top for the top)"
	@echo "place-slice       global placement, scan chains, pins and design repair"
	@echo "dplace-slice      detailed placement"
	@echo "cts-slice         clock tree, SRAM clock pins, setup and hold repair"
	@echo "grt-slice         global route and repair; stops on overflow"
	@echo "route-slice       detailed route, antenna repair and filler cells"
	@echo "final-slice       final database, DEF, netlist, parasitics and GDS"
	@echo "views-slice       the slice's hand-off views"
	@echo "views-top         the top's hand-off views"
	@echo "views-bad-slice   the views' checks on bad inputs, which they must refuse"
	@echo "views-bad-gds     the GDS check on bad merges, which it must refuse"
	@echo "picture-routed-slice  picture of the routed slice"
	@echo "timing-slice      slow-corner timing of the placed slice by mode"
	@echo "picture-slice     picture of the placed slice"
	@echo "equiv-slice       placed netlist against the RTL"
	@echo "early-slice       early sign-off of the placed slice"
	@echo "check-floorplan-slice, check-floorplan-bad-slice"
	@echo "ci-flow           the flow's part of CI"
	@echo "ci                the README's test command"
	@echo "views             hand-off views of both levels"
	@echo "signoff           every level to GDS, sign-off and the own checks (outside CI);"
	@echo "                  SIGNOFF_FLAGS=--release holds each configuration to the release bars"
	@echo "cts-top, grt-top, route-top, final-top   the top's clock tree, global route, detailed route and final database"
	@echo "flat-timing       both levels' final netlists and parasitics, every mode at SS and FF"
	@echo "netlist-tests     BIST at SS, the fault map, bench runs, scan and reset checks on the final netlists"
	@echo "reset-order       every release order of the two resets from an unknown start, RTL and final netlists"
	@echo "reset-order-rtl   the same on the RTL alone"
	@echo "reset-order-bad, reset-order-bad-rtl   the top synthesized without the core-reset fix, and the RTL"
	@echo "                  with its first version, which act on unreset lite state and which it must refuse"
	@echo "eco-trial         the trial of the metal-only ECO stage on a copy of the routed top (outside signoff)"
	@echo "eco-trial-bad     the same with a change list that moves and adds cells, which the proofs must refuse"
	@echo "equiv-final-top   the routed top against the RTL (EQUIV_TOP_BASE, default the top's build folder)"
	@echo "equiv-bad-top     one gate changed, and the RTL without the core-reset fix, which the equivalence must refuse"
	@echo "picture-routed-top  picture of the routed top"
	@echo "bench, bench-verilator   every testbench run"
	@echo "model             the protocol models (outside CI)"
