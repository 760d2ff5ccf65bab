# Synthesis, floorplan and placement of the invalidation agent
# The commands of each step come from tools/tools.mk, which the including makefile reads first.

ifndef LAYOUT
$(error flow/flow.mk needs tools/tools.mk included before it)
endif

FLOW_BUILD ?= build/flow
FLOW_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_NETLIST := $(FLOW_BUILD)/synth/invalidation_agent.v
FLOW_SETTINGS := flow/settings.tcl flow/open.tcl
FLOW_SDC := constraints/func.sdc constraints/common.sdc /opt/signoff/sdc.tcl
STAMPS := $(FLOW_BUILD)/stamps
export FLOW_BUILD
export FLOW_NETLIST

.PHONY: flow-synth flow-units flow-floorplan flow-global-place flow-stitch flow-place flow-check ci-flow \
  check-floorplan-selftest FORCE

flow-synth: $(FLOW_NETLIST)
flow-units: $(FLOW_BUILD)/synth/units.log
flow-floorplan: $(FLOW_BUILD)/pdn.odb
flow-global-place: $(FLOW_BUILD)/global_place.odb
flow-stitch: $(FLOW_BUILD)/scan_stitch.odb
flow-place: $(FLOW_BUILD)/detail_place.odb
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
	$(call run_logged,$(SYNTHESIZE) $(FLOW_BUILD)/synth constraints/func.sdc flat $(FLOW_RTL),$(FLOW_BUILD)/synth/synth.log)

$(FLOW_BUILD)/synth/units.log: $(STAMPS)/units.sha256
	$(call run_logged,$(SYNTHESIZE) $(FLOW_BUILD)/synth_units constraints/func.sdc units $(FLOW_RTL),$@.new)
	mv $@.new $@

# Layout stages, each from the database of the one before
# $(call layout_stage,NAME,SCRIPT,DATABASE BEFORE,OTHER INPUTS)
define layout_stage
$(eval $(call stamp,$(1),$(3) flow/$(1).tcl $(FLOW_SETTINGS) $(LAYOUT_FILES) $(4),$(LAYOUT_VERSION)))
$(FLOW_BUILD)/$(1).odb: $(STAMPS)/$(1).sha256
	$$(call run_logged,$(LAYOUT) flow/$(1).tcl,$(FLOW_BUILD)/$(1).log)
endef

$(eval $(call layout_stage,floorplan,floorplan,$(FLOW_NETLIST),$(FLOW_SDC)))
$(eval $(call layout_stage,pdn,pdn,$(FLOW_BUILD)/floorplan.odb,flow/rc.tcl))
$(eval $(call layout_stage,scan,scan,$(FLOW_BUILD)/pdn.odb,))
$(eval $(call layout_stage,global_place,global_place,$(FLOW_BUILD)/scan.odb,flow/rc.tcl $(FLOW_SDC)))
$(eval $(call layout_stage,scan_stitch,scan_stitch,$(FLOW_BUILD)/global_place.odb,constraints/shift.sdc))
$(FLOW_BUILD)/scan_chains.json: $(FLOW_BUILD)/scan_stitch.odb ;
$(eval $(call layout_stage,detail_place,detail_place,$(FLOW_BUILD)/scan_stitch.odb,flow/rc.tcl $(FLOW_SDC)))

# Continuous integration: the flow up to placement, then its checks
# The placed netlist, scan flops in, is proved equal to the RTL, the constraints of every mode and the
# taps are judged on the placed DEF, and the floorplan check holds outline, keep-out, pins and layers.
# Detailed placement, which takes seconds, runs too, because cells of a global placement still stand in
# the keep-out and off the rows.
CI_FLOW_DEF := $(FLOW_BUILD)/detail_place.def
EQUIV_DIR := $(FLOW_BUILD)/equiv
SIGNOFF_EARLY := build/signoff_early

$(FLOW_BUILD)/detail_place.v: $(FLOW_BUILD)/detail_place.odb ;

$(eval $(call stamp,equiv,$(FLOW_BUILD)/detail_place.v $(FLOW_RTL) $(EQUIV_FILES),$(EQUIV_VERSION)))
$(EQUIV_DIR)/pass: $(STAMPS)/equiv.sha256
	@rm -f $@
	$(call run_logged,$(EQUIV) $(EQUIV_DIR) $(FLOW_BUILD)/detail_place.v $(FLOW_BUILD)/synth/stages $(FLOW_RTL),$(EQUIV_DIR).log)
	touch $@

# The sign-off and the floorplan check both run, so that one failure does not hide the other.
ci-flow: $(FLOW_BUILD)/detail_place.odb $(EQUIV_DIR)/pass
	@status=0; \
	$(PINNED) signoff run signoff/invalidation_agent.toml --early $(CI_FLOW_DEF) --out $(SIGNOFF_EARLY) || status=1; \
	python3 scripts/check_floorplan.py --scan stitched --chains $(FLOW_BUILD)/scan_chains.json $(CI_FLOW_DEF) || status=1; \
	exit $$status

# The floorplan check must fail on a damaged layout
check-floorplan-selftest: $(FLOW_BUILD)/detail_place.odb
	python3 scripts/check_floorplan.py --scan stitched --chains $(FLOW_BUILD)/scan_chains.json --selftest $(CI_FLOW_DEF)
