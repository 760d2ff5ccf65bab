# Hand-off views for chip integration, from the final layout of flow/flow.mk
# GDS, netlist and parasitics are copies. The abstract, the Liberty models, the stand-alone constraints
# and the scan description are generated from the routed database, in sessions of the layout tool.

ifndef FINAL_DIR
$(error flow/handoff.mk needs flow/flow.mk included before it)
endif

HANDOFF_DIR ?= build/handoff
HANDOFF_DESIGN := invalidation_agent
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func mbist shift
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_ENV = FINAL_DIR=$(FINAL_DIR) HANDOFF_DIR=$(HANDOFF_DIR)
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

FINAL_ODB := $(FINAL_DIR)/$(HANDOFF_DESIGN).odb
FINAL_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(FINAL_DIR)/$(corner).spef)
$(FINAL_ODB) $(FINAL_SPEF): $(FLOW_BUILD)/hold_eco.odb ;

HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sdc/$(mode)_$(corner).sdc))
HANDOFF_LIB := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(corner).lib)
HANDOFF_LEF := $(HANDOFF_DIR)/$(HANDOFF_DESIGN).lef
HANDOFF_SCAN := $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_scan.json
HANDOFF_COPIES := $(HANDOFF_DIR)/$(HANDOFF_DESIGN).gds $(HANDOFF_DIR)/$(HANDOFF_DESIGN).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(corner).spef)

# The abstract and the Liberty models are kept in views/ as well
VIEWS_DIR := views
VIEWS := $(HANDOFF_LEF) $(HANDOFF_LIB)

.PHONY: handoff handoff-views

# The constraints are kept when only the Liberty models ask for them.
.SECONDARY: $(HANDOFF_SDC)

handoff: $(HANDOFF_COPIES) $(HANDOFF_LEF) $(HANDOFF_LIB) $(HANDOFF_SDC) $(HANDOFF_SCAN)
	@echo "handoff: views in $(HANDOFF_DIR)"

handoff-views: $(VIEWS)
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS) $(VIEWS_DIR)/

HANDOFF_SESSION := $(FINAL_ODB) flow/handoff_open.tcl $(FLOW_SETTINGS)
HANDOFF_TIMED := $(HANDOFF_SESSION) $(FINAL_SPEF)

# Copies
$(HANDOFF_DIR)/$(HANDOFF_DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(HANDOFF_DESIGN).v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_%.spef: $(FINAL_DIR)/%.spef
	@mkdir -p $(@D)
	cp $< $@

# Stand-alone constraints, a session for each mode and corner
# Each one loads its corner alone, since the clock arrivals that it writes are that corner's.
HANDOFF_SDC_INPUTS := $(HANDOFF_TIMED) flow/handoff_sdc.tcl $(FLOW_SDC) $(MODE_SDC)
$(eval $(call stamp,handoff_sdc,$(HANDOFF_SDC_INPUTS),$(LAYOUT_VERSION) $(HANDOFF_DIR)))
$(HANDOFF_DIR)/sdc/%.sdc: $(STAMPS)/handoff_sdc.sha256
	$(call run_logged,MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) $(HANDOFF_ENV) \
	  $(LAYOUT) flow/handoff_sdc.tcl,$(HANDOFF_LOGS)/sdc_$*.log)

# Liberty models, a session for each corner, from its functional constraints
$(eval $(call stamp,handoff_liberty,$(HANDOFF_TIMED) flow/handoff_liberty.tcl,$(LAYOUT_VERSION) $(HANDOFF_DIR)))
$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_%.lib: $(STAMPS)/handoff_liberty.sha256 $(HANDOFF_DIR)/sdc/func_%.sdc
	$(call run_logged,CORNER=$* $(HANDOFF_ENV) $(LAYOUT) flow/handoff_liberty.tcl,$(HANDOFF_LOGS)/liberty_$*.log)

# Abstract
$(eval $(call stamp,handoff_lef,$(HANDOFF_SESSION) flow/handoff_lef.tcl flow/handoff_lef.py,$(LAYOUT_VERSION) $(HANDOFF_DIR)))
$(HANDOFF_LEF): $(STAMPS)/handoff_lef.sha256
	$(call run_logged,$(HANDOFF_ENV) $(LAYOUT) flow/handoff_lef.tcl,$(HANDOFF_LOGS)/lef.log)
	python3 flow/handoff_lef.py $(HANDOFF_DIR)/work/$(HANDOFF_DESIGN)_raw.lef $(HANDOFF_DIR)/work/monitor.txt \
	  $(TECH_LEF) $@

# Scan chains as routed, checked against the stitching's description
$(eval $(call stamp,handoff_scan,$(HANDOFF_SESSION) $(FLOW_BUILD)/scan_chains_cts.json flow/handoff_scan.tcl \
  flow/handoff_scan.py,$(LAYOUT_VERSION) $(HANDOFF_DIR)))
$(HANDOFF_SCAN): $(STAMPS)/handoff_scan.sha256
	$(call run_logged,$(HANDOFF_ENV) $(LAYOUT) flow/handoff_scan.tcl,$(HANDOFF_LOGS)/scan.log)
	python3 flow/handoff_scan.py $(HANDOFF_DIR)/work/scan_trace.txt $(FLOW_BUILD)/scan_chains_cts.json $@

# The model against the routed block, for a few ports of each interface, in a session of each kind and
# corner
HANDOFF_COMPARE := $(foreach kind,flat model,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/compare/$(kind)_$(corner).txt))
.PHONY: handoff-compare
handoff-compare: $(HANDOFF_COMPARE)
	python3 flow/handoff_compare.py $(HANDOFF_DIR)/compare | tee $(HANDOFF_DIR)/compare/tables.rst

$(HANDOFF_DIR)/compare/wrapper.v: $(FINAL_NETLIST) flow/handoff_wrapper.py
	@mkdir -p $(@D)
	python3 flow/handoff_wrapper.py $< $(HANDOFF_DESIGN) $@

$(HANDOFF_DIR)/compare/flat_%.txt: $(HANDOFF_TIMED) $(HANDOFF_DIR)/sdc/func_%.sdc $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_%.lib \
  flow/handoff_compare.tcl
	@mkdir -p $(@D)
	$(call run_logged,KIND=flat CORNER=$* OUT=$@ $(HANDOFF_ENV) $(LAYOUT) flow/handoff_compare.tcl,$(HANDOFF_LOGS)/compare_flat_$*.log)

$(HANDOFF_DIR)/compare/model_%.txt: $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_%.lib $(HANDOFF_LEF) $(HANDOFF_DIR)/compare/wrapper.v \
  flow/handoff_compare.tcl
	@mkdir -p $(@D)
	$(call run_logged,KIND=model CORNER=$* OUT=$@ $(HANDOFF_ENV) $(LAYOUT) flow/handoff_compare.tcl,$(HANDOFF_LOGS)/compare_model_$*.log)
