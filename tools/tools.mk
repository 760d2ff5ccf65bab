# Tools of the layout flow, included ahead of flow/flow.mk
# Every tool runs on the cores of FLOW_CPUS, eight by default, as the scripts ask for eight threads.
FLOW_CPUS ?= 0-7
PINNED = taskset -c $(FLOW_CPUS)

# Synthesis: gatesyn, one run for the layout netlist and one that keeps the units apart to count them
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
SYNTHESIS_FILES := tools/synth.tcl tools/synth.sh
SYNTHESIZE = $(PINNED) bash tools/synth.sh

# Floorplan, power grid, scan replacement and placement: laypnr, which takes OpenROAD's Tcl
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
LAYOUT_FILES :=
LAYOUT = $(PINNED) laypnr -exit

# Equivalence of the placed netlist with the RTL: gatesyn writes the reference, eqcheck proves it
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -1) $(SYNTHESIS_VERSION)
EQUIV_FILES := tools/equiv.sh tools/equiv.yaml tools/equiv_paired.yaml
EQUIV = $(PINNED) bash tools/equiv.sh
EQUIV_SELFTEST = $(PINNED) bash tools/equiv_selftest.sh

# Simulation of the netlist and of the RTL from X: Poppy, four states
SIMULATION_VERSION := $(shell poppy --version 2>/dev/null | head -1)
SCAN_FLUSH = $(PINNED) bash tools/scan_flush.sh
FOURSTATE_CONTROLS = $(PINNED) bash tools/fourstate_controls.sh
FOURSTATE_BENCH = $(PINNED) bash tools/fourstate.sh

# Every tool that the flow, the checks and CI call, found on PATH before anything runs
TOOLS_NEEDED := gatesyn laypnr eqcheck poppy openroad klayout verilator signoff python3
.PHONY: tools-present
tools-present:
	@for tool in $(TOOLS_NEEDED); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# Equivalence of 1.4's synthesis with that of 1.3's sources and 1.4's AGENT_ID, clock gates read as enables
EQUIV_LP = $(PINNED) bash tools/equiv_lp.sh
EQUIV_LP_SELFTEST = $(PINNED) bash tools/equiv_lp_selftest.sh

# The races run of 1.4's bench, each part without and with 1.4's mends: Poppy, four states
RACES_CHECK = $(PINNED) bash tools/races_check.sh
