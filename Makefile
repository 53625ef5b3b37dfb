# Every flow stage runs at this one thread count, the one that built the recorded database: the
# placer, the tree builder and the router give the same result again only at the same count.
FLOW_THREADS := 8
# Sign-off and CI jobs, which change no result
THREADS      ?= 8
FLOW_VARIANT ?= base
DESIGN_CONFIG ?= $(CURDIR)/flow/config.mk
SYNTH_HOME   ?= $(CURDIR)/build/synth
FLOW_DIR     ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# Release 1.3's functional ECO builds in a folder of its own beside release 1.2's
ECO_DIR      := build/eco1
ECO_SRC      := $(ECO_DIR)/src
ECO_FLOW     := $(ECO_DIR)/flow
# Release 1.4's leakage ECO, in a third folder
ECO2_DIR     := build/eco2
ECO2_FLOW    := $(ECO2_DIR)/flow
# The own checks read the final database of this flow folder; the ECO's sign-off points them at its
# own. Set here, ahead of every rule that names it as a prerequisite, which make expands on reading.
CHECK_FLOW   ?= $(FLOW_DIR)

export FLOW_DIR PLATFORM_DIR

# Cells that synthesis must not pick: the platform's fractional-drive cells and scan flops, and
# every flop with no scan twin. The platform overwrites this list, so it goes on make's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) \
	WORK_HOME=$(SYNTH_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(DONT_USE)'
SYNTH_RESULTS := $(SYNTH_HOME)/results/asap7/ksip/$(FLOW_VARIANT)
SYNTH_REPORTS := $(SYNTH_HOME)/reports/asap7/ksip/$(FLOW_VARIANT)

OPENROAD := openroad -threads $(FLOW_THREADS) -exit -no_init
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

.PHONY: synth floorplan place cts route eco recover final reports check early clean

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

$(FLOW_DIR)/3_1_scan.odb: $(FLOW_DIR)/2_floorplan.odb $(call content,flow/scripts/scan.tcl flow/scripts/scan_domains.tcl)
	$(call stage,flow/scripts/scan.tcl)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_1_scan.odb $(call content,flow/scripts/place.tcl)
	$(call stage,flow/scripts/place.tcl)

# CLOCK TREE
cts: $(FLOW_DIR)/4_cts.odb

$(FLOW_DIR)/4_1_tree.odb: $(FLOW_DIR)/3_place.odb $(call content,flow/scripts/cts.tcl flow/scripts/slack_table.tcl)
	$(call stage,flow/scripts/cts.tcl)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_1_tree.odb $(call content,flow/scripts/cts_repair.tcl flow/scripts/scan_reorder.tcl flow/scripts/scan_domains.tcl flow/scripts/slack_table.tcl)
	$(call stage,flow/scripts/cts_repair.tcl)

# ROUTING
route: $(FLOW_DIR)/5_route.odb

$(FLOW_DIR)/5_1_global_route.odb: $(FLOW_DIR)/4_cts.odb $(call content,flow/scripts/global_route.tcl flow/scripts/slack_table.tcl)
	$(call stage,flow/scripts/global_route.tcl)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_1_global_route.odb $(call content,flow/scripts/route.tcl flow/scripts/slack_table.tcl)
	$(call stage,flow/scripts/route.tcl)

# ECO
# Slew, capacitance, fanout, setup and hold repaired on extracted wires, and the touched nets
# routed again
eco: $(FLOW_DIR)/5_2_eco.odb

$(FLOW_DIR)/5_2_eco.odb: $(FLOW_DIR)/5_route.odb $(call content,flow/scripts/eco.tcl flow/scripts/slack_table.tcl)
	$(call stage,flow/scripts/eco.tcl)

# LEAKAGE RECOVERY
# Logic cells with setup slack move to RVT on the routed database; the wires stay as they are
recover: $(FLOW_DIR)/5_recover.odb

$(FLOW_DIR)/5_recover.odb: export RECOVER_INPUT = 5_2_eco.odb
$(FLOW_DIR)/5_recover.odb: $(FLOW_DIR)/5_2_eco.odb $(call content,flow/scripts/recover.tcl flow/scripts/slack_table.tcl)
	$(call stage,flow/scripts/recover.tcl)

# FINISHING
# The layout picture needs a display, which Qt's offscreen platform stands in for
final: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/6_final.gds: export QT_QPA_PLATFORM = offscreen
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/5_recover.odb $(call content,flow/scripts/final.tcl flow/scripts/slack_table.tcl)
	$(call stage,flow/scripts/final.tcl)

# HAND-OFF VIEWS
# Liberty at each corner, the abstract LEF and self-contained copies of the two modes'
# constraints, each from a session of its own; with the GDS, the netlist and the SPEF of the
# finishing stage they make the hand-off set in build/flow/views.
VIEWS := SS TT FF lef func shift
VIEW_FILES := $(FLOW_DIR)/views/ksip_ss.lib $(FLOW_DIR)/views/ksip_tt.lib $(FLOW_DIR)/views/ksip_ff.lib \
	$(FLOW_DIR)/views/ksip.lef $(FLOW_DIR)/views/ksip_func.sdc $(FLOW_DIR)/views/ksip_shift.sdc
VIEW_DEPENDS = $(FLOW_DIR)/6_final.gds $(call content,flow/scripts/views.tcl scripts/corner_liberty.tcl $(wildcard constraints/*))

.PHONY: views
views: $(VIEW_FILES)
	cp $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/views/

$(FLOW_DIR)/views/ksip_%.lib: $(VIEW_DEPENDS)
	VIEW=$(shell echo $* | tr a-z A-Z) $(OPENROAD) flow/scripts/views.tcl > $(FLOW_DIR)/logs/views_$*.log 2>&1

$(FLOW_DIR)/views/ksip.lef: $(VIEW_DEPENDS)
	VIEW=lef $(OPENROAD) flow/scripts/views.tcl > $(FLOW_DIR)/logs/views_lef.log 2>&1

$(FLOW_DIR)/views/ksip_func.sdc $(FLOW_DIR)/views/ksip_shift.sdc: $(FLOW_DIR)/views/ksip_%.sdc: $(VIEW_DEPENDS)
	VIEW=$* $(OPENROAD) flow/scripts/views.tcl > $(FLOW_DIR)/logs/views_$*.log 2>&1

# The abstract and the Liberty views are committed in views/, and sign-off holds them equal to
# those just built ('rebuilt'). Copy them after a change that moves them, and commit the copies.
COMMITTED_VIEWS := $(FLOW_DIR)/views/ksip.lef $(FLOW_DIR)/views/ksip_ss.lib \
	$(FLOW_DIR)/views/ksip_tt.lib $(FLOW_DIR)/views/ksip_ff.lib

.PHONY: views-commit

views-commit: $(COMMITTED_VIEWS)
	@mkdir -p views
	cp $^ views/

# The views as the chip level reads them: pins, obstructions and supply pins of the abstract, and
# at each corner the Liberty view's port figures against the final database
REVIEW_DIR = $(CHECK_DIR)/views
VIEW_REVIEWS := view-review-lef $(foreach c,SS TT FF,view-review-$(c))
CHECK_VIEWS = $(subst $(FLOW_DIR)/,$(CHECK_FLOW)/,$(COMMITTED_VIEWS))

.PHONY: view-review $(VIEW_REVIEWS)

view-review: $(VIEW_REVIEWS)

view-review-lef: $(CHECK_FLOW)/views/ksip.lef
	REVIEW=lef REVIEW_VIEWS=$(CHECK_FLOW)/views REVIEW_REPORT=$(REVIEW_DIR)/lef.txt \
	  openroad -threads $(THREADS) -exit -no_init scripts/view_review.tcl

$(foreach c,SS TT FF,view-review-$(c)): view-review-%: $(CHECK_VIEWS)
	REVIEW=model REVIEW_CORNER=$* REVIEW_VIEWS=$(CHECK_FLOW)/views REVIEW_REPORT=$(REVIEW_DIR)/$*_liberty.txt \
	  openroad -threads $(THREADS) -exit -no_init scripts/view_review.tcl
	REVIEW=block REVIEW_CORNER=$* REVIEW_VIEWS=$(CHECK_FLOW)/views REVIEW_REPORT=$(REVIEW_DIR)/$*.txt \
	  REVIEW_DB=$(CHECK_FLOW)/6_final.odb REVIEW_SPEF=$(CHECK_FLOW)/6_final.spef \
	  openroad -threads $(THREADS) -exit -no_init scripts/view_review.tcl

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
# The model's own test, function checks and coverage on the RTL, then the flow through placement
# with the floorplan and scan targets, the scan shift and four-state reset simulations, and the
# early sign-off run. CI_OUT keeps each run's reports apart.
# The function checks need only the sources, so they run beside synthesis and placement, and the
# four checks of the placed design run side by side. Each sign-off run takes CI_THREADS threads,
# which with the flow's eight keeps CI within 15 cores.
CI_OUT ?= build/ci
CI_JOBS ?= 4
CI_THREADS ?= 4

.PHONY: ci ci-function ci-model ci-flow ci-early

ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-model ci-function ci-flow

ci-model: eco-sources eco3-sources
	python3 model/ksip_model.py selftest
	python3 build/eco3/src/model/ksip_model.py selftest
	$(MAKE) --no-print-directory eco1-counter-proof

# Release 1.5's function checks follow release 1.2's, so that CI stays within 15 cores. Releases
# 1.3 and 1.4 are checked by make signoff only.
ci-function: eco3-sources
	signoff run signoff/ksip.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function -j $(CI_THREADS)
	signoff run signoff/ksip_eco3.toml --only lock,design,bench --out $(CI_OUT)/function_eco3 -j $(CI_THREADS)

ci-flow: check scan-check reset-check ci-early

ci-early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/ksip.toml --early $(FLOW_DIR)/3_place.odb --out $(CI_OUT)/early -j $(CI_THREADS)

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

# SIGN-OFF
# For release 1.2 and then for the ECO: the installed signoff command on the final database, its
# main figures compared with runs/signoff.csv (the 'record' check), then the project's own checks of
# what it doesn't measure: scan shift through every chain and the four-state reset on the final
# netlist, the Vt mix (SLVT at most 25%, RVT at least 35%) and the utilization and floorplan of the
# final database, and the clock trees (slew at every tree pin and at every pin that drives a clock
# net, a clock at every sink, insertion delay and skew, and in the shift mode a hold check on every
# scan hop) at each corner in each mode,
# the review of the hand-off views, and the release targets (1.2 for ksip, 1.3 for the ECO). Every
# check runs even when one fails, and the target fails if any did.
# signoff-record and signoff-record-eco1 run the command again with --record, which rewrites
# runs/signoff.csv; they are run on purpose, after a change that moves the figures, and the file is
# committed with the change.
SIGNOFF_OUT ?= build/signoff/ksip
ECO_SIGNOFF_OUT ?= build/signoff/ksip_eco1
ECO_CHECKS = CHECK_FLOW=$(ECO_FLOW) CHECK_DIR=$(ECO_DIR)/checks SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
  TARGETS_CHECK="python3 scripts/release13_targets.py --checks $(ECO_DIR)/checks \
  --signoff $(ECO_SIGNOFF_OUT) --frozen-signoff $(SIGNOFF_OUT) --flow $(ECO_FLOW) \
  --hashes runs/signoff-14/databases.sha256"
CLOCK_CHECKS := $(foreach c,SS TT FF,$(foreach m,func shift,clock-$(c)-$(m)))
CLOCK_DRIVER_CHECKS := $(foreach c,SS TT FF,$(foreach m,func shift,clock-drivers-$(c)-$(m)))
FINAL_CHECKS := final-scan final-reset final-vt final-floorplan $(CLOCK_CHECKS) clock-drivers $(VIEW_REVIEWS) \
  final-targets

.PHONY: signoff signoff-record signoff-own $(FINAL_CHECKS)

# Release 1.2's checks run beside the functional ECO's stage, release 1.3's beside the leakage
# ECO's and release 1.4's beside the repair ECO's, so each takes seven threads to the stage's eight;
# the repair ECO's sign-off then runs alone on fourteen. A failed check leaves a mark in build/signoff, and a stage that fails stops
# only what depends on it, since make keeps going, and leaves a mark of its own. The target fails
# on any mark.
SIGNOFF_MARKS := build/signoff/failed
ECO_SIGNOFF_THREADS ?= 14

signoff:
	rm -rf $(SIGNOFF_MARKS)
	$(MAKE) --no-print-directory -k -j 2 THREADS=7 ECO_SIGNOFF_THREADS=7 ECO2_SIGNOFF_THREADS=7 signoff-eco3-checks \
	  || { mkdir -p $(SIGNOFF_MARKS); touch $(SIGNOFF_MARKS)/build; }
	@if [ -d $(SIGNOFF_MARKS) ]; then echo "sign-off failed: $$(ls $(SIGNOFF_MARKS))"; exit 1; fi

.PHONY: signoff-ksip-checks signoff-eco1-checks signoff-eco2-checks

signoff-ksip-checks: $(FLOW_DIR)/6_final.gds views
	@mkdir -p build/signoff
	signoff run signoff/ksip.toml -j $(THREADS) --out $(SIGNOFF_OUT) || { mkdir -p $(SIGNOFF_MARKS); touch $(SIGNOFF_MARKS)/ksip; }
	$(MAKE) --no-print-directory -k signoff-own || { mkdir -p $(SIGNOFF_MARKS); touch $(SIGNOFF_MARKS)/ksip-own; }

signoff-eco1-checks: signoff-ksip-checks eco-sources $(ECO_FLOW)/6_final.gds eco1-views
	signoff run signoff/ksip_eco1.toml -j $(ECO_SIGNOFF_THREADS) --out $(ECO_SIGNOFF_OUT) || { mkdir -p $(SIGNOFF_MARKS); touch $(SIGNOFF_MARKS)/ksip_eco1; }
	$(MAKE) --no-print-directory signoff-own-eco1 || { mkdir -p $(SIGNOFF_MARKS); touch $(SIGNOFF_MARKS)/ksip_eco1-own; }
	$(MAKE) --no-print-directory eco1-counter-proof || { mkdir -p $(SIGNOFF_MARKS); touch $(SIGNOFF_MARKS)/eco1-counter-proof; }

# The own checks on the ECO's final database, its sign-off report and release 1.2's
.PHONY: signoff-own-eco1

signoff-own-eco1:
	$(MAKE) --no-print-directory -k signoff-own $(ECO_CHECKS)

# The leakage ECO is built beside release 1.3's sign-off, each taking seven threads to the
# stage's eight, and its own sign-off then runs alone
ECO2_SIGNOFF_OUT ?= build/signoff/ksip_eco2
ECO2_SIGNOFF_THREADS ?= 14
ECO2_CHECKS = CHECK_FLOW=$(ECO2_FLOW) CHECK_DIR=$(ECO2_DIR)/checks SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) \
  VT_BEFORE=$(ECO_FLOW)/6_final.odb \
  TARGETS_CHECK="python3 scripts/release14_targets.py --checks $(ECO2_DIR)/checks \
  --signoff $(ECO2_SIGNOFF_OUT) --frozen-signoff $(SIGNOFF_OUT) $(ECO_SIGNOFF_OUT) --flow $(ECO2_FLOW) \
  --hashes runs/signoff-17/databases.sha256"

.PHONY: signoff-own-eco2 signoff-record-eco2

signoff-eco2-checks: signoff-eco1-checks eco-sources $(ECO2_FLOW)/6_final.gds eco2-views
	signoff run signoff/ksip_eco2.toml -j $(ECO2_SIGNOFF_THREADS) --out $(ECO2_SIGNOFF_OUT) || { mkdir -p $(SIGNOFF_MARKS); touch $(SIGNOFF_MARKS)/ksip_eco2; }
	$(MAKE) --no-print-directory signoff-own-eco2 || { mkdir -p $(SIGNOFF_MARKS); touch $(SIGNOFF_MARKS)/ksip_eco2-own; }

signoff-own-eco2:
	$(MAKE) --no-print-directory -k signoff-own $(ECO2_CHECKS)

signoff-record-eco2: eco-sources $(ECO2_FLOW)/6_final.gds eco2-views
	signoff run signoff/ksip_eco2.toml -j $(THREADS) --record --out $(ECO2_SIGNOFF_OUT)

signoff-record: $(FLOW_DIR)/6_final.gds views
	signoff run signoff/ksip.toml -j $(THREADS) --record --out $(SIGNOFF_OUT)

signoff-record-eco1: eco-sources $(ECO_FLOW)/6_final.gds eco1-views
	signoff run signoff/ksip_eco1.toml -j $(THREADS) --record --out $(ECO_SIGNOFF_OUT)

signoff-own: $(FINAL_CHECKS)

final-scan: $(CHECK_FLOW)/6_final.gds
	scripts/scan_check.sh $(CHECK_FLOW)/6_final.v $(CHECK_FLOW)/reports/scan_chains.txt $(CHECK_DIR)/scan_final

# Release 1.5's core synchronizer has seven flops more than the earlier releases
RESET_CORE_DELAY ?= 0

final-reset: $(CHECK_FLOW)/6_final.gds
	RESET_CORE_DELAY=$(RESET_CORE_DELAY) RESET_WORK=$(CHECK_DIR)/reset scripts/reset_check.sh $(CHECK_FLOW)/6_final.v

final-vt: $(CHECK_FLOW)/6_final.gds
	RVT_MIN_PCT=35 $(OPENROAD) -db $(CHECK_FLOW)/6_final.odb scripts/vt_mix.tcl

final-floorplan: $(CHECK_FLOW)/6_final.gds
	$(OPENROAD) -db $(CHECK_FLOW)/6_final.odb scripts/check_floorplan.tcl

# Release 1.2 targets against release 1.1, from the sign-off report, the clock checks and the Vt
# report; the ECO's sign-off names the release 1.3 targets instead
TARGETS_CHECK ?= python3 scripts/release_targets.py --checks $(CHECK_DIR) --signoff $(SIGNOFF_OUT)

final-targets: vt-report $(CLOCK_CHECKS) $(CLOCK_DRIVER_CHECKS)
	$(TARGETS_CHECK)

# The clock tree of the final database, sink by sink, with a summary by gate, stage and place
.PHONY: tree-report

tree-report: $(CHECK_FLOW)/6_final.gds
	@mkdir -p $(CHECK_DIR)/tree
	TREE_DB=$(CHECK_FLOW)/6_final.odb TREE_SPEF=$(CHECK_FLOW)/6_final.spef TREE_OUT=$(CHECK_DIR)/tree/dump.tsv \
	  $(OPENROAD) scripts/clock_tree_dump.tcl > $(CHECK_DIR)/tree/dump.log 2>&1
	python3 scripts/clock_tree_summary.py $(CHECK_DIR)/tree/dump.tsv > $(CHECK_DIR)/tree/summary.txt

# Vt mix by cell count and class, hold and clock cells, and leakage at SS by class, before leakage
# recovery (the ECO database; for the leakage ECO, release 1.3's final database) and after it. A
# failing Vt check still writes a complete report, which final-targets reads, so the report goes on
# past it.
VT_BEFORE ?= $(CHECK_FLOW)/5_2_eco.odb

.PHONY: vt-report

vt-report: $(CHECK_FLOW)/6_final.gds
	@mkdir -p $(CHECK_DIR)/vt
	-$(OPENROAD) -db $(VT_BEFORE) scripts/vt_mix.tcl > $(CHECK_DIR)/vt/before.txt
	-$(OPENROAD) -db $(CHECK_FLOW)/6_final.odb scripts/vt_mix.tcl > $(CHECK_DIR)/vt/after.txt
	LEAKAGE_DB=$(VT_BEFORE) LEAKAGE_REPORT=$(CHECK_DIR)/vt/leakage_before.txt \
	  $(OPENROAD) scripts/leakage.tcl
	LEAKAGE_DB=$(CHECK_FLOW)/6_final.odb LEAKAGE_REPORT=$(CHECK_DIR)/vt/leakage_after.txt \
	  $(OPENROAD) scripts/leakage.tcl

# The figures that the README and doc/integration.rst quote, read from this build's sign-off report,
# own checks, views and Vt report; it stops on any missing file or unparsed line
.PHONY: handoff-figures

handoff-figures: vt-report
	python3 scripts/handoff_figures.py build

# The same figures of the ECO's final database, once its sign-off and own checks have run
.PHONY: handoff-figures-eco1

handoff-figures-eco1:
	$(MAKE) --no-print-directory vt-report $(ECO_CHECKS)
	python3 scripts/handoff_figures.py $(ECO_DIR) $(ECO_SIGNOFF_OUT)/report.json

# A static pattern, since make looks up no implicit rule for a phony target
$(CLOCK_CHECKS): clock-%: $(CHECK_FLOW)/6_final.gds
	@mkdir -p $(CHECK_DIR)/clock
	CHECK_DB=$(CHECK_FLOW)/6_final.odb CHECK_SPEF=$(CHECK_FLOW)/6_final.spef \
	  CHECK_CORNER=$(word 1,$(subst -, ,$*)) CHECK_MODE=$(word 2,$(subst -, ,$*)) \
	  CHECK_REPORT=$(CHECK_DIR)/clock/$*.txt $(OPENROAD) scripts/clock_check.tcl

# The slew at the pins that drive the clock nets, the port and the tree cells' outputs. Each session
# counts as made once it has written its verdict, PASS or its misses, so that the targets check
# still reads the figures of a check that misses; clock-drivers then fails on any verdict but PASS.
$(CLOCK_DRIVER_CHECKS): clock-drivers-%: $(CHECK_FLOW)/6_final.gds
	@mkdir -p $(CHECK_DIR)/clock
	rm -f $(CHECK_DIR)/clock/drivers-$*.txt
	CHECK_DB=$(CHECK_FLOW)/6_final.odb CHECK_SPEF=$(CHECK_FLOW)/6_final.spef \
	  CHECK_CORNER=$(word 1,$(subst -, ,$*)) CHECK_MODE=$(word 2,$(subst -, ,$*)) \
	  CHECK_REPORT=$(CHECK_DIR)/clock/drivers-$*.txt $(OPENROAD) scripts/clock_driver_check.tcl \
	  || tail -n 1 $(CHECK_DIR)/clock/drivers-$*.txt | grep -qx 'FAIL: [0-9]* misses'

.PHONY: clock-drivers

clock-drivers: $(CLOCK_DRIVER_CHECKS)
	@status=0; for check in $(CLOCK_DRIVER_CHECKS:clock-drivers-%=%); do \
	  verdict=$$(tail -n 1 $(CHECK_DIR)/clock/drivers-$$check.txt); echo "clock drivers $$check: $$verdict"; \
	  [ "$$verdict" = PASS ] || status=1; done; exit $$status

# FUNCTIONAL ECO 1 (RELEASE 1.3)
# Release 1.2 stays as it is built above. The ECO's RTL, bench and model changes are patches in
# eco/, applied to copies in build/eco1/src; the patched RTL is synthesized with release 1.2's
# settings (a copy of flow/config.mk beside it), and the ECO stage edits a copy of release 1.2's
# final database. Each part of the copy is made again only when the content of its inputs changes.
ECO_SYNTH_HOME := $(CURDIR)/$(ECO_DIR)/synth
ECO_SYNTH_RESULTS := $(ECO_SYNTH_HOME)/results/asap7/ksip/$(FLOW_VARIANT)
ECO_SYNTH_REPORTS := $(ECO_SYNTH_HOME)/reports/asap7/ksip/$(FLOW_VARIANT)

.PHONY: eco-sources eco-synth

eco-sources: $(ECO_SRC)/rtl.done $(ECO_SRC)/tb.done $(ECO_SRC)/model.done

# Copy a committed folder into the source copy and apply its patch from eco/
define eco_copy
	rm -rf $(ECO_SRC)/$(1)
	@mkdir -p $(ECO_SRC)
	cp -r $(1) $(ECO_SRC)/$(1)
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < eco/$(1).patch
	touch $@
endef

$(ECO_SRC)/rtl.done: $(call content,$(wildcard rtl/*.sv) eco/rtl.patch flow/config.mk $(wildcard constraints/*))
	$(call eco_copy,rtl)
	rm -rf $(ECO_SRC)/constraints $(ECO_SRC)/flow
	cp -r constraints $(ECO_SRC)/constraints
	mkdir -p $(ECO_SRC)/flow
	cp flow/config.mk $(ECO_SRC)/flow/config.mk

$(ECO_SRC)/tb.done: $(call content,$(wildcard tb/*) eco/tb.patch)
	$(call eco_copy,tb)

$(ECO_SRC)/model.done: $(call content,$(wildcard model/*.py) eco/model.patch)
	$(call eco_copy,model)

eco-synth: $(ECO_FLOW)/1_synth.v

$(ECO_FLOW)/1_synth.v: $(ECO_SRC)/rtl.done
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(ECO_SRC)/flow/config.mk \
	  WORK_HOME=$(ECO_SYNTH_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) \
	  DONT_USE_CELLS='$(DONT_USE)' $(ECO_SYNTH_RESULTS)/1_2_yosys.v
	@mkdir -p $(ECO_FLOW)/reports
	cp $(ECO_SYNTH_RESULTS)/1_2_yosys.v $@
	cp $(ECO_SYNTH_REPORTS)/synth_stat.txt $(ECO_FLOW)/reports/synth_stat.txt

# ECO STAGE
# The patch is derived from the resynthesized netlist against release 1.2's, and the stage applies
# it to a copy of release 1.2's final database. Recovery, finishing and views then run as for
# release 1.2, in the ECO's own folder.
define eco_stage
	@mkdir -p $(ECO_FLOW)/logs
	FLOW_DIR=$(ECO_FLOW) $(2) $(OPENROAD) $(1) 2>&1 | tee $(ECO_FLOW)/logs/$(basename $(notdir $@)).log; \
	  test $${PIPESTATUS[0]} -eq 0
endef

.PHONY: eco1

eco1: $(ECO_FLOW)/6_final.gds

$(ECO_FLOW)/patch.tcl: $(ECO_FLOW)/1_synth.v $(FLOW_DIR)/1_synth.v $(call content,flow/scripts/eco1_patch.py)
	python3 flow/scripts/eco1_patch.py --new $(ECO_FLOW)/1_synth.v --old $(FLOW_DIR)/1_synth.v --out $@

$(ECO_FLOW)/5_2_eco.odb: $(FLOW_DIR)/6_final.gds $(ECO_FLOW)/patch.tcl \
  $(call content,flow/scripts/eco1.tcl flow/scripts/eco_route.tcl) $(STAGE_DEPENDS)
	$(call eco_stage,flow/scripts/eco1.tcl,ECO_START=$(FLOW_DIR)/6_final.odb ECO_PATCH=$(ECO_FLOW)/patch.tcl)

$(ECO_FLOW)/5_recover.odb: $(ECO_FLOW)/5_2_eco.odb $(call content,flow/scripts/eco1_recover.tcl)
	$(call eco_stage,flow/scripts/eco1_recover.tcl)

$(ECO_FLOW)/6_final.gds: export QT_QPA_PLATFORM = offscreen
$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/5_recover.odb $(call content,flow/scripts/final.tcl)
	$(call eco_stage,flow/scripts/final.tcl)

# HAND-OFF VIEWS OF AN ECO
# Each ECO builds the hand-off set with release 1.2's views.tcl in its own flow folder. views.tcl
# names 'make views' in each view's first line; an ECO's views name their own target there.
# Arguments: the ECO's name and its flow folder.
define eco_views
.PHONY: $(1)-views $(1)-views-commit

$(1)-views: $$(subst $$(FLOW_DIR)/,$(2)/,$$(VIEW_FILES))
	cp $(2)/6_final.gds $(2)/6_final.v $(2)/6_final.spef $(2)/views/

$(2)/views/ksip_%.lib: $(2)/6_final.gds $$(call content,flow/scripts/views.tcl scripts/corner_liberty.tcl $$(wildcard constraints/*))
	FLOW_DIR=$(2) VIEW=$$(shell echo $$* | tr a-z A-Z) $$(OPENROAD) flow/scripts/views.tcl > $(2)/logs/views_$$*.log 2>&1
	sed -i "1s/'make views' from the final database/'make $(1)-views' from the ECO's final database/" $$@

$(2)/views/ksip.lef: $(2)/6_final.gds $$(call content,flow/scripts/views.tcl scripts/corner_liberty.tcl $$(wildcard constraints/*))
	FLOW_DIR=$(2) VIEW=lef $$(OPENROAD) flow/scripts/views.tcl > $(2)/logs/views_lef.log 2>&1
	sed -i "1s/'make views' from the final database/'make $(1)-views' from the ECO's final database/" $$@

$(2)/views/ksip_func.sdc $(2)/views/ksip_shift.sdc: $(2)/views/ksip_%.sdc: $(2)/6_final.gds $$(call content,flow/scripts/views.tcl scripts/corner_liberty.tcl $$(wildcard constraints/*))
	FLOW_DIR=$(2) VIEW=$$* $$(OPENROAD) flow/scripts/views.tcl > $(2)/logs/views_$$*.log 2>&1

# The ECO's committed views live in views/$(1), apart from release 1.2's
$(1)-views-commit: $$(subst $$(FLOW_DIR)/,$(2)/,$$(COMMITTED_VIEWS))
	@mkdir -p views/$(1)
	cp $$^ views/$(1)/
endef

$(eval $(call eco_views,eco1,$(ECO_FLOW)))

# RESULT_STALL_COUNT by k-induction on the patched ksip_regs, from every count including the wrap
# at 2^32, which the bench never reaches; three mutants of the counter must each be refused
.PHONY: eco1-counter-proof

eco1-counter-proof: $(ECO_SRC)/rtl.done
	tests/eco1_counter/prove.sh $(ECO_SRC)/rtl $(ECO_DIR)/checks/counter_proof

# LEAKAGE ECO 2 (RELEASE 1.4)
# Vt swaps on a copy of release 1.3's final database with its extracted parasitics
# (flow/scripts/eco2.py): the clock tree's buffers first, each batch judged in fresh sessions of
# both modes at SS and FF, then flops and logic in a session opened on the final tree. No cell is
# added or moved and no wire changes, so the finishing stage only writes the GDS, netlist and
# extraction again; the chain table is release 1.3's.
ECO2_SOURCES := flow/scripts/eco2.py flow/scripts/eco2_apply.tcl flow/scripts/eco2_judge.tcl \
  flow/scripts/eco2_recover.tcl flow/scripts/eco2_tree.tcl flow/scripts/vt_costs.py flow/scripts/vt_swap.tcl \
  flow/scripts/slack_table.tcl scripts/clock_check.tcl scripts/corner_liberty.tcl $(wildcard constraints/*)

.PHONY: eco2

eco2: $(ECO2_FLOW)/6_final.gds

$(ECO2_FLOW)/5_recover.odb: $(ECO_FLOW)/6_final.gds $(call content,$(ECO2_SOURCES))
	rm -rf $(ECO2_FLOW)/work
	@mkdir -p $(ECO2_FLOW)/logs $(ECO2_FLOW)/reports
	cp $(ECO_FLOW)/reports/scan_chains.txt $(ECO2_FLOW)/reports/scan_chains.txt
	python3 flow/scripts/eco2.py --start $(ECO_FLOW)/6_final.odb --spef $(ECO_FLOW)/6_final.spef \
	  --flow $(ECO2_FLOW) --threads $(FLOW_THREADS) 2>&1 | tee $(ECO2_FLOW)/logs/5_recover.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(ECO2_FLOW)/6_final.gds: export QT_QPA_PLATFORM = offscreen
$(ECO2_FLOW)/6_final.gds: $(ECO2_FLOW)/5_recover.odb $(call content,flow/scripts/final.tcl flow/scripts/slack_table.tcl) \
  $(STAGE_DEPENDS)
	FLOW_DIR=$(ECO2_FLOW) $(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(ECO2_FLOW)/logs/6_final.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(eval $(call eco_views,eco2,$(ECO2_FLOW)))

# REPAIR ECO 3 (RELEASE 1.5)
# Release 1.3's patches, then the repair's own from eco/eco3, applied to fresh copies in
# build/eco3/src. The patched RTL is synthesized with release 1.2's settings, and the stage edits a
# copy of release 1.4's final database.
ECO3_DIR   := build/eco3
ECO3_SRC   := $(ECO3_DIR)/src
ECO3_FLOW  := $(ECO3_DIR)/flow
ECO3_SYNTH_HOME := $(CURDIR)/$(ECO3_DIR)/synth
ECO3_SYNTH_RESULTS := $(ECO3_SYNTH_HOME)/results/asap7/ksip/$(FLOW_VARIANT)
ECO3_SYNTH_REPORTS := $(ECO3_SYNTH_HOME)/reports/asap7/ksip/$(FLOW_VARIANT)

.PHONY: eco3-sources eco3-synth

eco3-sources: $(ECO3_SRC)/rtl.done $(ECO3_SRC)/tb.done $(ECO3_SRC)/model.done

define eco3_copy
	rm -rf $(ECO3_SRC)/$(1)
	@mkdir -p $(ECO3_SRC)
	cp -r $(1) $(ECO3_SRC)/$(1)
	patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch --quiet < eco/$(1).patch
	if [ -f eco/eco3/$(1).patch ]; then patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch --quiet < eco/eco3/$(1).patch; fi
	touch $@
endef

$(ECO3_SRC)/rtl.done: $(call content,$(wildcard rtl/*.sv) eco/rtl.patch eco/eco3/rtl.patch flow/config.mk $(wildcard constraints/*))
	$(call eco3_copy,rtl)
	rm -rf $(ECO3_SRC)/constraints $(ECO3_SRC)/flow
	cp -r constraints $(ECO3_SRC)/constraints
	mkdir -p $(ECO3_SRC)/flow
	cp flow/config.mk $(ECO3_SRC)/flow/config.mk

$(ECO3_SRC)/tb.done: $(call content,$(wildcard tb/*) eco/tb.patch $(wildcard eco/eco3/tb.patch))
	$(call eco3_copy,tb)

$(ECO3_SRC)/model.done: $(call content,$(wildcard model/*.py) eco/model.patch $(wildcard eco/eco3/model.patch))
	$(call eco3_copy,model)

eco3-synth: $(ECO3_FLOW)/1_synth.v

$(ECO3_FLOW)/1_synth.v: $(ECO3_SRC)/rtl.done
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(ECO3_SRC)/flow/config.mk \
	  WORK_HOME=$(ECO3_SYNTH_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) \
	  DONT_USE_CELLS='$(DONT_USE)' $(ECO3_SYNTH_RESULTS)/1_2_yosys.v
	@mkdir -p $(ECO3_FLOW)/reports
	cp $(ECO3_SYNTH_RESULTS)/1_2_yosys.v $@
	cp $(ECO3_SYNTH_REPORTS)/synth_stat.txt $(ECO3_FLOW)/reports/synth_stat.txt

# ECO 3 STAGE
# The patch is derived from the resynthesized netlist against release 1.4's final netlist. The
# registers whose next state the repair changed are named here; any other register whose cone
# reaches a new flop, such as the last flop of the core's reset synchronizer, is found by the
# derivation.
ECO3_CHANGED := $(foreach register,state core_req reg_ack u_gate_access,--changed 'u_reg_frontend.$(register)*') \
  --changed 'u_sequencer.sweep_active*'

.PHONY: eco3

eco3: $(ECO3_FLOW)/6_final.gds

$(ECO3_FLOW)/patch.tcl: $(ECO3_FLOW)/1_synth.v $(ECO2_FLOW)/6_final.gds \
  $(call content,flow/scripts/eco3_patch.py flow/scripts/eco1_patch.py)
	python3 flow/scripts/eco3_patch.py --new $(ECO3_FLOW)/1_synth.v --old $(ECO2_FLOW)/6_final.v \
	  $(ECO3_CHANGED) --out $@

$(ECO3_FLOW)/5_2_eco.odb: $(ECO2_FLOW)/6_final.gds $(ECO3_FLOW)/patch.tcl \
  $(call content,flow/scripts/eco3.tcl flow/scripts/eco_route.tcl) $(STAGE_DEPENDS)
	@mkdir -p $(ECO3_FLOW)/logs
	FLOW_DIR=$(ECO3_FLOW) ECO_START=$(ECO2_FLOW)/6_final.odb ECO_PATCH=$(ECO3_FLOW)/patch.tcl \
	  $(OPENROAD) flow/scripts/eco3.tcl 2>&1 | tee $(ECO3_FLOW)/logs/5_2_eco.log; test $${PIPESTATUS[0]} -eq 0

# The drivers of clock nets over the clock-path slew limit on the routed, extracted database take
# their SLVT twins (flow/scripts/clock_drivers.tcl); no cell moves and no wire changes
$(ECO3_FLOW)/5_recover.odb: $(ECO3_FLOW)/5_2_eco.odb $(call content,flow/scripts/clock_drivers.tcl \
  flow/scripts/slack_table.tcl constraints/ksip_func.sdc) $(STAGE_DEPENDS)
	FLOW_DIR=$(ECO3_FLOW) DRIVERS_START=$(ECO3_FLOW)/5_2_eco.odb DRIVERS_SPEF=$(ECO3_FLOW)/5_2_eco.spef \
	  DRIVERS_OUT=$(ECO3_FLOW)/5_recover.odb DRIVERS_REPORT=$(ECO3_FLOW)/reports/eco3_drivers.txt \
	  $(OPENROAD) flow/scripts/clock_drivers.tcl 2>&1 | tee $(ECO3_FLOW)/logs/5_3_drivers.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(ECO3_FLOW)/6_final.gds: export QT_QPA_PLATFORM = offscreen
$(ECO3_FLOW)/6_final.gds: $(ECO3_FLOW)/5_recover.odb $(call content,flow/scripts/final.tcl flow/scripts/slack_table.tcl)
	FLOW_DIR=$(ECO3_FLOW) $(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(ECO3_FLOW)/logs/6_final.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(eval $(call eco_views,eco3,$(ECO3_FLOW)))

# SIGN-OFF OF ECO 3
ECO3_SIGNOFF_OUT ?= build/signoff/ksip_eco3
ECO3_SIGNOFF_THREADS ?= 14
ECO3_CHECKS = CHECK_FLOW=$(ECO3_FLOW) CHECK_DIR=$(ECO3_DIR)/checks SIGNOFF_OUT=$(ECO3_SIGNOFF_OUT) \
  VT_BEFORE=$(ECO2_FLOW)/6_final.odb RESET_CORE_DELAY=7 \
  TARGETS_CHECK="python3 scripts/release15_targets.py --checks $(ECO3_DIR)/checks \
  --signoff $(ECO3_SIGNOFF_OUT) --frozen-signoff $(SIGNOFF_OUT) $(ECO_SIGNOFF_OUT) $(ECO2_SIGNOFF_OUT) \
  --flow $(ECO3_FLOW) --hashes runs/signoff-17/databases.sha256 runs/signoff-19/eco2_databases.sha256"

.PHONY: signoff-eco3-checks signoff-own-eco3 signoff-record-eco3

signoff-eco3-checks: signoff-eco2-checks eco3-sources $(ECO3_FLOW)/6_final.gds eco3-views
	signoff run signoff/ksip_eco3.toml -j $(ECO3_SIGNOFF_THREADS) --out $(ECO3_SIGNOFF_OUT) || { mkdir -p $(SIGNOFF_MARKS); touch $(SIGNOFF_MARKS)/ksip_eco3; }
	$(MAKE) --no-print-directory signoff-own-eco3 || { mkdir -p $(SIGNOFF_MARKS); touch $(SIGNOFF_MARKS)/ksip_eco3-own; }

signoff-own-eco3:
	$(MAKE) --no-print-directory -k signoff-own $(ECO3_CHECKS)

signoff-record-eco3: eco3-sources $(ECO3_FLOW)/6_final.gds eco3-views
	signoff run signoff/ksip_eco3.toml -j $(THREADS) --record --out $(ECO3_SIGNOFF_OUT)
