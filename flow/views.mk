# hand-off views
# make handoff writes the views of each revision from its final database and never runs the flow
HANDOFF := build/handoff
VIEW_CORNERS := SS TT FF

.PHONY: handoff handoff-base handoff-eco

handoff: handoff-base handoff-eco

handoff-base:
	$(MAKE) --no-print-directory views VIEW_REVISION=base VIEW_RESULTS=$(RESULTS) \
		VIEW_FUNC_SDC=flow/constraints/func.sdc VIEW_SHIFT_SDC=flow/constraints/shift.sdc \
		VIEW_PIN_ORDER=flow/pin_order.txt

# the revision's constraints and pin order are the patched copies that its stages read
handoff-eco: eco-inputs
	$(MAKE) --no-print-directory views VIEW_REVISION=eco VIEW_RESULTS=$(ECO_RESULTS) \
		VIEW_FUNC_SDC=$(ECO_FUNC_SDC) VIEW_SHIFT_SDC=$(ECO_SHIFT_SDC) VIEW_PIN_ORDER=$(ECO_PIN_ORDER)

# views of one revision
VIEW_FOLDER = $(HANDOFF)/$(VIEW_REVISION)
VIEW_DATABASE = $(VIEW_RESULTS)/final.odb
VIEW_GDS = $(VIEW_RESULTS)/final.gds
VIEW_STAGE = $(PYTHON) flow/stage.py --dir $(VIEW_FOLDER)
VIEW_ENV = env VIEW_FOLDER=$(VIEW_FOLDER) VIEW_LOGS=$(VIEW_FOLDER)/logs VIEW_DATABASE=$(VIEW_DATABASE)
VIEW_TIMING := $(addprefix view-timing-,$(VIEW_CORNERS))

.PHONY: views view-final view-copies view-layout $(VIEW_TIMING) view-check

views: view-copies view-check

view-final:
	@for file in $(VIEW_DATABASE) $(VIEW_GDS); do \
		test -f $$file || { echo "$$file is missing: the views are written from the routed database"; exit 1; }; \
	done
	mkdir -p $(VIEW_FOLDER)/logs

view-copies: view-final
	cp $(VIEW_GDS) $(VIEW_FOLDER)/warp_issue.gds
	cp $(VIEW_FUNC_SDC) $(VIEW_FOLDER)/warp_issue_func.sdc
	cp $(VIEW_SHIFT_SDC) $(VIEW_FOLDER)/warp_issue_shift.sdc

# abstract, netlists and pin table
view-layout: view-final
	$(VIEW_STAGE) layout --inputs $(VIEW_DATABASE) $(VIEW_PIN_ORDER) flow/scripts/view_layout.tcl \
		--outputs $(addprefix $(VIEW_FOLDER)/warp_issue,.lef .v _power.v _pins.csv) -- \
		$(VIEW_ENV) VIEW_PIN_ORDER=$(VIEW_PIN_ORDER) $(OPENROAD) flow/scripts/view_layout.tcl

# parasitics and timing model, one session for each corner
$(VIEW_TIMING): view-timing-%: view-final
	$(VIEW_STAGE) timing_$* --inputs $(VIEW_DATABASE) $(VIEW_FUNC_SDC) flow/scripts/view_timing.tcl flow/scripts/rvt.tcl \
		--outputs $(VIEW_FOLDER)/warp_issue_$*.lib $(VIEW_FOLDER)/warp_issue_$*.spef $(VIEW_FOLDER)/logs/clock_to_output_$*.txt -- \
		$(VIEW_ENV) VIEW_CORNER=$* VIEW_SDC=$(VIEW_FUNC_SDC) $(OPENROAD) flow/scripts/view_timing.tcl

# the abstract read back against the pin order, and the models against the block's own timing
view-check: view-layout $(VIEW_TIMING)
	$(VIEW_ENV) $(OPENROAD) flow/scripts/view_check_abstract.tcl > $(VIEW_FOLDER)/logs/check_abstract.log 2>&1 \
		|| { tail -20 $(VIEW_FOLDER)/logs/check_abstract.log; exit 1; }
	@tail -2 $(VIEW_FOLDER)/logs/check_abstract.log
	$(VIEW_ENV) sta -no_init -exit flow/scripts/view_check_timing.tcl > $(VIEW_FOLDER)/logs/check_timing.log 2>&1 \
		|| { tail -20 $(VIEW_FOLDER)/logs/check_timing.log; exit 1; }
	@grep -E 'clock to output|passed' $(VIEW_FOLDER)/logs/check_timing.log

