#------------------------------------------------------------------------------
# eco1.mk -- ECO 1 sources, layout and sign-off
#------------------------------------------------------------------------------

# The ECO's RTL, bench and reference model are the release's own with the
# patches of eco/ applied, in a copy under the build folder.
ECO1       = build/eco1
ECO1_SRC   = $(ECO1)/src
ECO1_RTL   = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL))
ECO1_BENCH = tb/recovery_engine_tb.sv model/recovery_model.sv
ECO1_PATCHES = eco/rtl.patch eco/bench.patch

# Rules for the ECO's own files, made from the release's build only
ifndef ECO

.PHONY: eco1-sources
eco1-sources: $(ECO1_SRC)/patched.sha

$(ECO1_SRC)/patched.sha: $(RTL) $(wildcard rtl/macro_models/*.sv) $(ECO1_BENCH) $(ECO1_PATCHES)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	cd $(ECO1_SRC) && find rtl tb model -type f | sort | xargs sha256sum > patched.sha

#------------------------------------------------------------------------------
# Synthesis of the patched RTL
#------------------------------------------------------------------------------

# The release's stages run on the ECO's build folder; only synthesis and the
# stages after the ECO script are ever made there.
ECO1_BUILD = $(ECO1)/flow
ECO1_MAKE  = $(MAKE) --no-print-directory ECO=1 BUILD=$(ECO1_BUILD) RTL="$(ECO1_RTL)" RTL_DIR=$(ECO1_SRC)/rtl \
             CHECKS=$(ECO1)/checks

.PHONY: eco1-synth
eco1-synth: eco1-sources
	$(ECO1_MAKE) synth

#------------------------------------------------------------------------------
# ECO script and final views
#------------------------------------------------------------------------------

# The script starts from the release's routed database before fill. The
# stages after it are the release's own, run on the ECO's build folder.
ECO1_START = $(BUILD)/eco/eco.odb
ECO1_INPUTS = $(ECO1_START) $(BUILD)/place/scan_chains.txt $(ECO1_BUILD)/synth/recovery_engine.v \
              flow/eco1.tcl flow/picture.tcl flow/checks.tcl $(SETTINGS) $(TIMING) constraints/func.sdc

.PHONY: eco1 eco1-layout eco1-finish
eco1: eco1-finish

eco1-layout: $(ECO1_BUILD)/eco/eco.odb

$(ECO1_BUILD)/synth/recovery_engine.v: eco1-synth

$(ECO1_BUILD)/eco/inputs.sha: $(ECO1_INPUTS) FORCE
	$(call stamp,$(ECO1_INPUTS),$(LAYOUT))

$(ECO1_BUILD)/eco/eco.odb: $(ECO1_BUILD)/eco/inputs.sha
	$(call run,eco1,BUILD=$(ECO1_BUILD) RELEASE_BUILD=$(BUILD) $(LAYOUT) flow/eco1.tcl,$(ECO1_BUILD)/eco/eco1.log)
	$(call run,eco1 picture,BUILD=$(ECO1_BUILD) STAGE=eco $(PICTURE) flow/picture.tcl,$(ECO1_BUILD)/eco/picture.log)

eco1-finish: eco1-layout
	$(ECO1_MAKE) finish

#------------------------------------------------------------------------------
# Hand-off views of release 1.1
#------------------------------------------------------------------------------

# The release's hand-off, made from the ECO's database. Release 1.1's LEF and
# Liberty are committed in a folder of their own, beside release 1.0's.
ECO1_VIEWS = views/release-1.1

.PHONY: eco1-handoff eco1-views
eco1-handoff: eco1-finish
	$(ECO1_MAKE) VIEWS=$(ECO1_VIEWS) handoff

eco1-views: eco1-finish
	$(ECO1_MAKE) VIEWS=$(ECO1_VIEWS) views

#------------------------------------------------------------------------------
# Sign-off and the project's own checks on the ECO's layout
#------------------------------------------------------------------------------

# The placed design of the floorplan and scan checks is the ECO's routed
# database before fill, with the chains as the ECO script leaves them.
ECO1_CONFIG = signoff/recovery_engine_eco1.toml
ECO1_CHECKS = $(ECO1_MAKE) PLACED_DEF=$(ECO1_BUILD)/eco/eco.def SCAN_CHAINS=$(ECO1_BUILD)/eco/scan_chains.txt

.PHONY: eco1-signoff eco1-own-checks
eco1-signoff: eco1-handoff
	signoff run $(ECO1_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/recovery_engine_eco1; status=$$?; \
	$(MAKE) eco1-own-checks || status=1; \
	exit $$status

eco1-own-checks: eco1-handoff
	status=0; \
	$(ECO1_CHECKS) checks check-selftest || status=1; \
	$(ECO1_CHECKS) -j4 sdc-readback || status=1; \
	$(ECO1_CHECKS) sdc-readback-selftest || status=1; \
	exit $$status

endif
