#------------------------------------------------------------------------------
# checks.mk -- the project's own checks and their self-test
#------------------------------------------------------------------------------

# The including Makefile keeps its own default goal.
checks_default_goal := $(.DEFAULT_GOAL)

CHECKS        ?= build/checks
CHECK_THREADS ?= 2

PLACED_DEF    ?= $(BUILD)/place/place.def
SCAN_CHAINS   ?= $(BUILD)/place/scan_chains.txt
SYNTH_NETLIST ?= $(BUILD)/synth/recovery_engine.v
ROUTED_DEF    ?= $(BUILD)/final/recovery_engine.def
ROUTED_SPEF   ?= $(BUILD)/final/recovery_engine.spef
CLOCK_SDC     ?= constraints/func.sdc
SCAN_NETLIST  ?= $(CHECKS)/scan_shift/placed.v
SLVT_DESIGN   ?= $(firstword $(wildcard $(ROUTED_DEF)) $(PLACED_DEF))

CHECK_ENV      = BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR)
CHECK_OPENROAD = $(CHECK_ENV) openroad -threads $(CHECK_THREADS) -no_splash -exit
CHECK_STA      = $(CHECK_ENV) sta -no_splash -exit

.PHONY: checks checks-placed checks-routed check-selftest check-selftest-placed check-selftest-routed
.PHONY: check-floorplan check-derates check-slvt check-clock-latency check-clock-layers
.PHONY: check-floorplan-selftest check-derates-selftest check-slvt-selftest
.PHONY: check-clock-latency-selftest check-clock-layers-selftest check-scan-shift-routed
.PHONY: check-views check-views-selftest

checks: checks-placed checks-routed
checks-placed: check-reset-x check-floorplan check-scan-shift check-derates check-slvt
checks-routed: check-clock-latency check-clock-layers check-scan-shift-routed check-views

check-selftest: check-selftest-placed check-selftest-routed
check-selftest-placed: check-reset-x-selftest check-floorplan-selftest check-scan-shift-selftest \
                       check-derates-selftest check-slvt-selftest
check-selftest-routed: check-clock-latency-selftest check-clock-layers-selftest check-views-selftest

#------------------------------------------------------------------------------
# Helpers
#------------------------------------------------------------------------------

# $(call run_check,name,command,log): the check's own lines, then its status.
# A run that ends without its verdict line fails.
define run_check
	@mkdir -p $(dir $(3))
	@$(2) > $(3) 2>&1; status=$$?; \
	grep -E '(^|: )$(1): ' $(3); \
	if [ $$status -ne 0 ] && ! grep -Eq '(^|: )$(1): FAIL' $(3); then tail -5 $(3); fi; \
	if [ $$status -eq 0 ] && ! grep -Eq '^$(1): PASS' $(3); then \
	    echo "$(1): no verdict in $(3)"; exit 1; fi; \
	exit $$status
endef

# $(call selftest,name,good command,bad command,log folder,item): the check
# must fail on its bad input with the item named, and the item must not fail
# on the real input, so that the fault and nothing else is what was caught.
define selftest
	@mkdir -p $(4)
	@$(2) > $(4)/good.log 2>&1; \
	if grep -Eq '$(5)' $(4)/good.log; then \
	    echo "selftest $(1): '$(5)' is already reported on the real input"; exit 1; fi; \
	if ! grep -Eq '(^|: )$(1): (PASS|FAIL)' $(4)/good.log; then \
	    echo "selftest $(1): the check did not run on the real input"; tail -5 $(4)/good.log; exit 1; fi
	@if $(3) > $(4)/bad.log 2>&1; then \
	    echo "selftest $(1): the check passed on its bad input"; exit 1; fi; \
	if ! grep -Eq '$(5)' $(4)/bad.log; then \
	    echo "selftest $(1): the check failed on its bad input without '$(5)'"; tail -5 $(4)/bad.log; exit 1; fi
	@echo "selftest $(1): failed on its bad input, as it should"
	@grep -E '$(5)' $(4)/bad.log | head -3 | sed 's/^/    /'
