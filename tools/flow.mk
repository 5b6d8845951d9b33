#------------------------------------------------------------------------------
# flow.mk -- tool commands of the flow
#------------------------------------------------------------------------------

THREADS      := 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Synthesis reads its settings from the environment.
SYNTHESIZE = SYNTH_TOP=recovery_engine SYNTH_OUT=$(BUILD)/synth SYNTH_RTL="$(RTL)" \
             SYNTH_SDC=constraints/func.sdc gatesyn tools/synth.tcl

# Every layout stage is one script in one session; the hooks give the flow
# the commands that are laypnr's own.
LAYOUT_HOOKS = tools/layout_hooks.tcl
LAYOUT       = FLOW_HOOKS=$(LAYOUT_HOOKS) laypnr -threads $(THREADS) -no_splash -exit

# Messages that fail a stage: constraints that match nothing or can't be run.
FAILURES = 'STA-[0-9]+.*(not found|there is no|unknown)|SDC-002|^Error|ERROR'

# Tools that the flow, its checks and CI need on the machine
REQUIRED_TOOLS = signoff gatesyn laypnr poppy eqcheck openroad verilator yosys klayout strm2gds python3 patch

.PHONY: check-tools
check-tools:
	@missing=""; \
	for tool in $(REQUIRED_TOOLS); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	if [ -n "$$missing" ]; then echo "required tools not found:$$missing"; exit 1; fi

# A metal-only change: its new logic mapped onto the spare masters alone
SPARE_SYNTHESIZE = gatesyn tools/spare_synth.tcl
