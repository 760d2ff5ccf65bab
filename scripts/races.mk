# The races check of each release: the races run of the bench, each of its three parts alone, must fail on
# the release's sources with the mends of tests/races/mends.patch taken out and pass on its own sources
# (RACES_CHECK of tools/tools.mk). Releases 1.0 to 1.3 take the mends out of a copy of their sources;
# 1.4's copy without them is built with its sources (grade/lp/lp.mk), before its clock gates.

ifndef LP_UNMENDED_SRC
$(error scripts/races.mk needs grade/lp/lp.mk included before it)
endif

RACES_BUILD ?= $(BUILD)/races
RACES_MENDS := tests/races/mends.patch
# The clock period of a release's constraints, in ns with three decimals
races_period = $(shell awk '/^set clk_period [0-9]+$$/ { printf "%.3f", $$3 / 1000 }' $(1))
RACES_PERIOD_1GHZ := $(call races_period,$(GRADE_FUNC_SDC))

ifeq ($(filter $(FLOW_BUILD),$(ECO_BUILD) $(GRADE_BUILD) $(GRADE_ECO_BUILD) $(LP_BUILD)),)

.PHONY: races-checks races-check eco-races-check grade-races-check grade-eco-races-check

# races_check NAME, SOURCES (rtl/ and tb/), MODEL (the model folder), PERIOD_NS, PREREQUISITES
# The release's sources with their bench and model are copied, and a second copy loses the mends.
define races_check
$(1): $(5)
	@rm -rf $(RACES_BUILD)/$(1) && mkdir -p $(RACES_BUILD)/$(1)/mended
	cp -r $(2)/rtl $(2)/tb $(RACES_BUILD)/$(1)/mended/
	cp -r $(3) $(RACES_BUILD)/$(1)/mended/model
	cp -r $(RACES_BUILD)/$(1)/mended $(RACES_BUILD)/$(1)/unmended
	patch -R -p1 -F0 -s --no-backup-if-mismatch -d $(RACES_BUILD)/$(1)/unmended < $(RACES_MENDS)
	$(RACES_CHECK) $(RACES_BUILD)/$(1)/check $(RACES_BUILD)/$(1)/unmended $(RACES_BUILD)/$(1)/mended $(4)
endef

$(eval $(call races_check,races-check,.,model,$(call races_period,$(FUNC_SDC)),$(RACES_MENDS)))
$(eval $(call races_check,eco-races-check,$(ECO_SRC),model,$(call races_period,$(FUNC_SDC)),$(ECO_PATCHED) $(RACES_MENDS)))
$(eval $(call races_check,grade-races-check,$(GRADE_SRC),model,$(RACES_PERIOD_1GHZ),$(GRADE_PATCHED) $(RACES_MENDS)))
$(eval $(call races_check,grade-eco-races-check,$(GRADE_ECO_SRC),$(GRADE_ECO_SRC)/model,$(RACES_PERIOD_1GHZ),\
  $(GRADE_ECO_PATCHED) $(RACES_MENDS)))

# Every release's check runs, so that one failure does not hide another.
RACES_CHECKS := races-check eco-races-check grade-races-check grade-eco-races-check lp-races-check
races-checks:
	@failed=""; \
	for check in $(RACES_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "races checks failed:$$failed"; exit 1; fi; echo "races checks of the five releases passed"

endif
