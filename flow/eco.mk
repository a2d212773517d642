# ECO revision
# made on the routed base database by its own stages, which never run a base stage; the constraints
# and pin order that differ from the base are patches in eco/, applied to copies in the build folder
ECO_BUILD ?= build/eco
ECO_RESULTS := $(ECO_BUILD)/results
ECO_FUNC_SDC := $(ECO_BUILD)/func.sdc
ECO_SHIFT_SDC := flow/constraints/shift.sdc
ECO_PIN_ORDER := $(ECO_BUILD)/pin_order.txt
ECO_STAGE := $(PYTHON) flow/stage.py --dir $(ECO_BUILD)
ECO_ENV := env FLOW_BUILD=$(ECO_BUILD) FLOW_RESULTS=$(ECO_RESULTS)

.PHONY: eco-inputs eco-edit eco-droute eco-fill eco-swaps eco-final eco-revision eco-count eco-count-bad

# a copy is written only when its content changes, so that the stages see the same file
eco-inputs: final
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/logs
	patch -s -o - flow/constraints/func.sdc eco/func.sdc.patch > $(ECO_FUNC_SDC).new
	patch -s -o - flow/pin_order.txt eco/pin_order.patch > $(ECO_PIN_ORDER).new
	for file in $(ECO_FUNC_SDC) $(ECO_PIN_ORDER); do \
		cmp -s $$file.new $$file && rm $$file.new || mv $$file.new $$file; \
	done
	cp $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt

eco-edit: eco-inputs
	$(ECO_STAGE) eco_1_edit --inputs $(RESULTS)/final.odb $(FLOW_SETTINGS) $(LATE_SETTINGS) eco/edit.tcl \
		$(FLOW_SCRIPTS)/pin_order.tcl $(FLOW_SCRIPTS)/rvt.tcl $(ECO_FUNC_SDC) $(ECO_PIN_ORDER) \
		--outputs $(ECO_RESULTS)/5_1_groute.odb -- \
		$(ECO_ENV) ECO_BASE=$(RESULTS)/final.odb ECO_SDC=$(ECO_FUNC_SDC) ECO_PIN_ORDER=$(ECO_PIN_ORDER) \
		$(OPENROAD) eco/edit.tcl

# detailed route of the nets without wires, again after a pin without access point
ECO_ROUTE_ATTEMPTS ?= 6
# pinned apart from the base's, since the base's sign-off runs beside it
ECO_ROUTE_THREADS ?= 8
eco-droute: eco-edit
	$(ECO_STAGE) eco_2_droute --inputs $(ECO_RESULTS)/5_1_groute.odb $(FLOW_SETTINGS) $(LATE_SETTINGS) eco/droute.tcl eco/droute.sh \
		--outputs $(ECO_RESULTS)/5_2_droute.odb -- \
		$(ECO_ENV) ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) sh eco/droute.sh

# the base's fill, flavour and final stages, run on the revision's folder

eco-fill: eco-droute
	$(ECO_STAGE) eco_3_fill --inputs $(ECO_RESULTS)/5_2_droute.odb $(FLOW_SETTINGS) $(LATE_SETTINGS) $(FLOW_SCRIPTS)/fill.tcl $(FLOW_SCRIPTS)/rvt.tcl $(FLOW_SDC) \
		--outputs $(ECO_RESULTS)/5_3_fill.odb $(ECO_RESULTS)/5_3_fill.spef -- \
		$(ECO_ENV) $(OPENROAD) $(FLOW_SCRIPTS)/fill.tcl

