# Release 1.3: the edit on the grade's routed layout, its final database, hand-off and checks
# The netlist edit and the cut of the old wires are made on the grade's final DEF. The new nets are routed
# in a scratch session that holds every other wire, and their wires are spliced back into the DEF. The
# final stage applies the result to the grade's routed database as commands.

ifndef GRADE_ECO_BUILD
$(error grade/eco1/eco.mk needs grade/eco1/sources.mk included before it)
endif

GRADE_ECO_WORK := $(GRADE_ECO_BUILD)/eco
GRADE_ECO_EDITS := grade/eco1/edits.txt
GRADE_ECO_LAYERS := M2-M3
GRADE_ECO_FINAL_DIR := $(GRADE_ECO_BUILD)/final
GRADE_ECO_FINAL_DEF := $(GRADE_ECO_FINAL_DIR)/invalidation_agent.def
GRADE_ECO_FINAL_ODB := $(GRADE_ECO_FINAL_DIR)/invalidation_agent.odb
GRADE_ECO_HANDOFF ?= build/handoff_grade_eco1
GRADE_ECO_VIEWS_DIR := views/release-1.3
GRADE_ECO_MASKS := $(GRADE_ECO_BUILD)/masks
GRADE_FINAL_GDS := $(GRADE_BUILD)/final/invalidation_agent.gds
GRADE_ECO_START_GDS := $(GRADE_FINAL_GDS)
GRADE_ECO_FINAL_GDS := $(GRADE_ECO_FINAL_DIR)/invalidation_agent.gds

ifeq ($(filter $(FLOW_BUILD),$(GRADE_BUILD) $(GRADE_ECO_BUILD)),)

.PHONY: grade-eco-edit grade-eco-final grade-eco-handoff grade-eco-views grade-eco-checks grade-eco-selftests \
  grade-eco-picture grade-eco-handoff-compare

# The grade's layout, where it is missing
$(GRADE_FINAL_DEF):
	$(GRADE_FLOW) flow-final
$(GRADE_FINAL_GDS) $(GRADE_BUILD)/final/invalidation_agent.odb $(GRADE_BUILD)/scan_chains_cts.json $(GRADE_BUILD)/scan_chains.json $(GRADE_BUILD)/detail_place.def: \
  $(GRADE_FINAL_DEF) ;

GRADE_ECO_SAVED_STAMPS := $(STAMPS)
STAMPS := $(GRADE_ECO_BUILD)/stamps

# Netlist edit, cut of the old wires and the scratch DEF
$(eval $(call stamp,grade_eco_edit,$(GRADE_FINAL_DEF) $(GRADE_ECO_EDITS) grade/eco1/def_edit.py $(GRADE_ECO_CONFIG),edit))
$(GRADE_ECO_WORK)/patched.def $(GRADE_ECO_WORK)/scratch.def $(GRADE_ECO_WORK)/routes.txt &: $(STAMPS)/grade_eco_edit.sha256
	@mkdir -p $(GRADE_ECO_WORK)
	python3 grade/eco1/def_edit.py patch $(GRADE_FINAL_DEF) $(GRADE_ECO_EDITS) $(GRADE_ECO_CONFIG) \
	  --patched $(GRADE_ECO_WORK)/patched.def --scratch $(GRADE_ECO_WORK)/scratch.def \
	  --routes $(GRADE_ECO_WORK)/routes.txt --log $(GRADE_ECO_WORK)/edit.log > /dev/null

# Route of the edit's nets alone
$(eval $(call stamp,grade_eco_route,$(GRADE_ECO_WORK)/scratch.def grade/eco1/eco_route.tcl $(GRADE_SETTINGS) \
  $(FLOW_SETTINGS),$(LAYOUT_VERSION) $(GRADE_ECO_LAYERS)))
$(GRADE_ECO_WORK)/routed.def: $(STAMPS)/grade_eco_route.sha256
	$(call run_logged,FLOW_BUILD=$(GRADE_ECO_WORK) LAYOUT_SETTINGS=$(GRADE_SETTINGS) ECO_SCRATCH=$(GRADE_ECO_WORK)/scratch.def \
	  ECO_ROUTED=$@ ECO_LAYERS=$(GRADE_ECO_LAYERS) $(LAYOUT) grade/eco1/eco_route.tcl,$(GRADE_ECO_WORK)/eco_route.log)

