# HAND-OFF VIEWS
# Each level's views in build/LEVEL/views, from its routed database. Every
# stage keeps a content stamp and reruns when the content of its inputs
# changes. Sessions run on four threads, whatever THREADS says.
VIEW_THREADS := 4
VIEW_CORNERS := slow typical fast
VIEW_KIT_slow    := SS
VIEW_KIT_typical := TT
VIEW_KIT_fast    := FF
VIEW_MODES   := func shift bist

# Largest difference allowed between a timing model and its level's own
# timing on any port arc, in ps.
VIEW_MODEL_ERROR := 2.0

# The slice takes its supply on its M6 straps, the top on the M9 mesh under
# the bumps (each level's pdn.tcl).
lsc_index_slice_VIEW_SUPPLY := M6
hadleigh_lsc_VIEW_SUPPLY    := M9

# Liberty of a level's sessions at one corner: the kit's cells, the SRAMs
# and, at the top, the slice's own model of that corner, which is built
# first.
hadleigh_lsc_view_inputs = $(BUILD)/lsc_index_slice/views/lsc_index_slice_$(1).lib
lsc_index_slice_view_libs = $(call kit_libs,$(VIEW_KIT_$(1))) $(MACRO_LIBS)
hadleigh_lsc_view_libs = $(call kit_libs,$(VIEW_KIT_$(1))) $(MACRO_LIBS) $(TOP_MACRO_LIBS) \
	$(call hadleigh_lsc_view_inputs,$(1))

