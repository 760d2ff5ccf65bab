# Trial of MATCH_LANES = 16 beside the frozen 32-lane design (runs/lanes16-1.rst)
# Needs tools/tools.mk and flow/flow.mk included first. Nothing here touches build/flow.

ifndef LAYOUT
$(error scripts/lanes16.mk needs tools/tools.mk included before it)
endif

LANES16_BUILD := build/lanes16
LANES16_NETLIST := $(LANES16_BUILD)/synth/invalidation_agent.v
LANES16_LANES := 16
LANES16_JOBS ?= 4

.PHONY: lanes16 lanes16-synth lanes16-units lanes16-place lanes16-bench

lanes16: lanes16-units lanes16-place lanes16-bench

# Synthesis with the top's parameter overridden, flat for the layout and by unit for the counts
lanes16-synth: $(LANES16_NETLIST)

$(LANES16_NETLIST): $(FLOW_RTL) $(FLOW_SDC) $(SYNTHESIS_FILES)
	$(call run_logged,SYNTH_PARAMETERS=MATCH_LANES=$(LANES16_LANES) $(SYNTHESIZE) $(LANES16_BUILD)/synth constraints/func.sdc flat $(FLOW_RTL),$(LANES16_BUILD)/synth/synth.log)

# The 32-lane count is made here too, so that both come from one synthesis script.
lanes16-units: $(FLOW_RTL) $(FLOW_SDC) $(SYNTHESIS_FILES)
	$(call run_logged,SYNTH_PARAMETERS=MATCH_LANES=$(LANES16_LANES) $(SYNTHESIZE) $(LANES16_BUILD)/synth_units16 constraints/func.sdc units $(FLOW_RTL),$(LANES16_BUILD)/units16.log)
	$(call run_logged,$(SYNTHESIZE) $(LANES16_BUILD)/synth_units32 constraints/func.sdc units $(FLOW_RTL),$(LANES16_BUILD)/units32.log)

# Layout stages through detailed placement, each from the database of the one before
# $(call lanes16_stage,NAME,DATABASE BEFORE)
define lanes16_stage
$(LANES16_BUILD)/$(1).odb: $(2) flow/$(1).tcl $(FLOW_SETTINGS) flow/rc.tcl $(FLOW_SDC) $(MODE_SDC)
	$$(call run_logged,FLOW_BUILD=$(LANES16_BUILD) FLOW_NETLIST=$(LANES16_NETLIST) $(LAYOUT) flow/$(1).tcl,$(LANES16_BUILD)/$(1).log)
endef

$(eval $(call lanes16_stage,floorplan,$(LANES16_NETLIST)))
$(eval $(call lanes16_stage,pdn,$(LANES16_BUILD)/floorplan.odb))
$(eval $(call lanes16_stage,scan,$(LANES16_BUILD)/pdn.odb))
$(eval $(call lanes16_stage,global_place,$(LANES16_BUILD)/scan.odb))
$(eval $(call lanes16_stage,scan_stitch,$(LANES16_BUILD)/global_place.odb))
$(eval $(call lanes16_stage,detail_place,$(LANES16_BUILD)/scan_stitch.odb))

lanes16-place: $(LANES16_BUILD)/detail_place.odb
	@grep -h 'floorplan:' $(LANES16_BUILD)/floorplan.log
	@cat $(LANES16_BUILD)/timing_summary.rpt

# Bench at 16 lanes
# The testbench instantiates the agent without parameters, so a copy of its top with the override is
# built and given every run of design.json. A run passes on BENCH PASS with no error or failed assertion.
LANES16_BENCH := $(LANES16_BUILD)/bench
LANES16_MODELS := model/sram/*.sv model/cells/asap7_cells.sv
LANES16_RUNS = python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))"

lanes16-bench:
	@mkdir -p $(LANES16_BENCH)
	sed 's/^  invalidation_agent dut (/  invalidation_agent #(.MATCH_LANES($(LANES16_LANES))) dut (/' \
	  tb/invalidation_agent_tb.sv > $(LANES16_BENCH)/invalidation_agent_tb.sv
	grep -q 'MATCH_LANES($(LANES16_LANES))) dut (' $(LANES16_BENCH)/invalidation_agent_tb.sv
	$(PINNED) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	  --x-initial unique --x-assign unique -j $(LANES16_JOBS) --Mdir $(LANES16_BENCH)/obj -o bench \
	  --top-module invalidation_agent_tb -Itb -Imodel $(LANES16_MODELS) $(FLOW_RTL) model/ia_reference.sv \
	  $(LANES16_BENCH)/invalidation_agent_tb.sv > $(LANES16_BENCH)/build.log 2>&1 || { tail -40 $(LANES16_BENCH)/build.log; exit 1; }
	@failed=; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g; s/[^a-zA-Z0-9=,_]/_/g'); \
	  log=$(LANES16_BENCH)/run.$$name.log; \
	  $(PINNED) $(LANES16_BENCH)/obj/bench +verilator+seed+1 $$plusargs +period_ns=1.111 > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	    echo "pass $$name"; else echo "FAIL $$name"; failed="$$failed $$name"; fi; \
	  grep -h '^FIGURE' $$log || true; \
	done < <($(LANES16_RUNS)); \
	if [ -n "$$failed" ]; then echo "lanes16-bench: failed:$$failed"; exit 1; fi; \
	echo "lanes16-bench: every run passed"