# Splice, and the edit as commands on the grade's database
$(eval $(call stamp,grade_eco_splice,$(GRADE_ECO_WORK)/patched.def $(GRADE_ECO_WORK)/routed.def $(GRADE_ECO_WORK)/routes.txt \
  $(GRADE_ECO_EDITS) grade/eco1/def_edit.py,splice))
$(GRADE_ECO_WORK)/final.def $(GRADE_ECO_WORK)/apply.tcl &: $(STAMPS)/grade_eco_splice.sha256
	python3 grade/eco1/def_edit.py splice $(GRADE_ECO_WORK)/patched.def $(GRADE_ECO_WORK)/routed.def \
	  $(GRADE_ECO_WORK)/routes.txt --final $(GRADE_ECO_WORK)/final.def --apply $(GRADE_ECO_WORK)/apply.tcl \
	  --edits $(GRADE_ECO_EDITS) --nets $(GRADE_ECO_WORK)/nets.txt

# Final database, netlist, parasitics and timing, from the grade's routed database
# Its DEF must hold the spliced DEF's nets exactly.
GRADE_FINAL_ODB := $(GRADE_BUILD)/final/invalidation_agent.odb
$(eval $(call stamp,grade_eco_final,$(GRADE_FINAL_ODB) $(GRADE_ECO_WORK)/apply.tcl grade/eco1/eco_final.tcl $(GRADE_SETTINGS) \
  $(FLOW_SETTINGS) flow/rc.tcl $(GRADE_FUNC_SDC) $(MODE_SDC),$(LAYOUT_VERSION)))
$(GRADE_ECO_FINAL_ODB): $(STAMPS)/grade_eco_final.sha256 $(GRADE_ECO_WORK)/final.def
	$(call run_logged,FLOW_BUILD=$(GRADE_ECO_BUILD) LAYOUT_SETTINGS=$(GRADE_SETTINGS) FUNC_SDC=$(GRADE_FUNC_SDC) \
	  MBIST_SDC=$(GRADE_MBIST_SDC) ECO_START=$(GRADE_FINAL_ODB) ECO_APPLY=$(GRADE_ECO_WORK)/apply.tcl \
	  $(LAYOUT) grade/eco1/eco_final.tcl,$(GRADE_ECO_BUILD)/eco_final.log)
	python3 grade/eco1/def_edit.py same $(GRADE_ECO_WORK)/final.def $(GRADE_ECO_FINAL_DEF)
$(GRADE_ECO_FINAL_DEF) $(GRADE_ECO_FINAL_DIR)/invalidation_agent.v $(GRADE_ECO_FINAL_DIR)/slow.spef \
  $(GRADE_ECO_FINAL_DIR)/fast.spef: $(GRADE_ECO_FINAL_ODB) ;

STAMPS := $(GRADE_ECO_SAVED_STAMPS)

grade-eco-edit: $(GRADE_ECO_FINAL_ODB)

# The chains are the grade's.
$(GRADE_ECO_BUILD)/scan_chains_cts.json: $(GRADE_BUILD)/scan_chains_cts.json
	cp $< $@

# GDS, hand-off and checks by the flow's rules in 1.3's folder
# The final database stands in for the grade's hold repair, so make never runs a stage of the flow there.
GRADE_ECO_FLOW = $(MAKE) --no-print-directory FLOW_BUILD=$(GRADE_ECO_BUILD) HANDOFF_DIR=$(GRADE_ECO_HANDOFF) \
  LAYOUT_SETTINGS=$(GRADE_SETTINGS) FUNC_SDC=$(GRADE_FUNC_SDC) MBIST_SDC=$(GRADE_MBIST_SDC) FLOW_RTL="$(GRADE_ECO_RTL)" \
  -o $(GRADE_ECO_BUILD)/hold_eco.odb -o $(GRADE_ECO_BUILD)/cts.odb

grade-eco-final: $(GRADE_ECO_FINAL_ODB) $(GRADE_ECO_BUILD)/scan_chains_cts.json
	$(GRADE_ECO_FLOW) flow-final