endef

#------------------------------------------------------------------------------
# Floorplan and scan chains on the placed design
#------------------------------------------------------------------------------

FLOORPLAN = CHECK_SDC=constraints/func.sdc $(CHECK_OPENROAD) checks/floorplan.tcl

check-floorplan: $(PLACED_DEF) $(SCAN_CHAINS)
	$(call run_check,floorplan,CHECK_DEF=$(PLACED_DEF) CHECK_CHAINS=$(SCAN_CHAINS) $(FLOORPLAN),$(CHECKS)/floorplan/floorplan.log)

check-floorplan-selftest: $(PLACED_DEF) $(SCAN_CHAINS)
	@mkdir -p $(CHECKS)/floorplan_fault
	@python3 checks/faults/floorplan_macro_turned.py $(PLACED_DEF) $(CHECKS)/floorplan_fault/turned.def
	@python3 checks/faults/scan_chain_crossed.py $(SCAN_CHAINS) $(CHECKS)/floorplan_fault/crossed.txt
	$(call selftest,floorplan,CHECK_DEF=$(PLACED_DEF) CHECK_CHAINS=$(SCAN_CHAINS) $(FLOORPLAN),CHECK_DEF=$(CHECKS)/floorplan_fault/turned.def CHECK_CHAINS=$(SCAN_CHAINS) $(FLOORPLAN),$(CHECKS)/floorplan_fault/turned,orientation state0 .*FAIL)
	$(call selftest,floorplan,CHECK_DEF=$(PLACED_DEF) CHECK_CHAINS=$(SCAN_CHAINS) $(FLOORPLAN),CHECK_DEF=$(PLACED_DEF) CHECK_CHAINS=$(CHECKS)/floorplan_fault/crossed.txt $(FLOORPLAN),$(CHECKS)/floorplan_fault/crossed,chain 15 clock .*FAIL)
# Release 1.0's layout against the portrait table
ifeq ($(FLOW_VARIANT) $(SPEED_GRADE),release 850mhz)
	$(call selftest,floorplan,CHECK_DEF=$(PLACED_DEF) CHECK_CHAINS=$(SCAN_CHAINS) $(FLOORPLAN),CHECK_OUTLINE=portrait CHECK_DEF=$(PLACED_DEF) CHECK_CHAINS=$(SCAN_CHAINS) $(FLOORPLAN),$(CHECKS)/floorplan_fault/portrait_aspect,core aspect \(north-south\) .*FAIL)
	$(call selftest,floorplan,CHECK_DEF=$(PLACED_DEF) CHECK_CHAINS=$(SCAN_CHAINS) $(FLOORPLAN),CHECK_OUTLINE=portrait CHECK_DEF=$(PLACED_DEF) CHECK_CHAINS=$(SCAN_CHAINS) $(FLOORPLAN),$(CHECKS)/floorplan_fault/portrait_pins,pins off their edge .*FAIL)
endif
# The w128 derivative's layout against the landscape table
ifeq ($(FLOW_VARIANT),w128)
	$(call selftest,floorplan,CHECK_DEF=$(PLACED_DEF) CHECK_CHAINS=$(SCAN_CHAINS) $(FLOORPLAN),CHECK_OUTLINE=landscape CHECK_DEF=$(PLACED_DEF) CHECK_CHAINS=$(SCAN_CHAINS) $(FLOORPLAN),$(CHECKS)/floorplan_fault/landscape_macros,macro count .*FAIL)
endif

#------------------------------------------------------------------------------
# Derates and Vt share
#------------------------------------------------------------------------------

DERATES = CHECK_NETLIST=$(SYNTH_NETLIST) $(CHECK_STA) checks/derates.tcl

check-derates: $(SYNTH_NETLIST)
	$(call run_check,derates,CHECK_SDC_DIR=constraints $(DERATES),$(CHECKS)/derates/derates.log)

