# Tools of the layout flow, included ahead of flow/flow.mk

# Synthesis: gatesyn, one run for the layout netlist and one that keeps the units apart to count them
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
SYNTHESIZE = gatesyn tools/synth.tcl

# Floorplan, power grid, scan replacement and placement: laypnr, which takes OpenROAD's Tcl
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
LAYOUT = laypnr -exit
