#------------------------------------------------------------------------------
# eco4.mk -- ECO 4 sources, metal-only change and sign-off
#------------------------------------------------------------------------------

# ECO 4's RTL, bench, reference model and cases are ECO 2's with ECO 4's
# patches applied after them, in a copy under the build folder.
ECO4         = build/eco4
ECO4_SRC     = $(ECO4)/src
ECO4_RTL     = $(patsubst rtl/%,$(ECO4_SRC)/rtl/%,$(RTL))
ECO4_PATCHES = eco/rtl.patch eco/bench.patch eco/eco2/rtl.patch eco/eco2/bench.patch \
               eco/eco4/rtl.patch eco/eco4/id.patch eco/eco4/bench.patch eco/eco4/id_bench.patch
ECO4_CONFIG  = signoff/recovery_engine_eco4.toml

# Rules for ECO 4's own files, made from the release's build only
ifndef ECO
ifndef GRADE_BUILD_RUNNING

.PHONY: eco4-sources
eco4-sources: $(ECO4_SRC)/patched.sha

$(ECO4_SRC)/patched.sha: $(RTL) $(wildcard rtl/macro_models/*.sv) $(wildcard tb/*.sv model/*.sv) \
                         $(wildcard tests/cases/*.txt) $(wildcard tests/cases/eco2/*) $(wildcard tests/cases/eco4/*) \
                         $(ECO4_PATCHES)
	rm -rf $(ECO4_SRC)
	mkdir -p $(ECO4_SRC)
	cp -r rtl tb model tests $(ECO4_SRC)/
	for patch in $(ECO4_PATCHES); do patch -s -p1 -d $(ECO4_SRC) < $$patch || exit 1; done
	cd $(ECO4_SRC) && find rtl tb model tests -type f | sort | xargs sha256sum > patched.sha

#------------------------------------------------------------------------------
# Synthesis of the patched RTL, and of the new logic onto spare masters
#------------------------------------------------------------------------------

# The whole patched RTL is synthesized for the equivalence proof; only the new
# logic of eco/eco4/new_logic.sv is mapped, onto the spare masters alone.
ECO4_BUILD = $(ECO4)/flow
ECO4_MAKE  = $(MAKE) --no-print-directory ECO=1 GRADE_BUILD_RUNNING=1 FLOW_VARIANT=spare BUILD=$(ECO4_BUILD) \
             RTL="$(ECO4_RTL)" RTL_DIR=$(ECO4_SRC)/rtl CHECKS=$(ECO4)/checks SIGNOFF_CONFIG=$(ECO4_CONFIG)
ECO4_DELTA = $(ECO4)/delta/new_logic.v

.PHONY: eco4-synth eco4-delta
eco4-synth: eco4-sources
	$(ECO4_MAKE) synth

eco4-delta: $(ECO4_DELTA)

$(ECO4_DELTA): eco/eco4/new_logic.sv tools/spare_synth.tcl
	@mkdir -p $(@D)
	$(call run,eco4 new logic,SPARE_SYNTH_TOP=eco4_new_logic SPARE_SYNTH_OUT=$@ SPARE_SYNTH_RTL=eco/eco4/new_logic.sv \
	    SPARE_SYNTH_MASTERS="$(ECO2_MASTERS)" $(SPARE_SYNTHESIZE),$(@D)/synth.log)

#------------------------------------------------------------------------------
# Metal-only change and final views
#------------------------------------------------------------------------------

# The script starts from ECO 2's final database with fill. The finish stage
# after it is the release's own, run on ECO 4's build folder.
ECO4_START  = $(ECO2_BUILD)/final/recovery_engine.odb
ECO4_INPUTS = $(ECO4_START) $(ECO2_BUILD)/eco/scan_chains.txt $(ECO4_DELTA) \
              flow/eco4.tcl flow/picture.tcl flow/checks.tcl $(SETTINGS) $(TIMING) constraints/func.sdc

.PHONY: eco4 eco4-layout eco4-finish
eco4: eco4-finish

eco4-layout: $(ECO4_BUILD)/eco/eco.odb

$(ECO4_START): eco2-finish

$(ECO4_BUILD)/eco/inputs.sha: $(ECO4_INPUTS) FORCE
	$(call stamp,$(ECO4_INPUTS),$(LAYOUT))

$(ECO4_BUILD)/eco/eco.odb: $(ECO4_BUILD)/eco/inputs.sha
	$(call run,eco4,BUILD=$(ECO4_BUILD) START_BUILD=$(ECO2_BUILD) ECO4_DELTA=$(ECO4_DELTA) FLOW_VARIANT=spare \
	    $(LAYOUT) flow/eco4.tcl,$(ECO4_BUILD)/eco/eco4.log)
	$(call run,eco4 picture,BUILD=$(ECO4_BUILD) STAGE=eco $(PICTURE) flow/picture.tcl,$(ECO4_BUILD)/eco/picture.log)

eco4-finish: eco4-synth eco4-layout
	$(ECO4_MAKE) finish

#------------------------------------------------------------------------------
# Hand-off views of release 1.4.2
#------------------------------------------------------------------------------

# Release 1.4.2's hand-off is ECO 4's layout, with its views beside the base's.
ECO4_VIEWS = views/release-1.4.2/eco4

.PHONY: eco4-handoff eco4-views handoff-1.4.2
eco4-handoff: eco4-finish
	$(ECO4_MAKE) VIEWS=$(ECO4_VIEWS) handoff

eco4-views: eco4-finish
	$(ECO4_MAKE) VIEWS=$(ECO4_VIEWS) views

handoff-1.4.2: eco4-handoff spare-handoff
	@mkdir -p build/release-1.4.2
	rm -rf build/release-1.4.2/eco4 build/release-1.4.2/spare
	cp -r $(ECO4_BUILD)/handoff build/release-1.4.2/eco4
	cp -r $(SPARE_BUILD)/handoff build/release-1.4.2/spare
	{ echo "Release 1.4.2 hand-off"; echo "======================"; echo; \
	  echo "ECO 4's layout, release 1.4.2, is in eco4/ and its base in spare/. Each folder's MANIFEST.rst"; \
	  echo "lists its views, their generator and their sums, and the commit that built them."; } \
	    > build/release-1.4.2/MANIFEST.rst

#------------------------------------------------------------------------------
# Sign-off and the project's own checks on ECO 4's layout
#------------------------------------------------------------------------------

# The placed design of the floorplan and scan checks is ECO 4's database,
# whose chains are the base's.
ECO4_CHECKS = $(ECO4_MAKE) PLACED_DEF=$(ECO4_BUILD)/eco/eco.def SCAN_CHAINS=$(ECO4_BUILD)/eco/scan_chains.txt

.PHONY: eco4-signoff eco4-own-checks eco4-report
eco4-signoff: eco4-handoff
	signoff run $(ECO4_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/recovery_engine_eco4; status=$$?; \
	$(MAKE) eco4-own-checks || status=1; \
	exit $$status

eco4-own-checks: eco4-handoff
	status=0; \
	$(ECO4_CHECKS) checks check-selftest || status=1; \
	$(ECO4_CHECKS) -j4 sdc-readback || status=1; \
	$(ECO4_CHECKS) sdc-readback-selftest || status=1; \
	$(MAKE) eco4-report || status=1; \
	exit $$status

# The spare report on ECO 4's layout lists the spares in use island by island.
eco4-report: eco4-finish
	@mkdir -p $(ECO4)/reports
	python3 checks/spares.py --def $(ECO4_BUILD)/final/recovery_engine.def $(SPARE_LIMITS) --report $(ECO4)/reports/spares.rpt

endif
endif
