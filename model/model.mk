# Protocol models: make model builds and runs every configuration below

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(if $(BUILD),$(BUILD),build)/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
RUMUR ?= rumur

# The pipeline model ticks in every state, so it has no stuck state to find
# and checks progress with its liveness property instead.
MODEL_DEADLOCK_messages := stuck
MODEL_DEADLOCK_pipeline := off

# Each run: source model, constants changed, and either pass or the error
# text it must stop at. A run expected to stop is built with one thread, so
# that its trace is the shortest one and repeats.
MODEL_RUNS :=

MODEL_RUNS += messages
messages_SOURCE := messages
messages_SET :=
messages_EXPECT := pass

MODEL_RUNS += messages_half_range
messages_half_range_SOURCE := messages
messages_half_range_SET := SEQ_MOD=16 RESIDENCY_LIMIT=8
messages_half_range_EXPECT := pass

MODEL_RUNS += pipeline_planes
pipeline_planes_SOURCE := pipeline
pipeline_planes_SET := FLOWS=1
pipeline_planes_EXPECT := pass

MODEL_RUNS += pipeline_flows
pipeline_flows_SOURCE := pipeline
pipeline_flows_SET := PLANES=1
pipeline_flows_EXPECT := pass

MODEL_RUNS += pipeline_rate
pipeline_rate_SOURCE := pipeline
pipeline_rate_SET := FLOWS=1 THROUGHPUT=true
pipeline_rate_EXPECT := pass

# counterexamples
MODEL_RUNS += messages_plan_rules
messages_plan_rules_SOURCE := messages
messages_plan_rules_SET := LIVE_RANGE=4 RESIDENCY_LIMIT=28 GAP_RETURN_AT_ARRIVAL=true
messages_plan_rules_EXPECT := good cell dropped as stale

MODEL_RUNS += messages_plan_live_range
messages_plan_live_range_SOURCE := messages
messages_plan_live_range_SET := LIVE_RANGE=4 RESIDENCY_LIMIT=28
messages_plan_live_range_EXPECT := good cell dropped as stale

MODEL_RUNS += messages_two_restarts
messages_two_restarts_SOURCE := messages
messages_two_restarts_SET := RESTART_LIMIT=2
messages_two_restarts_EXPECT := good cell dropped as stale

MODEL_RUNS += messages_long_residency
messages_long_residency_SOURCE := messages
messages_long_residency_SET := RESIDENCY_LIMIT=25
messages_long_residency_EXPECT := no queued cell is behind E

MODEL_RUNS += pipeline_rate_plan_ownership
pipeline_rate_plan_ownership_SOURCE := pipeline
pipeline_rate_plan_ownership_SET := FLOWS=1 THROUGHPUT=true ORIGINAL_OWNERSHIP=true
pipeline_rate_plan_ownership_EXPECT := full rate after warm-up

MODEL_RUNS += pipeline_release_first_at_two
pipeline_release_first_at_two_SOURCE := pipeline
pipeline_release_first_at_two_SET := PLANES=1 RECEIVE_FIRST_AT_TWO=false
pipeline_release_first_at_two_EXPECT := capture buffer overwritten before it was written

MODEL_RUNS += pipeline_capture_per_cell
pipeline_capture_per_cell_SOURCE := pipeline
pipeline_capture_per_cell_SET := PLANES=1 CAPTURE_FREED_PER_BEAT=false
pipeline_capture_per_cell_EXPECT := capture buffer overwritten before it was written

MODEL_RUNS += pipeline_timer_write_slot
pipeline_timer_write_slot_SOURCE := pipeline
pipeline_timer_write_slot_SET := FLOWS=1 TIMER_HELD_BY_WRITE_SLOT=false
pipeline_timer_write_slot_EXPECT := no queued cell is behind E

MODEL_RUNS += pipeline_timer_read_slot
pipeline_timer_read_slot_SOURCE := pipeline
pipeline_timer_read_slot_SET := FLOWS=1 TIMER_HELD_BY_READ_SLOT=false
pipeline_timer_read_slot_EXPECT := no queued cell is behind E

.PHONY: model

model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).result)
	@cat $^

$(MODEL_BUILD):
	mkdir -p $@

# Model source with its constants set. Every constant must be found, so a
# misspelt name stops the build.
define MODEL_template
$(MODEL_BUILD)/$(1).m: $(MODEL_DIR)/$($(1)_SOURCE).m $(MODEL_DIR)/model.mk | $(MODEL_BUILD)
	$(if $($(1)_SET),sed $(foreach s,$($(1)_SET),-e 's/^\(  $(word 1,$(subst =, ,$(s))):\).*/\1 $(word 2,$(subst =, ,$(s)));/'),cat) $$< > $$@.tmp
	$(foreach s,$($(1)_SET),grep -q '^  $(word 1,$(subst =, ,$(s))): $(word 2,$(subst =, ,$(s)));' $$@.tmp &&) mv $$@.tmp $$@

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m
	$(RUMUR) --quiet --deadlock-detection $(MODEL_DEADLOCK_$($(1)_SOURCE)) \
	  --threads $(if $(filter pass,$($(1)_EXPECT)),$(MODEL_THREADS),1) --output $$@.c $$<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$@ $$@.c -lpthread

$(MODEL_BUILD)/$(1).result: $(MODEL_BUILD)/$(1)
	@status=0; timeout $(MODEL_TIME_LIMIT) $$< > $$<.log 2>&1 || status=$$$$?; \
	explored=$$$$(grep -E '^[[:space:]]+[0-9]+ states, ' $$<.log | sed 's/^[[:space:]]*//'); \
	if [ $$$$status -eq 124 ]; then \
	  echo "model $(1): FAILED, no result within $(MODEL_TIME_LIMIT) s"; exit 1; \
	elif [ "$($(1)_EXPECT)" = pass ]; then \
	  if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $$<.log; then \
	    echo "model $(1): FAILED, see $$<.log"; exit 1; \
	  fi; \
	  echo "model $(1): no error, $$$$explored" > $$@; \
	else \
	  if [ $$$$status -ne 1 ] || ! grep -qF '$($(1)_EXPECT)' $$<.log; then \
	    echo "model $(1): FAILED, expected the counterexample '$($(1)_EXPECT)', see $$<.log"; exit 1; \
	  fi; \
	  echo "model $(1): counterexample '$($(1)_EXPECT)' as expected, $$$$explored" > $$@; \
	fi
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call MODEL_template,$(run))))
