#------------------------------------------------------------------------------
# portrait.mk -- the portrait derivative of release 1.5
#------------------------------------------------------------------------------

# Release 1.4's function (ECO 1's and ECO 2's patches) with the derivative's
# ID, applied in that order to a copy under the build folder, and built with
# release 1.1's settings and spare cells on its own outline and pins.
PORTRAIT         = build/portrait
PORTRAIT_SRC     = $(PORTRAIT)/src
PORTRAIT_RTL     = $(patsubst rtl/%,$(PORTRAIT_SRC)/rtl/%,$(RTL))
PORTRAIT_PATCHES = eco/rtl.patch eco/bench.patch eco/eco2/rtl.patch eco/eco2/bench.patch \
                   portrait/rtl.patch portrait/bench.patch eco/eco4/rtl.patch portrait/id.patch \
                   eco/eco4/bench.patch portrait/id_bench.patch
PORTRAIT_BUILD   = $(PORTRAIT)/flow
PORTRAIT_CONFIG  = signoff/recovery_engine_portrait.toml
PORTRAIT_MAKE    = $(MAKE) --no-print-directory PORTRAIT_BUILD_RUNNING=1 SPARE_BUILD_RUNNING=1 LP_BUILD_RUNNING=1 \
                   GRADE_BUILD_RUNNING=1 FLOW_VARIANT=portrait BUILD=$(PORTRAIT_BUILD) \
                   RTL="$(PORTRAIT_RTL)" RTL_DIR=$(PORTRAIT_SRC)/rtl CHECKS=$(PORTRAIT)/checks \
                   SIGNOFF_CONFIG=$(PORTRAIT_CONFIG) POWER_SOURCES=signoff/power_sources_portrait.toml

# Rules for the derivative's own files, made from the release's build only
ifndef ECO
ifndef PORTRAIT_BUILD_RUNNING

#------------------------------------------------------------------------------
# Sources
#------------------------------------------------------------------------------

.PHONY: portrait-sources
portrait-sources: $(PORTRAIT_SRC)/patched.sha

$(PORTRAIT_SRC)/patched.sha: $(RTL) $(wildcard rtl/macro_models/*.sv) $(wildcard tb/*.sv model/*.sv) \
                             $(wildcard tests/cases/*.txt) $(wildcard tests/cases/eco2/*) $(PORTRAIT_PATCHES)
	rm -rf $(PORTRAIT_SRC)
	mkdir -p $(PORTRAIT_SRC)
	cp -r rtl tb model tests $(PORTRAIT_SRC)/
	for patch in $(PORTRAIT_PATCHES); do patch -s -p1 -d $(PORTRAIT_SRC) < $$patch || exit 1; done
	cd $(PORTRAIT_SRC) && find rtl tb model tests -type f | sort | xargs sha256sum > patched.sha

#------------------------------------------------------------------------------
# Stages
#------------------------------------------------------------------------------

.PHONY: portrait portrait-synth portrait-floorplan portrait-place portrait-cts portrait-route portrait-finish \
        portrait-early
portrait: portrait-finish

portrait-synth: portrait-sources
	$(PORTRAIT_MAKE) synth

portrait-floorplan: portrait-synth
	$(PORTRAIT_MAKE) floorplan

portrait-place: portrait-synth
	$(PORTRAIT_MAKE) place

portrait-cts: portrait-synth
	$(PORTRAIT_MAKE) cts

portrait-route: portrait-synth
	$(PORTRAIT_MAKE) route

portrait-finish: portrait-synth
	$(PORTRAIT_MAKE) finish

portrait-early: portrait-place
	signoff run $(PORTRAIT_CONFIG) --early $(PORTRAIT_BUILD)/place/placed.def --out build/signoff/portrait_early

#------------------------------------------------------------------------------
# Spare cells report
#------------------------------------------------------------------------------

# The same radii, mix and tie limit as the spare base of release 1.4.
PORTRAIT_REPORT = $(PORTRAIT)/reports

.PHONY: portrait-report portrait-report-selftest
portrait-report: portrait-finish
	@mkdir -p $(PORTRAIT_REPORT)
	python3 checks/spares.py --def $(PORTRAIT_BUILD)/final/recovery_engine.def $(SPARE_LIMITS) \
	    $(if $(wildcard build/signoff/recovery_engine_portrait/power/instances.tsv),--power build/signoff/recovery_engine_portrait/power/instances.tsv) \
	    --report $(PORTRAIT_REPORT)/spares.rpt

portrait-report-selftest: portrait-finish
	@mkdir -p $(PORTRAIT_REPORT)
	python3 checks/spares.py --def $(PORTRAIT_BUILD)/final/recovery_engine.def $(SPARE_LIMITS) \
	    --selftest --report $(PORTRAIT_REPORT)/selftest.rpt

#------------------------------------------------------------------------------
# Hand-off views of release 1.5.2
#------------------------------------------------------------------------------

PORTRAIT_VIEWS = views/release-1.5.2/portrait

.PHONY: portrait-handoff portrait-views portrait-picture handoff-1.5.2
portrait-handoff: portrait-synth
	$(PORTRAIT_MAKE) VIEWS=$(PORTRAIT_VIEWS) handoff

portrait-views: portrait-synth
	$(PORTRAIT_MAKE) VIEWS=$(PORTRAIT_VIEWS) views

portrait-picture: portrait-synth
	$(PORTRAIT_MAKE) LAYOUT_PICTURE=doc/layout_1_5_2.png LAYOUT_PICTURE_WIDTH=440 layout-picture

handoff-1.5.2: portrait-handoff
	@mkdir -p build/release-1.5.2
	rm -rf build/release-1.5.2/portrait
	cp -r $(PORTRAIT_BUILD)/handoff build/release-1.5.2/portrait
	{ echo "Release 1.5.2 hand-off"; echo "======================"; echo; \
	  echo "The portrait derivative's layout is in portrait/. Its MANIFEST.rst lists its views,"; \
	  echo "their generator and their sums, and the commit that built them."; } \
	    > build/release-1.5.2/MANIFEST.rst

#------------------------------------------------------------------------------
# Sign-off and the project's own checks on the derivative's layout
#------------------------------------------------------------------------------

# The frozen port list is that of release 1.4's final netlist, ECO 2's.
.PHONY: portrait-signoff portrait-own-checks
portrait-signoff: portrait-handoff eco2-finish
	signoff run $(PORTRAIT_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/recovery_engine_portrait; status=$$?; \
	$(MAKE) portrait-own-checks || status=1; \
	exit $$status

portrait-own-checks: portrait-handoff
	status=0; \
	$(PORTRAIT_MAKE) checks check-selftest || status=1; \
	$(PORTRAIT_MAKE) -j4 sdc-readback || status=1; \
	$(PORTRAIT_MAKE) sdc-readback-selftest || status=1; \
	$(MAKE) portrait-report || status=1; \
	$(MAKE) portrait-report-selftest || status=1; \
	exit $$status

endif
endif
