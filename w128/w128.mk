#------------------------------------------------------------------------------
# w128.mk -- the 128-frame window derivative of release 1.6
#------------------------------------------------------------------------------

# Release 1.4's function (ECO 1's and ECO 2's patches) with the derivative's
# window of 128 frames and ID, applied in that order to a copy under the build
# folder, and built with release 1.1's settings and spare cells on its own
# outline and pins.
W128         = build/w128
W128_SRC     = $(W128)/src
W128_RTL     = $(patsubst rtl/%,$(W128_SRC)/rtl/%,$(RTL))
W128_PATCHES = eco/rtl.patch eco/bench.patch eco/eco2/rtl.patch eco/eco2/bench.patch \
               w128/rtl.patch w128/bench.patch eco/eco4/rtl.patch w128/id.patch \
               eco/eco4/bench.patch w128/id_bench.patch
W128_BUILD   = $(W128)/flow
W128_CONFIG  = signoff/recovery_engine_w128.toml
W128_MAKE    = $(MAKE) --no-print-directory W128_BUILD_RUNNING=1 SPARE_BUILD_RUNNING=1 LP_BUILD_RUNNING=1 \
               GRADE_BUILD_RUNNING=1 FLOW_VARIANT=w128 BUILD=$(W128_BUILD) \
               RTL="$(W128_RTL)" RTL_DIR=$(W128_SRC)/rtl CHECKS=$(W128)/checks \
               SIGNOFF_CONFIG=$(W128_CONFIG) POWER_SOURCES=signoff/power_sources_w128.toml

# Rules for the derivative's own files, made from the release's build only
ifndef ECO
ifndef W128_BUILD_RUNNING

#------------------------------------------------------------------------------
# Sources
#------------------------------------------------------------------------------

.PHONY: w128-sources
w128-sources: $(W128_SRC)/patched.sha

$(W128_SRC)/patched.sha: $(RTL) $(wildcard rtl/macro_models/*.sv) $(wildcard tb/*.sv model/*.sv) \
                         $(wildcard tests/cases/*.txt) $(wildcard tests/cases/eco2/*) \
                         $(wildcard tests/cases/w128/*.txt tests/cases/w128/eco2/*) $(W128_PATCHES)
	rm -rf $(W128_SRC)
	mkdir -p $(W128_SRC)
	cp -r rtl tb model tests $(W128_SRC)/
	for patch in $(W128_PATCHES); do patch -s -p1 -d $(W128_SRC) < $$patch || exit 1; done
	cd $(W128_SRC) && find rtl tb model tests -type f | sort | xargs sha256sum > patched.sha

#------------------------------------------------------------------------------
# Stages
#------------------------------------------------------------------------------

.PHONY: w128 w128-synth w128-floorplan w128-place w128-cts w128-route w128-finish \
        w128-early
w128: w128-finish

w128-synth: w128-sources
	$(W128_MAKE) synth

w128-floorplan: w128-synth
	$(W128_MAKE) floorplan

w128-place: w128-synth
	$(W128_MAKE) place

w128-cts: w128-synth
	$(W128_MAKE) cts

w128-route: w128-synth
	$(W128_MAKE) route

w128-finish: w128-synth
	$(W128_MAKE) finish

w128-early: w128-place
	signoff run $(W128_CONFIG) --early $(W128_BUILD)/place/placed.def --out build/signoff/w128_early

#------------------------------------------------------------------------------
# Spare cells report
#------------------------------------------------------------------------------

# The same radii, mix and tie limit as the spare base of release 1.4.
W128_REPORT = $(W128)/reports

.PHONY: w128-report w128-report-selftest
w128-report: w128-finish
	@mkdir -p $(W128_REPORT)
	python3 checks/spares.py --def $(W128_BUILD)/final/recovery_engine.def $(SPARE_LIMITS) \
	    $(if $(wildcard build/signoff/recovery_engine_w128/power/instances.tsv),--power build/signoff/recovery_engine_w128/power/instances.tsv) \
	    --report $(W128_REPORT)/spares.rpt

w128-report-selftest: w128-finish
	@mkdir -p $(W128_REPORT)
	python3 checks/spares.py --def $(W128_BUILD)/final/recovery_engine.def $(SPARE_LIMITS) \
	    --selftest --report $(W128_REPORT)/selftest.rpt

#------------------------------------------------------------------------------
# Cells by unit
#------------------------------------------------------------------------------

# Against the portrait derivative's synthesis, which is release 1.4's RTL with
# only the ID changed, built with the same settings.
.PHONY: w128-units
w128-units: w128-synth portrait-synth
	@mkdir -p $(W128_REPORT)
	python3 flow/cells_by_unit.py --reference $(PORTRAIT_BUILD)/synth/recovery_engine.v \
	    --reference-name "release 1.5" --design $(W128_BUILD)/synth/recovery_engine.v \
	    --design-name "release 1.6.2" > $(W128_REPORT)/units.rpt
	cat $(W128_REPORT)/units.rpt

#------------------------------------------------------------------------------
# Hand-off views of the derivative
#------------------------------------------------------------------------------

W128_VIEWS = views/release-1.6.2/w128

.PHONY: w128-handoff w128-views w128-picture handoff-1.6.2
w128-handoff: w128-synth
	$(W128_MAKE) VIEWS=$(W128_VIEWS) handoff

w128-views: w128-synth
	@mkdir -p $(W128_VIEWS)
	$(W128_MAKE) VIEWS=$(W128_VIEWS) views

w128-picture: w128-synth
	$(W128_MAKE) LAYOUT_PICTURE=doc/layout_w128.png layout-picture
	$(W128_MAKE) LAYOUT_PICTURE=doc/layout_1_6_2.png LAYOUT_PICTURE_WIDTH=440 layout-picture
	$(W128_MAKE) LAYOUT_PICTURE=doc/layout_w128_placed.png LAYOUT_PICTURE_WIDTH=800 LAYOUT_STAGE=place \
	    LAYOUT_DEF=$(W128_BUILD)/place/place.def layout-picture

handoff-1.6.2: w128-handoff
	@mkdir -p build/release-1.6.2
	rm -rf build/release-1.6.2/w128
	cp -r $(W128_BUILD)/handoff build/release-1.6.2/w128
	{ echo "Release 1.6.2 hand-off"; echo "======================"; echo; \
	  echo "The 128-frame window derivative's layout is in w128/. Its MANIFEST.rst lists its"; \
	  echo "views, their generator and their sums, and the commit that built them."; } \
	    > build/release-1.6.2/MANIFEST.rst

#------------------------------------------------------------------------------
# Sign-off and the project's own checks on the derivative's layout
#------------------------------------------------------------------------------

# The frozen port list is that of release 1.4's final netlist, ECO 2's.
.PHONY: w128-signoff w128-own-checks
w128-signoff: w128-handoff eco2-finish
	signoff run $(W128_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/recovery_engine_w128; status=$$?; \
	$(MAKE) w128-own-checks || status=1; \
	exit $$status

w128-own-checks: w128-handoff
	status=0; \
	$(W128_MAKE) checks check-selftest || status=1; \
	$(W128_MAKE) -j4 sdc-readback || status=1; \
	$(W128_MAKE) sdc-readback-selftest || status=1; \
	$(MAKE) w128-report || status=1; \
	$(MAKE) w128-report-selftest || status=1; \
	exit $$status

endif
endif
