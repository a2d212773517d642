PROJECT_DIR := $(CURDIR)
PYTHON ?= python3
THREADS ?= 8
# the detailed router scales with threads and its result depends on their count, so it is pinned apart
DROUTE_THREADS ?= 14

# physical flow settings
FLOW_BUILD ?= build/flow
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SCRIPTS := flow/scripts
FLOW_SETTINGS := flow/settings.tcl flow/scripts/setup.tcl
LATE_SETTINGS := flow/settings_late.tcl
# the flow builds to the ECO revision's port budgets, and sign-off reads func.sdc alone
FLOW_SDC := flow/constraints/func.sdc flow/constraints/flow.sdc
RESULTS := $(FLOW_BUILD)/results/asap7/warp_issue/base
STAGE := $(PYTHON) flow/stage.py --dir $(FLOW_BUILD) --setting FLOW_TRIAL
OPENROAD := openroad -exit -no_init -threads $(THREADS)

export FLOW_BUILD
export FLOW_RESULTS := $(RESULTS)

# the platform file overwrites DONT_USE_CELLS, so it goes on the command line
# DFFHQx4 has no scan twin, and SLVT is kept for timing repair
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L *_ASAP7_75t_SL
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk PROJECT_DIR=$(PROJECT_DIR) \
	WORK_HOME=$(PROJECT_DIR)/$(FLOW_BUILD) NUM_CORES=$(THREADS) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" DONT_USE_CELLS="$(SYNTH_DONT_USE)"

.PHONY: synth floorplan macros pins pdn scan place repair detail chains cts cts-repair leaves groute droute fill eco final gds flow

# synthesis
synth:
	$(if $(strip $(RTL_FILES)),,$(error design.json lists no RTL files))
	$(STAGE) 1_synth --inputs $(RTL_FILES) flow/config.mk \
		--outputs $(RESULTS)/1_2_yosys.v -- \
		bash -c '$(ORFS) clean_synth && $(ORFS) $(PROJECT_DIR)/$(RESULTS)/1_2_yosys.v'

# floorplan, power grid and scan
floorplan: synth
	$(STAGE) 2_1_floorplan --inputs $(RESULTS)/1_2_yosys.v $(FLOW_SETTINGS) $(FLOW_SCRIPTS)/floorplan.tcl \
		--outputs $(RESULTS)/2_1_floorplan.odb -- \
		$(OPENROAD) $(FLOW_SCRIPTS)/floorplan.tcl

macros: floorplan
	$(STAGE) 2_2_macros --inputs $(RESULTS)/2_1_floorplan.odb $(FLOW_SETTINGS) $(FLOW_SCRIPTS)/macros.tcl \
		--outputs $(RESULTS)/2_2_macros.odb -- \
		$(OPENROAD) $(FLOW_SCRIPTS)/macros.tcl

pins: macros
	$(STAGE) 2_3_pins --inputs $(RESULTS)/2_2_macros.odb $(FLOW_SETTINGS) $(FLOW_SCRIPTS)/pins.tcl $(FLOW_SCRIPTS)/pin_order.tcl flow/pin_order.txt \
		--outputs $(RESULTS)/2_3_pins.odb -- \
		$(OPENROAD) $(FLOW_SCRIPTS)/pins.tcl

pdn: pins
	$(STAGE) 2_4_pdn --inputs $(RESULTS)/2_3_pins.odb $(FLOW_SETTINGS) $(FLOW_SCRIPTS)/pdn.tcl \
		--outputs $(RESULTS)/2_4_pdn.odb -- \
		$(OPENROAD) $(FLOW_SCRIPTS)/pdn.tcl

scan: pdn
	$(STAGE) 2_5_scan --inputs $(RESULTS)/2_4_pdn.odb $(FLOW_SETTINGS) $(FLOW_SCRIPTS)/scan.tcl \
		--outputs $(RESULTS)/2_5_scan.odb -- \
		$(OPENROAD) $(FLOW_SCRIPTS)/scan.tcl

# placement
place: scan
	$(STAGE) 3_1_place --inputs $(RESULTS)/2_5_scan.odb $(FLOW_SETTINGS) $(FLOW_SCRIPTS)/place.tcl $(FLOW_SDC) \
		--outputs $(RESULTS)/3_1_place.odb -- \
		$(OPENROAD) $(FLOW_SCRIPTS)/place.tcl

