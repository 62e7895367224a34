# HADLEIGH_LSC
# The top level takes the slice as a hardened block, so the slice's own RTL
# stays out of the top's synthesis, which reads the slice's timing view. The
# top reads the routed slice's own views. TOP_SLICE_VIEWS=$(TOP_EARLY_VIEWS)
# with TOP_SLICE_DEF set to the same database's DEF starts it early instead,
# from views written of TOP_SLICE_SOURCE.
TOP_SLICE_VIEWS  ?= $(SLICE_VIEWS)
TOP_SLICE_DEF    ?= $(lsc_index_slice_DIR)/6_final.def
TOP_EARLY_VIEWS  := $(BUILD)/hadleigh_lsc/slice
TOP_SLICE_LEF    := $(BUILD)/hadleigh_lsc/abstract/lsc_index_slice.lef
TOP_SLICE_SOURCE ?= $(lsc_index_slice_DIR)/3_place_dp.odb
TOP_MACROS       := fakeram7_2048x39
TOP_MACRO_LIBS   := $(foreach name,$(TOP_MACROS),$(KIT_LIB_DIR)/$(name).lib)
TOP_MACRO_LEFS   := $(foreach name,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(name).lef)

hadleigh_lsc_FILES := $(filter-out rtl/lsc_index_slice.sv,$(shell sed -e 's/#.*//' rtl/files_top.f 2>/dev/null))
hadleigh_lsc_PARAMS ?=
$(eval $(call level,hadleigh_lsc,top))

# The own checks read the final files of these folders and the sources in
# CHECK_SOURCES; a metal-only ECO can point them at its result and its
# patched copy of rtl/ and tb/.
lsc_index_slice_CHECK_DIR ?= $(lsc_index_slice_DIR)
hadleigh_lsc_CHECK_DIR    ?= $(hadleigh_lsc_DIR)
CHECK_SOURCES             ?= $(ROOT)

# EARLY SLICE VIEWS
# The slice's abstract and one timing view a corner, each corner in a session
# of its own, from the slice's latest placed or routed database, which the
# slice's own targets build. The stamp changes only with the views' content,
# so a rebuilt slice that looks the same from outside leaves the top alone.
TOP_VIEW_CORNERS := slow typical fast
TOP_VIEW_FILES := $(TOP_SLICE_LEF) \
	$(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_SLICE_VIEWS)/lsc_index_slice_$(corner).lib)
TOP_VIEW_KIT_slow    := SS
TOP_VIEW_KIT_typical := TT
TOP_VIEW_KIT_fast    := FF

.PHONY: slice-views
slice-views: $(TOP_SLICE_VIEWS)/views.stamp

$(TOP_EARLY_VIEWS)/lsc_index_slice_%.lib: $(TOP_SLICE_SOURCE) flow/hadleigh_lsc/slice_views.tcl
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DIR=$(@D) SLICE_DB=$< PLATFORM_DIR=$(PLATFORM_DIR) \
	VIEW_LIBS='$(call kit_libs,$(TOP_VIEW_KIT_$*)) $(MACRO_LIBS)' \
	$(LAYOUT_TCL) $(ROOT)/flow/hadleigh_lsc/slice_views.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }

$(TOP_EARLY_VIEWS)/lsc_index_slice.lef: $(TOP_EARLY_VIEWS)/lsc_index_slice_slow.lib

$(TOP_EARLY_VIEWS)/views.stamp: $(addprefix $(TOP_EARLY_VIEWS)/,$(notdir $(TOP_VIEW_FILES))) FORCE
	$(call stamp,views,$^)

# TOP'S ABSTRACT OF THE SLICE
# The slice's own abstract, with the empty strip along the slice's outer
# edge opened (slice_abstract.tcl).
$(TOP_SLICE_LEF): $(TOP_SLICE_VIEWS)/lsc_index_slice.lef $(TOP_SLICE_DEF) \
		flow/hadleigh_lsc/slice_abstract.tcl
	@mkdir -p $(@D)
	ABSTRACT_IN=$< ABSTRACT_DEF=$(TOP_SLICE_DEF) ABSTRACT_OUT=$@ \
		tclsh flow/hadleigh_lsc/slice_abstract.tcl

$(hadleigh_lsc_DIR)/layout.stamp: $(TOP_SLICE_LEF)

# The top's synthesis and layout read the spine's second SRAM and the slice.
$(hadleigh_lsc_DIR)/synth/synth.v: $(TOP_SLICE_VIEWS)/views.stamp
$(hadleigh_lsc_DIR)/synth/synth.v timing-top: \
	private SYNTH_LIBS += $(TOP_MACRO_LIBS) $(TOP_SLICE_VIEWS)/lsc_index_slice_slow.lib
$(hadleigh_lsc_DIR)/synth/synth.v: $(TOP_SLICE_LEF)
$(hadleigh_lsc_DIR)/synth/synth.v: \
	private SYNTH_LEFS += $(TOP_MACRO_LEFS) $(TOP_SLICE_LEF)
hadleigh_lsc_SCRIPTS += $(TOP_VIEW_FILES)
hadleigh_lsc_LAYOUT += SLICE_VIEWS=$(TOP_SLICE_VIEWS) SLICE_LEF=$(TOP_SLICE_LEF)
picture-top: private KIT_LEFS += $(TOP_MACRO_LEFS) $(TOP_SLICE_LEF)

