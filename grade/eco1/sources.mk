# Release 1.3: sources, bench and reference synthesis of the grade's revision in metal and vias
# A copy of rtl/, tb/, model/ and the four-state bench takes the patches of 1.1, of the grade and of 1.3,
# in that order. Its synthesis is the reference for equivalence and is not laid out.

ifndef GRADE_PATCHES
$(error grade/eco1/sources.mk needs grade/grade.mk included before it)
endif

GRADE_ECO_BUILD ?= build/grade_eco1
GRADE_ECO_SRC := $(GRADE_ECO_BUILD)/src
GRADE_ECO_BASE := $(GRADE_ECO_BUILD)/grade_src
GRADE_ECO_PATCHES := grade/eco1/rtl.patch grade/eco1/tb.patch grade/eco1/model.patch grade/eco1/checks.patch
GRADE_ECO_COPIED := $(ECO_COPIED) $(shell find model -type f | sort)
GRADE_ECO_PATCHED := $(GRADE_ECO_SRC)/patched.sha256
GRADE_ECO_DESIGN := $(GRADE_ECO_BUILD)/design.json
GRADE_ECO_RTL := $(addprefix $(GRADE_ECO_SRC)/,$(FLOW_RTL))
GRADE_ECO_SYNTH := $(GRADE_ECO_BUILD)/resynth
GRADE_ECO_NETLIST := $(GRADE_ECO_SYNTH)/invalidation_agent.v
GRADE_ECO_CHECKS := $(GRADE_ECO_BUILD)/checks
GRADE_ECO_CONFIG := signoff/invalidation_agent_1ghz_eco1.toml
GRADE_ECO_JOBS ?= 4

ifeq ($(filter $(FLOW_BUILD),$(GRADE_BUILD) $(GRADE_ECO_BUILD)),)

.PHONY: grade-eco-sources grade-eco-design grade-eco-bench grade-eco-synth grade-eco-fourstate \
  grade-eco-fourstate-selftest grade-eco-ci

GRADE_ECO_SAVED_STAMPS := $(STAMPS)
STAMPS := $(GRADE_ECO_BUILD)/stamps

# Patched copy and its design description at the grade's period
# The grade's sources are kept beside the copy, as the four-state self-test runs on them.
$(eval $(call stamp,grade_eco_sources,$(GRADE_ECO_COPIED) $(GRADE_PATCHES) $(GRADE_ECO_PATCHES) eco/design_copy.py \
  grade/design_grade.py grade/eco1/design_model.py design.json $(GRADE_FUNC_SDC),patch))
$(GRADE_ECO_PATCHED) $(GRADE_ECO_DESIGN): $(STAMPS)/grade_eco_sources.sha256
	rm -rf $(GRADE_ECO_SRC) $(GRADE_ECO_BASE) && mkdir -p $(GRADE_ECO_SRC)/scripts
	cp -r rtl tb model $(GRADE_ECO_SRC)/
	cp scripts/fourstate_tb.sv $(GRADE_ECO_SRC)/scripts/
	for patch in $(GRADE_PATCHES); do patch -p1 -F0 -s --no-backup-if-mismatch -d $(GRADE_ECO_SRC) < $$patch || exit 1; done
	cp -r $(GRADE_ECO_SRC) $(GRADE_ECO_BASE)
	for patch in $(GRADE_ECO_PATCHES); do patch -p1 -F0 -s --no-backup-if-mismatch -d $(GRADE_ECO_SRC) < $$patch || exit 1; done
	python3 eco/design_copy.py design.json $(GRADE_ECO_SRC) $(GRADE_ECO_DESIGN).copy
	python3 grade/design_grade.py $(GRADE_ECO_DESIGN).copy $(GRADE_FUNC_SDC) $(GRADE_ECO_DESIGN).grade
	python3 grade/eco1/design_model.py $(GRADE_ECO_DESIGN).grade $(GRADE_ECO_SRC) $(GRADE_ECO_DESIGN)
	cd $(GRADE_ECO_SRC) && find rtl tb model scripts -type f | sort | xargs sha256sum > patched.sha256

# Synthesis of the patched copy at the grade's constraints
GRADE_ECO_SYNTH_INPUTS := $(GRADE_ECO_PATCHED) $(GRADE_FUNC_SDC) constraints/functional.sdc constraints/common.sdc \
  /opt/signoff/sdc.tcl $(SYNTHESIS_FILES)
$(eval $(call stamp,grade_eco_synth,$(GRADE_ECO_SYNTH_INPUTS),$(SYNTHESIS_VERSION) flat))
$(GRADE_ECO_NETLIST): $(STAMPS)/grade_eco_synth.sha256
	$(call run_logged,$(SYNTHESIZE) $(GRADE_ECO_SYNTH) $(GRADE_FUNC_SDC) flat $(GRADE_ECO_RTL),$(GRADE_ECO_SYNTH)/synth.log)

STAMPS := $(GRADE_ECO_SAVED_STAMPS)

grade-eco-sources: $(GRADE_ECO_PATCHED)

grade-eco-design: $(GRADE_ECO_PATCHED)
	signoff run $(GRADE_ECO_CONFIG) --only lock,design --out $(GRADE_ECO_BUILD)/signoff_design

grade-eco-bench: $(GRADE_ECO_PATCHED)
	signoff run $(GRADE_ECO_CONFIG) --only lock,design,bench -j $(GRADE_ECO_JOBS) --out $(GRADE_ECO_BUILD)/signoff_bench

grade-eco-synth: $(GRADE_ECO_NETLIST)

# Four-state run on the patched sources, with 1.3's own bench
grade_eco_swap = $(subst $(space),$(comma),$(strip $(foreach file,$(FLOW_RTL),$(file)=$(1)/$(file)) \
  scripts/fourstate_tb.sv=$(GRADE_ECO_SRC)/scripts/fourstate_tb.sv))

grade-eco-fourstate: $(GRADE_ECO_PATCHED)
	$(MAKE) --no-print-directory fourstate CHECKS_BUILD=$(GRADE_ECO_CHECKS) FOURSTATE_SWAP=$(call grade_eco_swap,$(GRADE_ECO_SRC))

# The same bench on the grade's RTL must fail on both reads, AGENT_ID and TIMEOUT after reset.
GRADE_ECO_SELFTEST_LOG := $(GRADE_ECO_CHECKS)/grade_rtl/fourstate/controls.log
grade-eco-fourstate-selftest: $(GRADE_ECO_PATCHED)
	@rm -f $(GRADE_ECO_SELFTEST_LOG)
	@if $(MAKE) --no-print-directory fourstate CHECKS_BUILD=$(GRADE_ECO_CHECKS)/grade_rtl \
	  FOURSTATE_SWAP=$(call grade_eco_swap,$(GRADE_ECO_BASE)); then \
	  echo "grade-eco-fourstate: self-test FAIL, the grade's RTL passed"; exit 1; fi
	@grep -q 'AGENT_ID reads 49410102' $(GRADE_ECO_SELFTEST_LOG) && grep -q 'TIMEOUT reads 00004000' $(GRADE_ECO_SELFTEST_LOG) \
	  || { echo "grade-eco-fourstate: self-test FAIL, the grade's RTL failed for another reason"; exit 1; }
	@echo "grade-eco-fourstate: self-test PASS"

# What CI runs of 1.3: the lock and the design check of the patched copy
grade-eco-ci: grade-eco-design

endif
