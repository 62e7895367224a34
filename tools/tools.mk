# TOOLS
# Synthesis, layout, equivalence and simulation commands for the top Makefile.
# Nothing outside tools/ names these programs; the Makefile only uses the
# variables and recipes below.

GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY   ?= poppy

TOOLS_DIR := $(ROOT)/tools

# SYNTHESIS
# $(call synth_run,TOP,FILES,SDC,PARAMS,OUT): gate netlist OUT/synth.v with
# reports beside it and the stages that guide the equivalence check.
define synth_run
	mkdir -p $(5)/stages
	SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_PARAMS='$(4)' \
	SYNTH_OUT='$(5)' SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' \
	SYNTH_DONT_USE='$(DONT_USE)' SYNTH_THREADS='$(THREADS)' \
	$(GATESYN) --run-record $(5)/run.json $(TOOLS_DIR)/synth.tcl > $(5)/synth.log 2>&1 \
	  || { tail -40 $(5)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-041|FLOW-042' $(5)/synth.log || true
endef

# LAYOUT
# The stock flow's make, run on the layout tool. Each stage is called by its
# do- target; the top Makefile decides what is out of date. A stage's do-
# targets must run one after the other, so the call takes one job even when
# the top make runs with several.
LAYOUT_MAKE = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(LAYPNR) PNR_TOOL=laypnr NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(DONT_USE)'

# A Tcl script in a layout session, with the script's words after it.
LAYOUT_TCL = $(LAYPNR) -no_init -threads $(THREADS) -exit

# EQUIVALENCE
# $(call equiv_run,TOP,FILES,PARAMS,ODB,STAGES,HELD_INPUTS,REMOVED_PORTS,DIR):
# the layout's netlist against the RTL, with held inputs as name=value.
equiv_run = GATESYN=$(GATESYN) LAYPNR=$(LAYPNR) EQCHECK=$(EQCHECK) \
	$(TOOLS_DIR)/equiv.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(5)' '$(6)' '$(7)' '$(8)' \
	'$(SYNTH_LIBS)' '$(THREADS)'

# SIMULATION
# $(call sim_run,LISTS,TOP,PLUSARGS,LOG): one run of the four-state simulator
# on the file lists LISTS, its output in LOG.
SIM_THREADS ?= 4
sim_run = $(POPPY) sim --threads $(SIM_THREADS) $(foreach list,$(1),-f $(list)) --top $(2) $(3) > $(4) 2>&1

# $(call sim_cells_run,LISTS,TOP,PLUSARGS,LOG): the same on a gate netlist,
# with the cell models' timing paths and checks left out.
sim_cells_run = $(POPPY) sim --threads $(SIM_THREADS) -nospecify $(foreach list,$(1),-f $(list)) --top $(2) $(3) > $(4) 2>&1

# $(call sim_timed_run,LISTS,TOP,PLUSARGS,LOG,SCOPE,SDF,VIOLATIONS): the same
# with the cell models' timing on, the SDF's late delays annotated below
# SCOPE, and every timing check violation written to VIOLATIONS and made an
# unknown at the flop's output.
sim_timed_run = $(POPPY) sim --threads $(SIM_THREADS) $(foreach list,$(1),-f $(list)) --top $(2) \
	-sdf max:$(5)=$(6) -sdf_port_wires -tchk_xgen -tchk_report $(7) $(3) > $(4) 2>&1

# $(call sim_timed_verdict,LOG): the annotation and timing check counts of a
# timed run; fails unless every cell, path and check of the SDF was
# annotated and no check was violated.
sim_timed_verdict = $(TOOLS_DIR)/timed_verdict.sh $(1)
