# invalidation_agent: RTL to placed layout, checks and sign-off
SHELL := /bin/bash
BUILD ?= build
CONFIG := signoff/invalidation_agent.toml

.PHONY: all bench lint model ci ci-bench signoff clean

all: flow-final handoff eco-handoff grade-handoff grade-eco-handoff lp-handoff

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/lanes16.mk
include scripts/mutant_proofs.mk
include scripts/io_paths.mk
include eco/eco.mk
include grade/grade.mk
include grade/eco1/sources.mk
include grade/eco1/eco.mk
include grade/eco1/masks.mk
include grade/lp/lp.mk
include scripts/races.mk
include scripts/tags.mk

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIM_MODELS := model/sram/*.sv model/cells/asap7_cells.sv

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module invalidation_agent $(SIM_MODELS) $(RTL_FILES)

bench:
	signoff run $(CONFIG) --only lock,design,bench

model:
	bash model/murphi/run.sh

clean:
	rm -rf $(BUILD)/*

# Continuous integration: the bench on RTL with its mutants, then the flow
# through global placement (flow/flow.mk)
ci-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci_bench

# Both halves run, so that one failure does not hide the other, and the last line names what failed.
ci: tools-present
	@failed=; \
	$(MAKE) --no-print-directory ci-bench || failed="$$failed ci-bench"; \
	$(MAKE) --no-print-directory ci-flow || failed="$$failed ci-flow"; \
	$(MAKE) --no-print-directory mutant-proofs || failed="$$failed mutant-proofs"; \
	$(MAKE) --no-print-directory eco-design || failed="$$failed eco-design"; \
	$(MAKE) --no-print-directory grade-ci || failed="$$failed grade-ci"; \
	$(MAKE) --no-print-directory grade-eco-ci || failed="$$failed grade-eco-ci"; \
	$(MAKE) --no-print-directory lp-ci || failed="$$failed lp-ci"; \
	$(MAKE) --no-print-directory races-checks || failed="$$failed races-checks"; \
	if [ -n "$$failed" ]; then echo "make ci: failed:$$failed"; exit 1; fi; \
	echo "make ci: every step passed"

# Sign-off of the five releases
# From a clean checkout this builds release 1.0 through GDS and its hand-off and then the ECO of release
# 1.1 on it with its own hand-off, while the low-power grade of release 1.4 is laid out beside it on the
# same cores, and the 1.0 GHz grade of release 1.2 is laid out and signed off on the other cores, followed
# in that lane by the edit of release 1.3 on the grade's layout and its sign-off. In the first lane 1.0,
# 1.1 and 1.4 are then signed off one after the other. Then the own checks of each release run, with
# the races check of every release and 1.4's gating report, equivalence job and mutant proofs.
# No more than two sign-offs run at once: three side by side ran this machine (47 GB) out of memory.
# Each sign-off is given as many jobs as it has cores. A failing step does not stop the ones after it,
# and the last line names every step that failed. The steps note their failures in a file, because the
# sign-off command must stand on a line of its own: make -n runs every line that calls make.
SIGNOFF_OUT := build/signoff
ECO_SIGNOFF_OUT := build/signoff_eco1
GRADE_SIGNOFF_OUT := build/signoff_grade
GRADE_ECO_SIGNOFF_OUT := build/signoff_grade_eco1
LP_SIGNOFF_OUT := build/signoff_lp
SIGNOFF_CPUS ?= 0-7
SIGNOFF_JOBS ?= 8
GRADE_SIGNOFF_CPUS ?= 8-14
GRADE_SIGNOFF_JOBS ?= 7
GRADE_FLOW_CPUS ?= 8-14
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv, which the record check compares.
SIGNOFF_FLAGS ?=
SIGNOFF_FAILED := build/make_signoff.failed
signoff:
	@mkdir -p $(dir $(SIGNOFF_FAILED)) && rm -f $(SIGNOFF_FAILED)
	-@{ $(MAKE) --no-print-directory signoff-release-lane || true; } & \
	  { $(MAKE) --no-print-directory signoff-grade-lane || true; } & \
	  wait; cat $(SIGNOFF_OUT).log $(ECO_SIGNOFF_OUT).log $(GRADE_SIGNOFF_OUT).log $(GRADE_ECO_SIGNOFF_OUT).log $(LP_SIGNOFF_OUT).log
	-@for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || echo $$check >> $(SIGNOFF_FAILED); done
	-@$(MAKE) --no-print-directory eco-checks || echo eco-checks >> $(SIGNOFF_FAILED)
	-@$(MAKE) --no-print-directory grade-checks || echo grade-checks >> $(SIGNOFF_FAILED)
	-@$(MAKE) --no-print-directory grade-eco-checks || echo grade-eco-checks >> $(SIGNOFF_FAILED)
	-@$(MAKE) --no-print-directory lp-checks || echo lp-checks >> $(SIGNOFF_FAILED)
	-@$(MAKE) --no-print-directory lp-gating || echo lp-gating >> $(SIGNOFF_FAILED)
	-@$(MAKE) --no-print-directory lp-equiv || echo lp-equiv >> $(SIGNOFF_FAILED)
	-@$(MAKE) --no-print-directory races-checks || echo races-checks >> $(SIGNOFF_FAILED)
	-@$(MAKE) --no-print-directory lp-mutant-proofs || echo lp-mutant-proofs >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "make signoff: every step passed"

# The lane of 1.0, 1.1 and 1.4: the layouts and hand-offs of 1.0 and 1.1 beside that of 1.4, then their
# sign-offs one after the other
.PHONY: signoff-release-lane signoff-grade-lane
signoff-release-lane:
	@{ $(MAKE) --no-print-directory flow-final || echo layout >> $(SIGNOFF_FAILED); \
	  $(MAKE) --no-print-directory handoff || echo handoff >> $(SIGNOFF_FAILED); \
	  $(MAKE) --no-print-directory eco-handoff || echo eco-layout >> $(SIGNOFF_FAILED); } > build/make_release.log 2>&1 & \
	  { $(MAKE) --no-print-directory lp-handoff || echo lp-layout >> $(SIGNOFF_FAILED); } > build/make_lp.log 2>&1 & \
	  wait
	-@taskset -c $(SIGNOFF_CPUS) signoff run $(CONFIG) -j $(SIGNOFF_JOBS) -D build=$(FLOW_BUILD) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	  > $(SIGNOFF_OUT).log 2>&1 || echo signoff >> $(SIGNOFF_FAILED)
	-@taskset -c $(SIGNOFF_CPUS) signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	  > $(ECO_SIGNOFF_OUT).log 2>&1 || echo signoff-eco1 >> $(SIGNOFF_FAILED)
	-@taskset -c $(SIGNOFF_CPUS) signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) --out $(LP_SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	  > $(LP_SIGNOFF_OUT).log 2>&1 || echo signoff-lp >> $(SIGNOFF_FAILED)

# The grade's lane: its layout and sign-off, then 1.3's edit on it and 1.3's sign-off
signoff-grade-lane:
	@$(MAKE) --no-print-directory grade-handoff FLOW_CPUS=$(GRADE_FLOW_CPUS) > build/make_grade.log 2>&1 \
	  || { echo grade-layout >> $(SIGNOFF_FAILED); exit 1; }
	-@taskset -c $(GRADE_SIGNOFF_CPUS) signoff run $(GRADE_CONFIG) -j $(GRADE_SIGNOFF_JOBS) --out $(GRADE_SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	  > $(GRADE_SIGNOFF_OUT).log 2>&1 || echo signoff-1ghz >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory grade-eco-handoff FLOW_CPUS=$(GRADE_FLOW_CPUS) > build/make_grade_eco.log 2>&1 \
	  || { echo grade-eco-layout >> $(SIGNOFF_FAILED); exit 1; }
	-@taskset -c $(GRADE_SIGNOFF_CPUS) signoff run $(GRADE_ECO_CONFIG) -j $(GRADE_SIGNOFF_JOBS) --out $(GRADE_ECO_SIGNOFF_OUT) \
	  $(SIGNOFF_FLAGS) > $(GRADE_ECO_SIGNOFF_OUT).log 2>&1 || echo signoff-1ghz-eco1 >> $(SIGNOFF_FAILED)
