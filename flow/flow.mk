# Synthesis, floorplan and placement of the invalidation agent
# The commands of each step come from tools/tools.mk, which the including makefile reads first.

ifndef LAYOUT
$(error flow/flow.mk needs tools/tools.mk included before it)
endif

FLOW_BUILD ?= build/flow
FLOW_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_NETLIST := $(FLOW_BUILD)/synth/invalidation_agent.v

# A release's layout settings and mode constraints
# Releases 1.0 and 1.1 take these. A release of its own passes its settings file, which sources these
# settings first, and its func and mbist constraints, which set its clk period.
LAYOUT_SETTINGS ?= flow/settings.tcl
FUNC_SDC ?= constraints/func.sdc
MBIST_SDC ?= constraints/mbist.sdc
export LAYOUT_SETTINGS
FLOW_SETTINGS := $(sort $(LAYOUT_SETTINGS) flow/settings.tcl flow/open.tcl)
FLOW_SDC := $(FUNC_SDC) constraints/functional.sdc constraints/common.sdc /opt/signoff/sdc.tcl
MODE_SDC := constraints/shift.sdc $(MBIST_SDC) constraints/bist.sdc
STAMPS := $(FLOW_BUILD)/stamps
FINAL_DIR := $(FLOW_BUILD)/final
FINAL_DEF := $(FINAL_DIR)/invalidation_agent.def
FINAL_GDS := $(FINAL_DIR)/invalidation_agent.gds
FINAL_NETLIST := $(FINAL_DIR)/invalidation_agent.v
FINAL_SPEF_DIR := $(FINAL_DIR)
export FLOW_BUILD
export FLOW_NETLIST

HOLD_REPORT_STAGE ?= final
.PHONY: hold-report setup-margin flow-synth flow-units flow-floorplan flow-global-place flow-stitch flow-place flow-cts flow-route \
  flow-final flow-picture flow-check ci-flow \
  check-floorplan-selftest equiv-selftest FORCE

flow-synth: $(FLOW_NETLIST)
flow-units: $(FLOW_BUILD)/synth/units.log
flow-floorplan: $(FLOW_BUILD)/pdn.odb
flow-global-place: $(FLOW_BUILD)/global_place.odb
flow-stitch: $(FLOW_BUILD)/scan_stitch.odb
flow-place: $(FLOW_BUILD)/detail_place.odb
flow-cts: $(FLOW_BUILD)/cts_repair.odb
flow-route: $(FLOW_BUILD)/global_route.odb
flow-final: $(FINAL_GDS)
flow-check: $(FLOW_BUILD)/detail_place.odb
	python3 scripts/check_floorplan.py --scan stitched --chains $(FLOW_BUILD)/scan_chains.json $(FLOW_BUILD)/detail_place.def

# Content stamps
# Each stage depends on a stamp that holds the sha256 of its inputs and its command. The stamp is looked at
# on every call but rewritten only when that text changes, so a stage reruns on new content and never on
# a new date alone (a checkout, a copy, an earlier stage that wrote the same file again).
# $(call stamp,NAME,INPUTS,COMMAND)
define stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; { echo '$(3)'; sha256sum $(2); } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1): inputs changed"; fi
endef

FORCE:

# A stage that stops half way leaves no result behind that a later call could take for done.
.DELETE_ON_ERROR:

# A failed step prints the end of its log and stops the build.
define run_logged
	@mkdir -p $(dir $(2))
	$(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# Synthesis
SYNTH_INPUTS := $(FLOW_RTL) $(FLOW_SDC) $(SYNTHESIS_FILES)
$(eval $(call stamp,synth,$(SYNTH_INPUTS),$(SYNTHESIS_VERSION) flat))
$(eval $(call stamp,units,$(SYNTH_INPUTS),$(SYNTHESIS_VERSION) units))

$(FLOW_NETLIST): $(STAMPS)/synth.sha256
	$(call run_logged,$(SYNTHESIZE) $(FLOW_BUILD)/synth $(FUNC_SDC) flat $(FLOW_RTL),$(FLOW_BUILD)/synth/synth.log)

$(FLOW_BUILD)/synth/units.log: $(STAMPS)/units.sha256
	$(call run_logged,$(SYNTHESIZE) $(FLOW_BUILD)/synth_units $(FUNC_SDC) units $(FLOW_RTL),$@.new)
	mv $@.new $@

# Layout stages, each from the database of the one before
# A release may run a stage from a script of its own, named in STAGE_SCRIPT_<stage>.
# $(call layout_stage,NAME,SCRIPT,DATABASE BEFORE,OTHER INPUTS)
stage_script = $(or $(STAGE_SCRIPT_$(1)),flow/$(1).tcl)
define layout_stage
$(eval $(call stamp,$(1),$(3) $(call stage_script,$(1)) $(FLOW_SETTINGS) $(LAYOUT_FILES) $(4),$(LAYOUT_VERSION)))
$(FLOW_BUILD)/$(1).odb: $(STAMPS)/$(1).sha256
	$$(call run_logged,$(LAYOUT) $(call stage_script,$(1)),$(FLOW_BUILD)/$(1).log)
endef

$(eval $(call layout_stage,floorplan,floorplan,$(FLOW_NETLIST),$(FLOW_SDC)))
$(eval $(call layout_stage,pdn,pdn,$(FLOW_BUILD)/floorplan.odb,flow/rc.tcl))
$(eval $(call layout_stage,scan,scan,$(FLOW_BUILD)/pdn.odb,))
$(eval $(call layout_stage,global_place,global_place,$(FLOW_BUILD)/scan.odb,flow/rc.tcl $(FLOW_SDC)))
$(eval $(call layout_stage,scan_stitch,scan_stitch,$(FLOW_BUILD)/global_place.odb,constraints/shift.sdc))
$(FLOW_BUILD)/scan_chains.json: $(FLOW_BUILD)/scan_stitch.odb ;
$(eval $(call layout_stage,detail_place,detail_place,$(FLOW_BUILD)/scan_stitch.odb,flow/rc.tcl $(FLOW_SDC) flow/spares.tcl \
  eco/spare_plan.py))
$(eval $(call layout_stage,cts,cts,$(FLOW_BUILD)/detail_place.odb,flow/rc.tcl $(FLOW_SDC) $(MODE_SDC)))
$(FLOW_BUILD)/scan_chains_cts.json: $(FLOW_BUILD)/cts.odb ;
$(eval $(call layout_stage,cts_repair,cts_repair,$(FLOW_BUILD)/cts.odb,flow/rc.tcl $(FLOW_SDC) $(MODE_SDC)))
$(eval $(call layout_stage,global_route,global_route,$(FLOW_BUILD)/cts_repair.odb,flow/rc.tcl $(FLOW_SDC) $(MODE_SDC)))
$(eval $(call layout_stage,detail_route,detail_route,$(FLOW_BUILD)/global_route.odb,flow/rc.tcl $(FLOW_SDC) $(MODE_SDC)))
$(FLOW_BUILD)/detail_route.spef: $(FLOW_BUILD)/detail_route.odb ;
$(eval $(call layout_stage,hold_eco,hold_eco,$(FLOW_BUILD)/detail_route.odb $(FLOW_BUILD)/detail_route.spef,flow/rc.tcl \
  $(FLOW_SDC) $(MODE_SDC)))

# Continuous integration: the flow up to placement, then its checks
# The placed netlist, scan flops in, is proved equal to the RTL, the constraints of every mode and the
# taps are judged on the placed DEF, and the floorplan check holds outline, keep-out, pins and layers.
# Detailed placement, which takes seconds, runs too, because cells of a global placement still stand in
# the keep-out and off the rows.
CI_FLOW_DEF := $(FLOW_BUILD)/detail_place.def
EQUIV_DIR := $(FLOW_BUILD)/equiv
SIGNOFF_EARLY := build/signoff_early

EQUIV_REFERENCE := $(FLOW_BUILD)/synth/reference.v
EQUIV_OPTIONS := --paired $(EQUIV_REFERENCE)
EQUIV_INPUTS := $(FLOW_BUILD)/detail_place.v $(FLOW_BUILD)/synth/stages $(FLOW_RTL)

$(FLOW_BUILD)/detail_place.v: $(FLOW_BUILD)/detail_place.odb ;
$(EQUIV_REFERENCE): $(FLOW_NETLIST) ;

$(eval $(call stamp,equiv,$(FLOW_BUILD)/detail_place.v $(EQUIV_REFERENCE) $(FLOW_RTL) $(EQUIV_FILES),$(EQUIV_VERSION)))
$(EQUIV_DIR)/pass: $(STAMPS)/equiv.sha256
	@rm -f $@
	$(call run_logged,$(EQUIV) $(EQUIV_OPTIONS) $(EQUIV_DIR) $(EQUIV_INPUTS),$(EQUIV_DIR).log)
	touch $@

# The sign-off and the floorplan check both run, so that one failure does not hide the other.
ci-flow: $(FLOW_BUILD)/detail_place.odb $(EQUIV_DIR)/pass
	@status=0; \
	$(PINNED) signoff run signoff/invalidation_agent.toml --early $(CI_FLOW_DEF) --out $(SIGNOFF_EARLY) || status=1; \
	python3 scripts/check_floorplan.py --scan stitched --chains $(FLOW_BUILD)/scan_chains.json $(CI_FLOW_DEF) || status=1; \
	exit $$status

# The equivalence check must find a fault planted in a copy of the placed netlist
equiv-selftest: $(FLOW_BUILD)/detail_place.odb
	$(EQUIV_SELFTEST) $(EQUIV_OPTIONS) $(FLOW_BUILD)/equiv_selftest $(EQUIV_INPUTS)

# The floorplan check must fail on a damaged layout
check-floorplan-selftest: $(FLOW_BUILD)/detail_place.odb
	python3 scripts/check_floorplan.py --scan stitched --chains $(FLOW_BUILD)/scan_chains.json --selftest $(CI_FLOW_DEF)

# Final layout: the hold repair on the routed layout writes the database, DEF, netlist and parasitics into
# final/, and KLayout merges the DEF with the kit's cell layouts into the GDS.
$(FINAL_DEF) $(FINAL_NETLIST): $(FLOW_BUILD)/hold_eco.odb ;

KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)
$(eval $(call stamp,gds,$(FINAL_DEF) flow/gds.py,$(KLAYOUT_VERSION)))
$(FINAL_GDS): $(STAMPS)/gds.sha256
	$(call run_logged,klayout -zz -r flow/gds.py -rd def_file=$(FINAL_DEF) -rd gds_file=$@,$(FINAL_DIR)/gds.log)