# The patched copy's synthesis is the sign-off's reference for equivalence, so the hand-off builds it too.
grade-eco-handoff: grade-eco-final $(GRADE_ECO_PATCHED) $(GRADE_ECO_NETLIST)
	$(GRADE_ECO_FLOW) handoff
	python3 scripts/spare_check.py $(GRADE_ECO_FINAL_DEF) --settings $(GRADE_SETTINGS) --mark-used \
	  --list $(GRADE_ECO_HANDOFF)/invalidation_agent_spares.json
	$(GRADE_ECO_MASK_COMPARE) $(GRADE_ECO_START_GDS) $(GRADE_ECO_FINAL_GDS) --held-from $(GRADE_ECO_CONFIG) \
	  --out $(GRADE_ECO_HANDOFF)/invalidation_agent_masks.txt

grade-eco-views: grade-eco-handoff
	@mkdir -p $(GRADE_ECO_VIEWS_DIR)
	cp $(GRADE_ECO_HANDOFF)/invalidation_agent.lef $(GRADE_ECO_HANDOFF)/invalidation_agent_*.lib $(GRADE_ECO_VIEWS_DIR)/

grade-eco-handoff-compare: grade-eco-handoff
	COMPARE_ARCS= $(GRADE_ECO_FLOW) handoff-compare

# Own checks on 1.3
# Those of the grade run on 1.3's final database. The floorplan and scan check reads the grade's placed
# DEF, since 1.3 has no placement of its own and the frozen check of its sign-off shows the base layers
# unchanged.
GRADE_ECO_SWAP := $(call grade_eco_swap,$(GRADE_ECO_SRC))
GRADE_ECO_OWN = $(GRADE_ECO_FLOW) CHECKS_BUILD=$(GRADE_ECO_CHECKS) FOURSTATE_SWAP=$(GRADE_ECO_SWAP) \
  FINAL_SCAN_DESCRIPTION=$(GRADE_ECO_BUILD)/scan_chains_cts.json FLOORPLAN_CHECK_DEF=$(GRADE_BUILD)/detail_place.def \
  SCAN_DESCRIPTION=$(GRADE_BUILD)/scan_chains.json

grade-eco-checks: grade-eco-handoff $(GRADE_ECO_PATCHED)
	@failed=""; \
	echo "own checks of 1.3: final database $(GRADE_ECO_FINAL_ODB), DEF $(GRADE_ECO_FINAL_DEF), netlist $(GRADE_ECO_FINAL_DIR)/invalidation_agent.v"; \
	echo "own checks of 1.3: the floorplan and scan check reads the grade's placed DEF $(GRADE_BUILD)/detail_place.def"; \
	for check in $(OWN_CHECKS); do $(GRADE_ECO_OWN) $$check || failed="$$failed $$check"; done; \
	$(MAKE) --no-print-directory io-paths LAYOUT_SETTINGS=$(GRADE_SETTINGS) IO_PATHS_DEF=$(GRADE_ECO_FINAL_DEF) \
	  IO_PATHS_SPEF_DIR=$(GRADE_ECO_FINAL_DIR) IO_PATHS_OUT=$(GRADE_ECO_CHECKS)/io_paths || failed="$$failed io-paths"; \
	python3 scripts/spare_check.py $(GRADE_ECO_FINAL_DEF) --settings $(GRADE_SETTINGS) --mark-used || failed="$$failed spare-check"; \
	python3 scripts/views_check.py lef-pins $(GRADE_VIEWS_DIR)/invalidation_agent.lef $(GRADE_ECO_HANDOFF)/invalidation_agent.lef \
	  || failed="$$failed views-check"; \
	python3 scripts/sdc_period_check.py --period-ps $(GRADE_PERIOD_PS) $(GRADE_ECO_HANDOFF) || failed="$$failed sdc-period"; \
	$(GRADE_ECO_MASK_COMPARE) $(GRADE_ECO_START_GDS) $(GRADE_ECO_FINAL_GDS) --held-from $(GRADE_ECO_CONFIG) \
	  --out $(GRADE_ECO_MASKS)/changed_masks.txt || failed="$$failed masks"; \
	if [ -n "$$failed" ]; then echo "own checks of 1.3 failed:$$failed"; exit 1; fi; echo "own checks of 1.3 passed"

endif

# Pictures of 1.3: the routed layout with the used spares and the edit's nets marked, and a close view of
# the timeout register's corner
ifeq ($(filter $(FLOW_BUILD),$(GRADE_BUILD) $(GRADE_ECO_BUILD)),)
GRADE_ECO_MARKS = --net-file "new wiring of the edit" '\#e07000' $(GRADE_ECO_WORK)/routed_nets.txt \
  --mark-file "used spares" '\#e8101c' $(GRADE_ECO_WORK)/spares.txt --mark "spare cells" '\#1060e0' 'spare_g*'

