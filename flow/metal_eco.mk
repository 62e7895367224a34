# METAL-ONLY ECO
# A change list in eco/ on the spare cells of a copy of a level's final
# database, written out by the level's own final steps and then proved.
# The trial on the routed top stays outside sign-off.

# Base layers by GDS number in the kit's layer map: wells, fins, gate, gate
# cut, active, implants, local interconnect, V0, M1, threshold and SRAM
# markers, cell boundary and die area. V1 and M2 to M9 may change.
ECO_FIXED_LAYERS := 1 2 3 7 8 10 11 12 13 16 17 18 19 88 97 98 99 100 110 235
ECO_FREE_LAYERS  := 20 21 25 30 35 40 45 50 55 60 65 70 75 80 85 90 95
ECO_VARIANT      := eco
comma            := ,

# The top's equivalence runs on both clocks, from both resets, within 15
# minutes.
hadleigh_lsc_EQUIV_CLOCKS := clk lite_clk
hadleigh_lsc_EQUIV_RESETS := rst_n=0 lite_rst_n=0
hadleigh_lsc_EQUIV_BUDGET := 900

# $(call eco_layout,LEVEL,DIR,STEPS,LOG): the stock flow's steps on the
# variant in DIR, with the log in DIR/logs and its errors shown on failure.
define eco_layout
	@echo "layout $(4): $(3)"
	@$($(1)_LAYOUT) WORK_HOME=$(2)/orfs FLOW_VARIANT=$(ECO_VARIANT) $(3) > $(2)/logs/$(4).log 2>&1 || { \
	  grep -E 'Error|ERROR|FLOW CHECK|FAULT' $(2)/logs/$(4).log | tail -30; exit 1; }
endef

# $(call metal_eco,LEVEL,CHANGES,DIR[,BASE]): the stage and its layout
# proofs, on the final files of BASE (default the level's build folder). They
# are copied first, so a rebuild of the level during the run changes nothing
# here.
define metal_eco
	@test -f $(or $(4),$($(1)_DIR))/6_final.odb || { echo "no final database of $(1)"; exit 1; }
	rm -rf $(3)
	@mkdir -p $(3)/base/synth $(3)/logs $(3)/orfs/results/asap7/$(1)/$(ECO_VARIANT)
	@for kind in odb def v sdc spef gds; do cp $(or $(4),$($(1)_DIR))/6_final.$$kind $(3)/base/6_final.$$kind; done
	@cp $(or $(4),$($(1)_DIR))/synth/synth.v $(3)/base/synth/synth.v
	@cp $(2) $(3)/changes.eco

	$(call eco_layout,$(1),$(3),run RUN_SCRIPT=$(ROOT)/flow/common/metal_eco.tcl ECO_DB_IN=$(3)/base/6_final.odb \
		ECO_SDC=$(3)/base/6_final.sdc ECO_CHANGES=$(3)/changes.eco ECO_DIR=$(3) \
		ECO_DB_OUT=$(3)/orfs/results/asap7/$(1)/$(ECO_VARIANT)/5_route.odb,metal_eco)
	@grep '^ECO' $(3)/logs/metal_eco.log | grep -v '^ECO free' || true
	@cp $(3)/base/6_final.sdc $(3)/orfs/results/asap7/$(1)/$(ECO_VARIANT)/5_route.sdc
	$(call eco_layout,$(1),$(3),$($(1)_FINAL_STEPS),final)
	@for kind in odb def v sdc spef gds; do cp $(3)/orfs/results/asap7/$(1)/$(ECO_VARIANT)/6_final.$$kind $(3)/6_final.$$kind; done

	@status=0; \
	grep -q '^ECO router violations: 0$$' $(3)/logs/metal_eco.log || status=1; \
	python3 scripts/eco_components.py $(3)/base/6_final.def $(3)/6_final.def > $(3)/components.txt || status=1; \
	cat $(3)/components.txt; \
	$(PYTHON_EXE) scripts/gds_xor.py $(3)/base/6_final.gds $(3)/6_final.gds --fixed '$(ECO_FIXED_LAYERS)' \
	  --free '$(ECO_FREE_LAYERS)' --threads $(THREADS) --report $(3)/xor.txt > $(3)/xor.log || status=1; \
	grep -E 'DIFFERS|changed|ERROR|FAIL|PASS' $(3)/xor.log || true; \
	if [ $$status != 0 ]; then echo "METAL ECO FAIL: the result is not a metal-only change of $(1)"; exit 1; fi
endef

# $(call eco_rtl,LEVEL,PATCHES,DIR): the patches applied in turn to a copy
# of rtl/ and tb/, the RTL synthesized for the sign-off's files and the
# equivalence's guide, and a copy of design.json that names the copies.
define eco_rtl
	@rm -rf $(3)/rtl $(3)/tb $(3)/synth
	@mkdir -p $(3)
	@cp -r rtl tb $(3)/
	@for patch in $(2); do echo "patch: $$patch"; patch -s -d $(3) -p1 --no-backup-if-mismatch < $(ROOT)/$$patch || exit 1; done
	$(call synth_run,$(1),$(addprefix $(3)/,$($(1)_SOURCES)),$($(1)_SDC),$($(1)_PARAMS),$(3)/synth)
	@python3 -c 'import json; design = json.load(open("design.json")); \
	  copy = lambda name: "$(patsubst $(ROOT)/%,%,$(3))/" + name if name.split("/")[0] in ("rtl", "tb") else name; \
	  design["files"] = [copy(name) for name in design["files"]]; \
	  design["bench"]["files"] = [copy(name) for name in design["bench"]["files"]]; \
	  design["model"] = copy(design["model"]); \
	  json.dump(design, open("$(3)/design.json", "w"), indent=2)'
