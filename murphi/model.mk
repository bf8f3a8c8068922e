# Murphi model runs

MODEL_SOURCE := murphi
MODEL_BUILD := build/murphi
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300

.PHONY: model model-without-fixes

# Write a configuration of a model with some constants replaced
# $(1) run name, $(2) model, $(3) constant=value pairs
define model_source
$(MODEL_BUILD)/$(1).m: $(MODEL_SOURCE)/$(2).m murphi/model.mk
	mkdir -p $(MODEL_BUILD)
	sed -e '' $(foreach pair,$(3),-e 's/^  $(word 1,$(subst =, ,$(pair))): .*;/  $(word 1,$(subst =, ,$(pair))): $(word 2,$(subst =, ,$(pair)));/') $$< > $$@
endef

# Generate, compile and run a verifier
# $(1) run name, $(2) deadlock mode
define model_verifier
$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(2) --output $$@.c $$<
	$(MODEL_CC) -O2 -mcx16 -o $$@ $$@.c -lpthread

$(MODEL_BUILD)/$(1).log: $(MODEL_BUILD)/$(1)
	@echo "model $(1): running"
	timeout $(MODEL_TIME_LIMIT) ./$$< > $$@.partial 2>&1 || true
	mv $$@.partial $$@
	@grep -A2 "^State Space Explored" $$@ | tail -1
endef

# The whole message model runs past the time limit, so each run leaves out
# the aborts, the host hold-back changes or the failed sender
MODEL_NO_ABORT := ABORTS=0 RELEASE=0
$(eval $(call model_source,protocol,protocol,$(MODEL_NO_ABORT)))
$(eval $(call model_source,protocol_abort,protocol,HOLD_CHANGES=0 RELEASE=0))
$(eval $(call model_source,protocol_release,protocol,ABORTS=0 HOLD_CHANGES=0))
$(eval $(call model_source,protocol_walk_waits,protocol,WALK_RESTART=0 $(MODEL_NO_ABORT)))

# Runs of the pipeline model with an abort have fewer headers
$(eval $(call model_source,pipeline,pipeline,ABORTS=0))
$(eval $(call model_source,pipeline_one_bank,pipeline,FLOW_BANKS=1 HEADERS=6 ABORTS=0))
$(eval $(call model_source,pipeline_abort,pipeline,HEADERS=5))
$(eval $(call model_source,pipeline_abort_one_bank,pipeline,FLOW_BANKS=1 HEADERS=5))
$(eval $(call model_source,pipeline_two_aborts,pipeline,HEADERS=4 ABORTS=2))
$(eval $(call model_source,pipeline_no_retired_entry,pipeline,RETIRED_ENTRY=0 ABORTS=0))
$(eval $(call model_source,pipeline_no_entry_keep,pipeline,ENTRY_KEEP=0 ABORTS=0))
$(eval $(call model_source,pipeline_no_swap,pipeline,FLOW_BANKS=1 PENDING_SWAP=0 ABORTS=0))
$(eval $(call model_source,pipeline_abort_no_wait,pipeline,HEADERS=5 ABORT_WAIT=0))

MODEL_PROTOCOL_RUNS := protocol protocol_abort protocol_release protocol_walk_waits
MODEL_PIPELINE_RUNS := pipeline pipeline_one_bank pipeline_abort pipeline_abort_one_bank \
    pipeline_two_aborts pipeline_no_retired_entry \
    pipeline_no_entry_keep pipeline_no_swap pipeline_abort_no_wait
$(foreach run,$(MODEL_PROTOCOL_RUNS),$(eval $(call model_verifier,$(run),stuck)))
$(foreach run,$(MODEL_PIPELINE_RUNS),$(eval $(call model_verifier,$(run),stuttering)))

# Pass a finished run without an error trace or a failed liveness property,
# or fail one with an error trace. Rumur proves liveness only in a run whose
# covers are all hit.
MODEL_PASS = ! grep -q -E "error trace|violated" $(1) && grep -q "^State Space Explored" $(1)
MODEL_FAIL = grep -q "error trace" $(1)

# Both models, with the design's rules. A bank of the two-bank runs holds two
# slots and cannot stall, so the stall coverage comes from the one-bank runs.
MODEL_STALL_COVERS := stalls in E1|pending write meets

MODEL_RUNS := protocol protocol_abort protocol_release pipeline pipeline_one_bank pipeline_abort \
    pipeline_abort_one_bank pipeline_two_aborts

model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).log)
	$(call MODEL_PASS,$(MODEL_BUILD)/protocol.log)
	$(call MODEL_PASS,$(MODEL_BUILD)/protocol_abort.log)
	$(call MODEL_PASS,$(MODEL_BUILD)/protocol_release.log)
	$(call MODEL_PASS,$(MODEL_BUILD)/pipeline.log)
	$(call MODEL_PASS,$(MODEL_BUILD)/pipeline_one_bank.log)
	$(call MODEL_PASS,$(MODEL_BUILD)/pipeline_abort.log)
	$(call MODEL_PASS,$(MODEL_BUILD)/pipeline_abort_one_bank.log)
	$(call MODEL_PASS,$(MODEL_BUILD)/pipeline_two_aborts.log)
	! grep "not hit" $(MODEL_BUILD)/protocol.log $(MODEL_BUILD)/protocol_abort.log $(MODEL_BUILD)/protocol_release.log
	! grep "not hit" $(MODEL_BUILD)/pipeline.log $(MODEL_BUILD)/pipeline_abort.log $(MODEL_BUILD)/pipeline_two_aborts.log \
	    | grep -v -E "$(MODEL_STALL_COVERS)"
	! grep "not hit" $(MODEL_BUILD)/pipeline_one_bank.log $(MODEL_BUILD)/pipeline_abort_one_bank.log
	grep -q "trying to prove remaining liveness" $(MODEL_BUILD)/protocol_release.log
	@echo "model: PASS"

# Each rule taken out, so that the models show what it prevents
model-without-fixes: $(MODEL_BUILD)/protocol_walk_waits.log $(MODEL_BUILD)/pipeline_no_retired_entry.log \
    $(MODEL_BUILD)/pipeline_no_entry_keep.log $(MODEL_BUILD)/pipeline_no_swap.log \
    $(MODEL_BUILD)/pipeline_abort_no_wait.log
	$(call MODEL_PASS,$(MODEL_BUILD)/protocol_walk_waits.log)
	$(call MODEL_FAIL,$(MODEL_BUILD)/pipeline_no_retired_entry.log)
	$(call MODEL_FAIL,$(MODEL_BUILD)/pipeline_no_entry_keep.log)
	$(call MODEL_FAIL,$(MODEL_BUILD)/pipeline_no_swap.log)
	$(call MODEL_FAIL,$(MODEL_BUILD)/pipeline_abort_no_wait.log)
	grep -q "the abort takes a stale grant offset" $(MODEL_BUILD)/pipeline_abort_no_wait.log
	@echo "model-without-fixes: PASS"
