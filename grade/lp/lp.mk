# Release 1.4: the low-power grade, laid out anew in the grade's slot
# A copy of rtl/, tb/, model/ and the four-state bench takes the patches of 1.1, of the grade and of 1.3, then
# 1.4's own: AGENT_ID, then the clock gates, then the bench and check patches. A second copy stops before
# the clock gates, and its synthesis is the reference of the equivalence job. A third, also before the
# clock gates, has the mends of three faults (tests/races/mends.patch) taken out, for the races check. The
# layout is the flow of flow/flow.mk in 1.4's folder, with its settings and its own tree stage.

ifndef GRADE_ECO_PATCHES
$(error grade/lp/lp.mk needs grade/eco1/sources.mk included before it)
endif

LP_BUILD ?= build/lp
LP_SRC := $(LP_BUILD)/src
LP_REF_SRC := $(LP_BUILD)/ref_src
LP_UNMENDED_SRC := $(LP_BUILD)/unmended_src
LP_ID_PATCH := grade/lp/rtl_id.patch
LP_MENDS := tests/races/mends.patch
LP_GATES_PATCH := grade/lp/rtl_gates.patch
LP_BENCH_PATCHES := grade/lp/tb.patch grade/lp/checks.patch
LP_PATCHED := $(LP_SRC)/patched.sha256
LP_DESIGN := $(LP_BUILD)/design.json
LP_RTL := $(addprefix $(LP_SRC)/,$(FLOW_RTL))
LP_REF_RTL := $(addprefix $(LP_REF_SRC)/,$(FLOW_RTL))
LP_SETTINGS := grade/lp/settings.tcl
LP_CONFIG := signoff/invalidation_agent_1ghz_lp.toml
LP_HANDOFF ?= build/handoff_lp
LP_CHECKS := $(LP_BUILD)/checks
LP_VIEWS_DIR := views/release-1.4
LP_SLOT_LEF := views/release-1.2/invalidation_agent.lef
LP_REF_SYNTH := $(LP_BUILD)/ref_synth
LP_REF_NETLIST := $(LP_REF_SYNTH)/invalidation_agent.v
LP_NETLIST := $(LP_BUILD)/synth/invalidation_agent.v
LP_FINAL_DEF := $(LP_BUILD)/final/invalidation_agent.def
LP_FINAL_NETLIST := $(LP_BUILD)/final/invalidation_agent.v
LP_JOBS ?= 4
# The flip-flops' activity and power in the grade's sign-off run, which project 1.4's flip-flop power before
# routing, cut down by grade/lp/activity_excerpt.py
LP_GRADE_ACTIVITY := grade/lp/grade_activity.tcl.gz
LP_GRADE_POWER := grade/lp/grade_flop_power.tsv.gz
LP_GATING_PROJECTED = python3 scripts/gating_report.py --projected --activity $(LP_GRADE_ACTIVITY) --power $(LP_GRADE_POWER) \
  --reasons grade/lp/gating_reasons.tsv

ifeq ($(filter $(FLOW_BUILD),$(GRADE_BUILD) $(GRADE_ECO_BUILD) $(LP_BUILD)),)

.PHONY: lp-sources lp-design lp-bench lp-races-check lp-mutant-proofs lp-synth lp-ref-synth lp-equiv lp-equiv-selftest lp-bench-patch-check \
  lp-bench-patch-selftest lp-floorplan lp-place lp-gating-synth lp-gating-placed lp-activity-excerpt lp-final lp-gating lp-handoff lp-views \
  lp-handoff-compare lp-picture lp-checks lp-selftests lp-ci

LP_SAVED_STAMPS := $(STAMPS)
STAMPS := $(LP_BUILD)/stamps

# Patched copies and the design description
$(eval $(call stamp,lp_sources,$(GRADE_ECO_COPIED) $(GRADE_PATCHES) $(GRADE_ECO_PATCHES) $(LP_ID_PATCH) $(LP_MENDS) \
  $(LP_GATES_PATCH) \
  $(LP_BENCH_PATCHES) eco/design_copy.py grade/design_grade.py grade/eco1/design_model.py grade/lp/design_lp.py design.json \
  $(GRADE_FUNC_SDC),patch))
