# project checks on databases that the flow has already written; none of them runs a flow stage
CHECK_BUILD ?= build/checks
CHECK_THREADS ?= 2
CHECK_OPENROAD := openroad -exit -no_init -threads $(CHECK_THREADS)

SCAN_DATABASE ?= $(RESULTS)/final.odb
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt
TARGET_START ?= $(RESULTS)/2_1_floorplan.odb
TARGET_FINAL ?= $(RESULTS)/final.odb
TARGET_CTS ?= $(TARGET_FINAL)
XPROP_DATABASE ?= $(RESULTS)/final.odb

SCAN_ENV = SCAN_CHAINS=$(SCAN_CHAINS) THREADS=$(CHECK_THREADS)
CHECK_REVISION ?= base
TARGET_ENV = TARGET_START=$(TARGET_START) TARGET_CTS=$(TARGET_CTS) THREADS=$(CHECK_THREADS) CHECK_REVISION=$(CHECK_REVISION)

.PHONY: scan-shift xprop xprop-gate targets check-scripts-bad

scan-shift:
	$(SCAN_ENV) SCAN_DATABASE=$(SCAN_DATABASE) SCAN_BUILD=$(CHECK_BUILD)/scan $(PYTHON) scripts/scan_shift.py

xprop:
	XPROP_BUILD=$(CHECK_BUILD)/xprop $(PYTHON) scripts/xprop.py

xprop-gate:
	XPROP_DATABASE=$(XPROP_DATABASE) XPROP_BUILD=$(CHECK_BUILD)/xprop_gate THREADS=$(CHECK_THREADS) \
		$(PYTHON) scripts/xprop.py

targets:
	$(TARGET_ENV) TARGET_FINAL=$(TARGET_FINAL) TARGET_BUILD=$(CHECK_BUILD)/targets $(PYTHON) scripts/check_targets.py

