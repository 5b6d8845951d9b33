#------------------------------------------------------------------------------
# checks.mk -- simulator commands of the project's own checks
#------------------------------------------------------------------------------

# The including Makefile keeps its own default goal.
simulator_checks_default_goal := $(.DEFAULT_GOAL)

CHECKS      ?= build/checks
SCAN_CHAINS ?= $(BUILD)/place/scan_chains.txt
CELL_MODELS  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

SIMULATE = poppy sim --threads 2 --seed 1 --timescale 1ns/1ps

.PHONY: check-reset-x check-reset-x-selftest check-scan-shift check-scan-shift-selftest

#------------------------------------------------------------------------------
# Four-state reset check on the RTL
#------------------------------------------------------------------------------

# The RTL's folder: the release's, or a patched copy for an ECO
RTL_DIR ?= rtl

# $(call reset_files,rtl folder): the RTL in design order, the macro models,
# the kit cells that the wrappers instantiate and the bench.
reset_files = $(patsubst $(RTL_DIR)/%,$(1)/%,$(RTL)) $(wildcard rtl/macro_models/*.sv) \
              -v $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
              -v $(CELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v \
              -v $(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v checks/reset_x_tb.sv

RESET_X = $(SIMULATE) --top reset_x_tb

check-reset-x: $(RTL) checks/reset_x_tb.sv
	$(call run_check,reset_x,$(RESET_X) $(call reset_files,$(RTL_DIR)),$(CHECKS)/reset_x/reset_x.log)

check-reset-x-selftest: $(RTL) checks/reset_x_tb.sv
	@rm -rf $(CHECKS)/reset_x_fault/rtl
	@mkdir -p $(CHECKS)/reset_x_fault
	@cp -r $(RTL_DIR) $(CHECKS)/reset_x_fault/rtl
	@patch -s -d $(CHECKS)/reset_x_fault -p1 < checks/faults/reset_x_command_valid.patch
	$(call selftest,reset_x,$(RESET_X) $(call reset_files,$(RTL_DIR)),$(RESET_X) $(call reset_files,$(CHECKS)/reset_x_fault/rtl),$(CHECKS)/reset_x_fault,reset_x: cmd_ready is x)

#------------------------------------------------------------------------------
# Scan shift through the stitched netlist
#------------------------------------------------------------------------------

# $(call scan_files,netlist): the netlist, the macro models and the kit's
# cell models, which are read as a library and never copied.
CELL_FILES = $(addprefix -v $(CELL_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
             asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
scan_files = $(1) $(wildcard rtl/macro_models/*.sv) $(CELL_FILES) checks/scan_shift_tb.sv

SCAN_SHIFT = $(SIMULATE) --top scan_shift_tb -nospecify +chains=$(SCAN_CHAINS)

check-scan-shift: $(CHECKS)/scan_shift/netlist.v $(SCAN_CHAINS) checks/scan_shift_tb.sv
	$(call run_check,scan_shift,$(SCAN_SHIFT) $(call scan_files,$<),$(CHECKS)/scan_shift/scan_shift.log)

check-scan-shift-selftest: $(CHECKS)/scan_shift/netlist.v $(CHECKS)/scan_shift_fault/netlist.v $(SCAN_CHAINS)
	$(call selftest,scan_shift,$(SCAN_SHIFT) $(call scan_files,$(CHECKS)/scan_shift/netlist.v),$(SCAN_SHIFT) $(call scan_files,$(CHECKS)/scan_shift_fault/netlist.v),$(CHECKS)/scan_shift_fault,chain 7 .*FAIL)

.DEFAULT_GOAL := $(simulator_checks_default_goal)
