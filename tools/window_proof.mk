#------------------------------------------------------------------------------
# window_proof.mk -- split window logic of w128 against the plain form
#------------------------------------------------------------------------------

# The derivative's tracker (split) and copies of it patched back to the plain
# 128-bit window logic (reference) or with a fault in the steering. Each is
# synthesized with every register kept by name, and eqcheck pairs registers
# one to one, so the logic between them is compared with every register cut.
# The golden is the word-level text that synthesis writes beside its netlist
# (-words), because registers of a gatesyn ref text do not pair by name.
WINDOW_PROOF      = build/w128_proof
WINDOW_PROOF_REAL = $(or $(realpath build),$(abspath build))/w128_proof
WINDOW_LIBS       = $(filter-out %fakeregfile_128x64.lib %fakeram7_64x256.lib,$(EQUIV_LIBS))
WINDOW_RTL        = $(addprefix $(W128_SRC)/rtl/,recovery_pkg.sv sram_state.sv sram_bitmap.sv)
WINDOW_FAULTS     = fault_halves fault_select

ifndef ECO
ifndef W128_BUILD_RUNNING

#------------------------------------------------------------------------------
# Tracker copies
#------------------------------------------------------------------------------

$(WINDOW_PROOF)/split/rtl/exchange_tracker.sv: $(W128_SRC)/patched.sha
	rm -rf $(WINDOW_PROOF)/split
	mkdir -p $(@D)
	cp $(W128_SRC)/rtl/exchange_tracker.sv $@

$(WINDOW_PROOF)/%/rtl/exchange_tracker.sv: $(W128_SRC)/patched.sha w128/window_%.patch
	rm -rf $(WINDOW_PROOF)/$*
	mkdir -p $(@D)
	cp $(W128_SRC)/rtl/exchange_tracker.sv $@
	patch -s -p1 -d $(WINDOW_PROOF)/$* < w128/window_$*.patch

.SECONDARY: $(foreach copy,reference $(WINDOW_FAULTS),$(WINDOW_PROOF)/$(copy)/rtl/exchange_tracker.sv)

#------------------------------------------------------------------------------
# Synthesis and the black boxes
#------------------------------------------------------------------------------

# The SRAM wrappers stay black boxes, compared at their pins.
$(WINDOW_PROOF)/in/%/net.v $(WINDOW_PROOF)/in/%/words.v: $(WINDOW_PROOF)/%/rtl/exchange_tracker.sv
	rm -rf $(WINDOW_PROOF)/in/$*
	mkdir -p $(WINDOW_PROOF)/in/$*
	gatesyn -e "set_thread_count $(THREADS)" \
	    "foreach lib {$(WINDOW_LIBS)} { read_liberty \$$lib }" \
	    "set_design_rules -same_polarity" \
	    "set_register_policy keep" \
	    "set_keep_registers" \
	    "read_rtl -top exchange_tracker -undefined fixed -blackbox sram_state -blackbox sram_bitmap -boxes_by_parameters $(WINDOW_RTL) $<" \
	    "synthesize -period $(CORE_PERIOD_PS) -words $(WINDOW_PROOF)/in/$*/words.v" \
	    "write_netlist $(WINDOW_PROOF)/in/$*/net.v" \
	    > $(WINDOW_PROOF)/$*/synth.log 2>&1 || { tail -20 $(WINDOW_PROOF)/$*/synth.log; exit 1; }

$(WINDOW_PROOF)/in/tracker.v: $(WINDOW_PROOF)/split/rtl/exchange_tracker.sv
	mkdir -p $(@D)
	gatesyn ref --top exchange_tracker --blackbox sram_state --blackbox sram_bitmap --boxes-by-parameters \
	    --findings $(WINDOW_PROOF)/findings.txt -o $@ $(WINDOW_RTL) $< \
	    > $(WINDOW_PROOF)/ref.log 2>&1 || { tail -20 $(WINDOW_PROOF)/ref.log; exit 1; }

#------------------------------------------------------------------------------
# Proof and self-test
#------------------------------------------------------------------------------

# The job of one golden and candidate, written in the real folder
WINDOW_BUDGET_S = 600
window_job = job=$$golden-$$candidate; \
	{ echo "input_paths:"; \
	  echo "  - 'in/$$golden/words.v'"; \
	  echo "  - ['in/$$candidate/net.v', 'in/tracker.v.boxes']"; \
	  echo "verilog_design1_top: 'exchange_tracker'"; \
	  echo "verilog_design2_top: 'exchange_tracker'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(WINDOW_LIBS)))]"; \
	  echo "registers: paired"; \
	  echo "coarse_cells: words"; \
	  echo "golden_x: free"; \
	  echo "controls: plain"; \
	  echo "clock: ['clock']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(WINDOW_BUDGET_S)"; \
	  echo "report_json: $$job.json"; \
	  echo "trace_vcd: $$job.vcd"; \
	} > $$job.yaml

# eqcheck on that job, with its exit status in $$status
window_check = start=$$(date +%s); \
	eqcheck --config $$job.yaml > $$job.log 2>&1; status=$$?; \
	echo "$$job: $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep -h "Verdict" $$job.log | sed 's/^.*\[eqcheck\] /    /'

# The reference against the split netlist, then the split text against the
# same netlist, so that the two texts are proved equal through it.
.PHONY: w128-window-proof w128-window-proof-selftest
w128-window-proof: $(WINDOW_PROOF)/in/reference/words.v $(WINDOW_PROOF)/in/split/words.v \
                   $(WINDOW_PROOF)/in/split/net.v $(WINDOW_PROOF)/in/tracker.v
	@cd $(WINDOW_PROOF_REAL) || exit 1; \
	for golden in reference split; do \
	    candidate=split; \
	    $(window_job); \
	    $(window_check); \
	    if [ $$status -ne 0 ]; then tail -20 $$job.log; echo "w128-window-proof: $$job not proved"; exit 1; fi; \
	done

# Each fault has to end in a counterexample (exit 1); a pass or no answer
# fails the self-test.
w128-window-proof-selftest: $(WINDOW_PROOF)/in/reference/words.v $(WINDOW_FAULTS:%=$(WINDOW_PROOF)/in/%/net.v) \
                            $(WINDOW_PROOF)/in/tracker.v
	@cd $(WINDOW_PROOF_REAL) || exit 1; \
	failed=0; \
	for candidate in $(WINDOW_FAULTS); do \
	    golden=reference; \
	    $(window_job); \
	    $(window_check); \
	    if [ $$status -eq 1 ] && grep -q "Verdict: NOT-EQUIVALENT" $$job.log; then \
	        grep -h "Found difference for" $$job.log | head -3 | sed 's/^.*\[eqcheck\] /    /'; \
	    else \
	        echo "w128-window-proof-selftest: $$job gave no counterexample"; failed=1; \
	    fi; \
	done; \
	exit $$failed

endif
endif