# flavour swaps keep the flops, macros and clock tree cells
eco-swaps: eco-fill
	$(ECO_STAGE) eco_4_swaps --inputs $(ECO_RESULTS)/5_3_fill.odb $(ECO_RESULTS)/5_3_fill.spef $(FLOW_SETTINGS) $(LATE_SETTINGS) \
		$(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_apply.tcl $(FLOW_SCRIPTS)/rvt.tcl $(FLOW_SDC) \
		--outputs $(ECO_RESULTS)/6_1_eco.swaps $(ECO_RESULTS)/6_1_eco.odb -- \
		$(ECO_ENV) ECO_FROZEN_TREE=1 sh -c '$(OPENROAD) $(FLOW_SCRIPTS)/eco.tcl && $(OPENROAD) $(FLOW_SCRIPTS)/eco_apply.tcl'

eco-final: eco-swaps
	$(ECO_STAGE) eco_5_final --inputs $(ECO_RESULTS)/6_1_eco.odb $(FLOW_SETTINGS) $(LATE_SETTINGS) $(FLOW_SCRIPTS)/final.tcl \
		$(FLOW_SCRIPTS)/rvt.tcl $(FLOW_SDC) \
		--outputs $(ECO_RESULTS)/final.odb $(ECO_RESULTS)/final.v $(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.gds -- \
		$(ECO_ENV) $(OPENROAD) $(FLOW_SCRIPTS)/final.tcl

# disturbed instances against the specification's 5%
eco-count: eco-final
	ECO_BASE=$(RESULTS)/final.odb ECO_REVISION=$(ECO_RESULTS)/final.odb $(OPENROAD) scripts/eco_count.tcl \
		> $(ECO_BUILD)/logs/eco_count.log 2>&1 || { grep -v '^\[' $(ECO_BUILD)/logs/eco_count.log | tail -5; exit 1; }
	grep -E '^(pass|FAIL|base|added)' $(ECO_BUILD)/logs/eco_count.log

# the count must fail on a revision with a tenth of the cells moved
eco-count-bad:
	mkdir -p $(ECO_BUILD)/count_bad
	ECO_BASE=$(RESULTS)/final.odb ECO_BAD=$(ECO_BUILD)/count_bad/final.odb $(OPENROAD) tests/cases/eco_count_bad.tcl \
		> $(ECO_BUILD)/count_bad/plant.log 2>&1
	ECO_BASE=$(RESULTS)/final.odb ECO_REVISION=$(ECO_BUILD)/count_bad/final.odb $(OPENROAD) scripts/eco_count.tcl \
		> $(ECO_BUILD)/count_bad/check.log 2>&1; \
		status=$$?; test $$status -eq 1 || { echo "eco_count exited with $$status, not 1, see $(ECO_BUILD)/count_bad/check.log"; exit 1; }
	grep -q '^FAIL .* over 5%' $(ECO_BUILD)/count_bad/check.log \
		|| { echo "eco_count did not fail the moved cells"; exit 1; }
	grep -q '^FAIL .* flops, macros or clock tree cells changed' $(ECO_BUILD)/count_bad/check.log \
		|| { echo "eco_count did not fail the moved flops"; exit 1; }
	@echo "eco_count fails on a revision with a tenth of the cells moved, flops among them"

eco-revision: eco-count

# the revision's floorplan check must fail on a load-return pin beside the band and one on the south edge
.PHONY: eco-floorplan-bad
eco-floorplan-bad:
	mkdir -p $(ECO_BUILD)/floorplan_bad
	CHECK_PLACED=$(ECO_RESULTS)/final.odb CHECK_BAD=$(ECO_BUILD)/floorplan_bad/final.odb $(OPENROAD) tests/cases/floorplan_bad_eco.tcl \
		> $(ECO_BUILD)/floorplan_bad/plant.log 2>&1
	! CHECK_REVISION=eco CHECK_START=$(RESULTS)/2_1_floorplan.odb CHECK_PLACED=$(ECO_BUILD)/floorplan_bad/final.odb \
		$(OPENROAD) scripts/check_floorplan.tcl > $(ECO_BUILD)/floorplan_bad/check.log 2>&1
	for fault in 'ld_ret_data\[0\] (west, beside the band)' 'ld_ret_data\[1\] (south, planned west)'; do \
		grep -q "^FAIL.*$$fault" $(ECO_BUILD)/floorplan_bad/check.log || { echo "bad case not caught: $$fault"; exit 1; }; \
	done
	@echo "check_floorplan fails on the revision's bad pins as it should"

# the project's own checks on the revision, with its pin sides
.PHONY: eco-checks
eco-checks:
	$(MAKE) --no-print-directory scan-shift xprop-gate targets CHECK_BUILD=build/checks/eco CHECK_REVISION=eco \
		SCAN_DATABASE=$(ECO_RESULTS)/final.odb SCAN_CHAINS=$(ECO_RESULTS)/scan_chains.txt \
		TARGET_FINAL=$(ECO_RESULTS)/final.odb XPROP_DATABASE=$(ECO_RESULTS)/final.odb
