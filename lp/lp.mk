#------------------------------------------------------------------------------
# lp.mk -- the low-power build: layout, hand-off and sign-off
#------------------------------------------------------------------------------

# Release 1.1's function (the ECO's patched copy of the RTL, bench and model)
# built again, with the low-power variant of the flow's settings, into a
# build folder of its own.
LP        = build/lp
LP_BUILD  = $(LP)/flow
LP_CONFIG = signoff/recovery_engine_lp.toml
LP_MAKE   = $(MAKE) --no-print-directory LP_BUILD_RUNNING=1 GRADE_BUILD_RUNNING=1 FLOW_VARIANT=low_power \
            BUILD=$(LP_BUILD) RTL="$(ECO1_RTL)" RTL_DIR=$(ECO1_SRC)/rtl CHECKS=$(LP)/checks \
            SIGNOFF_CONFIG=$(LP_CONFIG) POWER_SOURCES=signoff/power_sources_lp.toml PIN_SOURCE=$(LP_PINS)

# Rules for the build's own files, made from the release's build only
ifndef ECO
ifndef LP_BUILD_RUNNING

# The pins are release 1.0's, copied from its floorplan.
LP_PINS = $(BUILD)/floorplan/floorplan.def

#------------------------------------------------------------------------------
# Stages
#------------------------------------------------------------------------------

.PHONY: lp lp-synth lp-place lp-cts lp-route lp-finish lp-early
lp: lp-finish

lp-synth: eco1-sources $(LP_PINS)
	$(LP_MAKE) synth

lp-place: lp-synth
	$(LP_MAKE) place

lp-cts: lp-synth
	$(LP_MAKE) cts

lp-route: lp-synth
	$(LP_MAKE) route

lp-finish: lp-synth
	$(LP_MAKE) finish

lp-early: lp-place
	signoff run $(LP_CONFIG) --early $(LP_BUILD)/place/placed.def --out build/signoff/lp_early

#------------------------------------------------------------------------------
# Hand-off views of release 1.3
#------------------------------------------------------------------------------

LP_VIEWS = views/release-1.3

.PHONY: lp-handoff lp-views lp-picture
lp-handoff: lp-synth
	$(LP_MAKE) VIEWS=$(LP_VIEWS) handoff

lp-views: lp-synth
	$(LP_MAKE) VIEWS=$(LP_VIEWS) views

lp-picture: lp-synth
	$(LP_MAKE) LAYOUT_PICTURE=doc/layout_lp.png layout-picture

#------------------------------------------------------------------------------
# Sign-off and the project's own checks on the build's layout
#------------------------------------------------------------------------------

.PHONY: lp-signoff lp-own-checks

# The build stays open on its two listed goals, which the release bars do not
# accept, so it is always judged without them.
lp-signoff: lp-handoff
	signoff run $(LP_CONFIG) $(filter-out --release,$(SIGNOFF_FLAGS)) --out build/signoff/recovery_engine_lp; status=$$?; \
	$(MAKE) lp-own-checks || status=1; \
	exit $$status

# The chains are reordered after the clock tree, so the floorplan and scan
# checks read the clock tree stage's database and chain list.
LP_CHECKS = $(LP_MAKE) PLACED_DEF=$(LP_BUILD)/cts/cts.def SCAN_CHAINS=$(LP_BUILD)/cts/scan_chains.txt

lp-own-checks: lp-handoff
	status=0; \
	$(LP_CHECKS) checks check-selftest || status=1; \
	$(LP_CHECKS) -j4 sdc-readback || status=1; \
	$(LP_CHECKS) sdc-readback-selftest || status=1; \
	exit $$status

endif
endif

#------------------------------------------------------------------------------
# Census of the cells that layout adds, and the flow to sign-off timing gap
#------------------------------------------------------------------------------

# On release 1.1's database (release 1.0's stages, then ECO 1) and on this
# build's, each with its own sign-off's power of every instance and timing.
# Each needs its sign-off run first.
CENSUS        = build/census
CENSUS_LAYOUT = PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT)

