# Team tools and their options, included by the Makefile

THREADS ?= 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export THREADS PDK_ROOT FLOW_HOME

# Synthesis
# Words: TOP NETLIST STAGES_DIR SDC RTL_FILES..
SYNTHESIS = gatesyn tools/synth.tcl

# Layout
# A stage script runs with BUILD_DIR and THREADS from the environment, and
# finds the calls that use the layout tool's own options in LAYOUT_HOOKS.
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
LAYOUT_HOOKS := tools/hooks
export LAYOUT_HOOKS

# Equivalence
# Words: NETLIST WORK_DIR STAGES_DIR RTL_FILES..
EQUIVALENCE = tools/equiv.sh

# Simulation
# Arguments: top, seed, library files (modules taken only where used), sources and plusargs.
simulate = poppy sim +define+FUNCTIONAL --threads $(THREADS) --top $(1) --seed $(2) $(addprefix -v ,$(3)) $(4)

# The same for a gate netlist. The kit's cell models time nothing, so their
# timing paths and checks are switched off.
simulate_netlist = poppy sim +define+FUNCTIONAL -nospecify --threads $(THREADS) --top $(1) --seed $(2) $(addprefix -v ,$(3)) $(4)

# Versions
# They join each stage's fingerprint, so that a new tool release redoes the stages it runs.
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null | head -1)
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)

# Installed tools
TOOL_COMMANDS := gatesyn laypnr eqcheck poppy

.PHONY: tools
tools:
	@for command in $(TOOL_COMMANDS); do \
	    command -v $$command >/dev/null || { echo "not installed: $$command"; exit 1; }; \
	done
	@gatesyn --version | head -1
	@laypnr --version | head -1
	@eqcheck --version | head -1
	@poppy --version | head -1
