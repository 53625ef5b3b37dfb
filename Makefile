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
STAGE_DEPENDS := flow/scripts/setup.tcl constraints/ksip_flow.sdc $(wildcard constraints/*.tcl)

# Run a flow script and keep its log
define stage
	@mkdir -p $(FLOW_DIR)/logs
	$(OPENROAD) $(1) 2>&1 | tee $(FLOW_DIR)/logs/$(basename $(notdir $@)).log; test $${PIPESTATUS[0]} -eq 0
endef

SHELL := /bin/bash

.PHONY: synth floorplan place reports check early clean

# SYNTHESIS
synth: $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/1_synth.v: $(wildcard rtl/*.sv) $(DESIGN_CONFIG) constraints/ksip_flow.sdc
	$(ORFS) $(SYNTH_RESULTS)/1_2_yosys.v
	@mkdir -p $(FLOW_DIR)/reports
	cp $(SYNTH_RESULTS)/1_2_yosys.v $@
	cp $(SYNTH_REPORTS)/synth_stat.txt $(FLOW_DIR)/reports/synth_stat.txt

# FLOORPLAN
floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/1_synth.v flow/scripts/floorplan.tcl $(STAGE_DEPENDS)
	$(call stage,flow/scripts/floorplan.tcl)

$(FLOW_DIR)/2_2_macros.odb: $(FLOW_DIR)/2_1_floorplan.odb flow/scripts/macros.tcl
	$(call stage,flow/scripts/macros.tcl)

$(FLOW_DIR)/2_3_pins.odb: $(FLOW_DIR)/2_2_macros.odb flow/scripts/pins.tcl
	$(call stage,flow/scripts/pins.tcl)

$(FLOW_DIR)/2_4_taps.odb: $(FLOW_DIR)/2_3_pins.odb flow/scripts/taps.tcl
	$(call stage,flow/scripts/taps.tcl)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_4_taps.odb flow/scripts/pdn.tcl
	$(call stage,flow/scripts/pdn.tcl)

# PLACEMENT
place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/3_1_scan.odb: $(FLOW_DIR)/2_floorplan.odb flow/scripts/scan.tcl
	$(call stage,flow/scripts/scan.tcl)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_1_scan.odb flow/scripts/place.tcl
	$(call stage,flow/scripts/place.tcl)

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
# Function checks on the RTL, the model's own test, then the flow through placement with the early
# sign-off run and the floorplan and scan targets. CI_OUT keeps each run's reports apart.
CI_OUT ?= build/ci

.PHONY: ci ci-function ci-model ci-flow

ci: ci-model ci-function ci-flow

ci-model:
	python3 model/ksip_model.py selftest

ci-function:
	signoff run signoff/ksip.toml --only lock,design,bench,mutants --out $(CI_OUT)/function -j $(THREADS)

ci-flow: check
	signoff run signoff/ksip.toml --early $(FLOW_DIR)/3_place.odb --out $(CI_OUT)/early -j $(THREADS)
