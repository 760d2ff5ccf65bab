# Release 1.1: an ECO on the routed database of release 1.0
# rtl/, tb/ and the flow of 1.0 stay as they are. The patches in eco/eco1 are applied to a copy, whose
# synthesis is the reference for equivalence, and the ECO stage edits the 1.0 database that flow/flow.mk
# builds. The hold repair, GDS and hand-off of 1.1 are the 1.0 rules run again on the ECO's build folder.

ifndef FINAL_ODB
$(error eco/eco.mk needs flow/handoff.mk included before it)
endif

ECO_BUILD ?= build/eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch eco/eco1/checks.patch
ECO_COPIED := $(FLOW_RTL) $(wildcard tb/*) scripts/fourstate_tb.sv
ECO_PATCHED := $(ECO_SRC)/patched.sha256
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_RTL := $(addprefix $(ECO_SRC)/,$(FLOW_RTL))
ECO_SYNTH := $(ECO_BUILD)/resynth
ECO_NETLIST := $(ECO_SYNTH)/invalidation_agent.v
ECO_CONE := $(ECO_BUILD)/eco_cone.tcl
ECO_SPARES := $(ECO_BUILD)/spare_groups.tcl
ECO_ROUTED := $(ECO_BUILD)/detail_route.odb
ECO_FINAL_DEF := $(ECO_BUILD)/final/invalidation_agent.def
ECO_HANDOFF := build/handoff_eco1
ECO_CHECKS := build/checks_eco1
ECO_CONFIG := signoff/invalidation_agent_eco1.toml
ECO_VIEWS_DIR := views/release-1.1
ECO_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef)

# The 1.0 rules that run again in the ECO's folder see none of the ECO's own.
ifneq ($(FLOW_BUILD),$(ECO_BUILD))

.PHONY: eco-sources eco-design eco-route eco-final eco-picture eco-picture-marked eco-handoff eco-handoff-compare eco-views eco-checks eco-selftests eco-signoff \
  spare-check spare-check-selftest views-check views-check-selftest

# The ECO's stamps sit in its own folder, as they do for the runs of the 1.0 rules there.
ECO_SAVED_STAMPS := $(STAMPS)
STAMPS := $(ECO_BUILD)/stamps

# Patched copy and its design description
# A patch must apply exactly, so that one that no longer fits the sources stops here.
$(eval $(call stamp,eco_sources,$(ECO_COPIED) $(ECO_PATCHES) eco/design_copy.py design.json,patch))
$(ECO_PATCHED) $(ECO_DESIGN): $(STAMPS)/eco_sources.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/scripts
	cp -r rtl tb $(ECO_SRC)/
	cp scripts/fourstate_tb.sv $(ECO_SRC)/scripts/
	for patch in $(ECO_PATCHES); do patch -p1 -F0 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design_copy.py design.json $(ECO_SRC) $(ECO_DESIGN)
	cd $(ECO_SRC) && find rtl tb scripts -type f | sort | xargs sha256sum > patched.sha256

eco-sources: $(ECO_PATCHED)

# Design check of the patched copy, as CI runs it
eco-design: $(ECO_PATCHED)
	signoff run $(ECO_CONFIG) --only lock,design --out $(ECO_BUILD)/signoff_design

# Synthesis of the patched copy by the script of 1.0
$(eval $(call stamp,eco_synth,$(ECO_PATCHED) $(FLOW_SDC) $(SYNTHESIS_FILES),$(SYNTHESIS_VERSION) flat))
$(ECO_NETLIST): $(STAMPS)/eco_synth.sha256
	$(call run_logged,$(SYNTHESIZE) $(ECO_SYNTH) $(FUNC_SDC) flat $(ECO_RTL),$(ECO_SYNTH)/synth.log)

# Cones of the changed points, and the places of the spare groups on the 1.0 layout
$(eval $(call stamp,eco_cone,$(ECO_NETLIST) eco/eco_cone.py eco/eco1/points.txt,cone))
$(ECO_CONE): $(STAMPS)/eco_cone.sha256
	python3 eco/eco_cone.py $(ECO_NETLIST) invalidation_agent $@ --lef $(ECO_LEFS) --points eco/eco1/points.txt --prefix eco1_

$(eval $(call stamp,eco_spares,$(FINAL_DEF) eco/spare_plan.py,spares))
$(ECO_SPARES): $(STAMPS)/eco_spares.sha256
	python3 eco/spare_plan.py $(FINAL_DEF) $@ --pitch 23

# ECO stage on the routed 1.0 database
ECO_ROUTE_INPUTS := $(FINAL_ODB) $(ECO_CONE) $(ECO_SPARES) eco/eco_route.tcl $(FLOW_SETTINGS) flow/rc.tcl $(FLOW_SDC) $(MODE_SDC)
$(eval $(call stamp,eco_route,$(ECO_ROUTE_INPUTS),$(LAYOUT_VERSION)))
$(ECO_ROUTED): $(STAMPS)/eco_route.sha256
	$(call run_logged,FLOW_BUILD=$(ECO_BUILD) ECO_START=$(FINAL_ODB) ECO_CONE=$(ECO_CONE) ECO_SPARES=$(ECO_SPARES) \
	  $(LAYOUT) eco/eco_route.tcl,$(ECO_BUILD)/eco_route.log)
$(ECO_BUILD)/detail_route.spef $(ECO_BUILD)/eco_start_cells.txt: $(ECO_ROUTED) ;

eco-route: $(ECO_ROUTED)

# Hold repair on extracted wires, fill, final database
ECO_HOLD := $(ECO_BUILD)/hold_eco.odb
ECO_HOLD_INPUTS := $(ECO_ROUTED) $(ECO_BUILD)/detail_route.spef $(ECO_BUILD)/eco_start_cells.txt eco/eco_hold.tcl \
  $(FLOW_SETTINGS) flow/rc.tcl $(FLOW_SDC) $(MODE_SDC)
$(eval $(call stamp,eco_hold,$(ECO_HOLD_INPUTS),$(LAYOUT_VERSION)))
$(ECO_HOLD): $(STAMPS)/eco_hold.sha256
	$(call run_logged,FLOW_BUILD=$(ECO_BUILD) $(LAYOUT) eco/eco_hold.tcl,$(ECO_BUILD)/eco_hold.log)

STAMPS := $(ECO_SAVED_STAMPS)

# The chains are those of 1.0, and the hand-off checks the ECO's netlist against their description.
$(ECO_BUILD)/scan_chains_cts.json: $(FLOW_BUILD)/scan_chains_cts.json
	cp $< $@

# GDS and hand-off of 1.1 by the 1.0 rules in the ECO's folder
# The ECO's final database stands in for the 1.0 hold repair and the chains for those of its clock tree,
# so make takes them as they are and never runs the 1.0 stages before them in this folder.
ECO_AS_FLOW = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) HANDOFF_DIR=$(ECO_HANDOFF) \
  -o $(ECO_HOLD) -o $(ECO_BUILD)/scan_chains_cts.json -o $(ECO_ROUTED) -o $(ECO_BUILD)/cts.odb

eco-final: $(ECO_HOLD) $(ECO_BUILD)/scan_chains_cts.json
	$(ECO_AS_FLOW) flow-final

eco-handoff: eco-final $(ECO_PATCHED)
	$(ECO_AS_FLOW) handoff
	python3 scripts/spare_check.py $(ECO_FINAL_DEF) --list $(ECO_HANDOFF)/invalidation_agent_spares.json

eco-picture: eco-final
	$(ECO_AS_FLOW) flow-picture

# The routed layout of 1.1 with the ECO's cells and the spares marked
eco-picture-marked: eco-final
	python3 flow/picture_marked.py $(ECO_FINAL_DEF) $(ECO_BUILD)/final/routed_marked.png \
	  --base-cells $(ECO_BUILD)/eco_start_cells.txt \
	  --mark "ECO cells: cones and repair" '#e8101c' 'eco1_*' 'rebuffer*' 'load_slew*' 'remap*' \
	  --mark "spare cells" '#1060e0' 'spare_g*'

# The 1.1 model against its routed block, as for 1.0
eco-handoff-compare: eco-handoff
	COMPARE_ARCS= $(ECO_AS_FLOW) handoff-compare

eco-views: eco-handoff
	@mkdir -p $(ECO_VIEWS_DIR)
	cp $(ECO_HANDOFF)/invalidation_agent.lef $(ECO_HANDOFF)/invalidation_agent_*.lib $(ECO_VIEWS_DIR)/

# Spares: cover and share on the ECO's layout
spare-check: eco-final
	python3 scripts/spare_check.py $(ECO_FINAL_DEF)

spare-check-selftest: eco-final
	python3 scripts/spare_check.py --selftest $(ECO_FINAL_DEF)

# Views of 1.1 against those of 1.0: the same abstract pins, and no arc from the snoop's valid to the
# command's ready in either Liberty model
views-check: eco-handoff
	python3 scripts/views_check.py lef-pins $(VIEWS_DIR)/invalidation_agent.lef $(ECO_HANDOFF)/invalidation_agent.lef
	for corner in $(HANDOFF_CORNERS); do \
	  python3 scripts/views_check.py lib-arc $(ECO_HANDOFF)/invalidation_agent_$$corner.lib iommu_snoop_valid iommu_cmd_ready \
	    || exit 1; \
	done

views-check-selftest: eco-handoff
	python3 scripts/views_check.py selftest $(VIEWS_DIR)/invalidation_agent.lef $(ECO_HANDOFF)/invalidation_agent.lef \
	  $(VIEWS_DIR)/invalidation_agent_slow.lib iommu_snoop_valid iommu_cmd_ready

comma := ,
empty :=
space := $(empty) $(empty)

# Own checks on 1.1
# The four-state run takes the patched sources with their bench. The floorplan check is left to 1.0,
# whose floorplan, pins and chains the ECO keeps, as the frozen check of its sign-off shows.
ECO_SWAP := $(subst $(space),$(comma),$(foreach file,$(FLOW_RTL) scripts/fourstate_tb.sv,$(file)=$(ECO_SRC)/$(file)))
ECO_OWN = $(ECO_AS_FLOW) CHECKS_BUILD=$(ECO_CHECKS) FINAL_SCAN_DESCRIPTION=$(ECO_BUILD)/scan_chains_cts.json \
  FOURSTATE_SWAP=$(ECO_SWAP)
ECO_OWN_CHECKS := $(filter-out floorplan-check,$(OWN_CHECKS))

eco-checks: eco-final $(ECO_PATCHED)
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do $(ECO_OWN) $$check || failed="$$failed $$check"; done; \
	$(MAKE) --no-print-directory io-paths IO_PATHS_DEF=$(ECO_FINAL_DEF) IO_PATHS_SPEF_DIR=$(ECO_BUILD)/final \
	  IO_PATHS_OUT=$(ECO_CHECKS)/io_paths || failed="$$failed io-paths"; \
	$(MAKE) --no-print-directory spare-check || failed="$$failed spare-check"; \
	$(MAKE) --no-print-directory views-check || failed="$$failed views-check"; \
	if [ -n "$$failed" ]; then echo "own checks of 1.1 failed:$$failed"; exit 1; fi; echo "own checks of 1.1 passed"

eco-selftests: eco-final
	@failed=""; \
	$(MAKE) --no-print-directory io-paths-selftest IO_PATHS_OUT=$(ECO_CHECKS)/io_paths_selftest || failed="$$failed io-paths"; \
	$(MAKE) --no-print-directory spare-check-selftest || failed="$$failed spare-check"; \
	$(MAKE) --no-print-directory views-check-selftest || failed="$$failed views-check"; \
	if [ -n "$$failed" ]; then echo "self-tests of 1.1 failed:$$failed"; exit 1; fi; echo "self-tests of 1.1 passed"

endif