# The kit's GDS, against whose cells the GDS check counts repeated shapes.
VIEW_KIT_GDS := $(foreach vt,$(KIT_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE   ?= python3

# $(call view_note,SHORT,SOURCES) and $(call view_header,FILE,OPEN,NOTE,CLOSE):
# every written view says in its first line which target wrote it.
view_note   = Written by make views-$(1) from $(patsubst $(ROOT)/%,%,$(2))
view_header = sed -i '1i $(2) $(3)$(if $(4), $(4))' $(1)

# $(call view_session,LOG,SETTINGS,SCRIPT): one session of the router's
# tool, its log kept and its end shown on failure.
define view_session
	@mkdir -p $(dir $(1))
	@echo "views: $(3) > $(patsubst $(ROOT)/%,%,$(1))"
	@$(2) $(LAYOUT_TCL) $(ROOT)/scripts/$(3) > $(1) 2>&1 || { tail -20 $(1); exit 1; }
endef

# The final files that the views come from. A metal-only ECO that is
# released points its level's at the ECO's result.
lsc_index_slice_VIEW_FROM := $(BUILD)/lsc_index_slice
hadleigh_lsc_VIEW_FROM    := $(BUILD)/hadleigh_lsc

# $(call view_rules,LEVEL,SHORT): the views of one level.
define view_rules
$(1)_VIEWS       := $(BUILD)/$(1)/views
$(1)_VIEW_DB     := $$($(1)_VIEW_FROM)/6_final.odb
$(1)_VIEW_SPEF   := $$($(1)_VIEW_FROM)/6_final.spef
$(1)_VIEW_SDC    := constraints/$(1)/views.sdc
$(1)_SHARED_SDC  := $$(filter-out $(foreach mode,$(VIEW_MODES) views flow,%/$(mode).sdc),\
	$$(wildcard constraints/$(1)/*.sdc))
$(1)_VIEW_MODELS := $$(foreach corner,$(VIEW_CORNERS),$$($(1)_VIEWS)/$(1)_$$(corner).lib)
$(1)_VIEW_SDCS   := $$(foreach mode,$(VIEW_MODES),$$($(1)_VIEWS)/$(1).$$(mode).sdc)
$(1)_VIEW_CHECKS := $$(foreach corner,$(VIEW_CORNERS),\
	$$($(1)_VIEWS)/check/own_$$(corner).tsv $$($(1)_VIEWS)/check/model_$$(corner).tsv)
$(1)_HANDOFF     := $$($(1)_VIEWS)/$(1).gds $$($(1)_VIEWS)/$(1).lef $$($(1)_VIEW_MODELS) \
	$$($(1)_VIEWS)/$(1).v $$($(1)_VIEWS)/$(1).pg.v $$($(1)_VIEWS)/$(1).spef $$($(1)_VIEW_SDCS) \
	$$($(1)_VIEWS)/$(1).budgets.txt $$($(1)_VIEWS)/$(1).models.txt $$($(1)_VIEWS)/$(1).cells.txt \
	$$($(1)_VIEWS)/$(1).spares.txt

.PHONY: views-$(2)
views-$(2): $$($(1)_HANDOFF)

$$($(1)_VIEWS)/%: private THREADS := $(VIEW_THREADS)
.PRECIOUS: $$($(1)_VIEWS)/model_%.stamp $$($(1)_VIEWS)/sdc_%.stamp $$($(1)_VIEWS)/check/check_%.stamp

# GDS: the flow's merged stream, the one that sign-off reads
$$($(1)_VIEWS)/gds.stamp: $$($(1)_VIEW_FROM)/6_final.gds FORCE
	$$(call stamp,gds,$$<)

$$($(1)_VIEWS)/$(1).gds: $$($(1)_VIEWS)/gds.stamp
	cp $$($(1)_VIEW_FROM)/6_final.gds $$@

# Every cell must be defined once, and no cell may draw a shape more often
# than the kit's own cell of that name does.
$$($(1)_VIEWS)/check/cells.stamp: $$($(1)_VIEWS)/$(1).gds FORCE
	$$(call stamp,cells $(VIEW_KIT_GDS),$$< scripts/gds_duplicates.py)

$$($(1)_VIEWS)/$(1).cells.txt: $$($(1)_VIEWS)/check/cells.stamp
	@rm -f $$@
	$(PYTHON_EXE) scripts/gds_duplicates.py $(addprefix --kit ,$(VIEW_KIT_GDS)) --report $$@ $$($(1)_VIEWS)/$(1).gds
	$$(call view_header,$$@,#,$$(call view_note,$(2),$$($(1)_VIEWS)/$(1).gds),)

# SPARE CELLS: every spare with its place and whether a fix has used it
$$($(1)_VIEWS)/spares.stamp: $$($(1)_VIEW_DB) FORCE
	$$(call stamp,spares,$$< scripts/views_spares.tcl tools/tools.mk)

$$($(1)_VIEWS)/$(1).spares.txt: $$($(1)_VIEWS)/spares.stamp
	$$(call view_session,$$(@D)/logs/spares.log,VIEW_DB=$$($(1)_VIEW_DB) VIEW_OUT=$$@,views_spares.tcl)
	@grep '^VIEWS' $$(@D)/logs/spares.log
	$$(call view_header,$$@,#,$$(call view_note,$(2),$$($(1)_VIEW_DB)),)

# PARASITICS
# The kit has one set of extraction rules, so one file serves every corner.
$$($(1)_VIEWS)/spef.stamp: $$($(1)_VIEW_SPEF) FORCE
	$$(call stamp,spef,$$<)

$$($(1)_VIEWS)/$(1).spef: $$($(1)_VIEWS)/spef.stamp
	{ echo '// $$(call view_note,$(2),$$($(1)_VIEW_SPEF))'; cat $$($(1)_VIEW_SPEF); } > $$@

# ABSTRACT AND NETLISTS
$$($(1)_VIEWS)/abstract.stamp: $$($(1)_VIEW_DB) FORCE
	$$(call stamp,abstract $$($(1)_VIEW_SUPPLY),$$< scripts/views_abstract.tcl tools/tools.mk)

$$($(1)_VIEWS)/$(1).lef $$($(1)_VIEWS)/$(1).v $$($(1)_VIEWS)/$(1).pg.v &: $$($(1)_VIEWS)/abstract.stamp
	$$(call view_session,$$(@D)/logs/abstract.log,VIEW_DB=$$($(1)_VIEW_DB) VIEW_DIR=$$(@D) \
		VIEW_SUPPLY_LAYER=$$($(1)_VIEW_SUPPLY),views_abstract.tcl)
	@grep '^VIEWS' $$(@D)/logs/abstract.log || true
	$$(call view_header,$$(@D)/$(1).lef,#,$$(call view_note,$(2),$$($(1)_VIEW_DB)),)
	$$(call view_header,$$(@D)/$(1).v,//,$$(call view_note,$(2),$$($(1)_VIEW_DB)),)
	$$(call view_header,$$(@D)/$(1).pg.v,//,$$(call view_note,$(2),$$($(1)_VIEW_DB)),)

# TIMING MODELS, one session a corner
# The model as written, then its input setup arcs raised wherever the
# level's own timing reads them worse (views_margin.py), then the check.
$$($(1)_VIEWS)/model_%.stamp: $$($(1)_VIEW_DB) $$(call $(1)_view_inputs,%) FORCE
	$$(call stamp,model $$* $$(call $(1)_view_libs,$$*),$$< $$($(1)_VIEW_SPEF) $$($(1)_VIEW_SDC) \
		$$(call $(1)_view_inputs,$$*) scripts/views_model.tcl scripts/views_ports.tcl scripts/views_margin.py \
		tools/tools.mk)

$$($(1)_VIEWS)/$(1)_%.lib: $$($(1)_VIEWS)/model_%.stamp
	@mkdir -p $$(@D)/raw
	$$(call view_session,$$(@D)/logs/model_$$*.log,VIEW_CORNER=$$* VIEW_DB=$$($(1)_VIEW_DB) \
		VIEW_SPEF=$$($(1)_VIEW_SPEF) VIEW_SDC=$$($(1)_VIEW_SDC) VIEW_LIBS='$$(call $(1)_view_libs,$$*)' \
		VIEW_OUT=$$(@D)/raw/$(1)_$$*.lib,views_model.tcl)
	$$(call view_session,$$(@D)/raw/own_$$*.log,PORTS_SIDE=own PORTS_LEVEL=$(1) \
		PORTS_LIBS='$$(call $(1)_view_libs,$$*)' PORTS_DB=$$($(1)_VIEW_DB) PORTS_SPEF=$$($(1)_VIEW_SPEF) \
		PORTS_SDC=$$($(1)_VIEW_SDC) PORTS_WRAPPER=$$(@D)/raw/wrapper_$$*.v PORTS_OUT=$$(@D)/raw/own_$$*.tsv,views_ports.tcl)
	$$(call view_session,$$(@D)/raw/model_$$*.log,PORTS_SIDE=model PORTS_LEVEL=$(1) \
		PORTS_LIBS=$$(@D)/raw/$(1)_$$*.lib PORTS_SDC=$$($(1)_VIEW_SDC) \
		PORTS_WRAPPER=$$(@D)/raw/wrapper_$$*.v PORTS_OUT=$$(@D)/raw/model_$$*.tsv,views_ports.tcl)
	python3 scripts/views_margin.py --level $(1) --corner $$* --own $$(@D)/raw/own_$$*.tsv \
		--model $$(@D)/raw/model_$$*.tsv --log $$(@D)/raw/margin_$$*.txt $$(@D)/raw/$(1)_$$*.lib $$@
	$$(call view_header,$$@,/*,$$(call view_note,$(2),$$($(1)_VIEW_DB) at $$*),*/)

# SDC BY MODE
# The project's SDC read behind the tree at all three corners and written
# out with plain numbers.
$(1)_SDC_INPUTS := $$(foreach corner,$(VIEW_CORNERS),$$(call $(1)_view_inputs,$$(corner)))

$$($(1)_VIEWS)/sdc_%.stamp: $$($(1)_VIEW_DB) $$($(1)_SDC_INPUTS) FORCE
	$$(call stamp,sdc $$* $$(foreach corner,$(VIEW_CORNERS),$$(call $(1)_view_libs,$$(corner))),\
		$$< $$($(1)_VIEW_SPEF) constraints/$(1)/$$*.sdc $$($(1)_SHARED_SDC) /opt/signoff/sdc.tcl \
		$$($(1)_SDC_INPUTS) scripts/views_sdc.tcl scripts/views_sdc.py tools/tools.mk)

$$($(1)_VIEWS)/$(1).%.sdc: $$($(1)_VIEWS)/sdc_%.stamp
	$$(call view_session,$$(@D)/logs/sdc_$$*.log,\
		$$(foreach corner,$(VIEW_CORNERS),VIEW_LIBS_$$(corner)='$$(call $(1)_view_libs,$$(corner))') \
		VIEW_DB=$$($(1)_VIEW_DB) VIEW_SPEF=$$($(1)_VIEW_SPEF) VIEW_MODE_SDC=$(ROOT)/constraints/$(1)/$$*.sdc \
		VIEW_OUT=$$(@D)/logs/$$*.written.sdc,views_sdc.tcl)
	python3 scripts/views_sdc.py $$(@D)/logs/$$*.written.sdc $$@ \
		'$$(call view_note,$(2),constraints/$(1)/$$*.sdc and $$($(1)_VIEW_DB))'

$$($(1)_VIEWS)/$(1).budgets.txt: $$($(1)_VIEW_SDCS) scripts/views_budgets.py
	python3 scripts/views_budgets.py '$$(call view_note,$(2),$$($(1)_VIEWS)/$(1).*.sdc)' $$@ $$($(1)_VIEW_SDCS)

# MODEL CHECK
# Port slacks of the level with its parasitics and of its model alone, at
# each corner, with the views' constraints.
$$($(1)_VIEWS)/check/check_%.stamp: $$($(1)_VIEWS)/$(1)_%.lib $$(call $(1)_view_inputs,%) FORCE
	$$(call stamp,check $$* $$(call $(1)_view_libs,$$*),$$< $$($(1)_VIEW_DB) $$($(1)_VIEW_SPEF) $$($(1)_VIEW_SDC) \
		$$(call $(1)_view_inputs,$$*) scripts/views_ports.tcl tools/tools.mk)

$$($(1)_VIEWS)/check/own_%.tsv $$($(1)_VIEWS)/check/model_%.tsv: $$($(1)_VIEWS)/check/check_%.stamp
	$$(call view_session,$$(@D)/own_$$*.log,PORTS_SIDE=own PORTS_LEVEL=$(1) \
		PORTS_LIBS='$$(call $(1)_view_libs,$$*)' PORTS_DB=$$($(1)_VIEW_DB) PORTS_SPEF=$$($(1)_VIEW_SPEF) \
		PORTS_SDC=$$($(1)_VIEW_SDC) PORTS_WRAPPER=$$(@D)/wrapper_$$*.v PORTS_OUT=$$(@D)/own_$$*.tsv,views_ports.tcl)
	$$(call view_session,$$(@D)/model_$$*.log,PORTS_SIDE=model PORTS_LEVEL=$(1) \
		PORTS_LIBS=$$($(1)_VIEWS)/$(1)_$$*.lib PORTS_SDC=$$($(1)_VIEW_SDC) \
		PORTS_WRAPPER=$$(@D)/wrapper_$$*.v PORTS_OUT=$$(@D)/model_$$*.tsv,views_ports.tcl)

$$($(1)_VIEWS)/models.stamp: $$($(1)_VIEW_CHECKS) FORCE
	$$(call stamp,models $(VIEW_MODEL_ERROR),$$($(1)_VIEW_CHECKS) scripts/views_check.py)

$$($(1)_VIEWS)/$(1).models.txt: $$($(1)_VIEWS)/models.stamp
	python3 scripts/views_check.py --level $(1) --allowed $(VIEW_MODEL_ERROR) --table $$@ \
		--note '$$(call view_note,$(2),$$($(1)_VIEWS)/check)' \
		$$(foreach corner,$(VIEW_CORNERS),$$(corner):$$($(1)_VIEWS)/check/own_$$(corner).tsv:$$($(1)_VIEWS)/check/model_$$(corner).tsv)
endef

# SLICE VIEWS
$(eval $(call view_rules,lsc_index_slice,slice))
SLICE_VIEWS := $(lsc_index_slice_VIEWS)
SLICE_VIEW_FILES := $(SLICE_VIEWS)/lsc_index_slice.lef $(SLICE_VIEWS)/lsc_index_slice.gds \
	$(lsc_index_slice_VIEW_MODELS)

# The top's synthesis and layout read the slice's abstract and models, and
# rerun only when their content changes.
$(SLICE_VIEWS)/views.stamp: $(SLICE_VIEWS)/lsc_index_slice.lef $(lsc_index_slice_VIEW_MODELS) FORCE
	$(call stamp,views,$(filter-out FORCE,$^))

# The check must refuse a model written on parasitics estimated from the
# routes in place of the extracted ones, and the hand-off SDC one that
# still sources the sign-off helper.
SLICE_VIEWS_BAD := $(SLICE_VIEWS)/bad

.PHONY: views-bad-slice
views-bad-slice: private THREADS := $(VIEW_THREADS)
views-bad-slice: $(SLICE_VIEWS)/check/own_fast.tsv
	$(call view_session,$(SLICE_VIEWS_BAD)/model_fast.log,VIEW_CORNER=fast \
		VIEW_CASE=$(ROOT)/tests/cases/views_estimated_parasitics.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
		VIEW_DB=$(lsc_index_slice_VIEW_DB) VIEW_SPEF=$(lsc_index_slice_VIEW_SPEF) \
		VIEW_SDC=$(lsc_index_slice_VIEW_SDC) VIEW_LIBS='$(call lsc_index_slice_view_libs,fast)' \
		VIEW_OUT=$(SLICE_VIEWS_BAD)/lsc_index_slice_fast.lib,views_model.tcl)
	$(call view_session,$(SLICE_VIEWS_BAD)/ports_fast.log,PORTS_SIDE=model PORTS_LEVEL=lsc_index_slice \
		PORTS_LIBS=$(SLICE_VIEWS_BAD)/lsc_index_slice_fast.lib PORTS_SDC=$(lsc_index_slice_VIEW_SDC) \
		PORTS_WRAPPER=$(SLICE_VIEWS)/check/wrapper_fast.v PORTS_OUT=$(SLICE_VIEWS_BAD)/model_fast.tsv,views_ports.tcl)
	! python3 scripts/views_check.py --level lsc_index_slice --allowed $(VIEW_MODEL_ERROR) \
		--table $(SLICE_VIEWS_BAD)/models.txt fast:$<:$(SLICE_VIEWS_BAD)/model_fast.tsv > $(SLICE_VIEWS_BAD)/check.log
	grep -E '^VIEWS (FAULT|CHECK)' $(SLICE_VIEWS_BAD)/check.log
	! python3 scripts/views_sdc.py tests/cases/views_sdc_helper.sdc $(SLICE_VIEWS_BAD)/helper.sdc case \
		> $(SLICE_VIEWS_BAD)/sdc.log
	grep -E '^VIEWS FAULT' $(SLICE_VIEWS_BAD)/sdc.log

# The GDS check must refuse the slice's GDS merged over the kit's cells as
# the flow merged it before, and a stream that defines the kit's names twice.
GDS_BAD := $(SLICE_VIEWS)/bad

.PHONY: views-bad-gds
views-bad-gds: $(SLICE_VIEWS)/lsc_index_slice.gds
	@mkdir -p $(GDS_BAD)
	$(PYTHON_EXE) tests/cases/gds_old_merge.py $(addprefix --kit ,$(VIEW_KIT_GDS)) --partition $< \
		--merged $(GDS_BAD)/old_merge.gds --joined $(GDS_BAD)/joined.gds
	! $(PYTHON_EXE) scripts/gds_duplicates.py $(addprefix --kit ,$(VIEW_KIT_GDS)) $(GDS_BAD)/old_merge.gds \
		> $(GDS_BAD)/old_merge.log
	grep -E '^GDS DUPLICATES FAILED: .* [1-9][0-9]* repeated shapes' $(GDS_BAD)/old_merge.log
	! $(PYTHON_EXE) scripts/gds_duplicates.py $(addprefix --kit ,$(VIEW_KIT_GDS)) $(GDS_BAD)/joined.gds \
		> $(GDS_BAD)/joined.log
	grep -E '^GDS DUPLICATES FAILED: .* [1-9][0-9]* defined more than once' $(GDS_BAD)/joined.log
	rm -f $(GDS_BAD)/old_merge.gds $(GDS_BAD)/joined.gds

# TOP VIEWS
$(eval $(call view_rules,hadleigh_lsc,top))
TOP_VIEWS := $(hadleigh_lsc_VIEWS)

# HAND-OFF
# Both levels' views. The manifest and the model check's figures are in
# doc/integration.rst, "Hand-off views".
.PHONY: views
views: views-slice views-top
