# Murphi models, checked with rumur. Each run is one model with some of its
# constants set, and either passes or must end in the counterexample named
# by its .expect text. A run that exceeds MODEL_TIME fails.

MODEL_DIR     ?= model
MODEL_BUILD   ?= $(if $(BUILD),$(BUILD),build)/model
MODEL_TIME    ?= 300
MODEL_THREADS ?=
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -O2 -mcx16 -std=c11

# PROTOCOL, ADOPTED RULES
protocol_host.model        := lsc_protocol
protocol_host.set          := CLEANER=false NOLIVENESS
protocol_cleaner.model     := lsc_protocol
protocol_cleaner.set       := DESTAGES=false PORT_DEPTH=1 FOREIGN_BLOCK=false NOLIVENESS
protocol_deadlock.model    := lsc_protocol
protocol_deadlock.set      := BLOCKS=1 WAYS=1 RESETS=false

# PROTOCOL, RULES NOT ADOPTED
late_destage.model         := lsc_protocol
late_destage.set           := $(protocol_host.set) HOST_DROPS_DESTAGE=false
late_destage.expect        := destaged block is in flash
destage_in_flight.model    := lsc_protocol
destage_in_flight.set      := $(protocol_host.set) DESTAGE_AFTER_ANSWERS=false
destage_in_flight.expect   := destaged block is in flash
seal_in_flight.model       := lsc_protocol
seal_in_flight.set         := $(protocol_host.set) SEAL_AFTER_ANSWERS=false
seal_in_flight.expect      := mapping points at latest data
copy_after_reset.model     := lsc_protocol
copy_after_reset.set       := $(protocol_cleaner.set) COPY_ENGINE_RESET=false
copy_after_reset.expect    := mapping points at latest data
stale_completion.model     := lsc_protocol
stale_completion.set       := $(protocol_cleaner.set) CLEAR_COMPLETION=false
stale_completion.expect    := RELOCATE commits before its copy has landed
write_waits.model          := lsc_protocol
write_waits.set            := $(protocol_deadlock.set) NO_SPACE_ANSWER=false
write_waits.expect         := deadlock
full_needs_seal.model      := lsc_protocol
full_needs_seal.set        := $(protocol_deadlock.set) SEAL_ONLY_WRITTEN=false
full_needs_seal.expect     := host commits complete
early_free.model           := lsc_protocol
early_free.set             := $(protocol_cleaner.set) FREE_AFTER_BATCH=false
early_free.expect          := RELOCATE commits before its copy has landed
reused_fence_number.model  := lsc_protocol
reused_fence_number.set    := $(protocol_cleaner.set) HOLD_FENCE_NUMBERS=false
reused_fence_number.expect := RELOCATE commits before its copy has landed

# SLICE PIPELINE
pipeline.model             := lsc_slice_pipeline
pipeline.set               :=
pipeline_parity.model      := lsc_slice_pipeline
pipeline_parity.set        := PARITY_ERRORS=true CLEANER_REQUESTS=false
pipeline_short_hazard.model := lsc_slice_pipeline
pipeline_short_hazard.set  := HAZARD_LAST_STAGE=2 CLEANER_REQUESTS=false
hazard_s1_only.model       := lsc_slice_pipeline
hazard_s1_only.set         := HAZARD_LAST_STAGE=1 CLEANER_REQUESTS=false
hazard_s1_only.expect      := S3 works on a stale entry
parity_strict.model        := lsc_slice_pipeline
parity_strict.set          := $(pipeline_parity.set) STRICT_ORDER=true
parity_strict.expect       := S3 works on a stale entry
victim_table_s4.model      := lsc_slice_pipeline
victim_table_s4.set        := VICTIM_WRITE_STAGE=4
victim_table_s4.expect     := RELOCATE reads the victim table before SET_VICTIM wrote it
wait_bound_3.model         := lsc_slice_pipeline
wait_bound_3.set           := WAIT_LIMIT=3 CLEANER_REQUESTS=false
wait_bound_3.expect        := request held in S0 too long

MODEL_RUNS := protocol_host protocol_cleaner protocol_deadlock \
              late_destage destage_in_flight seal_in_flight copy_after_reset \
              stale_completion write_waits full_needs_seal early_free \
              reused_fence_number \
              pipeline pipeline_parity pipeline_short_hazard hazard_s1_only \
              parity_strict victim_table_s4 wait_bound_3

model_comma := ,
model_edit = $(if $(filter NOLIVENESS,$(1)),-e '/^liveness/$(model_comma)$$d') \
             $(foreach o,$(filter-out NOLIVENESS,$(1)),\
               -e 's/^\(  $(word 1,$(subst =, ,$(o))):\) *[^;]*;/\1 $(word 2,$(subst =, ,$(o)));/')

.PHONY: model model-threads
model: $(foreach r,$(MODEL_RUNS),$(MODEL_BUILD)/$(r).done)
	@cat $(foreach r,$(MODEL_RUNS),$(MODEL_BUILD)/$(r).done)

$(foreach r,$(MODEL_RUNS),$(eval $(MODEL_BUILD)/$(r).m: $(MODEL_DIR)/$($(r).model).m))

$(MODEL_BUILD)/%.m: $(MODEL_DIR)/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $(call model_edit,$($*.set)) $(MODEL_DIR)/$($*.model).m > $@
	@for o in $(filter-out NOLIVENESS,$($*.set)); do \
	  grep -q "^  $${o%%=*}: $${o#*=};" $@ || { echo "$*: constant $${o%%=*} not set"; exit 1; }; \
	done

$(MODEL_BUILD)/.rumur:
	@mkdir -p $(MODEL_BUILD)
	command -v $(RUMUR) > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	@touch $@

# The thread count is built into each checker, so a new count regenerates them.
$(MODEL_BUILD)/.threads: model-threads
	@mkdir -p $(MODEL_BUILD)
	@echo '$(MODEL_THREADS)' | cmp -s - $@ || echo '$(MODEL_THREADS)' > $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/.threads | $(MODEL_BUILD)/.rumur
	$(RUMUR) --quiet $(if $(MODEL_THREADS),--threads $(MODEL_THREADS)) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The result line is the run's own summary. A run that should fail passes
# only when the checker reports exactly the expected property.
$(MODEL_BUILD)/%.done: $(MODEL_BUILD)/%.bin
	@rm -f $@
	@start=$$(date +%s); rc=0; \
	timeout $(MODEL_TIME) $< > $(MODEL_BUILD)/$*.log 2>&1 || rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$*.log | tail -1 | cut -d' ' -f1 || true); \
	if [ $$rc -eq 124 ]; then \
	  echo "$*: FAIL, out of time after $(MODEL_TIME) s"; exit 1; \
	elif [ -z "$($*.expect)" ]; then \
	  if [ $$rc -ne 0 ]; then echo "$*: FAIL, see $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	  echo "$*: pass, $$states states, $$seconds s" > $@; \
	else \
	  if [ $$rc -ne 1 ] || ! grep -q "$($*.expect)" $(MODEL_BUILD)/$*.log; then \
	    echo "$*: FAIL, expected counterexample '$($*.expect)' not found"; exit 1; \
	  fi; \
	  steps=$$(grep -c '^Rule ' $(MODEL_BUILD)/$*.log || true); \
	  echo "$*: counterexample as expected ($($*.expect)), $$steps steps, $$states states, $$seconds s" > $@; \
	fi
	@cat $@

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin
