# Synthesis, floorplan and placement of the invalidation agent
# The commands of each step come from tools/tools.mk, which the including makefile reads first.

ifndef LAYOUT
$(error flow/flow.mk needs tools/tools.mk included before it)
endif

FLOW_BUILD ?= build/flow
FLOW_RTL ?= rtl/ia_pkg.sv $(filter-out rtl/ia_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_NETLIST := $(FLOW_BUILD)/synth/invalidation_agent.v
FLOW_SETTINGS := flow/settings.tcl flow/open.tcl
export FLOW_BUILD
export FLOW_NETLIST

.PHONY: flow-synth flow-units flow-floorplan flow-place flow-check

flow-synth: $(FLOW_NETLIST)
flow-units: $(FLOW_BUILD)/synth/units.log
flow-floorplan: $(FLOW_BUILD)/pdn.odb
flow-place: $(FLOW_BUILD)/detail_place.def
flow-check: $(FLOW_BUILD)/detail_place.def
	python3 scripts/check_floorplan.py $<

# A failed step prints the end of its log and stops the build.
define run_logged
	@mkdir -p $(dir $(2))
	$(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

$(FLOW_NETLIST): $(FLOW_RTL) constraints/func.sdc constraints/common.sdc tools/synth.tcl
	$(call run_logged,$(SYNTHESIZE) $(FLOW_BUILD)/synth constraints/func.sdc flat $(FLOW_RTL),$(FLOW_BUILD)/synth/synth.log)

$(FLOW_BUILD)/synth/units.log: $(FLOW_RTL) constraints/func.sdc constraints/common.sdc tools/synth.tcl
	$(call run_logged,$(SYNTHESIZE) $(FLOW_BUILD)/synth_units constraints/func.sdc units $(FLOW_RTL),$@)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_NETLIST) flow/floorplan.tcl $(FLOW_SETTINGS) constraints/func.sdc
	$(call run_logged,$(LAYOUT) flow/floorplan.tcl,$(FLOW_BUILD)/floorplan.log)

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/floorplan.odb flow/pdn.tcl $(FLOW_SETTINGS)
	$(call run_logged,$(LAYOUT) flow/pdn.tcl,$(FLOW_BUILD)/pdn.log)

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/pdn.odb flow/scan.tcl $(FLOW_SETTINGS)
	$(call run_logged,$(LAYOUT) flow/scan.tcl,$(FLOW_BUILD)/scan.log)

$(FLOW_BUILD)/detail_place.def: $(FLOW_BUILD)/scan.odb flow/place.tcl flow/rc.tcl $(FLOW_SETTINGS) \
    constraints/func.sdc constraints/common.sdc
	$(call run_logged,$(LAYOUT) flow/place.tcl,$(FLOW_BUILD)/place.log)
