#------------------------------------------------------------------------------
# ci.mk -- checks run on every landing
#------------------------------------------------------------------------------

SIGNOFF_CONFIG ?= signoff/recovery_engine.toml
CI_CHECKS      = lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-eco1-function ci-grade-function ci-lp-function ci-early ci-grade ci-lp \
        ci-spare-function ci-eco2-function ci-eco4-function ci-spare ci-portrait-function ci-portrait \
        ci-w128-function ci-w128

# Function first, release 1.0's, ECO 1's and the 1.0 GHz grade's, then the
# flow through placement, its equivalence with the RTL, the early sign-off of
# the placed design and the floorplan targets; then the grade's flow through
# placement with its early sign-off and floorplan targets, and the low-power
# build's lock and design checks and its flow through placement with the same.
# The low-power build's bench, model and cases are release 1.1's byte for
# byte, which ci-eco1-function runs, so they are not run a second time; the
# same holds for the spare base. ECO 2's and ECO 4's benches run on their
# patched copies, and the base's flow through placement with its early sign-off and floorplan
# targets. The portrait and w128 derivatives' benches run on their own
# patched copies, and their flows through placement with their early
# sign-off and placed checks, and the w128 derivative's split window proof
# with its self-test.
#
# The patched copies are made first. The function checks read only those, and
# the layout work writes only its own build folders, so the two run side by
# side, each in order, and CI keeps within its time. Each log is printed whole
# once both have ended.
CI_SOURCES  = eco1-sources grade-sources eco2-sources eco4-sources portrait-sources w128-sources
CI_FUNCTION = ci-function ci-eco1-function ci-grade-function ci-lp-function ci-spare-function \
              ci-eco2-function ci-eco4-function ci-portrait-function ci-w128-function
CI_LAYOUT   = place equiv ci-early checks-placed check-selftest-placed ci-grade ci-lp ci-spare ci-portrait \
              ci-w128

ci:
	$(MAKE) $(CI_SOURCES)
	@mkdir -p build/ci
	@$(MAKE) -j1 $(CI_FUNCTION) > build/ci/function.log 2>&1 & function_job=$$!; \
	$(MAKE) -j1 $(CI_LAYOUT) > build/ci/layout.log 2>&1; layout_status=$$?; \
	wait $$function_job; function_status=$$?; \
	cat build/ci/function.log build/ci/layout.log; \
	echo "ci: function checks exit $$function_status, layout exit $$layout_status"; \
	test $$function_status -eq 0 -a $$layout_status -eq 0

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci_function

ci-eco1-function: eco1-sources
	signoff run $(ECO1_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci_eco1_function

ci-grade-function: grade-sources
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out build/signoff/ci_grade_function

ci-grade: grade-early
	$(GRADE_MAKE) checks-placed

ci-lp-function: eco1-sources
	signoff run $(LP_CONFIG) --only lock,design --out build/signoff/ci_lp_function

ci-lp: lp-early
	$(LP_MAKE) checks-placed

ci-spare-function: eco1-sources
	signoff run $(SPARE_CONFIG) --only lock,design --out build/signoff/ci_spare_function

ci-eco2-function: eco2-sources
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out build/signoff/ci_eco2_function

ci-eco4-function: eco4-sources
	signoff run $(ECO4_CONFIG) --only lock,design,bench --out build/signoff/ci_eco4_function

ci-spare: spare-early
	$(SPARE_MAKE) checks-placed

ci-portrait-function: portrait-sources
	signoff run $(PORTRAIT_CONFIG) --only lock,design,bench --out build/signoff/ci_portrait_function

ci-portrait: portrait-early
	$(PORTRAIT_MAKE) checks-placed

ci-w128-function: w128-sources
	signoff run $(W128_CONFIG) --only lock,design,bench --out build/signoff/ci_w128_function

ci-w128: w128-early w128-window-proof w128-window-proof-selftest
	$(W128_MAKE) checks-placed check-floorplan-selftest

ci-early: $(BUILD)/place/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/placed.def --out build/signoff/ci_early

#------------------------------------------------------------------------------
# Whole sign-off
#------------------------------------------------------------------------------

.PHONY: signoff

# Every stage of release 1.0 to GDS, then the sign-off command, the project's
# own checks and the readback of the resolved constraints; then ECO 1 on that
# database, the 1.0 GHz grade, the low-power build, the spare base, ECO 2
# on the base, ECO 4 after it, the portrait derivative and the 128-frame
# window derivative, each with its own sign-off and the same checks, and last
# the census of both 850 MHz layouts. The checks run even when a sign-off fails, so every verdict
# is seen. SIGNOFF_FLAGS=--release applies the release bars to every
# configuration but the low-power build.
SIGNOFF_FLAGS ?=

signoff: signoff-inputs handoff
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/recovery_engine; status=$$?; \
	$(MAKE) checks check-selftest || status=1; \
	$(MAKE) -j4 sdc-readback || status=1; \
	$(MAKE) sdc-readback-selftest || status=1; \
	$(MAKE) eco1-signoff || status=1; \
	$(MAKE) grade-signoff || status=1; \
	$(MAKE) lp-signoff || status=1; \
	$(MAKE) spare-signoff || status=1; \
	$(MAKE) eco2-signoff || status=1; \
	$(MAKE) eco4-signoff || status=1; \
	$(MAKE) portrait-signoff || status=1; \
	$(MAKE) w128-signoff || status=1; \
	$(MAKE) census || status=1; \
	exit $$status
