#------------------------------------------------------------------------------
# Makefile -- recovery engine build by stage
#------------------------------------------------------------------------------

.DEFAULT_GOAL := all

BUILD ?= build/flow
# Core clock period in ps and the speed grade's name; a grade sets its own.
CORE_PERIOD_PS ?= 1176
SPEED_GRADE    ?= 850mhz
# The build's variant: release, or low_power for the low-power build
FLOW_VARIANT   ?= release
GRADE_STAMP     = CORE_PERIOD_PS=$(CORE_PERIOD_PS) SPEED_GRADE=$(SPEED_GRADE) FLOW_VARIANT=$(FLOW_VARIANT)
# A speed grade copies its pins from release 1.0's floorplan DEF.
PIN_SOURCE     ?=
RTL   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/flow.mk

export BUILD PLATFORM_DIR THREADS CORE_PERIOD_PS SPEED_GRADE FLOW_VARIANT PIN_SOURCE

PICTURE = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan_swap pdn place cts route eco finish signoff-inputs early place-classes clean FORCE
all: finish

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

SETTINGS = flow/settings.tcl $(LAYOUT_HOOKS)
TIMING   = flow/timing.tcl constraints/shift.sdc

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

synth: $(BUILD)/synth/recovery_engine.v

$(BUILD)/synth/inputs.sha: $(RTL) FORCE
	$(call stamp,$(RTL) tools/synth.tcl constraints/func.sdc,$(GRADE_STAMP) $(SYNTHESIZE))

$(BUILD)/synth/recovery_engine.v: $(BUILD)/synth/inputs.sha
	$(call run,synth,$(SYNTHESIZE),$(BUILD)/synth/synth.log)

#------------------------------------------------------------------------------
# Layout stages
#------------------------------------------------------------------------------

# $(call stage,name,previous checkpoint,extra inputs)
define stage
$(1): $(BUILD)/$(1)/$(1).odb

$(BUILD)/$(1)/inputs.sha: $(2) FORCE
	$$(call stamp,$(2) flow/$(1).tcl flow/picture.tcl flow/checks.tcl $(SETTINGS) constraints/func.sdc $(3),$(GRADE_STAMP) $(LAYOUT))

$(BUILD)/$(1)/$(1).odb: $(BUILD)/$(1)/inputs.sha
	$$(call run,$(1),$(LAYOUT) flow/$(1).tcl,$(BUILD)/$(1)/$(1).log)
	$$(call run,$(1) picture,STAGE=$(1) $(PICTURE) flow/picture.tcl,$(BUILD)/$(1)/picture.log)
endef

# The build of an ECO (ECO set) starts from the routed database that its own
# script writes, and makes no earlier stage.
ifndef ECO
$(eval $(call stage,floorplan,$(BUILD)/synth/recovery_engine.v,$(PIN_SOURCE)))
$(eval $(call stage,scan_swap,$(BUILD)/floorplan/floorplan.odb))
$(eval $(call stage,pdn,$(BUILD)/scan_swap/scan_swap.odb))
$(eval $(call stage,place,$(BUILD)/pdn/pdn.odb))
$(eval $(call stage,cts,$(BUILD)/place/place.odb,$(TIMING) flow/scan_order.tcl))
$(eval $(call stage,route,$(BUILD)/cts/cts.odb,$(TIMING)))
$(eval $(call stage,eco,$(BUILD)/route/route.odb,$(TIMING)))
endif

#------------------------------------------------------------------------------
# Final views
#------------------------------------------------------------------------------

FINAL = $(BUILD)/final/recovery_engine

finish: $(FINAL).def $(FINAL).gds

$(BUILD)/final/inputs.sha: $(BUILD)/eco/eco.odb FORCE
	$(call stamp,$(BUILD)/eco/eco.odb flow/finish.tcl flow/picture.tcl flow/checks.tcl $(SETTINGS) $(TIMING),$(GRADE_STAMP) $(LAYOUT))

$(FINAL).def: $(BUILD)/final/inputs.sha
	$(call run,finish,$(LAYOUT) flow/finish.tcl,$(BUILD)/final/finish.log)
	$(call run,finish picture,STAGE=final PICTURE_DEF=$(FINAL).def $(PICTURE) flow/picture.tcl,$(BUILD)/final/picture.log)

# The cell layouts replace the LEF views; the SRAMs have none and stay empty.
# Layer names map to GDS numbers as the kit's KLayout technology gives them.
# The DEF is read at the cell library's unit of 0.25 nm. At its own 1 nm the
# cells' gate and pin label coordinates snap to that grid, and the cells are
# no longer drawn as in the library.
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
STREAM_VIEWS = $(shell printf 'source flow/settings.tcl\nputs "[join $$lef_files ,] [join $$cell_gds ,]"\n' | tclsh)

