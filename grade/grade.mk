#------------------------------------------------------------------------------
# grade.mk -- the 1.0 GHz speed grade: sources, layout and sign-off
#------------------------------------------------------------------------------

# The grade's RTL, bench, reference model and cases are release 1.1's (the release's
# own with the patches of eco/), with the grade's patches of grade/ applied
# after them, in a copy under the build folder.
GRADE         = build/1ghz
GRADE_SRC     = $(GRADE)/src
GRADE_RTL     = $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL))
GRADE_PATCHES = eco/rtl.patch eco/bench.patch grade/rtl.patch grade/bench.patch

# Rules for the grade's own files, made from the release's build only
ifndef ECO
ifndef GRADE_BUILD_RUNNING

.PHONY: grade-sources
grade-sources: $(GRADE_SRC)/patched.sha

$(GRADE_SRC)/patched.sha: $(RTL) $(wildcard rtl/macro_models/*.sv) $(ECO1_BENCH) $(wildcard tests/cases/*) $(GRADE_PATCHES)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb model tests $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) < $$patch || exit 1; done
	cd $(GRADE_SRC) && find rtl tb model tests -type f | sort | xargs sha256sum > patched.sha

#------------------------------------------------------------------------------
# Stages of the grade
#------------------------------------------------------------------------------

# The release's stages and checks, run on the grade's build folder with the
# grade's clock period, settings and sign-off configuration.
GRADE_BUILD  = $(GRADE)/flow
GRADE_CONFIG = signoff/recovery_engine_1ghz.toml
GRADE_MAKE   = $(MAKE) --no-print-directory GRADE_BUILD_RUNNING=1 SPEED_GRADE=1ghz CORE_PERIOD_PS=1000 \
               BUILD=$(GRADE_BUILD) RTL="$(GRADE_RTL)" RTL_DIR=$(GRADE_SRC)/rtl CHECKS=$(GRADE)/checks \
               SIGNOFF_CONFIG=$(GRADE_CONFIG) POWER_SOURCES=signoff/power_sources_1ghz.toml \
               PIN_SOURCE=$(GRADE_PINS)

# The grade's pins are release 1.0's, copied from its floorplan.
GRADE_PINS = $(BUILD)/floorplan/floorplan.def

$(GRADE_PINS): $(BUILD)/floorplan/floorplan.odb

.PHONY: grade grade-synth grade-place grade-route grade-finish grade-early
grade: grade-finish

grade-synth: grade-sources $(GRADE_PINS)
	$(GRADE_MAKE) synth

grade-place: grade-synth
	$(GRADE_MAKE) place

grade-route: grade-synth
	$(GRADE_MAKE) route

grade-finish: grade-synth
	$(GRADE_MAKE) finish

grade-early: grade-place
	signoff run $(GRADE_CONFIG) --early $(GRADE_BUILD)/place/placed.def --out build/signoff/grade_early

#------------------------------------------------------------------------------
# Hand-off views of release 1.2
#------------------------------------------------------------------------------

GRADE_VIEWS = views/release-1.2

.PHONY: grade-handoff grade-views grade-picture
grade-handoff: grade-synth
	$(GRADE_MAKE) VIEWS=$(GRADE_VIEWS) handoff

grade-views: grade-synth
	$(GRADE_MAKE) VIEWS=$(GRADE_VIEWS) views

# The grade's layout picture, beside release 1.0's in doc/
grade-picture: grade-synth
	$(GRADE_MAKE) LAYOUT_PICTURE=doc/layout_1ghz.png layout-picture

#------------------------------------------------------------------------------
# Sign-off and the project's own checks on the grade's layout
#------------------------------------------------------------------------------

.PHONY: grade-signoff grade-own-checks
grade-signoff: grade-handoff
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/recovery_engine_1ghz; status=$$?; \
	$(MAKE) grade-own-checks || status=1; \
	exit $$status

grade-own-checks: grade-handoff
	status=0; \
	$(GRADE_MAKE) checks check-selftest || status=1; \
	$(GRADE_MAKE) -j4 sdc-readback || status=1; \
	$(GRADE_MAKE) sdc-readback-selftest || status=1; \
	exit $$status

endif
endif
