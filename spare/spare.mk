#------------------------------------------------------------------------------
# spare.mk -- the base of release 1.4: layout, hand-off and sign-off
#------------------------------------------------------------------------------

# Release 1.1's function (the ECO's patched copy of the RTL, bench and model)
# built again with release 1.1's settings and spare cells, selected by the
# spare variant, into a build folder of its own.
SPARE        = build/spare
SPARE_BUILD  = $(SPARE)/flow
SPARE_CONFIG = signoff/recovery_engine_spare.toml
SPARE_MAKE   = $(MAKE) --no-print-directory SPARE_BUILD_RUNNING=1 LP_BUILD_RUNNING=1 GRADE_BUILD_RUNNING=1 \
               FLOW_VARIANT=spare BUILD=$(SPARE_BUILD) RTL="$(ECO1_RTL)" RTL_DIR=$(ECO1_SRC)/rtl \
               CHECKS=$(SPARE)/checks SIGNOFF_CONFIG=$(SPARE_CONFIG) \
               POWER_SOURCES=signoff/power_sources_spare.toml PIN_SOURCE=$(SPARE_PINS)

# Rules for the base's own files, made from the release's build only
ifndef ECO
ifndef SPARE_BUILD_RUNNING

# The pins are release 1.0's, copied from its floorplan.
SPARE_PINS = $(BUILD)/floorplan/floorplan.def

#------------------------------------------------------------------------------
# Stages
#------------------------------------------------------------------------------

.PHONY: spare spare-synth spare-place spare-cts spare-route spare-finish spare-early
spare: spare-finish

spare-synth: eco1-sources $(SPARE_PINS)
	$(SPARE_MAKE) synth

spare-place: spare-synth
	$(SPARE_MAKE) place

spare-cts: spare-synth
	$(SPARE_MAKE) cts

spare-route: spare-synth
	$(SPARE_MAKE) route

spare-finish: spare-synth
	$(SPARE_MAKE) finish

spare-early: spare-place
	signoff run $(SPARE_CONFIG) --early $(SPARE_BUILD)/place/placed.def --out build/signoff/spare_early

#------------------------------------------------------------------------------
# Spare cells report
#------------------------------------------------------------------------------

# Islands, distances, tie loads, count, area and power of the spares on the
# final layout, with the power of every instance from the base's sign-off
# when it has run. The self-test moves one spare buffer away and must fail.
SPARE_REPORT = $(SPARE)/reports
SPARE_LIMITS = --island-radius 25 --buffer-radius 8 --tie-loads 20 \
               $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                 fakeregfile_128x64.lef fakeram7_64x256.lef)

.PHONY: spare-report spare-report-selftest
spare-report: spare-finish
	@mkdir -p $(SPARE_REPORT)
	python3 checks/spares.py --def $(SPARE_BUILD)/final/recovery_engine.def $(SPARE_LIMITS) \
	    $(if $(wildcard build/signoff/recovery_engine_spare/power/instances.tsv),--power build/signoff/recovery_engine_spare/power/instances.tsv) \
	    --report $(SPARE_REPORT)/spares.rpt

spare-report-selftest: spare-finish
	@mkdir -p $(SPARE_REPORT)
	python3 checks/spares.py --def $(SPARE_BUILD)/final/recovery_engine.def $(SPARE_LIMITS) \
	    --selftest --report $(SPARE_REPORT)/selftest.rpt

#------------------------------------------------------------------------------
# Hand-off views of the base
#------------------------------------------------------------------------------

SPARE_VIEWS = views/release-1.4/spare

.PHONY: spare-handoff spare-views spare-picture
spare-handoff: spare-synth
	$(SPARE_MAKE) VIEWS=$(SPARE_VIEWS) handoff

spare-views: spare-synth
	$(SPARE_MAKE) VIEWS=$(SPARE_VIEWS) views

spare-picture: spare-synth
	$(SPARE_MAKE) LAYOUT_PICTURE=doc/layout_spare.png layout-picture

#------------------------------------------------------------------------------
# Sign-off and the project's own checks on the base's layout
#------------------------------------------------------------------------------

.PHONY: spare-signoff spare-own-checks
spare-signoff: spare-handoff
	signoff run $(SPARE_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/recovery_engine_spare; status=$$?; \
	$(MAKE) spare-own-checks || status=1; \
	exit $$status

spare-own-checks: spare-handoff
	status=0; \
	$(SPARE_MAKE) checks check-selftest || status=1; \
	$(SPARE_MAKE) -j4 sdc-readback || status=1; \
	$(SPARE_MAKE) sdc-readback-selftest || status=1; \
	$(MAKE) spare-report || status=1; \
	$(MAKE) spare-report-selftest || status=1; \
	exit $$status

endif
endif
