#------------------------------------------------------------------------------
# eco3.mk -- ECO 3 sources, metal-only change and sign-off
#------------------------------------------------------------------------------

# ECO 3's RTL, bench, reference model and cases are ECO 2's with ECO 3's
# patches applied after them, in a copy under the build folder.
ECO3         = build/eco3
ECO3_SRC     = $(ECO3)/src
ECO3_RTL     = $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(RTL))
ECO3_PATCHES = eco/rtl.patch eco/bench.patch eco/eco2/rtl.patch eco/eco2/bench.patch \
               eco/eco3/rtl.patch eco/eco3/id.patch eco/eco3/bench.patch eco/eco3/id_bench.patch
ECO3_CONFIG  = signoff/recovery_engine_eco3.toml

# Rules for ECO 3's own files, made from the release's build only
ifndef ECO
ifndef GRADE_BUILD_RUNNING

.PHONY: eco3-sources
eco3-sources: $(ECO3_SRC)/patched.sha

$(ECO3_SRC)/patched.sha: $(RTL) $(wildcard rtl/macro_models/*.sv) $(wildcard tb/*.sv model/*.sv) \
                         $(wildcard tests/cases/*.txt) $(wildcard tests/cases/eco2/*) $(wildcard tests/cases/eco3/*) \
                         $(ECO3_PATCHES)
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r rtl tb model tests $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_SRC) < $$patch || exit 1; done
	cd $(ECO3_SRC) && find rtl tb model tests -type f | sort | xargs sha256sum > patched.sha

#------------------------------------------------------------------------------
# Synthesis of the patched RTL, and of the new logic onto spare masters
#------------------------------------------------------------------------------

# The whole patched RTL is synthesized for the equivalence proof; only the new
# logic of eco/eco3/new_logic.sv is mapped, onto the spare masters alone.
ECO3_BUILD = $(ECO3)/flow
ECO3_MAKE  = $(MAKE) --no-print-directory ECO=1 GRADE_BUILD_RUNNING=1 FLOW_VARIANT=spare BUILD=$(ECO3_BUILD) \
             RTL="$(ECO3_RTL)" RTL_DIR=$(ECO3_SRC)/rtl CHECKS=$(ECO3)/checks SIGNOFF_CONFIG=$(ECO3_CONFIG)
ECO3_DELTA = $(ECO3)/delta/new_logic.v

.PHONY: eco3-synth eco3-delta
eco3-synth: eco3-sources
	$(ECO3_MAKE) synth

eco3-delta: $(ECO3_DELTA)

$(ECO3_DELTA): eco/eco3/new_logic.sv tools/spare_synth.tcl
	@mkdir -p $(@D)
	$(call run,eco3 new logic,SPARE_SYNTH_TOP=eco3_new_logic SPARE_SYNTH_OUT=$@ SPARE_SYNTH_RTL=eco/eco3/new_logic.sv \
	    SPARE_SYNTH_MASTERS="$(ECO2_MASTERS)" $(SPARE_SYNTHESIZE),$(@D)/synth.log)

#------------------------------------------------------------------------------
# Metal-only change and final views
#------------------------------------------------------------------------------

# The script starts from ECO 2's final database with fill. The finish stage
# after it is the release's own, run on ECO 3's build folder.
ECO3_START  = $(ECO2_BUILD)/final/recovery_engine.odb
ECO3_INPUTS = $(ECO3_START) $(ECO2_BUILD)/eco/scan_chains.txt $(ECO3_DELTA) \
              flow/eco3.tcl flow/picture.tcl flow/checks.tcl $(SETTINGS) $(TIMING) constraints/func.sdc

.PHONY: eco3 eco3-layout eco3-finish
eco3: eco3-finish

eco3-layout: $(ECO3_BUILD)/eco/eco.odb

$(ECO3_START): eco2-finish

$(ECO3_BUILD)/eco/inputs.sha: $(ECO3_INPUTS) FORCE
	$(call stamp,$(ECO3_INPUTS),$(LAYOUT))

$(ECO3_BUILD)/eco/eco.odb: $(ECO3_BUILD)/eco/inputs.sha
	$(call run,eco3,BUILD=$(ECO3_BUILD) START_BUILD=$(ECO2_BUILD) ECO3_DELTA=$(ECO3_DELTA) FLOW_VARIANT=spare \
	    $(LAYOUT) flow/eco3.tcl,$(ECO3_BUILD)/eco/eco3.log)
	$(call run,eco3 picture,BUILD=$(ECO3_BUILD) STAGE=eco $(PICTURE) flow/picture.tcl,$(ECO3_BUILD)/eco/picture.log)

eco3-finish: eco3-synth eco3-layout
	$(ECO3_MAKE) finish

#------------------------------------------------------------------------------
# Hand-off views of release 1.4.1
#------------------------------------------------------------------------------

# Release 1.4.1's hand-off is ECO 3's layout, with its views beside the base's.
ECO3_VIEWS = views/release-1.4.1/eco3

.PHONY: eco3-handoff eco3-views handoff-1.4.1
eco3-handoff: eco3-finish
	$(ECO3_MAKE) VIEWS=$(ECO3_VIEWS) handoff

eco3-views: eco3-finish
	$(ECO3_MAKE) VIEWS=$(ECO3_VIEWS) views

handoff-1.4.1: eco3-handoff spare-handoff
	@mkdir -p build/release-1.4.1
	rm -rf build/release-1.4.1/eco3 build/release-1.4.1/spare
	cp -r $(ECO3_BUILD)/handoff build/release-1.4.1/eco3
	cp -r $(SPARE_BUILD)/handoff build/release-1.4.1/spare
	{ echo "Release 1.4.1 hand-off"; echo "======================"; echo; \
	  echo "ECO 3's layout, release 1.4.1, is in eco3/ and its base in spare/. Each folder's MANIFEST.rst"; \
	  echo "lists its views, their generator and their sums, and the commit that built them."; } \
	    > build/release-1.4.1/MANIFEST.rst

#------------------------------------------------------------------------------
# Sign-off and the project's own checks on ECO 3's layout
#------------------------------------------------------------------------------

# The placed design of the floorplan and scan checks is ECO 3's database,
# whose chains are the base's.
ECO3_CHECKS = $(ECO3_MAKE) PLACED_DEF=$(ECO3_BUILD)/eco/eco.def SCAN_CHAINS=$(ECO3_BUILD)/eco/scan_chains.txt

.PHONY: eco3-signoff eco3-own-checks eco3-report
eco3-signoff: eco3-handoff
	signoff run $(ECO3_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/recovery_engine_eco3; status=$$?; \
	$(MAKE) eco3-own-checks || status=1; \
	exit $$status

eco3-own-checks: eco3-handoff
	status=0; \
	$(ECO3_CHECKS) checks check-selftest || status=1; \
	$(ECO3_CHECKS) -j4 sdc-readback || status=1; \
	$(ECO3_CHECKS) sdc-readback-selftest || status=1; \
	$(MAKE) eco3-report || status=1; \
	exit $$status

# The spare report on ECO 3's layout lists the spares in use island by island.
eco3-report: eco3-finish
	@mkdir -p $(ECO3)/reports
	python3 checks/spares.py --def $(ECO3_BUILD)/final/recovery_engine.def $(SPARE_LIMITS) --report $(ECO3)/reports/spares.rpt

endif
endif