# each script must fail on its bad input, on the fault that was planted and not for want of a file
check-scripts-bad:
	@for database in $(SCAN_DATABASE) $(TARGET_FINAL) $(XPROP_DATABASE); do \
		test -f $$database || { echo "no database $$database: the flow has not written it"; exit 1; }; \
	done
	mkdir -p $(CHECK_BUILD)/scan_bad $(CHECK_BUILD)/xprop_bad $(CHECK_BUILD)/xprop_gate_bad $(CHECK_BUILD)/targets_bad

	SCAN_DATABASE=$(SCAN_DATABASE) SCAN_BAD=$(CHECK_BUILD)/scan_bad/final.odb \
		$(CHECK_OPENROAD) tests/cases/scan_shift_bad.tcl > $(CHECK_BUILD)/scan_bad/plant.log 2>&1
	$(SCAN_ENV) SCAN_DATABASE=$(CHECK_BUILD)/scan_bad/final.odb SCAN_BUILD=$(CHECK_BUILD)/scan_bad \
		$(PYTHON) scripts/scan_shift.py > $(CHECK_BUILD)/scan_bad/check.log 2>&1; \
		status=$$?; test $$status -eq 1 || { echo "scan_shift exited with $$status, not 1, see $(CHECK_BUILD)/scan_bad/check.log"; exit 1; }
	grep -q '^FAIL chain [0-9]: .*scan successors' $(CHECK_BUILD)/scan_bad/check.log \
		|| { echo "scan_shift did not report the broken chain"; exit 1; }
	grep -q '^FAIL chain [0-9]: .*bits wrong' $(CHECK_BUILD)/scan_bad/check.log \
		|| { echo "scan_shift did not see the broken chain in simulation, which needs the flow's chain file"; exit 1; }
	@echo "scan_shift fails on a chain with one scan input moved"

	XPROP_BUILD=$(CHECK_BUILD)/xprop_bad XPROP_PATCH=tests/cases/xprop_bad.patch \
		$(PYTHON) scripts/xprop.py > $(CHECK_BUILD)/xprop_bad/check.log 2>&1; \
		status=$$?; test $$status -eq 1 || { echo "xprop exited with $$status, not 1, see $(CHECK_BUILD)/xprop_bad/check.log"; exit 1; }
	grep -q '^core .* inst_ready .*x' $(CHECK_BUILD)/xprop_bad/check.log \
		|| { echo "xprop did not report inst_ready unknown"; exit 1; }
	@echo "xprop fails on the RTL with one valid register left out of reset"

	XPROP_DATABASE=$(XPROP_DATABASE) XPROP_BAD=$(CHECK_BUILD)/xprop_gate_bad/final.odb \
		$(CHECK_OPENROAD) tests/cases/xprop_gate_bad.tcl > $(CHECK_BUILD)/xprop_gate_bad/plant.log 2>&1
	XPROP_DATABASE=$(CHECK_BUILD)/xprop_gate_bad/final.odb XPROP_BUILD=$(CHECK_BUILD)/xprop_gate_bad THREADS=$(CHECK_THREADS) \
		$(PYTHON) scripts/xprop.py > $(CHECK_BUILD)/xprop_gate_bad/check.log 2>&1; \
		status=$$?; test $$status -eq 1 || { echo "xprop_gate exited with $$status, not 1, see $(CHECK_BUILD)/xprop_gate_bad/check.log"; exit 1; }
	grep -q '^core .* alu_disp_valid .*x' $(CHECK_BUILD)/xprop_gate_bad/check.log \
		|| { echo "xprop_gate did not report alu_disp_valid unknown"; exit 1; }
	@echo "xprop_gate fails on a netlist whose dispatch valid register is fed past its reset"

	TARGET_FINAL=$(TARGET_FINAL) TARGET_BAD=$(CHECK_BUILD)/targets_bad/final.odb \
		$(CHECK_OPENROAD) tests/cases/targets_bad.tcl > $(CHECK_BUILD)/targets_bad/plant.log 2>&1
	$(TARGET_ENV) TARGET_FINAL=$(CHECK_BUILD)/targets_bad/final.odb TARGET_BUILD=$(CHECK_BUILD)/targets_bad \
		$(PYTHON) scripts/check_targets.py > $(CHECK_BUILD)/targets_bad/check.log 2>&1; \
		status=$$?; test $$status -eq 1 || { echo "check_targets exited with $$status, not 1, see $(CHECK_BUILD)/targets_bad/check.log"; exit 1; }
	grep -q '^SLVT share .*FAIL$$' $(CHECK_BUILD)/targets_bad/check.log \
		|| { echo "check_targets did not fail the SLVT share"; exit 1; }
	@echo "check_targets fails on a database with 35% of its cells in SLVT"

	mkdir -p $(CHECK_BUILD)/clock_targets_bad
	TARGET_FINAL=$(TARGET_FINAL) TARGET_BAD=$(CHECK_BUILD)/clock_targets_bad/final.odb \
		$(CHECK_OPENROAD) tests/cases/clock_targets_bad.tcl > $(CHECK_BUILD)/clock_targets_bad/plant.log 2>&1
	$(TARGET_ENV) TARGET_CTS=$(CHECK_BUILD)/clock_targets_bad/final.odb TARGET_FINAL=$(TARGET_FINAL) \
		TARGET_BUILD=$(CHECK_BUILD)/clock_targets_bad $(PYTHON) scripts/check_targets.py > $(CHECK_BUILD)/clock_targets_bad/check.log 2>&1; \
		status=$$?; test $$status -eq 2 || { echo "check_targets exited with $$status, not 2, see $(CHECK_BUILD)/clock_targets_bad/check.log"; exit 1; }
	grep -q 'not fully routed' $(CHECK_BUILD)/clock_targets_bad/check.log \
		|| { echo "check_targets did not refuse the clock tree with a leaf net unrouted"; exit 1; }
	@echo "check_targets refuses to time a clock tree with one leaf net unrouted"
