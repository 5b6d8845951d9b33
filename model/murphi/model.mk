# ============================================================================
# model.mk    Murphi checks of the tracker ordering rules
# ============================================================================

MODEL_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := build/murphi
RUMUR       ?= rumur
MODEL_CC    ?= cc

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Runs that must find no error and no deadlock
MODEL_PASS := messages messages_one_entry pipeline messages_eco1 messages_eco1_one_entry \
              messages_eco2_one_entry

# Runs with one rule removed, which must fail on the named check
MODEL_FAIL := messages_frame_bound pipeline_adjacent pipeline_write_s6 messages_eco1_close_on_reject \
              messages_eco2_duplicate_events

messages_frame_bound_EXPECT           := qualifier entry outlives its BLS and ELS frames
pipeline_adjacent_EXPECT              := state differs from the serial order
pipeline_write_s6_EXPECT              := state differs from the serial order
messages_eco1_close_on_reject_EXPECT  := frame delivered after its abort was committed
messages_eco2_duplicate_events_EXPECT := BA_ACC_RECEIVED lost to DUPLICATE_FRAME events

MODEL_RUNS := $(MODEL_PASS) $(MODEL_FAIL)

.PHONY: model model_rerun
model: $(MODEL_PASS:%=$(MODEL_BUILD)/%.pass.log) $(MODEL_FAIL:%=$(MODEL_BUILD)/%.fail.log)

# one verifier at a time, each on two threads
.NOTPARALLEL: model

model_rerun:

.SECONDARY: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.c) $(MODEL_RUNS:%=$(MODEL_BUILD)/%.verifier)

# ----------------------------------------------------------------------------
# Model sources, with a constant changed by name
# ----------------------------------------------------------------------------

# $(call model_set,CONSTANT,VALUE)
model_set = sed -E 's/^(  $(1) +: ).*;/\1$(2);/' $< > $@ && grep -Eq '^  $(1) +: $(2);' $@

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/messages.m: $(MODEL_DIR)/messages.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/messages_one_entry.m: $(MODEL_DIR)/messages.m | $(MODEL_BUILD)
	$(call model_set,ENTRIES,1)

$(MODEL_BUILD)/messages_frame_bound.m: $(MODEL_DIR)/messages.m | $(MODEL_BUILD)
	$(call model_set,ROUND_TRIP,false)

$(MODEL_BUILD)/pipeline.m: $(MODEL_DIR)/pipeline.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/pipeline_adjacent.m: $(MODEL_DIR)/pipeline.m | $(MODEL_BUILD)
	$(call model_set,ISSUE_RULE,1)

$(MODEL_BUILD)/pipeline_write_s6.m: $(MODEL_DIR)/pipeline.m | $(MODEL_BUILD)
	$(call model_set,WRITE_STAGE,6)

# ----------------------------------------------------------------------------
# ECO 1 message model, release 1.0's with the remote's BA_RJT added
# ----------------------------------------------------------------------------

MODEL_ECO1_PATCH := eco/model.patch

# The patch goes to stdout, because patch will not write through the build
# folder when that is a symbolic link.

$(MODEL_BUILD)/messages_eco1.m: $(MODEL_DIR)/messages.m $(MODEL_ECO1_PATCH) | $(MODEL_BUILD)
	rm -f $@ $@.partial
	patch -s -F 0 -o - $< $(MODEL_ECO1_PATCH) > $@.partial
	mv $@.partial $@

$(MODEL_BUILD)/messages_eco1_one_entry.m: $(MODEL_BUILD)/messages_eco1.m
	$(call model_set,ENTRIES,1)

$(MODEL_BUILD)/messages_eco1_close_on_reject.m: $(MODEL_BUILD)/messages_eco1.m
	$(call model_set,CLOSE_AFTER_REJECT,true)

# ----------------------------------------------------------------------------
# ECO 2 message model, release 1.1's with the event staging and CONTROL[1]
# ----------------------------------------------------------------------------

MODEL_ECO2_PATCH := eco/eco2/model.patch

# Two qualifier entries take over ten minutes with the staging added, so the
# ECO's runs hold one entry.

$(MODEL_BUILD)/messages_eco2.m: $(MODEL_BUILD)/messages_eco1.m $(MODEL_ECO2_PATCH)
	rm -f $@ $@.partial
	patch -s -F 0 -o - $< $(MODEL_ECO2_PATCH) > $@.partial
	mv $@.partial $@

$(MODEL_BUILD)/messages_eco2_one_entry.m: $(MODEL_BUILD)/messages_eco2.m
	$(call model_set,ENTRIES,1)

$(MODEL_BUILD)/messages_eco2_duplicate_events.m: $(MODEL_BUILD)/messages_eco2_one_entry.m
	$(call model_set,DUPLICATE_EVENTS_OFF,false)

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --quiet --threads 2 --pack-state off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# Every make model runs the verifiers again, and a log is kept only when its
# run gave the expected result.
$(MODEL_BUILD)/%.pass.log: $(MODEL_BUILD)/%.verifier model_rerun
	rm -f $@
	$< > $@.partial 2>&1 || { grep -v 'states explored' $@.partial | head -60; exit 1; }
	grep -q 'No error found' $@.partial
	mv $@.partial $@
	@echo "$*: $$(grep -E '^[[:space:]]*[0-9]+ states,' $@ | sed 's/^[[:space:]]*//')"

$(MODEL_BUILD)/%.fail.log: $(MODEL_BUILD)/%.verifier model_rerun
	rm -f $@
	! $< > $@.partial 2>&1
	grep -qF '$($*_EXPECT)' $@.partial
	mv $@.partial $@
	@echo "$*: counterexample, $($*_EXPECT)"
