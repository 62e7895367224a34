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
MACRO_LIBS  := $(KIT_LIB_DIR)/fakeram_256x64.lib
SYNTH_LIBS  := $(call kit_libs,SS) $(MACRO_LIBS)
SYNTH_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(KIT_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef

# The platform's list, plus DFFHQx4 and DFFLQx4, which have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# CONTENT STAMPS
# A stamp file holds the sums of a stage's inputs and settings. It is written
# only when they change, so a stage reruns on a change of content, not of time.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(2)) /dev/null; echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed: $(notdir $@)"; fi
endef

.PHONY: FORCE
FORCE:

# LEVELS
# $(call level,NAME,SHORT): synthesis and layout targets of one level, with
# results in build/NAME. Per-level variables (NAME_FILES, NAME_PARAMS) are
# set before the call.
level_files = $(or $($(1)_FILES),$(shell python3 -c 'import json,sys; \
	print(" ".join(f for f in json.load(open("designs/$(1).json"))["files"] if not f.startswith("tb/")))' \
	2>/dev/null),$(shell sed -e 's/#.*//' rtl/files.f 2>/dev/null))

define level
$(1)_DIR      := $(BUILD)/$(1)
$(1)_ORFS     := $(BUILD)/$(1)/orfs
$(1)_CONFIG   := $(ROOT)/flow/$(1)/config.mk
$(1)_SDC      := $(ROOT)/constraints/$(1)/flow.sdc
$(1)_RESULTS  := $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
$(1)_SOURCES  := $$(call level_files,$(1))
$(1)_SCRIPTS  := $$(wildcard flow/$(1)/* flow/common/* constraints/$(1)/*) tools/tools.mk
$(1)_LAYOUT    = $$(LAYOUT_MAKE) DESIGN_CONFIG=$$($(1)_CONFIG) WORK_HOME=$$($(1)_ORFS) \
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
	$$(call synth_run,$(1),$$(addprefix $(ROOT)/,$$($(1)_SOURCES)),$$($(1)_SDC),$$($(1)_PARAMS),$$($(1)_DIR)/synth)

# The stock flow takes the netlist as its first result; its SDC only sources
# the committed file, so that the constraints' own folder stays the source.
$$($(1)_DIR)/1_synth.odb: $$($(1)_DIR)/synth/synth.v $$($(1)_DIR)/layout.stamp
	mkdir -p $$($(1)_RESULTS)
	cp $$< $$($(1)_RESULTS)/1_2_yosys.v
	echo 'source $$($(1)_SDC)' > $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_LAYOUT) do-1_synth
	cp $$($(1)_RESULTS)/1_synth.odb $$@

$$($(1)_DIR)/layout.stamp: FORCE
	$$(call stamp,$(1) $$(THREADS),$$($(1)_SCRIPTS))

# FLOORPLAN: size, macros, taps, grid, scan flops
$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/1_synth.odb
	$$($(1)_LAYOUT) do-floorplan
	cp $$($(1)_RESULTS)/2_floorplan.odb $$@

# GLOBAL PLACEMENT: cells, scan chains, pins, port buffers and design repair
$$($(1)_DIR)/3_place_gp.odb: $$($(1)_DIR)/2_floorplan.odb
	$$($(1)_LAYOUT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized
	cp $$($(1)_RESULTS)/3_4_place_resized.odb $$@

# DETAILED PLACEMENT
$$($(1)_DIR)/3_place_dp.odb: $$($(1)_DIR)/3_place_gp.odb
	$$($(1)_LAYOUT) do-3_5_place_dp do-3_place do-3_place.sdc
	cp $$($(1)_RESULTS)/3_place.odb $$@

# DEF copies, for the open tools and sign-off
$$($(1)_DIR)/%.def: $$($(1)_DIR)/%.odb
	DB_IN=$$< DEF_OUT=$$@ $$(LAYOUT_TCL) $(ROOT)/flow/common/write_def.tcl
endef

# LSC_INDEX_SLICE
lsc_index_slice_PARAMS ?=
$(eval $(call level,lsc_index_slice,slice))

# HELP
.PHONY: help
help:
	@echo "synth-slice      synthesis of lsc_index_slice"
	@echo "floorplan-slice  floorplan, macros, grid and scan flops"
	@echo "place-slice      global placement, scan chains, pins and design repair"
	@echo "dplace-slice     detailed placement"