grade-eco-picture: $(GRADE_ECO_FINAL_ODB)
	python3 flow/picture_marked.py $(GRADE_ECO_WORK)/new_wiring.def $(GRADE_ECO_FINAL_DIR)/routed_marked.png $(GRADE_ECO_MARKS) \
	  --macro 'g_dir_ram*' directory --macro 'u_payload_ram*' payload --macro 'u_state_ram*' 'command state' \
	  --macro 'g_cursor_ram*' cursor --macro 'g_itag_ram*' ITag
	python3 flow/picture_marked.py $(GRADE_ECO_WORK)/new_wiring.def $(GRADE_ECO_FINAL_DIR)/close_marked.png $(GRADE_ECO_MARKS) \
	  --window 68 94 124 152 --names
endif

# Self-tests of 1.3's own checks
# The splice must find a net left open, the final stage must stop on a short between two nets, and the
# four-state, spare and mask checks must fail on their bad inputs.
ifeq ($(filter $(FLOW_BUILD),$(GRADE_BUILD) $(GRADE_ECO_BUILD)),)
GRADE_ECO_SELFTEST := $(GRADE_ECO_BUILD)/selftest

grade-eco-selftests: $(GRADE_ECO_FINAL_ODB)
	@mkdir -p $(GRADE_ECO_SELFTEST); failed=""; \
	python3 grade/eco1/def_edit.py damage $(GRADE_ECO_WORK)/routed.def --drop eco13_timeout_d3 --out $(GRADE_ECO_SELFTEST)/routed_open.def; \
	if python3 grade/eco1/def_edit.py splice $(GRADE_ECO_WORK)/patched.def $(GRADE_ECO_SELFTEST)/routed_open.def \
	  $(GRADE_ECO_WORK)/routes.txt --final $(GRADE_ECO_SELFTEST)/open.def; then \
	  echo "splice: self-test FAIL, an open net was spliced"; failed="$$failed splice"; \
	else echo "splice: self-test PASS"; fi; \
	python3 grade/eco1/def_edit.py damage $(GRADE_ECO_WORK)/final.def --short eco13_timeout_d3 eco13_timeout_d9 \
	  --out $(GRADE_ECO_SELFTEST)/short.def; \
	python3 grade/eco1/def_edit.py apply $(GRADE_ECO_SELFTEST)/short.def --apply $(GRADE_ECO_SELFTEST)/apply.tcl \
	  --edits $(GRADE_ECO_EDITS) --nets $(GRADE_ECO_WORK)/nets.txt; \
	if FLOW_BUILD=$(GRADE_ECO_SELFTEST) LAYOUT_SETTINGS=$(GRADE_SETTINGS) FUNC_SDC=$(GRADE_FUNC_SDC) MBIST_SDC=$(GRADE_MBIST_SDC) \
	  ECO_START=$(GRADE_FINAL_ODB) ECO_APPLY=$(GRADE_ECO_SELFTEST)/apply.tcl $(LAYOUT) grade/eco1/eco_final.tcl \
	  > $(GRADE_ECO_SELFTEST)/short.log 2>&1; then \
	  echo "eco final: self-test FAIL, a short passed"; failed="$$failed eco-final"; \
	elif grep -q "eco final: [1-9][0-9]* violations" $(GRADE_ECO_SELFTEST)/short.log; then echo "eco final: self-test PASS"; \
	else echo "eco final: self-test FAIL, it stopped for another reason"; failed="$$failed eco-final"; fi; \
	$(MAKE) --no-print-directory grade-eco-fourstate-selftest || failed="$$failed fourstate"; \
	python3 scripts/spare_check.py --selftest $(GRADE_ECO_FINAL_DEF) --settings $(GRADE_SETTINGS) --mark-used || failed="$$failed spare-check"; \
	$(MAKE) --no-print-directory grade-eco-masks-selftest || failed="$$failed masks"; \
	if [ -n "$$failed" ]; then echo "self-tests of 1.3 failed:$$failed"; exit 1; fi; echo "self-tests of 1.3 passed"
endif
