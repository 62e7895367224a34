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
$(1)_SOURCES := $$(call level_files,$(1),$(2))
$(1)_SCRIPTS := $$(wildcard flow/$(1)/* flow/common/* constraints/$(1)/*) tools/tools.mk
$(1)_LAYOUT   = $$(LAYOUT_MAKE) DESIGN_CONFIG=$$($(1)_CONFIG) WORK_HOME=$$($(1)_DIR)/orfs \
	FLOW_ROOT=$(ROOT) LEVEL_SDC=$$($(1)_SDC)

.PHONY: synth-$(2) floorplan-$(2) place-$(2) dplace-$(2)
synth-$(2): $$($(1)_DIR)/1_synth.odb
floorplan-$(2): $$($(1)_DIR)/2_floorplan.odb
place-$(2): $$($(1)_DIR)/3_place_gp.def
dplace-$(2): $$($(1)_DIR)/3_place_dp.def

# SYNTHESIS
$$($(1)_DIR)/synth.stamp: FORCE
	$$(call stamp,$(1) $$($(1)_PARAMS) $$(SYNTH_LIBS) $$(DONT_USE),\
		$$($(1)_SOURCES) $$(wildcard constraints/$(1)/*) tools/synth.tcl tools/tools.mk)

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

# GLOBAL PLACEMENT: cells, scan chains, pins, port buffers and design repair
$$($(1)_DIR)/3_place_gp.odb: $$($(1)_DIR)/2_floorplan.odb
	$$(call layout,$(1),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized,3_place_gp)
	@cp $$($(1)_RESULTS)/3_4_place_resized.odb $$@

# DETAILED PLACEMENT
$$($(1)_DIR)/3_place_dp.odb: $$($(1)_DIR)/3_place_gp.odb
	$$(call layout,$(1),do-3_5_place_dp do-3_place do-3_place.sdc,3_place_dp)
	@cp $$($(1)_RESULTS)/3_place.odb $$@

# DEF copies, for the open tools and sign-off
$$($(1)_DIR)/%.def: $$($(1)_DIR)/%.odb
	@DB_IN=$$< DEF_OUT=$$@ $$(LAYOUT_TCL) $(ROOT)/flow/common/write_def.tcl > $$@.log 2>&1

# CHECKS
.PHONY: equiv-$(2) early-$(2) timing-$(2) picture-$(2)

# Equivalence of the placed, stitched netlist with the RTL, scan held off.
equiv-$(2): $$($(1)_DIR)/3_place_gp.odb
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

# HADLEIGH_LSC
include flow/hadleigh_lsc/top.mk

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

# HELP
.PHONY: help
help:
	@echo "synth-slice       synthesis of lsc_index_slice"
	@echo "floorplan-slice   floorplan, SRAMs, grid and scan flops"
	@echo "place-slice       global placement, scan chains, pins and design repair"
	@echo "dplace-slice      detailed placement"
	@echo "timing-slice      slow-corner timing of the placed slice by mode"
	@echo "picture-slice     picture of the placed slice"
	@echo "equiv-slice       placed netlist against the RTL"
	@echo "early-slice       early sign-off of the placed slice"
	@echo "check-floorplan-slice, check-floorplan-bad-slice"
	@echo "ci-flow           the flow's part of CI"
