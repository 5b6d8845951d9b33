#------------------------------------------------------------------------------
# Makefile -- recovery engine build by stage
#------------------------------------------------------------------------------

BUILD ?= build/flow
RTL   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/flow.mk

export BUILD PLATFORM_DIR THREADS

PICTURE = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan_swap pdn place early clean FORCE
all: place

#------------------------------------------------------------------------------
# Content stamps
#------------------------------------------------------------------------------

# A stamp is rewritten only when the sums of its inputs, or the command that
# uses them, change, so a stage reruns on content and not on dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run,name,command,log): timed, with the log scanned for failures.
define run
	@start=$$(date +%s); \
	$(2) > $(3) 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(3).time; \
	if [ $$status -ne 0 ]; then tail -30 $(3); exit $$status; fi; \
	if grep -E $(FAILURES) $(3); then echo "$(1): failed on the messages above"; exit 1; fi
endef

SETTINGS = flow/settings.tcl

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

synth: $(BUILD)/synth/recovery_engine.v

$(BUILD)/synth/inputs.sha: $(RTL) FORCE
	$(call stamp,$(RTL) tools/synth.tcl constraints/func.sdc,$(SYNTHESIZE))

$(BUILD)/synth/recovery_engine.v: $(BUILD)/synth/inputs.sha
	$(call run,synth,$(SYNTHESIZE),$(BUILD)/synth/synth.log)

#------------------------------------------------------------------------------
# Layout stages
#------------------------------------------------------------------------------

# $(call stage,name,previous checkpoint,extra inputs)
define stage
$(1): $(BUILD)/$(1)/$(1).odb

$(BUILD)/$(1)/inputs.sha: $(2) FORCE
	$$(call stamp,$(2) flow/$(1).tcl flow/picture.tcl flow/checks.tcl $(SETTINGS) constraints/func.sdc $(3),$(LAYOUT))

$(BUILD)/$(1)/$(1).odb: $(BUILD)/$(1)/inputs.sha
	$$(call run,$(1),$(LAYOUT) flow/$(1).tcl,$(BUILD)/$(1)/$(1).log)
	$$(call run,$(1) picture,STAGE=$(1) $(PICTURE) flow/picture.tcl,$(BUILD)/$(1)/picture.log)
endef

$(eval $(call stage,floorplan,$(BUILD)/synth/recovery_engine.v))
$(eval $(call stage,scan_swap,$(BUILD)/floorplan/floorplan.odb))
$(eval $(call stage,pdn,$(BUILD)/scan_swap/scan_swap.odb))
$(eval $(call stage,place,$(BUILD)/pdn/pdn.odb))

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------

early: $(BUILD)/place/place.odb
	signoff run signoff/recovery_engine.toml --early $(BUILD)/place/placed.def

clean:
	rm -rf $(BUILD)

#------------------------------------------------------------------------------
# Equivalence and continuous integration
#------------------------------------------------------------------------------

include tools/equiv.mk
include ci.mk
