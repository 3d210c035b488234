# ============================================================================
# model.mk: build and run the tile cache protocol models
# ============================================================================

MODEL_DIR     ?= build/formal
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= gcc

MODEL_SOURCE  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
model_empty   :=
model_space   := $(model_empty) $(model_empty)

# ----------------------------------------------------------------------------
# Recipes
# ----------------------------------------------------------------------------

# Deadlock is checked by the liveness property of each model, so the
# verifier's own stuck-state check is off: a finished run has no rule left.
# States are kept unpacked, which is faster and needs under 1 GB here.
# $(call model_build,NAME,SOURCE)
define model_build
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off \
	  --output $(MODEL_DIR)/$(1).c $(2)
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
endef

# $(call model_check,NAME,SOURCE)
define model_check
	$(call model_build,$(1),$(2))
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 \
	  || { tail -n 60 $(MODEL_DIR)/$(1).log; echo "model $(1) FAILED"; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$(1).log
	echo "model $(1) passed:$$(grep 'states, ' $(MODEL_DIR)/$(1).log)"
endef

# A model with one or more fixes switched off must fail with the message
# $(call model_fault,NAME,SOURCE,SWITCHES,MESSAGE)
define model_fault
	sed $(foreach s,$(3),-e 's/^\(  $(s) *: \)true;/\1false;/') $(2) \
	  > $(MODEL_DIR)/$(1).m
	test $$(grep -c -E '^  ($(subst $(model_space),|,$(strip $(3)))) *: false;' \
	  $(MODEL_DIR)/$(1).m) = $(words $(3))
	$(call model_build,$(1),$(MODEL_DIR)/$(1).m)
	if timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; \
	  then echo "model $(1) was expected to fail"; exit 1; fi
	grep -q "$(4)" $(MODEL_DIR)/$(1).log \
	  || { tail -n 20 $(MODEL_DIR)/$(1).log; echo "model $(1) failed otherwise"; exit 1; }
	echo "model $(1) failed as expected: $(4)"
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: model model-faults

$(MODEL_DIR):
	mkdir -p $@

# Second size of the pipeline model: one slot a bank and three points in the
# first frame, so that a hit and a miss can meet on a resident slot
$(MODEL_DIR)/lookup_pipeline_deep.m: $(MODEL_SOURCE)/lookup_pipeline.m | $(MODEL_DIR)
	sed -e 's/^\(  BANK_SLOTS *: \)2;/\11;/' \
	    -e 's/^\(  FIRST_POINTS *: \)2;/\13;/' $< > $@
	test $$(grep -c -E '^  (BANK_SLOTS *: 1|FIRST_POINTS *: 3);' $@) = 2

model: $(MODEL_DIR)/lookup_pipeline_deep.m | $(MODEL_DIR)
	$(call model_check,tile_protocol,$(MODEL_SOURCE)/tile_protocol.m)
	$(call model_check,lookup_pipeline,$(MODEL_SOURCE)/lookup_pipeline.m)
	$(call model_check,lookup_pipeline_deep,$(MODEL_DIR)/lookup_pipeline_deep.m)

model-faults: $(MODEL_DIR)/lookup_pipeline_deep.m | $(MODEL_DIR)
	$(call model_fault,no_beat_restart,$(MODEL_SOURCE)/tile_protocol.m,RESTART_BEATS_AT_RESET,fill beat written at the wrong position)
	$(call model_fault,no_epoch_check,$(MODEL_SOURCE)/tile_protocol.m,CHECK_EPOCH,fill beat written at the wrong position)
	$(call model_fault,no_parity_flush,$(MODEL_SOURCE)/tile_protocol.m,FLUSH_OLD_PARITY,sample blended from another tile or frame)
	$(call model_fault,no_references,$(MODEL_SOURCE)/tile_protocol.m,HOLD_REFERENCES,read of a slot that is not resident)
	$(call model_fault,no_forwarding,$(MODEL_SOURCE)/lookup_pipeline.m,FORWARD_ALLOCATIONS,one tag in at most one valid slot)
	$(call model_fault,no_merge,$(MODEL_SOURCE)/lookup_pipeline.m,MERGE_EQUAL_TAGS,one tag in at most one valid slot)
	$(call model_fault,no_commit_guard,$(MODEL_SOURCE)/lookup_pipeline.m,GUARD_COMMIT_VICTIMS,victim in use)
	$(call model_fault,no_hit_guard,$(MODEL_DIR)/lookup_pipeline_deep.m,GUARD_HIT_VICTIMS,read of a slot that is not resident)
	$(call model_fault,no_late_park,$(MODEL_DIR)/lookup_pipeline_deep.m,RECHECK_AT_PARK REPLAY_UNTIL_EMPTY,every accepted point is served)
	$(call model_fault,no_ready_mask,$(MODEL_SOURCE)/lookup_pipeline.m,MASK_PARKED_READY,replay of a slot that is not resident)