$(LP_PATCHED) $(LP_DESIGN) &: $(STAMPS)/lp_sources.sha256
	rm -rf $(LP_SRC) $(LP_REF_SRC) $(LP_UNMENDED_SRC) && mkdir -p $(LP_SRC)/scripts
	cp -r rtl tb model $(LP_SRC)/
	cp scripts/fourstate_tb.sv $(LP_SRC)/scripts/
	for patch in $(GRADE_PATCHES) $(GRADE_ECO_PATCHES) $(LP_ID_PATCH); do \
	  patch -p1 -F0 -s --no-backup-if-mismatch -d $(LP_SRC) < $$patch || exit 1; done
	cp -r $(LP_SRC) $(LP_REF_SRC)
	cp -r $(LP_SRC) $(LP_UNMENDED_SRC)
	patch -R -p1 -F0 -s --no-backup-if-mismatch -d $(LP_UNMENDED_SRC) < $(LP_MENDS)
	for patch in $(LP_BENCH_PATCHES); do \
	  patch -p1 -F0 -s --no-backup-if-mismatch -d $(LP_UNMENDED_SRC) < $$patch || exit 1; done
	for patch in $(LP_GATES_PATCH) $(LP_BENCH_PATCHES); do \
	  patch -p1 -F0 -s --no-backup-if-mismatch -d $(LP_SRC) < $$patch || exit 1; done
	python3 eco/design_copy.py design.json $(LP_SRC) $(LP_DESIGN).copy
	python3 grade/design_grade.py $(LP_DESIGN).copy $(GRADE_FUNC_SDC) $(LP_DESIGN).grade
	python3 grade/eco1/design_model.py $(LP_DESIGN).grade $(LP_SRC) $(LP_DESIGN).model
	python3 grade/lp/design_lp.py $(LP_DESIGN).model $(LP_SETTINGS) $(LP_DESIGN)
	cd $(LP_SRC) && find rtl tb model scripts -type f | sort | xargs sha256sum > patched.sha256

# Reference synthesis: 1.3's sources with 1.4's AGENT_ID, without the clock gates
LP_REF_SYNTH_INPUTS := $(LP_PATCHED) $(GRADE_FUNC_SDC) constraints/functional.sdc constraints/common.sdc \
  /opt/signoff/sdc.tcl $(SYNTHESIS_FILES)
$(eval $(call stamp,lp_ref_synth,$(LP_REF_SYNTH_INPUTS),$(SYNTHESIS_VERSION) flat))
$(LP_REF_NETLIST): $(STAMPS)/lp_ref_synth.sha256
	$(call run_logged,$(SYNTHESIZE) $(LP_REF_SYNTH) $(GRADE_FUNC_SDC) flat $(LP_REF_RTL),$(LP_REF_SYNTH)/synth.log)

STAMPS := $(LP_SAVED_STAMPS)

lp-sources: $(LP_PATCHED)

lp-design: $(LP_PATCHED)
	signoff run $(LP_CONFIG) --only lock,design --out $(LP_BUILD)/signoff_design

lp-bench: $(LP_PATCHED)
	signoff run $(LP_CONFIG) --only lock,design,bench -j $(LP_JOBS) --out $(LP_BUILD)/signoff_bench

lp-ref-synth: $(LP_REF_NETLIST)

# The races check of 1.4 (scripts/races.mk): each part of the races run fails on 1.4's sources before the
# clock gates with the mends taken out, and passes on 1.4's sources
lp-races-check: $(LP_PATCHED)
	$(RACES_CHECK) $(LP_BUILD)/races_check $(LP_UNMENDED_SRC) $(LP_SRC) $(call races_period,$(GRADE_FUNC_SDC))

# Proofs on 1.4's sources that the control mutants surviving its bench change nothing: the BIST term of
# the completion valid (as on 1.0) and the directory's clear-active term of lookup_ready; then the
# converse of the second, which is false, must end in a counterexample
LP_MUTANT_PROOFS := retirement_cpl_gate directory_clear_active
lp-mutant-proofs: $(LP_PATCHED)
	@failed=""; \
	for proof in $(LP_MUTANT_PROOFS); do \
	  python3 scripts/mutant_proof.py $$proof --sources $(LP_SRC) --out $(LP_BUILD)/mutant_proofs/$$proof \
	    || failed="$$failed $$proof"; \
	done; \
	python3 scripts/mutant_proof.py directory_clear_converse --sources $(LP_SRC) --expect fail \
	  --out $(LP_BUILD)/mutant_proofs/selftest || failed="$$failed selftest"; \
	if [ -n "$$failed" ]; then echo "mutant proofs of 1.4 failed:$$failed"; exit 1; fi; echo "mutant proofs of 1.4 passed"