# the view checks must fail on a pin moved to another edge, on an M3 obstruction in the keep-out and
# on a fast model with slow delays
BAD_VIEWS := $(HANDOFF)/bad

.PHONY: check-views-bad

check-views-bad: handoff-base
	rm -rf $(BAD_VIEWS)
	mkdir -p $(BAD_VIEWS)/logs
	cp $(HANDOFF)/base/warp_issue_pins.csv $(HANDOFF)/base/warp_issue_SS.lib $(HANDOFF)/base/warp_issue_TT.lib $(BAD_VIEWS)
	cp $(HANDOFF)/base/logs/clock_to_output_*.txt $(BAD_VIEWS)/logs
	sed -e '/PIN alu_disp_half$$/,/END alu_disp_half$$/s/RECT  *[0-9.]* \([0-9.]*\) [0-9.]* \([0-9.]*\) ;/RECT  0 \1 0.192 \2 ;/' \
		-e '/^  OBS$$/,/^  END$$/s/^\( *\)LAYER M3 ;$$/&\n\1 RECT  0 300 20 326.16 ;/' \
		$(HANDOFF)/base/warp_issue.lef > $(BAD_VIEWS)/warp_issue.lef
	sed 's/^library (warp_issue_SS)/library (warp_issue_FF)/' $(HANDOFF)/base/warp_issue_SS.lib > $(BAD_VIEWS)/warp_issue_FF.lib
	! env VIEW_FOLDER=$(BAD_VIEWS) VIEW_DATABASE=$(RESULTS)/final.odb $(OPENROAD) flow/scripts/view_check_abstract.tcl \
		> $(BAD_VIEWS)/logs/check_abstract.log 2>&1
	grep -q '^FAIL pin alu_disp_half is on the west edge' $(BAD_VIEWS)/logs/check_abstract.log
	grep -q '^FAIL obstruction on M3 at .* covers the keep-out' $(BAD_VIEWS)/logs/check_abstract.log
	! env VIEW_FOLDER=$(BAD_VIEWS) VIEW_LOGS=$(BAD_VIEWS)/logs sta -no_init -exit flow/scripts/view_check_timing.tcl \
		> $(BAD_VIEWS)/logs/check_timing.log 2>&1
	grep -q '^FAIL alu_disp model at FF differs' $(BAD_VIEWS)/logs/check_timing.log
	@echo "view checks fail on the bad views as they should"

# sign-off from a clean checkout
# the base to GDS, the ECO revision on it, both whole sign-off runs, the own checks of both and
# both sets of views
FLOW_FINAL ?= final
SIGNOFF_SCRIPTS ?= scan-shift xprop xprop-gate targets check-scripts-bad eco-count-bad eco-floorplan-bad eco-checks
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: signoff signoff-run-warp_issue signoff-run-warp_issue_eco

# the base's sign-off run comes before the ECO revision, so that a stop in the revision's stages
# leaves the base judged; with make -k, every part runs and reports even when an earlier one fails
signoff: $(FLOW_FINAL) signoff-run-warp_issue eco-revision signoff-run-warp_issue_eco $(SIGNOFF_SCRIPTS) handoff check-views-bad

signoff-run-warp_issue: $(FLOW_FINAL)
	signoff run signoff/warp_issue.toml -D flow=$(FLOW_BUILD) --out $(SIGNOFF_OUT)/warp_issue -j $(SIGNOFF_JOBS)

signoff-run-warp_issue_eco: eco-revision
	signoff run signoff/warp_issue_eco.toml -D flow=$(FLOW_BUILD) -D eco=$(ECO_BUILD) --out $(SIGNOFF_OUT)/warp_issue_eco -j $(SIGNOFF_JOBS)
