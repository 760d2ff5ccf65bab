# No path from an input port to an output port, in every mode at both corners of a routed layout
# LAYOUT comes from tools/tools.mk, FINAL_DEF and FINAL_SPEF_DIR from flow/flow.mk, both included first.

ifndef LAYOUT
$(error scripts/io_paths.mk needs tools/tools.mk included before it)
endif

IO_PATHS_DEF ?=
IO_PATHS_SPEF_DIR ?=
IO_PATHS_OUT ?= build/checks/io_paths
IO_PATHS_MODES := func mbist shift
IO_PATHS_CORNERS := slow fast
IO_PATHS_SESSIONS := $(foreach mode,$(IO_PATHS_MODES),$(foreach corner,$(IO_PATHS_CORNERS),$(mode)_$(corner)))

.PHONY: io-paths io-paths-selftest

# One session of the layout tool
# $(call io_paths_session,MODE,CORNER,DEF,SPEF FOLDER,OUT)
io_paths_session = IO_PATHS_MODE=$(1) IO_PATHS_CORNER=$(2) IO_PATHS_DEF=$(3) IO_PATHS_SPEF=$(4)/$(2).spef \
  IO_PATHS_REPORT=$(5)/$(1)_$(2).rpt $(LAYOUT) scripts/io_paths.tcl > $(5)/$(1)_$(2).log 2>&1

# A session that stops, or a report without its closing count, counts as an error and fails the check.
io-paths:
	$(if $(IO_PATHS_DEF),,$(error IO_PATHS_DEF is not set; name the DEF of a routed layout))
	$(if $(IO_PATHS_SPEF_DIR),,$(error IO_PATHS_SPEF_DIR is not set; name the folder of its slow.spef and fast.spef))
	@mkdir -p $(IO_PATHS_OUT)
	@rm -f $(foreach session,$(IO_PATHS_SESSIONS),$(IO_PATHS_OUT)/$(session).rpt $(IO_PATHS_OUT)/$(session).log)
	@echo "Paths from input to output ports, layout $(IO_PATHS_DEF)"
	@printf "%-6s %-6s %6s\n" mode corner paths
	@errors=0; total=0; \
	for session in $(IO_PATHS_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  report=$(IO_PATHS_OUT)/$$session.rpt; \
	  count=; \
	  if $(call io_paths_session,$${mode},$${corner},$(IO_PATHS_DEF),$(IO_PATHS_SPEF_DIR),$(IO_PATHS_OUT)); then \
	    count=$$(tail -1 $$report | sed -n 's/^paths \([0-9][0-9]*\)$$/\1/p'); \
	  fi; \
	  if [ -z "$$count" ]; then count=error; errors=$$((errors + 1)); rm -f $$report; else total=$$((total + count)); fi; \
	  printf "%-6s %-6s %6s\n" $$mode $$corner $$count; \
	done; \
	for session in $(IO_PATHS_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  if [ -f $(IO_PATHS_OUT)/$$session.rpt ]; then \
	    sed '1d;$$d' $(IO_PATHS_OUT)/$$session.rpt | sed "s/^/$$mode $$corner: /"; \
	  else \
	    echo "$$mode $$corner: no count, $(IO_PATHS_OUT)/$$session.log ends with"; \
	    tail -1 $(IO_PATHS_OUT)/$$session.log | sed 's/^/  /'; \
	  fi; \
	done; \
	if [ $$errors -gt 0 ]; then echo "io paths: FAIL, $$errors sessions did not run to the end"; exit 1; fi; \
	if [ $$total -gt 0 ]; then echo "io paths: FAIL, $$total paths from an input to an output"; exit 1; fi; \
	echo "io paths: PASS, no path from an input to an output in any mode or corner"

# On the layout of release 1.0 every session must run and the check must fail, naming the path from the
# snoop's valid to the command's ready in func at both corners. Without parasitics every session must stop.
IO_PATHS_SELFTEST_DEF ?= $(FINAL_DEF)
IO_PATHS_SELFTEST_SPEF_DIR ?= $(FINAL_SPEF_DIR)
io_paths_run = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) io-paths IO_PATHS_DEF=$(1) \
  IO_PATHS_SPEF_DIR=$(2) IO_PATHS_OUT=$(3) > $(3).txt 2>&1

io-paths-selftest:
	@mkdir -p $(IO_PATHS_OUT)/no_spef
	@if $(call io_paths_run,$(IO_PATHS_SELFTEST_DEF),$(IO_PATHS_SELFTEST_SPEF_DIR),$(IO_PATHS_OUT)/release1); then \
	  cat $(IO_PATHS_OUT)/release1.txt; echo "io paths: self-test FAIL, the check passed on $(IO_PATHS_SELFTEST_DEF)"; exit 1; fi
	@cat $(IO_PATHS_OUT)/release1.txt
	@grep -q '^io paths: FAIL, [0-9]* paths from an input to an output$$' $(IO_PATHS_OUT)/release1.txt \
	  || { echo "io paths: self-test FAIL, a session on $(IO_PATHS_SELFTEST_DEF) did not run to the end"; exit 1; }
	@for corner in $(IO_PATHS_CORNERS); do \
	  grep -sqx 'iommu_snoop_valid -> iommu_cmd_ready [0-9.]* ps' $(IO_PATHS_OUT)/release1/func_$$corner.rpt \
	    || { echo "io paths: self-test FAIL, no path iommu_snoop_valid -> iommu_cmd_ready in func at $$corner"; exit 1; }; \
	done
	@if $(call io_paths_run,$(IO_PATHS_SELFTEST_DEF),$(IO_PATHS_OUT)/no_spef,$(IO_PATHS_OUT)/without_spef); then \
	  cat $(IO_PATHS_OUT)/without_spef.txt; echo "io paths: self-test FAIL, the check passed without parasitics"; exit 1; fi
	@if [ $$(grep -cE '^[a-z]+ +[a-z]+ +error$$' $(IO_PATHS_OUT)/without_spef.txt) -ne $(words $(IO_PATHS_SESSIONS)) ]; then \
	  cat $(IO_PATHS_OUT)/without_spef.txt; echo "io paths: self-test FAIL, a session ran without parasitics"; exit 1; fi
	@echo "io paths: without parasitics every session stopped"
	@echo "io paths: self-test PASS"