endef

# $(call eco_equiv,LEVEL,DIR): the result's netlist proved equal to the
# changed RTL.
define eco_equiv
	@start=$$(date +%s); \
	EQUIV_CLOCKS='$($(1)_EQUIV_CLOCKS)' EQUIV_RESETS='$($(1)_EQUIV_RESETS)' EQUIV_BUDGET='$($(1)_EQUIV_BUDGET)' \
	$(call equiv_run,$(1),$(addprefix $(2)/,$($(1)_SOURCES)),$($(1)_PARAMS),$(2)/6_final.odb,$(2)/synth/stages,\
		scan_enable=0,scan_out,$(2)/equiv) \
	  || { echo "METAL ECO FAIL: the netlist is not equal to the changed RTL"; exit 1; }; \
	echo "equivalence with the changed RTL: pass in $$(( $$(date +%s) - start )) s"
endef

# $(call eco_timing,DIR,RESULT,CHECKS,OUT[,WORDS]): sign-off's CHECKS on
# the database in RESULT, which the trial's configuration reads. Its equiv
# check compares the result's netlist with the changed RTL's synthesis, and
# its rtl check with the changed RTL itself.
ECO_TRIAL_SIGNOFF := signoff/hadleigh_lsc_eco_trial.toml

define eco_timing
	@status=0; signoff run $(ECO_TRIAL_SIGNOFF) -D result=$(2) -D start=$(1)/base $(5) --only $(3) -j $(THREADS) \
	  --out $(4) > $(4).log 2>&1 || status=$$?; \
	grep -E '^ *(PASS|FAIL|N/A)|^SIGNOFF|^figures' $(4).log || true; \
	test $$status = 0 && grep -q '^SIGNOFF PARTIAL' $(4).log \
	  || { echo "METAL ECO FAIL: sign-off's $(3) failed on $(2)"; exit 1; }
endef

# TRIAL ON THE TOP
# A fence timeout also sets the AXI error bit (eco/fence_axi_error.*), on a
# copy of the routed top. The bad trial moves the chosen spare and adds a
# cell, which the stage must refuse.
ECO_TRIAL     := build/eco-trial
ECO_TRIAL_BAD := build/eco-trial-bad

.PHONY: eco-trial eco-trial-bad eco-trial-layout eco-trial-rtl eco-trial-equiv eco-trial-rtl-check eco-trial-timing
eco-trial-rtl eco-trial-equiv: private SYNTH_LIBS = $(call kit_libs,SS) $(MACRO_LIBS) \
	$(TOP_MACRO_LIBS) $(TOP_SLICE_VIEWS)/lsc_index_slice_slow.lib
eco-trial-rtl: private SYNTH_LEFS = $(KIT_LEFS) $(TOP_MACRO_LEFS) $(TOP_SLICE_LEF)

eco-trial:
	$(MAKE) --no-print-directory eco-trial-layout
	$(MAKE) --no-print-directory eco-trial-rtl
	$(MAKE) --no-print-directory -k -j 3 eco-trial-equiv eco-trial-rtl-check eco-trial-timing
	@echo "METAL ECO PASS: $(ECO_TRIAL)"

eco-trial-layout:
	$(call metal_eco,hadleigh_lsc,eco/fence_axi_error.eco,$(ROOT)/$(ECO_TRIAL))

eco-trial-rtl:
	$(call eco_rtl,hadleigh_lsc,eco/fence_axi_error.patch,$(ROOT)/$(ECO_TRIAL))

# Equivalence, sign-off's RTL check and timing run side by side, and each
# runs to its end even when another fails.
eco-trial-equiv:
	$(call eco_equiv,hadleigh_lsc,$(ROOT)/$(ECO_TRIAL))

eco-trial-rtl-check:
	$(call eco_timing,$(ECO_TRIAL),$(ECO_TRIAL),rtl,$(ECO_TRIAL)/signoff-rtl,-D design=$(ECO_TRIAL)/design.json)

eco-trial-timing:
	$(call eco_timing,$(ECO_TRIAL),$(ECO_TRIAL)/base,slack,$(ECO_TRIAL)/signoff-base)
	$(call eco_timing,$(ECO_TRIAL),$(ECO_TRIAL),timing$(comma)frozen$(comma)equiv,$(ECO_TRIAL)/signoff)

eco-trial-bad:
	@if $(MAKE) --no-print-directory eco-trial-bad-stage > $(ROOT)/$(ECO_TRIAL_BAD).log 2>&1; then \
	  echo "the stage took a change list that moves and adds cells"; exit 1; fi
	@grep -E '^(ECO router|COMPONENTS|XOR|METAL ECO|  (added|changed))' $(ROOT)/$(ECO_TRIAL_BAD).log || true
	@grep -q '^COMPONENTS FAIL' $(ROOT)/$(ECO_TRIAL_BAD).log && grep -q '^XOR FAIL' $(ROOT)/$(ECO_TRIAL_BAD).log
	@echo "the stage refused the bad change list"

.PHONY: eco-trial-bad-stage
eco-trial-bad-stage:
	$(call metal_eco,hadleigh_lsc,eco/fence_axi_error_bad.eco,$(ROOT)/$(ECO_TRIAL_BAD))
