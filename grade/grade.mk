# Release 1.2: the 1.0 GHz grade, laid out anew in the slot of release 1.1
# The sources are rtl/ with the patches of 1.1 and the grade's own, in a copy. The layout is the flow of
# flow/flow.mk run in the grade's folder, with the grade's settings and constraints.

ifndef FINAL_ODB
$(error grade/grade.mk needs flow/handoff.mk included before it)
endif

GRADE_BUILD ?= build/grade
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_PATCHES := $(ECO_PATCHES) grade/rtl.patch grade/tb.patch grade/checks.patch
GRADE_PATCHED := $(GRADE_SRC)/patched.sha256
GRADE_DESIGN := $(GRADE_BUILD)/design.json
GRADE_RTL := $(addprefix $(GRADE_SRC)/,$(FLOW_RTL))
GRADE_SETTINGS := grade/settings.tcl
GRADE_FUNC_SDC := constraints/1ghz/func.sdc
GRADE_MBIST_SDC := constraints/1ghz/mbist.sdc
GRADE_HANDOFF := build/handoff_grade
GRADE_CHECKS := build/checks_grade
GRADE_CONFIG := signoff/invalidation_agent_1ghz.toml
GRADE_VIEWS_DIR := views/release-1.2
GRADE_SLOT_LEF := views/release-1.1/invalidation_agent.lef

ifneq ($(FLOW_BUILD),$(GRADE_BUILD))

.PHONY: grade-sources grade-design grade-floorplan grade-place grade-final grade-handoff grade-views grade-picture \
  grade-handoff-compare grade-checks grade-selftests grade-ci

GRADE_SAVED_STAMPS := $(STAMPS)
STAMPS := $(GRADE_BUILD)/stamps

# Patched copy and its design description at the grade's period
$(eval $(call stamp,grade_sources,$(ECO_COPIED) $(GRADE_PATCHES) eco/design_copy.py grade/design_grade.py design.json \
  $(GRADE_FUNC_SDC),patch))
$(GRADE_PATCHED) $(GRADE_DESIGN): $(STAMPS)/grade_sources.sha256
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)/scripts
	cp -r rtl tb $(GRADE_SRC)/
	cp scripts/fourstate_tb.sv $(GRADE_SRC)/scripts/
	for patch in $(GRADE_PATCHES); do patch -p1 -F0 -s --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch || exit 1; done
	python3 eco/design_copy.py design.json $(GRADE_SRC) $(GRADE_DESIGN).copy
	python3 grade/design_grade.py $(GRADE_DESIGN).copy $(GRADE_FUNC_SDC) $(GRADE_DESIGN)
	cd $(GRADE_SRC) && find rtl tb scripts -type f | sort | xargs sha256sum > patched.sha256

STAMPS := $(GRADE_SAVED_STAMPS)

grade-sources: $(GRADE_PATCHED)

grade-design: $(GRADE_PATCHED)
	signoff run $(GRADE_CONFIG) --only lock,design --out $(GRADE_BUILD)/signoff_design

# The flow's rules in the grade's folder
GRADE_FLOW = $(MAKE) --no-print-directory FLOW_BUILD=$(GRADE_BUILD) HANDOFF_DIR=$(GRADE_HANDOFF) \
  LAYOUT_SETTINGS=$(GRADE_SETTINGS) FUNC_SDC=$(GRADE_FUNC_SDC) MBIST_SDC=$(GRADE_MBIST_SDC) FLOW_RTL="$(GRADE_RTL)"

# Floorplan and grid, with the abstract's pins against those of 1.1
grade-floorplan: $(GRADE_PATCHED)
	$(GRADE_FLOW) flow-floorplan
	rm -rf $(GRADE_BUILD)/floorplan_abstract && mkdir -p $(GRADE_BUILD)/floorplan_abstract
	cp $(GRADE_BUILD)/pdn.odb $(GRADE_BUILD)/floorplan_abstract/invalidation_agent.odb
	$(call run_logged,FINAL_DIR=$(GRADE_BUILD)/floorplan_abstract HANDOFF_DIR=$(GRADE_BUILD)/floorplan_abstract \
	  LAYOUT_SETTINGS=$(GRADE_SETTINGS) $(LAYOUT) flow/handoff_lef.tcl,$(GRADE_BUILD)/floorplan_abstract/lef.log)
	python3 flow/handoff_lef.py $(GRADE_BUILD)/floorplan_abstract/work/invalidation_agent_raw.lef \
	  $(GRADE_BUILD)/floorplan_abstract/work/monitor.txt $(TECH_LEF) $(GRADE_BUILD)/floorplan_abstract/invalidation_agent.lef
	python3 scripts/views_check.py lef-pins $(GRADE_SLOT_LEF) $(GRADE_BUILD)/floorplan_abstract/invalidation_agent.lef

grade-place: $(GRADE_PATCHED)
	$(GRADE_FLOW) flow-place

grade-final: $(GRADE_PATCHED)
	$(GRADE_FLOW) flow-final

