# Murphi model runs

MODEL_SOURCE := murphi
MODEL_BUILD := build/murphi
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4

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
	./$$< > $$@.partial 2>&1 || true
	mv $$@.partial $$@
	@grep -A1 "^State Space Explored" $$@ | tail -1
endef

$(eval $(call model_source,protocol,protocol,))
$(eval $(call model_source,pipeline,pipeline,))
$(eval $(call model_source,pipeline_one_bank,pipeline,FLOW_BANKS=1 HEADERS=6))
$(eval $(call model_source,protocol_walk_waits,protocol,WALK_RESTART=0))
$(eval $(call model_source,pipeline_no_retired_entry,pipeline,RETIRED_ENTRY=0))
$(eval $(call model_source,pipeline_no_entry_keep,pipeline,ENTRY_KEEP=0))
$(eval $(call model_source,pipeline_no_swap,pipeline,FLOW_BANKS=1 PENDING_SWAP=0))

$(foreach run,protocol protocol_walk_waits,$(eval $(call model_verifier,$(run),stuck)))
$(foreach run,pipeline pipeline_one_bank pipeline_no_retired_entry pipeline_no_entry_keep pipeline_no_swap,$(eval $(call model_verifier,$(run),stuttering)))

# Pass a run without an error trace, or fail one that has none
MODEL_PASS = ! grep -q "error trace" $(1) && grep -q "^State Space Explored" $(1)
MODEL_FAIL = grep -q "error trace" $(1)

# Both models, with the design's rules. A bank of the two-bank run holds two
# slots and cannot stall, so the stall coverage comes from the one-bank run.
MODEL_STALL_COVERS := stalls in E1|pending write meets

model: $(MODEL_BUILD)/protocol.log $(MODEL_BUILD)/pipeline.log $(MODEL_BUILD)/pipeline_one_bank.log
	$(call MODEL_PASS,$(MODEL_BUILD)/protocol.log)
	$(call MODEL_PASS,$(MODEL_BUILD)/pipeline.log)
	$(call MODEL_PASS,$(MODEL_BUILD)/pipeline_one_bank.log)
	! grep "not hit" $(MODEL_BUILD)/protocol.log
	! grep "not hit" $(MODEL_BUILD)/pipeline.log | grep -v -E "$(MODEL_STALL_COVERS)"
	! grep "not hit" $(MODEL_BUILD)/pipeline_one_bank.log | grep -E "$(MODEL_STALL_COVERS)"
	@echo "model: PASS"

# Each rule taken out, so that the models show what it prevents
model-without-fixes: $(MODEL_BUILD)/protocol_walk_waits.log $(MODEL_BUILD)/pipeline_no_retired_entry.log \
    $(MODEL_BUILD)/pipeline_no_entry_keep.log $(MODEL_BUILD)/pipeline_no_swap.log
	$(call MODEL_PASS,$(MODEL_BUILD)/protocol_walk_waits.log)
	$(call MODEL_FAIL,$(MODEL_BUILD)/pipeline_no_retired_entry.log)
	$(call MODEL_FAIL,$(MODEL_BUILD)/pipeline_no_entry_keep.log)
	$(call MODEL_FAIL,$(MODEL_BUILD)/pipeline_no_swap.log)
	@echo "model-without-fixes: PASS"