$(FINAL).gds: $(FINAL).def $(KLAYOUT_TECH)
	sed -n "s/.*<layer-map>layer_map(\(.*\))<\/layer-map>.*/\1/p" $(KLAYOUT_TECH) | tr ';' '\n' | tr -d "'" > $(BUILD)/final/layers.map
	$(call run,gds,$(MERGE_GDS),$(BUILD)/final/gds.log)

MERGE_GDS = set -- $(STREAM_VIEWS); strm2gds --lefdef-no-implicit-lef --lefdef-lefs=$$1 --lefdef-lef-layouts=$$2 \
            --layer-map-file=$(BUILD)/final/layers.map --lefdef-cell-outline-layer=DIEAREA \
            --lefdef-dont-produce-placement-blockages --lefdef-dont-produce-regions -id 0.00025 -od 0.00025 \
            $(FINAL).def $(FINAL).gds

#------------------------------------------------------------------------------
# Sign-off inputs
#------------------------------------------------------------------------------

# An ECO keeps the grid, so its sign-off reads the release's power sources.
ifndef ECO
POWER_SOURCES ?= signoff/power_sources.toml

$(POWER_SOURCES): $(FINAL).def flow/power_sources.tcl $(SETTINGS)
	$(call run,power sources,POWER_SOURCES=$@ $(LAYOUT) flow/power_sources.tcl,$(BUILD)/final/power_sources.log)
endif

signoff-inputs: $(BUILD)/synth/recovery_engine.v $(FINAL).def $(FINAL).gds $(POWER_SOURCES)

#------------------------------------------------------------------------------
# Hand-off views
#------------------------------------------------------------------------------

# Each Liberty view comes from a timer session with one corner and one age
# loaded; the SS aged session also writes the abstract. The LEF and Liberty
# views are committed in views/ and sign-off holds them equal to these.
HANDOFF       = $(BUILD)/handoff
VIEW_NAMES    = $(foreach corner,SS TT FF,$(foreach age,aged fresh,recovery_engine_$(corner)_$(age).lib)) recovery_engine.lef
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/,$(VIEW_NAMES))

.PHONY: handoff handoff-views views
handoff: signoff-inputs
	$(MAKE) -j3 handoff-views
	$(MAKE) -j4 reports
	$(MAKE) $(HANDOFF)/clock_wire_length.rpt
	$(MAKE) $(FINAL)_leakage.rpt
	@mkdir -p $(HANDOFF)/sdc $(HANDOFF)/reports
	cp $(FINAL).gds $(FINAL).v $(FINAL).spef $(HANDOFF)/
	cp $(FINAL)_leakage.rpt $(HANDOFF)/reports/leakage.rpt
	cp $(BUILD)/synth/recovery_engine.v $(HANDOFF)/recovery_engine_synth.v
	cp $(foreach mode,$(REPORT_MODES),$(REPORTS)/sdc/$(mode).sdc) $(HANDOFF)/sdc/
	for mode in $(REPORT_MODES); do rm -rf $(HANDOFF)/reports/$$mode; cp -r $(REPORTS)/$$mode $(HANDOFF)/reports/; done
	python3 flow/manifest.py $(HANDOFF) $(VIEWS)

handoff-views: $(HANDOFF_VIEWS)

$(HANDOFF)/recovery_engine_%.lib: $(FINAL).def flow/handoff.tcl flow/settings.tcl constraints/func.sdc
	@mkdir -p $(HANDOFF)
	$(call run,handoff $*,HANDOFF_CORNER=$(word 1,$(subst _, ,$*)) HANDOFF_AGE=$(word 2,$(subst _, ,$*)) $(LAYOUT) flow/handoff.tcl,$(HANDOFF)/handoff_$*.log)

$(HANDOFF)/recovery_engine.lef: $(HANDOFF)/recovery_engine_SS_aged.lib

# Clock wire length by layer, trunk and leaf nets apart, from the clock layer check
$(HANDOFF)/clock_wire_length.rpt: $(FINAL).def checks/clock_layers.tcl
	@mkdir -p $(HANDOFF)
	$(call run_check,clock_layers,CHECK_DEF=$(FINAL).def CHECK_REPORT=$@ $(LAYERS),$(HANDOFF)/clock_wire_length.log)

# Copies the views just built into their folder for a commit.
VIEWS ?= views

views: handoff-views
	cp $(HANDOFF_VIEWS) $(VIEWS)/

#------------------------------------------------------------------------------
# Timing reports and resolved constraints
#------------------------------------------------------------------------------