# The flow's rules in 1.4's folder
LP_FLOW = $(MAKE) --no-print-directory FLOW_BUILD=$(LP_BUILD) HANDOFF_DIR=$(LP_HANDOFF) \
  LAYOUT_SETTINGS=$(LP_SETTINGS) FUNC_SDC=$(GRADE_FUNC_SDC) MBIST_SDC=$(GRADE_MBIST_SDC) FLOW_RTL="$(LP_RTL)" \
  STAGE_SCRIPT_cts=grade/lp/cts.tcl

lp-synth: $(LP_PATCHED)
	$(LP_FLOW) flow-synth

# 1.4's synthesis against the reference, register by register, with the clock gates read as enables
lp-equiv: lp-synth $(LP_REF_NETLIST)
	$(EQUIV_LP) $(LP_BUILD)/equiv_lp $(LP_REF_NETLIST) $(LP_NETLIST)

lp-equiv-selftest: $(LP_PATCHED)
	$(EQUIV_LP_SELFTEST) $(LP_BUILD)/equiv_lp_selftest $(LP_REF_SRC) $(LP_SRC)

# 1.4's bench differs from 1.3's in the expected AGENT_ID alone
LP_BENCH_CHAIN := eco/eco1/tb.patch grade/tb.patch grade/eco1/tb.patch grade/eco1/model.patch
lp-bench-patch-check:
	python3 scripts/bench_patch_check.py --tree . --patches $(LP_BENCH_CHAIN) --last grade/lp/tb.patch \
	  --old "32'h4941_0103" --new "32'h4941_0104"

lp-bench-patch-selftest:
	python3 scripts/bench_patch_check.py --selftest --tree . --patches $(LP_BENCH_CHAIN) --last grade/lp/tb.patch \
	  --old "32'h4941_0103" --new "32'h4941_0104"

# Floorplan and grid, with the abstract's pins against the grade's
lp-floorplan: $(LP_PATCHED)
	$(LP_FLOW) flow-floorplan
	rm -rf $(LP_BUILD)/floorplan_abstract && mkdir -p $(LP_BUILD)/floorplan_abstract
	cp $(LP_BUILD)/pdn.odb $(LP_BUILD)/floorplan_abstract/invalidation_agent.odb
	$(call run_logged,FINAL_DIR=$(LP_BUILD)/floorplan_abstract HANDOFF_DIR=$(LP_BUILD)/floorplan_abstract \
	  LAYOUT_SETTINGS=$(LP_SETTINGS) $(LAYOUT) flow/handoff_lef.tcl,$(LP_BUILD)/floorplan_abstract/lef.log)
	python3 flow/handoff_lef.py $(LP_BUILD)/floorplan_abstract/work/invalidation_agent_raw.lef \
	  $(LP_BUILD)/floorplan_abstract/work/monitor.txt $(TECH_LEF) $(LP_BUILD)/floorplan_abstract/invalidation_agent.lef
	python3 scripts/views_check.py lef-pins $(LP_SLOT_LEF) $(LP_BUILD)/floorplan_abstract/invalidation_agent.lef

lp-place: $(LP_PATCHED)
	$(LP_FLOW) flow-place

# Gating report on the synthesized and the placed netlist, its flip-flop power projected from the grade's
lp-gating-synth: lp-synth
	$(LP_GATING_PROJECTED) $(LP_NETLIST) --out $(LP_BUILD)/gating_synth.txt

lp-gating-placed: lp-place
	$(LP_GATING_PROJECTED) $(LP_BUILD)/detail_place.v --out $(LP_BUILD)/gating_placed.txt

# The grade's excerpt, written again from its sign-off run
lp-activity-excerpt:
	python3 grade/lp/activity_excerpt.py $(GRADE_SIGNOFF_OUT)/activity/activity.tcl $(GRADE_SIGNOFF_OUT)/power/instances.tsv \
	  $(LP_GRADE_ACTIVITY) $(LP_GRADE_POWER)

lp-final: $(LP_PATCHED)
	$(LP_FLOW) flow-final

# Gating report on the final netlist, from 1.4's own sign-off run
LP_SIGNOFF_OUT ?= build/signoff_lp
lp-gating: lp-final
	python3 scripts/gating_report.py $(LP_FINAL_NETLIST) \
	  --activity $(LP_SIGNOFF_OUT)/activity/activity.tcl --power $(LP_SIGNOFF_OUT)/power/instances.tsv \
	  --reasons grade/lp/gating_reasons.tsv --out $(LP_BUILD)/gating_final.txt