check-derates-selftest: $(SYNTH_NETLIST)
	@rm -rf $(CHECKS)/derates_fault/constraints
	@mkdir -p $(CHECKS)/derates_fault
	@cp -r constraints $(CHECKS)/derates_fault/constraints
	@patch -s -d $(CHECKS)/derates_fault -p1 < checks/faults/derates_macro_fresh.patch
	$(call selftest,derates,CHECK_SDC_DIR=constraints $(DERATES),CHECK_SDC_DIR=$(CHECKS)/derates_fault/constraints $(DERATES),$(CHECKS)/derates_fault,func +fakeregfile_128x64 .*FAIL)

check-slvt: $(SLVT_DESIGN)
	$(call run_check,slvt_share,CHECK_DESIGN=$(SLVT_DESIGN) $(CHECK_OPENROAD) checks/slvt_share.tcl,$(CHECKS)/slvt/slvt.log)

check-slvt-selftest: $(SYNTH_NETLIST)
	@mkdir -p $(CHECKS)/slvt_fault
	@python3 checks/faults/slvt_every_third.py $(SYNTH_NETLIST) $(CHECKS)/slvt_fault/netlist.v
	$(call selftest,slvt_share,CHECK_DESIGN=$(SYNTH_NETLIST) $(CHECK_OPENROAD) checks/slvt_share.tcl,CHECK_DESIGN=$(CHECKS)/slvt_fault/netlist.v $(CHECK_OPENROAD) checks/slvt_share.tcl,$(CHECKS)/slvt_fault,slvt_share: FAIL)

#------------------------------------------------------------------------------
# Clock tree on the routed design
#------------------------------------------------------------------------------

LATENCY = CHECK_DEF=$(ROUTED_DEF) CHECK_SDC=$(CLOCK_SDC) $(CHECK_OPENROAD) checks/clock_latency.tcl
LAYERS  = CHECK_SDC=$(CLOCK_SDC) $(CHECK_OPENROAD) checks/clock_layers.tcl

check-clock-latency: $(ROUTED_DEF) $(ROUTED_SPEF)
	$(call run_check,clock_latency,CHECK_SPEF=$(ROUTED_SPEF) $(LATENCY),$(CHECKS)/clock/latency.log)

check-clock-latency-selftest: $(ROUTED_DEF) $(ROUTED_SPEF)
	@mkdir -p $(CHECKS)/clock_fault
	@python3 checks/faults/clock_resistance.py $(ROUTED_SPEF) $(CHECKS)/clock_fault/resistance.spef clk
	$(call selftest,clock_latency,CHECK_SPEF=$(ROUTED_SPEF) $(LATENCY),CHECK_SPEF=$(CHECKS)/clock_fault/resistance.spef $(LATENCY),$(CHECKS)/clock_fault/latency,insertion .*FAIL)

check-clock-layers: $(ROUTED_DEF)
	$(call run_check,clock_layers,CHECK_DEF=$(ROUTED_DEF) $(LAYERS),$(CHECKS)/clock/layers.log)

check-clock-layers-selftest: $(ROUTED_DEF)
	@mkdir -p $(CHECKS)/clock_fault
	@python3 checks/faults/clock_root_low.py $(ROUTED_DEF) $(CHECKS)/clock_fault/root_low.def clk
	$(call selftest,clock_layers,CHECK_DEF=$(ROUTED_DEF) $(LAYERS),CHECK_DEF=$(CHECKS)/clock_fault/root_low.def $(LAYERS),$(CHECKS)/clock_fault/layers,trunk wire off)

#------------------------------------------------------------------------------
# Scan shift on the routed netlist
#------------------------------------------------------------------------------

# The same shift through the final netlist, with the tree and the ECO's hold
# buffers on the scan inputs. The chain order is the one stitched at placement.
check-scan-shift-routed: $(ROUTED_DEF) $(SCAN_CHAINS)
	$(MAKE) check-scan-shift PLACED_DEF=$(ROUTED_DEF) CHECKS=$(CHECKS)/routed