# Each mode in a timer session of its own, from the final netlist and SPEF.
# The resolved constraints are read back alone and must give the figures of
# the source constraints; a copy without one input delay must not.
TIMER        = sta -no_splash -exit
REPORTS      = $(BUILD)/reports
REPORT_MODES = func func_fresh shift shift_fresh
REPORT_DEPS  = $(FINAL).def flow/sessions.tcl flow/settings.tcl constraints/func.sdc constraints/shift.sdc

.PHONY: reports sdc-readback sdc-readback-selftest
reports: $(foreach mode,$(REPORT_MODES),$(REPORTS)/$(mode).figures)
sdc-readback: $(foreach mode,$(REPORT_MODES),$(REPORTS)/$(mode).readback)

$(REPORTS)/%.figures: $(REPORT_DEPS) flow/reports.tcl flow/classes.tcl
	@mkdir -p $(REPORTS)
	$(call run,reports $*,REPORT_MODE=$* $(TIMER) flow/reports.tcl,$(REPORTS)/$*.log)

$(REPORTS)/%.readback: $(REPORTS)/%.figures flow/sdc_readback.tcl
	$(call run,readback $*,REPORT_MODE=$* $(TIMER) flow/sdc_readback.tcl,$@.log)
	@tail -4 $@.log > $@

sdc-readback-selftest: $(REPORTS)/func.figures flow/sdc_readback.tcl
	awk '/^set_input_delay .* -max .*hdr_valid/ && !done { done = 1; next } { print }' $(REPORTS)/sdc/func.sdc > $(REPORTS)/selftest.sdc
	@if cmp -s $(REPORTS)/sdc/func.sdc $(REPORTS)/selftest.sdc; then echo "readback self-test: no input delay was dropped"; exit 1; fi
	@if REPORT_MODE=func READBACK_SDC=$(REPORTS)/selftest.sdc $(TIMER) flow/sdc_readback.tcl > $(REPORTS)/selftest.log 2>&1; then \
	    echo "readback self-test: the copy without the input delay of hdr_valid passed"; exit 1; fi
	@grep -q "readback: .*hdr_valid" $(REPORTS)/selftest.log || { echo "readback self-test: failed for another reason"; tail $(REPORTS)/selftest.log; exit 1; }
	@echo "readback self-test: the copy without the input delay of hdr_valid fails as it must"

# Leakage of the final netlist at SS, 0.63 V and 100 C
$(FINAL)_leakage.rpt: $(FINAL).def flow/leakage.tcl flow/settings.tcl constraints/func.sdc
	$(call run,leakage,$(TIMER) flow/leakage.tcl,$(BUILD)/final/leakage.log)

# The README's picture: placement, macros and clock, without signal wires.
LAYOUT_PICTURE ?= doc/layout.png
# The portrait derivative's picture is as tall as the landscape ones are wide.
LAYOUT_PICTURE_WIDTH ?= 640

.PHONY: layout-picture
layout-picture: $(LAYOUT_PICTURE)

# A picture of another stage names it and its DEF.
LAYOUT_STAGE ?= final
LAYOUT_DEF   ?= $(FINAL).def

$(LAYOUT_PICTURE): $(LAYOUT_DEF) flow/picture.tcl
	$(call run,readme picture,STAGE=$(LAYOUT_STAGE) PICTURE_DEF=$(LAYOUT_DEF) PICTURE_OUT=$@ PICTURE_WIDTH=$(LAYOUT_PICTURE_WIDTH) PICTURE_PLAIN=1 $(PICTURE) flow/picture.tcl,$(BUILD)/$(LAYOUT_STAGE)/readme_picture.log)

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------

# Worst setup path of each class on the placed design, where floorplans and
# RTL changes are judged.
place-classes: $(BUILD)/place/classes.rpt

$(BUILD)/place/classes.rpt: $(BUILD)/place/place.odb flow/place_classes.tcl flow/classes.tcl
	$(call run,place classes,$(LAYOUT) flow/place_classes.tcl,$(BUILD)/place/classes.log)

early: $(BUILD)/place/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/placed.def --out $(BUILD)/early

clean:
	rm -rf $(BUILD)

#------------------------------------------------------------------------------
# Equivalence and continuous integration
#------------------------------------------------------------------------------

include tools/equiv.mk
include checks/checks.mk
include tools/checks.mk
include model/murphi/model.mk
include eco/eco1.mk
include grade/grade.mk
include lp/lp.mk
include spare/spare.mk
include eco/eco2/eco2.mk
include eco/eco4/eco4.mk
include portrait/portrait.mk
include ci.mk
include w128/w128.mk
include tools/window_proof.mk