repair: place
	$(STAGE) 3_2_repair --inputs $(RESULTS)/3_1_place.odb $(FLOW_SETTINGS) $(FLOW_SCRIPTS)/repair.tcl $(FLOW_SDC) \
		--outputs $(RESULTS)/3_2_repair.odb -- \
		$(OPENROAD) $(FLOW_SCRIPTS)/repair.tcl

detail: repair
	$(STAGE) 3_3_detail --inputs $(RESULTS)/3_2_repair.odb $(FLOW_SETTINGS) $(FLOW_SCRIPTS)/detail.tcl $(FLOW_SDC) \
		--outputs $(RESULTS)/3_3_detail.odb -- \
		$(OPENROAD) $(FLOW_SCRIPTS)/detail.tcl

# scan chains and clock tree
chains: detail
	$(STAGE) 3_4_chains --inputs $(RESULTS)/3_3_detail.odb $(FLOW_SETTINGS) $(FLOW_SCRIPTS)/chains.tcl $(FLOW_SDC) \
		--outputs $(RESULTS)/3_4_chains.odb $(RESULTS)/scan_chains.txt -- \
		$(OPENROAD) $(FLOW_SCRIPTS)/chains.tcl

cts: chains
	$(STAGE) 4_1_cts --inputs $(RESULTS)/3_4_chains.odb $(FLOW_SETTINGS) $(LATE_SETTINGS) $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/balance.tcl $(FLOW_SDC) \
		--outputs $(RESULTS)/4_1_cts.odb -- \
		$(OPENROAD) $(FLOW_SCRIPTS)/cts.tcl

cts-repair: cts
	$(STAGE) 4_2_cts_repair --inputs $(RESULTS)/4_1_cts.odb $(FLOW_SETTINGS) $(LATE_SETTINGS) $(FLOW_SCRIPTS)/cts_repair.tcl $(FLOW_SDC) \
		--outputs $(RESULTS)/4_2_cts_repair.odb -- \
		$(OPENROAD) $(FLOW_SCRIPTS)/cts_repair.tcl

leaves: cts-repair
	$(STAGE) 4_3_leaves --inputs $(RESULTS)/4_2_cts_repair.odb $(FLOW_SETTINGS) $(LATE_SETTINGS) $(FLOW_SCRIPTS)/leaves.tcl $(FLOW_SDC) \
		--outputs $(RESULTS)/4_3_leaves.odb -- \
		$(OPENROAD) $(FLOW_SCRIPTS)/leaves.tcl

# routing
groute: leaves
	$(STAGE) 5_1_groute --inputs $(RESULTS)/4_3_leaves.odb $(FLOW_SETTINGS) $(LATE_SETTINGS) $(FLOW_SCRIPTS)/groute.tcl $(FLOW_SDC) \
		--outputs $(RESULTS)/5_1_groute.odb -- \
		$(OPENROAD) $(FLOW_SCRIPTS)/groute.tcl

droute: groute
	$(STAGE) 5_2_droute --inputs $(RESULTS)/5_1_groute.odb $(FLOW_SETTINGS) $(LATE_SETTINGS) $(FLOW_SCRIPTS)/droute.tcl \
		--outputs $(RESULTS)/5_2_droute.odb -- \
		openroad -exit -no_init -threads $(DROUTE_THREADS) $(FLOW_SCRIPTS)/droute.tcl

fill: droute
	$(STAGE) 5_3_fill --inputs $(RESULTS)/5_2_droute.odb $(FLOW_SETTINGS) $(LATE_SETTINGS) $(FLOW_SCRIPTS)/fill.tcl $(FLOW_SCRIPTS)/rvt.tcl $(FLOW_SDC) \
		--outputs $(RESULTS)/5_3_fill.odb $(RESULTS)/5_3_fill.spef -- \
		$(OPENROAD) $(FLOW_SCRIPTS)/fill.tcl

# last repairs on the routed database (flavour swaps, which need no route), then the final
# database, netlist, DEF and GDS
eco: fill
	$(STAGE) 6_1_eco --inputs $(RESULTS)/5_3_fill.odb $(RESULTS)/5_3_fill.spef $(FLOW_SETTINGS) $(LATE_SETTINGS) $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_apply.tcl $(FLOW_SCRIPTS)/rvt.tcl $(FLOW_SDC) \
		--outputs $(RESULTS)/6_1_eco.swaps $(RESULTS)/6_1_eco.odb -- \
		sh -c '$(OPENROAD) $(FLOW_SCRIPTS)/eco.tcl && $(OPENROAD) $(FLOW_SCRIPTS)/eco_apply.tcl'