#------------------------------------------------------------------------------
# Liberty views against the flat block
#------------------------------------------------------------------------------

# Each hand-off view and the flat block are timed against the resolved SDC of
# the view's age, with the port delays counted from the block's clock pin.
VIEW_CASES   = SS_aged SS_fresh TT_aged TT_fresh FF_aged FF_fresh
VIEW_FOLDER ?= $(BUILD)/handoff
VIEW_CONTEXT = $(CHECK_STA) checks/view_context.tcl
view_env     = CHECK_CORNER=$(word 1,$(subst _, ,$(1))) \
               CHECK_SDC=$(BUILD)/reports/sdc/$(if $(findstring fresh,$(1)),func_fresh,func).sdc
view_check   = $(call view_env,$(1)) CHECK_SIDE=view CHECK_VIEW=$(2) CHECK_FLAT=$(CHECKS)/views/flat_$(1).figures \
               CHECK_OUT=$(3) $(VIEW_CONTEXT)

check-views: $(foreach case,$(VIEW_CASES),check-view-$(case))

.PRECIOUS: $(CHECKS)/views/flat_%.figures

check-view-%: $(CHECKS)/views/flat_%.figures $(VIEW_FOLDER)/recovery_engine_%.lib
	$(call run_check,view_context,$(call view_check,$*,$(VIEW_FOLDER)/recovery_engine_$*.lib,$(CHECKS)/views/view_$*),$(CHECKS)/views/view_$*.log)

$(CHECKS)/views/flat_%.figures: $(ROUTED_DEF) $(ROUTED_SPEF) checks/view_context.tcl $(BUILD)/reports/func.figures $(BUILD)/reports/func_fresh.figures
	@mkdir -p $(@D)
	@$(call view_env,$*) CHECK_SIDE=flat CHECK_OUT=$(CHECKS)/views/flat_$* $(VIEW_CONTEXT) > $(@D)/flat_$*.log 2>&1 \
	    || { tail -5 $(@D)/flat_$*.log; exit 1; }

check-views-selftest: $(CHECKS)/views/flat_FF_aged.figures $(VIEW_FOLDER)/recovery_engine_FF_aged.lib
	@mkdir -p $(CHECKS)/views_fault
	@python3 checks/faults/view_hold_relaxed.py $(VIEW_FOLDER)/recovery_engine_FF_aged.lib $(CHECKS)/views_fault/recovery_engine_FF_aged.lib hdr_valid
	$(call selftest,view_context,$(call view_check,FF_aged,$(VIEW_FOLDER)/recovery_engine_FF_aged.lib,$(CHECKS)/views_fault/good),$(call view_check,FF_aged,$(CHECKS)/views_fault/recovery_engine_FF_aged.lib,$(CHECKS)/views_fault/bad),$(CHECKS)/views_fault,min hdr_valid .*FAIL)

#------------------------------------------------------------------------------
# Netlists for the scan shift simulation
#------------------------------------------------------------------------------

$(CHECKS)/scan_shift/placed.v: $(PLACED_DEF)
	@mkdir -p $(@D)
	@CHECK_DEF=$< CHECK_NETLIST=$@ $(CHECK_OPENROAD) checks/def_netlist.tcl > $(@D)/netlist.log 2>&1 \
	    || { tail -5 $(@D)/netlist.log; exit 1; }

# The kit's Verilog models are RVT only, and every Vt has the same function.
$(CHECKS)/scan_shift/netlist.v: $(SCAN_NETLIST)
	@mkdir -p $(@D)
	sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' $< > $@

$(CHECKS)/scan_shift_fault/netlist.v: $(CHECKS)/scan_shift/netlist.v $(SCAN_CHAINS)
	@mkdir -p $(@D)
	python3 checks/faults/scan_chain_cut.py $(SCAN_CHAINS) $< $@

.DEFAULT_GOAL := $(checks_default_goal)