# The routed layout with the macros labelled, the spare groups and the worst setup paths at SS marked
GRADE_PATHS := $(GRADE_BUILD)/final/worst_paths.txt
grade-picture: grade-final
	$(call run_logged,FLOW_BUILD=$(GRADE_BUILD) LAYOUT_SETTINGS=$(GRADE_SETTINGS) PATHS_OUT=$(GRADE_PATHS) PATHS_COUNT=5 \
	  $(LAYOUT) flow/worst_path_cells.tcl,$(GRADE_BUILD)/final/worst_paths.log)
	python3 flow/picture_marked.py $(GRADE_BUILD)/final/invalidation_agent.def $(GRADE_BUILD)/final/routed_marked.png \
	  --mark "spare cells" '#1060e0' 'spare_g*' --paths $(GRADE_PATHS) \
	  --paths-timer "slacks of setup at the slow corner in func by the router's timer on its own extracted parasitics; the sign-off extracts and times again" \
	  --macro 'g_dir_ram*' directory --macro 'u_payload_ram*' payload --macro 'u_state_ram*' 'command state' \
	  --macro 'g_cursor_ram*' cursor --macro 'g_itag_ram*' ITag

# Hand-off of the grade in its own folder, with its spare list
GRADE_FINAL_DEF := $(GRADE_BUILD)/final/invalidation_agent.def

grade-handoff: grade-final
	$(GRADE_FLOW) handoff
	python3 scripts/spare_check.py $(GRADE_FINAL_DEF) --settings $(GRADE_SETTINGS) \
	  --list $(GRADE_HANDOFF)/invalidation_agent_spares.json

grade-handoff-compare: grade-handoff
	COMPARE_ARCS= $(GRADE_FLOW) handoff-compare

grade-views: grade-handoff
	@mkdir -p $(GRADE_VIEWS_DIR)
	cp $(GRADE_HANDOFF)/invalidation_agent.lef $(GRADE_HANDOFF)/invalidation_agent_*.lib $(GRADE_VIEWS_DIR)/

# Own checks on the grade
# Those of 1.0 run in the grade's folder, the four-state run on the patched sources. Beside them: no
# input-to-output path, the spares' cover, the abstract's pins against 1.1's and the hand-off
# constraints at the grade's period.
GRADE_SWAP := $(subst $(space),$(comma),$(foreach file,$(FLOW_RTL) scripts/fourstate_tb.sv,$(file)=$(GRADE_SRC)/$(file)))
GRADE_OWN = $(GRADE_FLOW) CHECKS_BUILD=$(GRADE_CHECKS) FOURSTATE_SWAP=$(GRADE_SWAP)
GRADE_PERIOD_PS := $(shell sed -n 's/^set clk_period \([0-9][0-9]*\)$$/\1/p' $(GRADE_FUNC_SDC))

grade-checks: grade-handoff $(GRADE_PATCHED)
	@failed=""; \
	for check in $(OWN_CHECKS); do $(GRADE_OWN) $$check || failed="$$failed $$check"; done; \
	$(MAKE) --no-print-directory io-paths LAYOUT_SETTINGS=$(GRADE_SETTINGS) IO_PATHS_DEF=$(GRADE_FINAL_DEF) \
	  IO_PATHS_SPEF_DIR=$(GRADE_BUILD)/final IO_PATHS_OUT=$(GRADE_CHECKS)/io_paths || failed="$$failed io-paths"; \
	python3 scripts/spare_check.py $(GRADE_FINAL_DEF) --settings $(GRADE_SETTINGS) || failed="$$failed spare-check"; \
	python3 scripts/views_check.py lef-pins $(GRADE_SLOT_LEF) $(GRADE_HANDOFF)/invalidation_agent.lef || failed="$$failed views-check"; \
	python3 scripts/sdc_period_check.py --period-ps $(GRADE_PERIOD_PS) $(GRADE_HANDOFF) || failed="$$failed sdc-period"; \
	if [ -n "$$failed" ]; then echo "own checks of 1.2 failed:$$failed"; exit 1; fi; echo "own checks of 1.2 passed"

# The constraints check is seen to fail on 1.1's hand-off, whose period is 1111 ps.
grade-selftests: grade-handoff eco-handoff
	@failed=""; \
	$(GRADE_OWN) floorplan-check-selftest || failed="$$failed floorplan-check"; \
	python3 scripts/spare_check.py --selftest $(GRADE_FINAL_DEF) --settings $(GRADE_SETTINGS) || failed="$$failed spare-check"; \
	python3 scripts/sdc_period_check.py --selftest --period-ps 1111 --other-period-ps $(GRADE_PERIOD_PS) $(ECO_HANDOFF) || failed="$$failed sdc-period"; \
	if [ -n "$$failed" ]; then echo "self-tests of 1.2 failed:$$failed"; exit 1; fi; echo "self-tests of 1.2 passed"

# What CI runs of the grade: its lock and design checks, and its floorplan with the pins against 1.1's
grade-ci: grade-design grade-floorplan

endif
