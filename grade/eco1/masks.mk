# Masks of release 1.3 against the grade's, layer by layer, and the changed-mask list of the hand-off

GRADE_ECO_START_GDS ?= build/grade/final/invalidation_agent.gds
GRADE_ECO_FINAL_GDS ?= build/grade_eco1/final/invalidation_agent.gds
GRADE_ECO_MASKS ?= build/grade_eco1/masks
GRADE_ECO_CONFIG ?= signoff/invalidation_agent_1ghz_eco1.toml
GRADE_ECO_MASK_CPUS ?= $(or $(FLOW_CPUS),0-7)
GRADE_ECO_MASK_THREADS ?= 3
GRADE_ECO_MASK_COMPARE = taskset -c $(GRADE_ECO_MASK_CPUS) python3 scripts/mask_compare.py \
  --threads $(GRADE_ECO_MASK_THREADS)

# The self-test adds shapes on M2 and V1, which must be free, and on M5, which must be held.
GRADE_ECO_MASK_SELFTEST_HELD ?= V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9

.PHONY: grade-eco-masks grade-eco-masks-selftest

grade-eco-masks:
	@mkdir -p $(GRADE_ECO_MASKS)
	$(GRADE_ECO_MASK_COMPARE) $(GRADE_ECO_START_GDS) $(GRADE_ECO_FINAL_GDS) --held-from $(GRADE_ECO_CONFIG) \
	  --out $(GRADE_ECO_MASKS)/changed_masks.txt

grade-eco-masks-selftest:
	@mkdir -p $(GRADE_ECO_MASKS)/selftest
	$(GRADE_ECO_MASK_COMPARE) $(GRADE_ECO_START_GDS) --held $(GRADE_ECO_MASK_SELFTEST_HELD) \
	  --selftest $(GRADE_ECO_MASKS)/selftest