# Picture of the routed layout
flow-picture: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DEF) PNG=$(FINAL_DIR)/routed.png \
	  $(PINNED) openroad -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1

# Reports for the run records
# Hold endpoints under the repair margin and hold buffers, by class of endpoint, at a stage of the flow;
# and setup endpoints within 5% and 10% of the period in each mode at the slow corner, on the parasitics
# of the last sign-off run.
hold-report: $(FLOW_BUILD)/hold_eco.odb
	HOLD_STAGE=$(HOLD_REPORT_STAGE) HOLD_OUT=$(FLOW_BUILD)/hold_$(HOLD_REPORT_STAGE).txt \
	  $(LAYOUT) flow/hold_report.tcl > $(FLOW_BUILD)/hold_$(HOLD_REPORT_STAGE).log 2>&1 || { tail -20 $(FLOW_BUILD)/hold_$(HOLD_REPORT_STAGE).log; exit 1; }
	@cat $(FLOW_BUILD)/hold_$(HOLD_REPORT_STAGE).txt

SETUP_MARGIN_SPEF ?= $(SIGNOFF_OUT)/parasitics/SS.spef
setup-margin: $(FLOW_BUILD)/hold_eco.odb
	@test -s $(SETUP_MARGIN_SPEF) || { echo "setup-margin: no parasitics in $(SETUP_MARGIN_SPEF)"; exit 1; }
	@for mode in func mbist shift; do \
	  MODE=$$mode SPEF=$(SETUP_MARGIN_SPEF) OUT=$(FLOW_BUILD)/setup_margin_$$mode.txt \
	    $(LAYOUT) flow/setup_margin.tcl > $(FLOW_BUILD)/setup_margin_$$mode.log 2>&1 || { tail -20 $(FLOW_BUILD)/setup_margin_$$mode.log; exit 1; }; \
	  cat $(FLOW_BUILD)/setup_margin_$$mode.txt; \
	done