R11_SIGNOFF = build/signoff/recovery_engine_eco1
R11_STAGES  = scan_swap=$(BUILD)/scan_swap/scan_swap.def place=$(BUILD)/place/place.def cts=$(BUILD)/cts/cts.def \
              route=$(BUILD)/route/route.def eco=$(BUILD)/eco/eco.def eco1=$(ECO1_BUILD)/eco/eco.def \
              final=$(ECO1_BUILD)/final/recovery_engine.def
LP_SIGNOFF  = build/signoff/recovery_engine_lp
LP_STAGES   = scan_swap=$(LP_BUILD)/scan_swap/scan_swap.def place=$(LP_BUILD)/place/place.def \
              cts=$(LP_BUILD)/cts/cts.def route=$(LP_BUILD)/route/route.def eco=$(LP_BUILD)/eco/eco.def \
              final=$(LP_BUILD)/final/recovery_engine.def

.PHONY: census census-1.1 census-lp
census: census-1.1 census-lp

census-1.1:
	@mkdir -p $(CENSUS)/release-1.1
	python3 flow/census.py --synth $(BUILD)/synth/recovery_engine.v --patched-synth $(ECO1_BUILD)/synth/recovery_engine.v \
	    $(addprefix --stage ,$(R11_STAGES)) --power $(R11_SIGNOFF)/power/instances.tsv --timing $(R11_SIGNOFF)/timing \
	    --rst $(CENSUS)/release-1.1/census.rst --tsv $(CENSUS)/release-1.1/census.tsv
	CENSUS_DB=$(ECO1_BUILD)/final/recovery_engine.odb CENSUS_OUT=$(CENSUS)/release-1.1/timing BUILD=$(BUILD) \
	    $(CENSUS_LAYOUT) flow/census_timing.tcl > $(CENSUS)/release-1.1/timing.log 2>&1 || { tail $(CENSUS)/release-1.1/timing.log; exit 1; }
	python3 flow/census_gap.py --flow $(CENSUS)/release-1.1/timing --signoff $(R11_SIGNOFF)/timing \
	    --rst $(CENSUS)/release-1.1/gap.rst --tsv $(CENSUS)/release-1.1/gap.tsv --slew-tsv $(CENSUS)/release-1.1/gap_slew.tsv

census-lp:
	@mkdir -p $(CENSUS)/lp
	python3 flow/census.py --synth $(LP_BUILD)/synth/recovery_engine.v \
	    $(addprefix --stage ,$(LP_STAGES)) --power $(LP_SIGNOFF)/power/instances.tsv --timing $(LP_SIGNOFF)/timing \
	    --rst $(CENSUS)/lp/census.rst --tsv $(CENSUS)/lp/census.tsv
	CENSUS_DB=$(LP_BUILD)/final/recovery_engine.odb CENSUS_OUT=$(CENSUS)/lp/timing BUILD=$(LP_BUILD) FLOW_VARIANT=low_power \
	    $(CENSUS_LAYOUT) flow/census_timing.tcl > $(CENSUS)/lp/timing.log 2>&1 || { tail $(CENSUS)/lp/timing.log; exit 1; }
	python3 flow/census_gap.py --flow $(CENSUS)/lp/timing --signoff $(LP_SIGNOFF)/timing \
	    --rst $(CENSUS)/lp/gap.rst --tsv $(CENSUS)/lp/gap.tsv --slew-tsv $(CENSUS)/lp/gap_slew.tsv

#------------------------------------------------------------------------------
# The flow's power after placement and after the clock tree
#------------------------------------------------------------------------------

# At TT, from the workload's activity as release 1.1's sign-off recorded it
# by the RTL's names; nets that it does not name take the timer's propagated
# activity. `make stage-power` reports the release's build, and
# `make lp-stage-power` this build's.
POWER_ACTIVITY ?= build/signoff/recovery_engine_eco1/activity/activity.tcl

.PHONY: stage-power lp-stage-power
stage-power:
	for stage in place cts; do \
	    POWER_STAGE=$$stage POWER_ACTIVITY=$(POWER_ACTIVITY) $(LAYOUT) flow/power.tcl > $(BUILD)/$$stage/power.log 2>&1 \
	        || { tail -5 $(BUILD)/$$stage/power.log; exit 1; }; \
	    echo "$$stage: $(BUILD)/$$stage/power.rpt"; \
	done

lp-stage-power:
	$(LP_MAKE) stage-power
