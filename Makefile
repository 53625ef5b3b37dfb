THREADS      ?= 8
FLOW_VARIANT ?= base
DESIGN_CONFIG ?= $(CURDIR)/flow/config.mk
SYNTH_HOME   ?= $(CURDIR)/build/synth
FLOW_DIR     ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

export FLOW_DIR PLATFORM_DIR

# Cells that synthesis must not pick: the platform's fractional-drive cells and scan flops, and
# every flop with no scan twin. The platform overwrites this list, so it goes on make's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) \
	WORK_HOME=$(SYNTH_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(DONT_USE)'
SYNTH_RESULTS := $(SYNTH_HOME)/results/asap7/ksip/$(FLOW_VARIANT)
SYNTH_REPORTS := $(SYNTH_HOME)/reports/asap7/ksip/$(FLOW_VARIANT)

OPENROAD := openroad -threads $(THREADS) -exit -no_init
STAGE_SOURCES := flow/scripts/setup.tcl constraints/ksip_flow.sdc $(wildcard constraints/*.tcl)
STAGE_DEPENDS = $(call content,$(STAGE_SOURCES))

# Run a flow script and keep its log
define stage
	@mkdir -p $(FLOW_DIR)/logs
	$(OPENROAD) $(1) 2>&1 | tee $(FLOW_DIR)/logs/$(basename $(notdir $@)).log; test $${PIPESTATUS[0]} -eq 0
endef

SHELL := /bin/bash

# CONTENT STAMPS
# A stage depends on a stamp of each source, which is rewritten only when the source's content
# changes. A fresh checkout over an existing build folder then reruns only what really changed.
STAMPS := $(FLOW_DIR)/stamps
content = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))

$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

.PHONY: synth floorplan place cts route final reports check early clean

# SYNTHESIS
synth: $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/1_synth.v: $(call content,$(wildcard rtl/*.sv) flow/config.mk constraints/ksip_flow.sdc)
	$(ORFS) $(SYNTH_RESULTS)/1_2_yosys.v
	@mkdir -p $(FLOW_DIR)/reports
	cp $(SYNTH_RESULTS)/1_2_yosys.v $@
	cp $(SYNTH_REPORTS)/synth_stat.txt $(FLOW_DIR)/reports/synth_stat.txt

# FLOORPLAN
floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/1_synth.v $(STAGE_DEPENDS) $(call content,flow/scripts/floorplan.tcl)
	$(call stage,flow/scripts/floorplan.tcl)

$(FLOW_DIR)/2_2_macros.odb: $(FLOW_DIR)/2_1_floorplan.odb $(call content,flow/scripts/macros.tcl)
	$(call stage,flow/scripts/macros.tcl)

$(FLOW_DIR)/2_3_pins.odb: $(FLOW_DIR)/2_2_macros.odb $(call content,flow/scripts/pins.tcl)
	$(call stage,flow/scripts/pins.tcl)

$(FLOW_DIR)/2_4_taps.odb: $(FLOW_DIR)/2_3_pins.odb $(call content,flow/scripts/taps.tcl)
	$(call stage,flow/scripts/taps.tcl)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_4_taps.odb $(call content,flow/scripts/pdn.tcl)
	$(call stage,flow/scripts/pdn.tcl)

# PLACEMENT
place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/3_1_scan.odb: $(FLOW_DIR)/2_floorplan.odb $(call content,flow/scripts/scan.tcl)
	$(call stage,flow/scripts/scan.tcl)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_1_scan.odb $(call content,flow/scripts/place.tcl)
	$(call stage,flow/scripts/place.tcl)

# CLOCK TREE
cts: $(FLOW_DIR)/4_cts.odb

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_place.odb $(call content,flow/scripts/cts.tcl flow/scripts/slack_table.tcl)
	$(call stage,flow/scripts/cts.tcl)

# ROUTING
route: $(FLOW_DIR)/5_route.odb

$(FLOW_DIR)/5_1_global_route.odb: $(FLOW_DIR)/4_cts.odb $(call content,flow/scripts/global_route.tcl flow/scripts/slack_table.tcl)
	$(call stage,flow/scripts/global_route.tcl)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_1_global_route.odb $(call content,flow/scripts/route.tcl flow/scripts/slack_table.tcl)
	$(call stage,flow/scripts/route.tcl)

# FINISHING
# The layout picture needs a display, which Qt's offscreen platform stands in for
final: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/6_final.gds: export QT_QPA_PLATFORM = offscreen
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/5_route.odb $(call content,flow/scripts/final.tcl flow/scripts/slack_table.tcl)
	$(call stage,flow/scripts/final.tcl)

# REPORTS AND CHECKS
# The layout picture needs a display, which Qt's offscreen platform stands in for
reports: $(FLOW_DIR)/3_place.odb
	STAGE=3_place QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/scripts/report.tcl 2>&1 \
	  | tee $(FLOW_DIR)/logs/report_3_place.log; test $${PIPESTATUS[0]} -eq 0

check: $(FLOW_DIR)/3_place.odb
	$(OPENROAD) -db $(FLOW_DIR)/3_place.odb scripts/check_floorplan.tcl
	$(OPENROAD) -db $(FLOW_DIR)/3_place.odb scripts/vt_mix.tcl

early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/ksip.toml --early $(FLOW_DIR)/3_place.odb --out build/signoff_early -j $(THREADS)

clean:
	rm -rf $(FLOW_DIR) $(SYNTH_HOME)

# CONTINUOUS INTEGRATION
# Function checks on the RTL, the model's own test, then the flow through placement with the
# floorplan and scan targets, the scan shift and four-state reset simulations, and the early
# sign-off run. CI_OUT keeps each run's reports apart.
CI_OUT ?= build/ci

.PHONY: ci ci-function ci-model ci-flow

ci: ci-model ci-function ci-flow

ci-model:
	python3 model/ksip_model.py selftest

ci-function:
	signoff run signoff/ksip.toml --only lock,design,bench,mutants --out $(CI_OUT)/function -j $(THREADS)

ci-flow: check scan-check reset-check
	signoff run signoff/ksip.toml --early $(FLOW_DIR)/3_place.odb --out $(CI_OUT)/early -j $(THREADS)

# GATE-LEVEL CHECKS
# Scan shift through every chain, and a four-state reset from unknown flops, in Icarus. The scan
# check takes the final netlist once it exists.
CHECK_DIR ?= build/checks
SCAN_NETLIST ?= $(if $(wildcard $(FLOW_DIR)/6_final.v),$(FLOW_DIR)/6_final.v,$(CHECK_DIR)/3_place.v)
RESET_NETLISTS ?= $(FLOW_DIR)/1_synth.v $(CHECK_DIR)/3_place.v

.PHONY: scan-check reset-check

$(CHECK_DIR)/3_place.v: $(FLOW_DIR)/3_place.odb
	@mkdir -p $(CHECK_DIR)
	NETLIST=$@ $(OPENROAD) -db $< scripts/write_netlist.tcl

scan-check: $(SCAN_NETLIST)
	scripts/scan_check.sh $(SCAN_NETLIST) $(FLOW_DIR)/reports/scan_chains.txt $(CHECK_DIR)/scan

reset-check: $(RESET_NETLISTS)
	scripts/reset_check.sh $(RESET_NETLISTS)