final: eco
	$(STAGE) 6_2_final --inputs $(RESULTS)/6_1_eco.odb $(FLOW_SETTINGS) $(LATE_SETTINGS) $(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/rvt.tcl $(FLOW_SDC) \
		--outputs $(RESULTS)/final.odb $(RESULTS)/final.v $(RESULTS)/final.def $(RESULTS)/final.gds -- \
		$(OPENROAD) $(FLOW_SCRIPTS)/final.tcl

gds: final

flow: detail

# checks
PLACED ?= $(RESULTS)/3_1_place.odb
CHECK_ENV := CHECK_START=$(RESULTS)/2_1_floorplan.odb

.PHONY: check-flow check-floorplan check-floorplan-bad signoff-early flow-ci place-report

check-flow: place
	CHECK_DATABASE=$(PLACED) $(OPENROAD) $(FLOW_SCRIPTS)/ci_checks.tcl > $(FLOW_BUILD)/logs/check_flow.log 2>&1 \
		|| { grep -v '^  ' $(FLOW_BUILD)/logs/check_flow.log | tail -20; exit 1; }
	@tail -1 $(FLOW_BUILD)/logs/check_flow.log

check-floorplan: place
	$(CHECK_ENV) CHECK_PLACED=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl

# the bad case must fail on every fault that it plants
check-floorplan-bad: place
	mkdir -p $(FLOW_BUILD)/floorplan_bad
	CHECK_PLACED=$(PLACED) CHECK_BAD=$(FLOW_BUILD)/floorplan_bad/placed.odb $(OPENROAD) tests/cases/floorplan_bad.tcl \
		> $(FLOW_BUILD)/floorplan_bad/plant.log 2>&1
	! $(CHECK_ENV) CHECK_PLACED=$(FLOW_BUILD)/floorplan_bad/placed.odb $(OPENROAD) scripts/check_floorplan.tcl \
		> $(FLOW_BUILD)/floorplan_bad/check.log 2>&1
	for fault in 'in the keep-out' 'off their planned side' 'not R0 or MY' 'flops without scan' 'beyond M7'; do \
		grep -q "^FAIL.*$$fault" $(FLOW_BUILD)/floorplan_bad/check.log || { echo "bad case not caught: $$fault"; exit 1; }; \
	done
	@echo "check_floorplan fails on the bad case as it should"

signoff-early: place
	signoff run signoff/warp_issue.toml --early $(PLACED) --out $(FLOW_BUILD)/signoff-early

# timing-driven placement takes 45 minutes, so CI places for wirelength
flow-ci: export FLOW_TRIAL := $(PROJECT_DIR)/flow/ci_placement.tcl
flow-ci: check-flow check-floorplan check-floorplan-bad signoff-early

# placement reports: worst paths, vt mix, congestion and a picture
place-report: detail
	$(OPENROAD) $(FLOW_SCRIPTS)/report_place.tcl > $(FLOW_BUILD)/logs/report_place.log 2>&1
	$(OPENROAD) $(FLOW_SCRIPTS)/congestion.tcl > $(FLOW_BUILD)/logs/congestion.log 2>&1
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(FLOW_SCRIPTS)/image.tcl > $(FLOW_BUILD)/logs/image.log 2>&1
	grep -E '^(worst|tns|cells|Design)' $(FLOW_BUILD)/logs/report_place.log
	grep -A12 'Final congestion report' $(FLOW_BUILD)/logs/congestion.log

# project checks and hand-off views
-include flow/checks.mk
-include flow/eco.mk
-include flow/views.mk

# function checks and the model
SIGNOFF_OUT ?= build/signoff

.PHONY: bench bench-collectors mutants model-check ci

bench:
	signoff run signoff/warp_issue.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench -j $(THREADS)

# the bench with two, three and four collectors
bench-collectors:
	$(PYTHON) scripts/bench_collectors.py

mutants:
	signoff run signoff/warp_issue.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function -j $(THREADS)

model-check:
	$(PYTHON) -m pytest -q model/tests
	$(PYTHON) model/warp_issue_model.py case --check

# the README's test command
ci: mutants model-check flow-ci