# The routed layout with its macros, the macro gates, the register gates and the worst setup paths marked
LP_PATHS := $(LP_BUILD)/final/worst_paths.txt
lp-picture: lp-final
	$(call run_logged,FLOW_BUILD=$(LP_BUILD) LAYOUT_SETTINGS=$(LP_SETTINGS) PATHS_OUT=$(LP_PATHS) PATHS_COUNT=5 \
	  $(LAYOUT) flow/worst_path_cells.tcl,$(LP_BUILD)/final/worst_paths.log)
	python3 flow/picture_marked.py $(LP_FINAL_DEF) $(LP_BUILD)/final/routed_marked.png \
	  --mark "macro clock gates" '#e8101c' '*u_macro_gate*' --mark "register clock gates" '#1060e0' '*_gate*' \
	  --paths $(LP_PATHS) \
	  --paths-timer "slacks of setup at the slow corner in func by the router's timer on its own extracted parasitics; the sign-off extracts and times again" \
	  --macro 'g_dir_ram*' directory --macro 'u_payload_ram*' payload --macro 'u_state_ram*' 'command state' \
	  --macro 'g_cursor_ram*' cursor --macro 'g_itag_ram*' ITag

# Hand-off in 1.4's own folder, with its spare list
lp-handoff: lp-final
	$(LP_FLOW) handoff
	python3 scripts/spare_check.py $(LP_FINAL_DEF) --settings $(LP_SETTINGS) \
	  --list $(LP_HANDOFF)/invalidation_agent_spares.json

lp-handoff-compare: lp-handoff
	COMPARE_ARCS= $(LP_FLOW) handoff-compare

lp-views: lp-handoff
	@mkdir -p $(LP_VIEWS_DIR)
	cp $(LP_HANDOFF)/invalidation_agent.lef $(LP_HANDOFF)/invalidation_agent_*.lib $(LP_VIEWS_DIR)/

# Own checks of 1.2 on 1.4's final database, and the macro gates' structure
LP_SWAP := $(subst $(space),$(comma),$(foreach file,$(FLOW_RTL) scripts/fourstate_tb.sv,$(file)=$(LP_SRC)/$(file)))
LP_OWN = $(LP_FLOW) CHECKS_BUILD=$(LP_CHECKS) FOURSTATE_SWAP=$(LP_SWAP)

lp-checks: lp-handoff $(LP_PATCHED)
	@failed=""; \
	for check in $(OWN_CHECKS); do $(LP_OWN) $$check || failed="$$failed $$check"; done; \
	$(MAKE) --no-print-directory io-paths LAYOUT_SETTINGS=$(LP_SETTINGS) IO_PATHS_DEF=$(LP_FINAL_DEF) \
	  IO_PATHS_SPEF_DIR=$(LP_BUILD)/final IO_PATHS_OUT=$(LP_CHECKS)/io_paths || failed="$$failed io-paths"; \
	python3 scripts/spare_check.py $(LP_FINAL_DEF) --settings $(LP_SETTINGS) || failed="$$failed spare-check"; \
	python3 scripts/views_check.py lef-pins $(LP_SLOT_LEF) $(LP_HANDOFF)/invalidation_agent.lef || failed="$$failed views-check"; \
	python3 scripts/sdc_period_check.py --period-ps $(GRADE_PERIOD_PS) $(LP_HANDOFF) || failed="$$failed sdc-period"; \
	python3 scripts/macro_gate_check.py $(LP_FINAL_NETLIST) || failed="$$failed macro-gates"; \
	if [ -n "$$failed" ]; then echo "own checks of 1.4 failed:$$failed"; exit 1; fi; echo "own checks of 1.4 passed"

lp-selftests: lp-handoff
	@failed=""; \
	$(LP_OWN) floorplan-check-selftest || failed="$$failed floorplan-check"; \
	python3 scripts/spare_check.py --selftest $(LP_FINAL_DEF) --settings $(LP_SETTINGS) || failed="$$failed spare-check"; \
	python3 scripts/views_check.py strap-selftest $(LP_SLOT_LEF) $(LP_HANDOFF)/invalidation_agent.lef || failed="$$failed views-strap"; \
	$(MAKE) --no-print-directory lp-bench-patch-selftest || failed="$$failed bench-patch"; \
	if [ -n "$$failed" ]; then echo "self-tests of 1.4 failed:$$failed"; exit 1; fi; echo "self-tests of 1.4 passed"

# What CI runs of 1.4: its lock and design checks, the bench-patch check, the proofs of its surviving
# mutants and synthesis with its gating report against the grade's activity (its races check runs with
# those of the other releases)
lp-ci: lp-design lp-bench-patch-check lp-mutant-proofs lp-gating-synth

endif
