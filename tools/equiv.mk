#------------------------------------------------------------------------------
# equiv.mk -- equivalence of the placed netlist with the RTL
#------------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one folder below.
EQUIV_DIR   = $(realpath $(BUILD))/equiv
EQUIV_LIBS  = $(foreach vt,LVT RVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
                $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) \
              $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equiv
equiv: $(BUILD)/place/place.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top recovery_engine $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --blackbox fakeregfile_128x64 --blackbox fakeram7_64x256 --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1
	NETLIST_DB=$(BUILD)/place/place.odb NETLIST_OUT=$(EQUIV_DIR)/in/placed.v \
	    $(LAYOUT) flow/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	python3 flow/strip_port.py $(EQUIV_DIR)/in/placed.v $(EQUIV_DIR)/in/net.v scan_out
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'recovery_engine'"; \
	  echo "verilog_design2_top: 'recovery_engine'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'reg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > equiv.log 2>&1; status=$$?; \
	    grep -h "Verdict" equiv.log; \
	    if [ $$status -ne 0 ]; then tail -20 equiv.log; echo "equiv: exit $$status, not proved"; exit 1; fi
