#------------------------------------------------------------------------------
# eco2.mk -- ECO 2 sources, metal-only change and sign-off
#------------------------------------------------------------------------------

# ECO 2's RTL, bench, reference model and cases are release 1.1's (the
# release's own with ECO 1's patches) with ECO 2's patches applied after them,
# in a copy under the build folder. ECO 2's own cases are in tests/cases/eco2.
ECO2         = build/eco2
ECO2_SRC     = $(ECO2)/src
ECO2_RTL     = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL))
ECO2_PATCHES = eco/rtl.patch eco/bench.patch eco/eco2/rtl.patch eco/eco2/bench.patch
ECO2_CONFIG  = signoff/recovery_engine_eco2.toml

# Rules for ECO 2's own files, made from the release's build only
ifndef ECO
ifndef GRADE_BUILD_RUNNING

.PHONY: eco2-sources
eco2-sources: $(ECO2_SRC)/patched.sha

$(ECO2_SRC)/patched.sha: $(RTL) $(wildcard rtl/macro_models/*.sv) $(ECO1_BENCH) $(wildcard tests/cases/*.txt) \
                         $(wildcard tests/cases/eco2/*) $(ECO2_PATCHES)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model tests $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; done
	cd $(ECO2_SRC) && find rtl tb model tests -type f | sort | xargs sha256sum > patched.sha

#------------------------------------------------------------------------------
# Synthesis of the patched RTL, and of the new logic onto spare masters
#------------------------------------------------------------------------------

# The whole patched RTL is synthesized for the equivalence proof; only the new
# logic of eco/eco2/new_logic.sv is mapped, onto the spare masters alone, for
# the metal-only change.
ECO2_BUILD   = $(ECO2)/flow
ECO2_MAKE    = $(MAKE) --no-print-directory ECO=1 GRADE_BUILD_RUNNING=1 FLOW_VARIANT=spare BUILD=$(ECO2_BUILD) \
               RTL="$(ECO2_RTL)" RTL_DIR=$(ECO2_SRC)/rtl CHECKS=$(ECO2)/checks SIGNOFF_CONFIG=$(ECO2_CONFIG)
ECO2_DELTA   = $(ECO2)/delta/new_logic.v
ECO2_MASTERS = INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R \
               AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R

.PHONY: eco2-synth eco2-delta
eco2-synth: eco2-sources
	$(ECO2_MAKE) synth

eco2-delta: $(ECO2_DELTA)

$(ECO2_DELTA): eco/eco2/new_logic.sv tools/spare_synth.tcl
	@mkdir -p $(@D)
	$(call run,eco2 new logic,SPARE_SYNTH_TOP=eco2_new_logic SPARE_SYNTH_OUT=$@ SPARE_SYNTH_RTL=eco/eco2/new_logic.sv \
	    SPARE_SYNTH_MASTERS="$(ECO2_MASTERS)" $(SPARE_SYNTHESIZE),$(@D)/synth.log)

#------------------------------------------------------------------------------
# Metal-only change and final views
#------------------------------------------------------------------------------

# The script starts from the base's final database with fill. The finish
# stage after it is the release's own, run on ECO 2's build folder.
ECO2_START  = $(SPARE_BUILD)/final/recovery_engine.odb
ECO2_INPUTS = $(ECO2_START) $(SPARE_BUILD)/place/scan_chains.txt $(ECO2_DELTA) \
              flow/eco2.tcl flow/picture.tcl flow/checks.tcl $(SETTINGS) $(TIMING) constraints/func.sdc

.PHONY: eco2 eco2-layout eco2-finish
eco2: eco2-finish

eco2-layout: $(ECO2_BUILD)/eco/eco.odb

$(ECO2_START): spare-finish

$(ECO2_BUILD)/eco/inputs.sha: $(ECO2_INPUTS) FORCE
	$(call stamp,$(ECO2_INPUTS),$(LAYOUT))

$(ECO2_BUILD)/eco/eco.odb: $(ECO2_BUILD)/eco/inputs.sha
	$(call run,eco2,BUILD=$(ECO2_BUILD) BASE_BUILD=$(SPARE_BUILD) ECO2_DELTA=$(ECO2_DELTA) FLOW_VARIANT=spare \
	    $(LAYOUT) flow/eco2.tcl,$(ECO2_BUILD)/eco/eco2.log)
	$(call run,eco2 picture,BUILD=$(ECO2_BUILD) STAGE=eco $(PICTURE) flow/picture.tcl,$(ECO2_BUILD)/eco/picture.log)

eco2-finish: eco2-synth eco2-layout
	$(ECO2_MAKE) finish

#------------------------------------------------------------------------------
# Hand-off views of release 1.4
#------------------------------------------------------------------------------

# Release 1.4's hand-off is ECO 2's layout, with its views beside the base's.
ECO2_VIEWS = views/release-1.4/eco2

.PHONY: eco2-handoff eco2-views eco2-picture handoff-1.4
eco2-handoff: eco2-finish
	$(ECO2_MAKE) VIEWS=$(ECO2_VIEWS) handoff

eco2-views: eco2-finish
	$(ECO2_MAKE) VIEWS=$(ECO2_VIEWS) views

# The README's picture is release 1.4's layout.
eco2-picture: eco2-finish
	$(ECO2_MAKE) LAYOUT_PICTURE=doc/layout_1_4.png layout-picture

handoff-1.4: eco2-handoff spare-handoff
	@mkdir -p build/release-1.4
	rm -rf build/release-1.4/eco2 build/release-1.4/spare
	cp -r $(ECO2_BUILD)/handoff build/release-1.4/eco2
	cp -r $(SPARE_BUILD)/handoff build/release-1.4/spare
	{ echo "Release 1.4 hand-off"; echo "===================="; echo; \
	  echo "ECO 2's layout, release 1.4, is in eco2/ and its base in spare/. Each folder's MANIFEST.rst"; \
	  echo "lists its views, their generator and their sums, and the commit that built them."; } \
	    > build/release-1.4/MANIFEST.rst

#------------------------------------------------------------------------------
# Sign-off and the project's own checks on ECO 2's layout
#------------------------------------------------------------------------------

# The placed design of the floorplan and scan checks is ECO 2's database,
# whose chains are the base's: the spare flop that it uses was already one.
ECO2_CHECKS = $(ECO2_MAKE) PLACED_DEF=$(ECO2_BUILD)/eco/eco.def SCAN_CHAINS=$(ECO2_BUILD)/eco/scan_chains.txt

.PHONY: eco2-signoff eco2-own-checks eco2-report
eco2-signoff: eco2-handoff
	signoff run $(ECO2_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/recovery_engine_eco2; status=$$?; \
	$(MAKE) eco2-own-checks || status=1; \
	exit $$status

eco2-own-checks: eco2-handoff
	status=0; \
	$(ECO2_CHECKS) checks check-selftest || status=1; \
	$(ECO2_CHECKS) -j4 sdc-readback || status=1; \
	$(ECO2_CHECKS) sdc-readback-selftest || status=1; \
	$(MAKE) eco2-report || status=1; \
	exit $$status

# The spare report on ECO 2's layout lists the spares in use island by island.
eco2-report: eco2-finish
	@mkdir -p $(ECO2)/reports
	python3 checks/spares.py --def $(ECO2_BUILD)/final/recovery_engine.def $(SPARE_LIMITS) --report $(ECO2)/reports/spares.rpt

endif
endif
