# invalidation_agent: RTL to placed layout, checks and sign-off
SHELL := /bin/bash
BUILD ?= build
CONFIG := signoff/invalidation_agent.toml

.PHONY: all bench lint model ci ci-bench signoff clean

all: flow-final handoff

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/lanes16.mk
include scripts/mutant_proofs.mk
include scripts/io_paths.mk
include eco/eco.mk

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
	if [ -n "$$failed" ]; then echo "make ci: failed:$$failed"; exit 1; fi; \
	echo "make ci: every step passed"
