# The project's own checks beside the sign-off, on the final layout
# FINAL_DEF, FINAL_NETLIST and FINAL_SPEF_DIR (slow.spef, fast.spef) come from the layout flow, and the
# commands SCAN_FLUSH, FOURSTATE_CONTROLS and LAYOUT from tools/tools.mk, which is included first.

ifndef SCAN_FLUSH
$(error scripts/checks.mk needs tools/tools.mk included before it)
endif

FLOW_BUILD ?= build/flow
CHECKS_BUILD ?= build/checks
# The chains as stitched hold for the placed layout; the clock tree stage orders them again by leaf, and
# that description holds for the final netlist.
SCAN_DESCRIPTION ?= $(FLOW_BUILD)/scan_chains.json
FINAL_SCAN_DESCRIPTION ?= $(FLOW_BUILD)/scan_chains_cts.json
FLOORPLAN_CHECK_DEF ?= $(FLOW_BUILD)/detail_place.def

OWN_CHECKS = scan-flush fourstate slvt-share clock-tree floorplan-check
OWN_SELFTESTS = $(addsuffix -selftest,$(OWN_CHECKS))

.PHONY: own-checks own-selftests $(OWN_CHECKS) $(OWN_SELFTESTS)

# Every check runs, so that one failure does not hide another.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

own-selftests:
	@failed=""; \
	for check in $(OWN_SELFTESTS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "self-tests failed:$$failed"; exit 1; fi; echo "self-tests passed"

# A variable that the layout flow has not set stops the check.
need_variable = $(if $($(1)),,$(error $(1) is not set; the layout flow gives it))

# Scan flush through every chain of the final netlist
scan-flush: $(FINAL_NETLIST) $(FINAL_SCAN_DESCRIPTION)
	$(call need_variable,FINAL_NETLIST)
	SCAN_FLUSH_OUT=$(CHECKS_BUILD)/scan_flush $(SCAN_FLUSH) $(FINAL_NETLIST) $(FINAL_SCAN_DESCRIPTION)

scan-flush-selftest: $(FINAL_NETLIST) $(FINAL_SCAN_DESCRIPTION)
	$(call need_variable,FINAL_NETLIST)
	SCAN_FLUSH_OUT=$(CHECKS_BUILD)/scan_flush_selftest $(SCAN_FLUSH) $(FINAL_NETLIST) $(FINAL_SCAN_DESCRIPTION) --selftest

# Control outputs known after reset, RTL from X
fourstate:
	FOURSTATE_OUT=$(CHECKS_BUILD)/fourstate $(FOURSTATE_CONTROLS)

fourstate-selftest:
	FOURSTATE_OUT=$(CHECKS_BUILD)/fourstate_selftest $(FOURSTATE_CONTROLS) --selftest

# SLVT share of the standard cells
slvt-share: $(FINAL_DEF)
	$(call need_variable,FINAL_DEF)
	python3 scripts/slvt_share.py $(FINAL_DEF)

slvt-share-selftest: $(FINAL_DEF)
	$(call need_variable,FINAL_DEF)
	python3 scripts/slvt_share.py --selftest $(FINAL_DEF)

# Clock insertion delay and skew at the port registers, one session a corner
# $(call clock_tree,CORNER,DEF,SPEF,REPORT)
clock_tree = CLOCK_TREE_CORNER=$(1) CLOCK_TREE_DEF=$(2) CLOCK_TREE_SPEF=$(3) CLOCK_TREE_REPORT=$(4) \
  $(LAYOUT) scripts/clock_tree.tcl > $(4:.rpt=.log) 2>&1

clock-tree: $(FINAL_DEF)
	$(call need_variable,FINAL_DEF)
	$(call need_variable,FINAL_SPEF_DIR)
	@mkdir -p $(CHECKS_BUILD)
	@for corner in slow fast; do \
	  $(call clock_tree,$$corner,$(FINAL_DEF),$(FINAL_SPEF_DIR)/$$corner.spef,$(CHECKS_BUILD)/clock_tree_$$corner.rpt) \
	    || { tail -5 $(CHECKS_BUILD)/clock_tree_$$corner.log; exit 1; }; \
	  cat $(CHECKS_BUILD)/clock_tree_$$corner.rpt; \
	done

# A DEF cut in half and a missing SPEF must both stop the measurement.
clock-tree-selftest: $(FINAL_DEF)
	$(call need_variable,FINAL_DEF)
	$(call need_variable,FINAL_SPEF_DIR)
	@mkdir -p $(CHECKS_BUILD)
	@size=$$(stat -c %s $(FINAL_DEF)); head -c $$((size / 2)) $(FINAL_DEF) > $(CHECKS_BUILD)/clock_tree_cut.def
	@if $(call clock_tree,slow,$(CHECKS_BUILD)/clock_tree_cut.def,$(FINAL_SPEF_DIR)/slow.spef,$(CHECKS_BUILD)/clock_tree_cut.rpt); \
	then echo "clock tree: self-test FAIL, a cut DEF was measured"; exit 1; fi
	@if $(call clock_tree,slow,$(FINAL_DEF),$(CHECKS_BUILD)/missing.spef,$(CHECKS_BUILD)/clock_tree_nospef.rpt); \
	then echo "clock tree: self-test FAIL, a missing SPEF went unnoticed"; exit 1; fi
	@echo "clock tree: self-test PASS"

# Floorplan and scan targets on the placed, stitched layout
floorplan-check: $(FLOORPLAN_CHECK_DEF) $(SCAN_DESCRIPTION)
	python3 scripts/check_floorplan.py --scan stitched --chains $(SCAN_DESCRIPTION) --settings $(LAYOUT_SETTINGS) \
	  $(FLOORPLAN_CHECK_DEF)

floorplan-check-selftest: $(FLOORPLAN_CHECK_DEF) $(SCAN_DESCRIPTION)
	python3 scripts/check_floorplan.py --scan stitched --chains $(SCAN_DESCRIPTION) --settings $(LAYOUT_SETTINGS) \
	  --selftest $(FLOORPLAN_CHECK_DEF)