# GDS
# The final stage streams the top with the slice left empty and then merges
# in the slice's own GDS (final.mk), so it waits for that GDS and reruns when
# it or the merge changes.
TOP_SLICE_GDS = $(TOP_SLICE_VIEWS)/lsc_index_slice.gds
hadleigh_lsc_FINAL_STEPS += do-gds-slice
hadleigh_lsc_FINAL_FILES += $(TOP_SLICE_GDS) scripts/gds_merge.py
$(hadleigh_lsc_DIR)/6_final.stamp: $(TOP_SLICE_GDS)

# BUMPS
# Sign-off feeds the grid at the M9 straps under each bump, so the list of
# feed points follows the floorplan and is written from it.
.PHONY: bumps-top
bumps-top: $(hadleigh_lsc_DIR)/2_floorplan.odb
	DB_IN=$< BUMPS_OUT=$(ROOT)/signoff/hadleigh_lsc.bumps.toml \
	$(LAYOUT_TCL) $(ROOT)/flow/hadleigh_lsc/bumps.tcl

# A picture of the placed spine, cells drawn, for the documents.
.PHONY: picture-spine-top
picture-spine-top: $(hadleigh_lsc_DIR)/3_place_dp.def
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_LAYERS= PICTURE_WIDTH=1200 \
	PICTURE_LEFS='$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TOP_MACRO_LEFS) $(TOP_SLICE_LEF)' \
	PICTURE_AREA="$$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print 0, 0.3 * $$8 / unit, $$7 / unit, 0.7 * $$8 / unit}' $<)" \
	PICTURE_PNG=$(hadleigh_lsc_DIR)/spine.png QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit $(ROOT)/flow/hadleigh_lsc/picture.tcl > $(hadleigh_lsc_DIR)/spine.log 2>&1

# FLAT TIMING
# Both levels' final netlists linked, each slice copy with the slice's SPEF
# under its instance, every mode at SS and FF, one session each so that
# each corner is loaded alone.
FLAT_DIR     := $(hadleigh_lsc_CHECK_DIR)/flat
FLAT_MODES   := func shift bist
FLAT_CORNERS := slow fast
FLAT_INPUTS  := $(hadleigh_lsc_CHECK_DIR)/6_final.v $(hadleigh_lsc_CHECK_DIR)/6_final.spef \
	$(lsc_index_slice_CHECK_DIR)/6_final.v $(lsc_index_slice_CHECK_DIR)/6_final.spef

.PHONY: flat-timing
flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/summary.txt
	@for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    case $$corner in slow) libs='$(call kit_libs,SS) $(MACRO_LIBS) $(TOP_MACRO_LIBS)';; \
	      fast) libs='$(call kit_libs,FF) $(MACRO_LIBS) $(TOP_MACRO_LIBS)';; esac; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" \
	    FLAT_TOP_NETLIST=$(hadleigh_lsc_CHECK_DIR)/6_final.v FLAT_TOP_SPEF=$(hadleigh_lsc_CHECK_DIR)/6_final.spef \
	    FLAT_SLICE_NETLIST=$(lsc_index_slice_CHECK_DIR)/6_final.v FLAT_SLICE_SPEF=$(lsc_index_slice_CHECK_DIR)/6_final.spef \
	    FLAT_SDC=constraints/hadleigh_lsc/$$mode.sdc FLAT_REPORT=$(FLAT_DIR)/$$mode.$$corner.rpt \
	    $(LAYOUT_TCL) scripts/flat_timing.tcl > $(FLAT_DIR)/$$mode.$$corner.log 2>&1 \
	      || { grep -E 'FLAT-ERROR|Error' $(FLAT_DIR)/$$mode.$$corner.log | tail -5; exit 1; }; \
	    grep '^FLAT ' $(FLAT_DIR)/$$mode.$$corner.log >> $(FLAT_DIR)/summary.txt \
	      || { echo "flat timing of $$mode at $$corner gave no figures"; exit 1; }; \
	  done; \
	done
	@cat $(FLAT_DIR)/summary.txt

# A small picture of the routed top, supply hidden, for the documents.
.PHONY: picture-routed-top
picture-routed-top: $(hadleigh_lsc_DIR)/6_final.def
	LEFS='$(KIT_LEFS) $(TOP_MACRO_LEFS) $(TOP_SLICE_LEF)' DEF=$< \
		IMAGE=$(hadleigh_lsc_DIR)/routed.png RESOLUTION=0.8 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit scripts/layout_image.tcl > $(hadleigh_lsc_DIR)/picture_routed.log 2>&1

# LATER STAGES
# The clock tree and global route hooks are the slice's, which serve any
# level, so a change to them reruns the top's stages too.
hadleigh_lsc_CTS_FILES += $(addprefix flow/lsc_index_slice/,cts_prepare.tcl cts_finish.tcl stage_report.tcl)
hadleigh_lsc_ROUTE_FILES += $(addprefix flow/lsc_index_slice/,route_check.tcl stage_report.tcl)

# This file holds rules, not layout settings, so an edit here reruns nothing.
hadleigh_lsc_SCRIPTS := $(filter-out flow/hadleigh_lsc/top.mk,$(hadleigh_lsc_SCRIPTS))
