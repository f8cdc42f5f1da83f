MODEL_DIR := build/model
MODEL_THREADS ?= 2
MODEL_CFLAGS := -O2 -mcx16

# RUNS
# Each run is a model, constant overrides, a deadlock mode and the failures it
# must show, as an extended regular expression (none for a run that must pass).
# The weakened runs keep each counterexample reproducible and prove that the
# check can fail.
MODEL_RUNS := messages messages_evict_clears_init \
              pipeline pipeline_two_flows pipeline_three_visits pipeline_eight_releases \
              pipeline_bypass_3 pipeline_three_visits_busy_bit \
              pipeline_free_at_detach pipeline_eight_releases_accept_4 pipeline_three_visits_no_reader_search

messages_SOURCE := rob_messages
messages_DEADLOCK := stuck

messages_evict_clears_init_SOURCE := rob_messages
messages_evict_clears_init_SET := EVICT_CLEARS_INIT=true
messages_evict_clears_init_DEADLOCK := stuck
messages_evict_clears_init_FAILS := release behind the head

pipeline_SOURCE := rob_pipeline

pipeline_two_flows_SOURCE := rob_pipeline
pipeline_two_flows_SET := FLOWS=2 SEGMENTS=1 ARRIVAL_BUDGET=4

pipeline_three_visits_SOURCE := rob_pipeline
pipeline_three_visits_SET := SEGMENTS=1 PSN_SPACE=16 SCRIPT=1

pipeline_eight_releases_SOURCE := rob_pipeline
pipeline_eight_releases_SET := FLOWS=2 SEGMENTS=1 PSN_SPACE=16 SCRIPT=2

pipeline_bypass_3_SOURCE := rob_pipeline
pipeline_bypass_3_SET := BYPASS_DEPTH=3
pipeline_bypass_3_FAILS := an attached segment is the context of its owner|an owned segment is attached to its owner

pipeline_three_visits_busy_bit_SOURCE := rob_pipeline
pipeline_three_visits_busy_bit_SET := SEGMENTS=1 PSN_SPACE=16 SCRIPT=1 BUSY_BIT_ONLY=true
pipeline_three_visits_busy_bit_FAILS := slot data is not the descriptor its read expects

pipeline_free_at_detach_SOURCE := rob_pipeline
pipeline_free_at_detach_SET := FREE_AT_DETACH=true
pipeline_free_at_detach_FAILS := a listed segment has no read pending

pipeline_eight_releases_accept_4_SOURCE := rob_pipeline
pipeline_eight_releases_accept_4_SET := FLOWS=2 SEGMENTS=1 PSN_SPACE=16 SCRIPT=2 ACCEPT_JOBS=4 ACCEPT_WRITES=4
pipeline_eight_releases_accept_4_FAILS := job queue overflow

pipeline_three_visits_no_reader_search_SOURCE := rob_pipeline
pipeline_three_visits_no_reader_search_SET := SEGMENTS=1 PSN_SPACE=16 SCRIPT=1 SEARCH_READER=false
pipeline_three_visits_no_reader_search_FAILS := slot data is not the descriptor its read expects

# RULES
model_constant = -e 's/^  $(word 1,$(subst =, ,$(1))): [^;]*;/  $(word 1,$(subst =, ,$(1))): $(word 2,$(subst =, ,$(1)));/'

define model_run
$(MODEL_DIR)/$(1).m: model/$($(1)_SOURCE).m mk/model.mk
	mkdir -p $(MODEL_DIR)
	sed -e '' $(foreach pair,$($(1)_SET),$(call model_constant,$(pair))) $$< > $$@
	$(foreach pair,$($(1)_SET),grep -q '^  $(word 1,$(subst =, ,$(pair))): $(word 2,$(subst =, ,$(pair)));' $$@ &&) true

$(MODEL_DIR)/$(1): $(MODEL_DIR)/$(1).m
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $(or $($(1)_DEADLOCK),off) --output $$@.c $$<
	$(CC) $(MODEL_CFLAGS) -o $$@ $$@.c -lpthread

model-$(1): $(MODEL_DIR)/$(1)
	@echo "model $(1)"
	@status=0; /usr/bin/time -f "$(1): %e s, %M kB" $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2> $(MODEL_DIR)/$(1).time || status=$$$$?; \
	cat $(MODEL_DIR)/$(1).time; grep -h "states, " $(MODEL_DIR)/$(1).log; \
	if [ -z "$($(1)_FAILS)" ]; then \
	  test $$$$status -eq 0 && grep -q "No error found" $(MODEL_DIR)/$(1).log || \
	    { echo "$(1): FAIL, see $(MODEL_DIR)/$(1).log"; exit 1; }; \
	  echo "$(1): pass"; \
	else \
	  test $$$$status -ne 0 && grep -qE "$($(1)_FAILS)" $(MODEL_DIR)/$(1).log || \
	    { echo "$(1): FAIL, the expected counterexample ($($(1)_FAILS)) was not found"; exit 1; }; \
	  echo "$(1): fails as expected ($($(1)_FAILS))"; \
	fi

.PHONY: model-$(1)
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_run,$(run))))

model: $(addprefix model-,$(MODEL_RUNS))

.PHONY: model
