# hand-off views
# every view is written from the final database into $(FINAL)/handoff, apart from the parasitics, which are
# sign-off's. Each timing view has an openroad session of its own, one corner and one mode, since with several
# corners loaded every view gets the slow corner's delays
HANDOFF := $(FINAL)/handoff
HANDOFF_WORK := $(FINAL)/handoff_work
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_SESSION = HANDOFF_DB=$(FINAL)/9_final.odb HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) \
	openroad -no_init -exit -threads $(THREADS)

# sign-off's parasitics, by the kit's corner names
SIGNOFF_PARASITICS := build/signoff/$(SIGNOFF_NAME)/parasitics
KIT_CORNER_slow := slow_1p08V_125C
KIT_CORNER_typ := typ_1p20V_25C
KIT_CORNER_fast := fast_1p32V_m40C

HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_pg.v \
	$(HANDOFF)/pin_order.txt $(HANDOFF)/skew_schedule.txt \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef) \
	$(foreach view,$(HANDOFF_TIMING),$(HANDOFF)/$(DESIGN)_$(view).sdc $(HANDOFF)/$(DESIGN)_$(view).lib)

.PHONY: handoff handoff-check handoff-check-faults
handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/$(DESIGN).gds: $(FINAL)/9_final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

# abstract, netlists and pin order
$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_pg.v $(HANDOFF)/pin_order.txt &: \
		$(FINAL)/9_final.odb flow/handoff_views.tcl
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_SESSION) flow/handoff_views.tcl 2>&1 | tee $(HANDOFF_WORK)/views.log

# parasitics
# copies of the extraction that sign-off timed, which it writes on every run. A copy older than the final
# database belongs to an earlier layout and is refused
.SECONDEXPANSION:
$(HANDOFF)/$(DESIGN)_%.spef: $(SIGNOFF_PARASITICS)/$$(KIT_CORNER_$$*).spef $(FINAL)/9_final.odb
	test $< -nt $(FINAL)/9_final.odb || { echo "$<: sign-off's extraction is older than $(FINAL)/9_final.odb"; exit 1; }
	mkdir -p $(HANDOFF)
	cp $< $@
	@echo "$@: sign-off's extraction $<"

$(SIGNOFF_PARASITICS)/%.spef:
	@echo "$@: no extraction from sign-off; run the sign-off command on $(FINAL)/9_final.odb first"
	@exit 1

# constraints
# the committed constraints resolved on the final database at each corner. The session also leaves in
# $(HANDOFF_WORK) the port slacks, input slews and clock arrivals that the model, the skew schedule and the
# read-back take from it
HANDOFF_SDC_INPUTS := $(FINAL)/9_final.odb $(HANDOFF)/$(DESIGN)_%.spef flow/handoff_setup.tcl flow/handoff_sdc.tcl \
	scripts/clock_arrival.tcl

$(HANDOFF)/$(DESIGN)_func_%.sdc: $(HANDOFF_SDC_INPUTS) constraints/func.sdc
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_MODE=func HANDOFF_CORNER=$* $(HANDOFF_SESSION) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_WORK)/sdc_func_$*.log

$(HANDOFF_WORK)/arrivals_%.txt: $(HANDOFF)/$(DESIGN)_func_%.sdc
	test -s $@

$(HANDOFF)/$(DESIGN)_shift_%.sdc: $(HANDOFF_SDC_INPUTS) constraints/shift.sdc
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_MODE=shift HANDOFF_CORNER=$* $(HANDOFF_SESSION) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_WORK)/sdc_shift_$*.log

# timing models
# the constraints of each mode and corner come first, and read that corner's parasitics
$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN)_%.sdc $(FINAL)/9_final.odb flow/handoff_setup.tcl flow/handoff_model.tcl
	HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
		$(HANDOFF_SESSION) flow/handoff_model.tcl 2>&1 | tee $(HANDOFF_WORK)/model_$*.log

# skew schedule
$(HANDOFF)/skew_schedule.txt: $(HANDOFF_WORK)/arrivals_slow.txt $(HANDOFF_WORK)/arrivals_fast.txt \
		flow/skew_schedule.txt doc/specification.rst flow/handoff_schedule.py
	python3 flow/handoff_schedule.py flow/skew_schedule.txt doc/specification.rst $(HANDOFF_WORK)/arrivals_slow.txt \
		$(HANDOFF_WORK)/arrivals_fast.txt $@

# read-back and model comparison
# each view is read once in a fresh session: the netlist with its parasitics and each mode's constraints, the
# netlist with supplies, and the abstract with each model in a top that instantiates the block. The model's port
# timing is then held to the flat netlist's in each mode and corner, within 50 ps
HANDOFF_CHECKS := $(foreach view,$(HANDOFF_TIMING),netlist_$(view) model_$(view)) supplies_func_typ
HANDOFF_READ := openroad -no_init -exit -threads $(THREADS) scripts/handoff_check.tcl

$(HANDOFF_WORK)/check_%.log: $(HANDOFF_VIEWS) flow/handoff_setup.tcl scripts/handoff_check.tcl scripts/handoff_top.py
	HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_CHECK=$(word 1,$(subst _, ,$*)) \
		HANDOFF_MODE=$(word 2,$(subst _, ,$*)) HANDOFF_CORNER=$(word 3,$(subst _, ,$*)) \
		$(HANDOFF_READ) > $(HANDOFF_WORK)/check_$*.txt 2>&1 || { tail -20 $(HANDOFF_WORK)/check_$*.txt; exit 1; }
	tail -1 $(HANDOFF_WORK)/check_$*.txt
	cp $(HANDOFF_WORK)/check_$*.txt $@

# the stream, opened by klayout: one top cell of the design's name, the extent of the final DEF's die and shapes
# on every routing layer
PYTHON_EXE ?= python3

$(HANDOFF_WORK)/check_gds.log: $(HANDOFF)/$(DESIGN).gds $(FINAL)/9_final.def scripts/handoff_gds.py
	mkdir -p $(HANDOFF_WORK)
	$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF)/$(DESIGN).gds $(FINAL)/9_final.def $(DESIGN) \
		> $(HANDOFF_WORK)/check_gds.txt 2>&1 || { cat $(HANDOFF_WORK)/check_gds.txt; exit 1; }
	tail -1 $(HANDOFF_WORK)/check_gds.txt
	cp $(HANDOFF_WORK)/check_gds.txt $@

handoff-check: $(foreach check,$(HANDOFF_CHECKS) gds,$(HANDOFF_WORK)/check_$(check).log) scripts/handoff_compare.py
	python3 scripts/handoff_compare.py $(HANDOFF_WORK) $(HANDOFF_TIMING) | tee $(HANDOFF_WORK)/comparison.txt

# faults
# the comparison must fail on a func model in which the case has moved the setup arc of trg_l1a, and on a shift
# model with the setup arc of scan_in[6] moved; the stream check on a copy with a renamed top cell, a shape
# outside the die and no Metal3; the parasitics copy on a missing and on a stale extraction. The copy is tried in
# a make of its own with the final database marked old, so that it can never restart the layout stages
HANDOFF_FAULT := $(FINAL)/handoff_fault
HANDOFF_FAULT_READ = HANDOFF_DIR=$(HANDOFF_FAULT)/views HANDOFF_WORK=$(HANDOFF_FAULT)/work HANDOFF_CHECK=model \
	HANDOFF_CORNER=slow $(HANDOFF_READ)

handoff-check-faults: $(HANDOFF_WORK)/check_netlist_func_slow.log $(HANDOFF_WORK)/check_netlist_shift_slow.log \
		$(HANDOFF)/$(DESIGN).gds $(FINAL)/9_final.def tests/cases/handoff_setup_arc.sed tests/cases/handoff_scan_arc.sed \
		tests/cases/handoff_gds_faults.py
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)/views $(HANDOFF_FAULT)/work $(HANDOFF_FAULT)/parasitics
	cp $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_func_slow.sdc $(HANDOFF)/$(DESIGN)_shift_slow.sdc \
		$(HANDOFF_FAULT)/views/
	cp $(HANDOFF_WORK)/ports_flat_func_slow.txt $(HANDOFF_WORK)/ports_flat_shift_slow.txt $(HANDOFF_FAULT)/work/

	sed -f tests/cases/handoff_setup_arc.sed $(HANDOFF)/$(DESIGN)_func_slow.lib > $(HANDOFF_FAULT)/views/$(DESIGN)_func_slow.lib
	test "$$(diff $(HANDOFF)/$(DESIGN)_func_slow.lib $(HANDOFF_FAULT)/views/$(DESIGN)_func_slow.lib | grep -c '^>')" -eq 1
	HANDOFF_MODE=func $(HANDOFF_FAULT_READ) > $(HANDOFF_FAULT)/model_func.log 2>&1
	! python3 scripts/handoff_compare.py $(HANDOFF_FAULT)/work func_slow > $(HANDOFF_FAULT)/comparison_func.txt
	grep -q "^departure: func slow trg_l1a setup: model .* departs by +" $(HANDOFF_FAULT)/comparison_func.txt
	grep -q "^HANDOFF COMPARISON FAILED: 1 of [0-9]* port checks depart" $(HANDOFF_FAULT)/comparison_func.txt

	sed -f tests/cases/handoff_scan_arc.sed $(HANDOFF)/$(DESIGN)_shift_slow.lib > $(HANDOFF_FAULT)/views/$(DESIGN)_shift_slow.lib
	test "$$(diff $(HANDOFF)/$(DESIGN)_shift_slow.lib $(HANDOFF_FAULT)/views/$(DESIGN)_shift_slow.lib | grep -c '^>')" -eq 1
	HANDOFF_MODE=shift $(HANDOFF_FAULT_READ) > $(HANDOFF_FAULT)/model_shift.log 2>&1
	! python3 scripts/handoff_compare.py $(HANDOFF_FAULT)/work shift_slow > $(HANDOFF_FAULT)/comparison_shift.txt
	grep -qF "departure: shift slow scan_in[6] setup: model" $(HANDOFF_FAULT)/comparison_shift.txt
	grep -q "^HANDOFF COMPARISON FAILED: 1 of [0-9]* port checks depart" $(HANDOFF_FAULT)/comparison_shift.txt

	$(PYTHON_EXE) tests/cases/handoff_gds_faults.py $(HANDOFF)/$(DESIGN).gds $(HANDOFF_FAULT)/views/$(DESIGN).gds
	! $(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF_FAULT)/views/$(DESIGN).gds $(FINAL)/9_final.def $(DESIGN) \
		> $(HANDOFF_FAULT)/gds.log 2>&1
	grep -q "^gds fail: top cells are $(DESIGN)_renamed, not $(DESIGN)$$" $(HANDOFF_FAULT)/gds.log
	grep -q "^gds fail: extent .* differs from the die" $(HANDOFF_FAULT)/gds.log
	grep -q "^gds fail: no shape on Metal3 " $(HANDOFF_FAULT)/gds.log
	grep -q "^HANDOFF GDS CHECK FAILED: 3 failures" $(HANDOFF_FAULT)/gds.log

	echo "*SPEF" > $(HANDOFF_FAULT)/parasitics/$(KIT_CORNER_typ).spef
	touch -r $(FINAL)/9_final.odb -d "-1 hour" $(HANDOFF_FAULT)/parasitics/$(KIT_CORNER_typ).spef
	! $(MAKE) --no-print-directory -o $(FINAL)/9_final.odb HANDOFF=$(HANDOFF_FAULT)/views \
		SIGNOFF_PARASITICS=$(HANDOFF_FAULT)/parasitics $(HANDOFF_FAULT)/views/$(DESIGN)_slow.spef > $(HANDOFF_FAULT)/spef_missing.log 2>&1
	grep -q "$(KIT_CORNER_slow).spef: no extraction from sign-off" $(HANDOFF_FAULT)/spef_missing.log
	! $(MAKE) --no-print-directory -o $(FINAL)/9_final.odb HANDOFF=$(HANDOFF_FAULT)/views \
		SIGNOFF_PARASITICS=$(HANDOFF_FAULT)/parasitics $(HANDOFF_FAULT)/views/$(DESIGN)_typ.spef > $(HANDOFF_FAULT)/spef_stale.log 2>&1
	grep -q "$(KIT_CORNER_typ).spef: sign-off's extraction is older than" $(HANDOFF_FAULT)/spef_stale.log
	test ! -e $(HANDOFF_FAULT)/views/$(DESIGN)_slow.spef -a ! -e $(HANDOFF_FAULT)/views/$(DESIGN)_typ.spef
	@echo "the comparison, the stream check and the parasitics copy failed on every planted fault, as they must"

# clk_bx and clk_core crossing
# the slack of the register paths between the two clocks, which the integration notes give as the skew that the
# chip may leave between their pins: one session a corner, on sign-off's extraction of that corner
CROSSING_REPORT := $(FINAL)/reports/measure_crossing.txt

.PHONY: measure-crossing
measure-crossing: $(FINAL)/9_final.odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef) \
		scripts/measure_crossing.tcl scripts/measure_setup.tcl constraints/func.sdc
	@rm -f $(CROSSING_REPORT)
	for corner in $(HANDOFF_CORNERS); do \
		MEASURE_CORNER=$$corner MEASURE_DB=$(FINAL)/9_final.odb MEASURE_PARASITICS=$(HANDOFF)/$(DESIGN)_$$corner.spef \
			MEASURE_REPORT=$(CROSSING_REPORT) openroad -no_init -exit -threads $(THREADS) scripts/measure_crossing.tcl \
			|| exit 1; \
	done

# the measurement must fail where the constraints leave no clk_bx to clk_core path: the fault case is the func
# constraints with those paths made false, read on the placed database
CROSSING_FAULT := $(abspath $(BUILD)/crossing_fault)

.PHONY: measure-crossing-faults
measure-crossing-faults: $(BUILD)/5_dplace.odb scripts/measure_crossing.tcl scripts/measure_setup.tcl constraints/func.sdc
	rm -rf $(CROSSING_FAULT)
	mkdir -p $(CROSSING_FAULT)/constraints
	ln -s $(CURDIR)/scripts $(CROSSING_FAULT)/scripts
	{ cat constraints/func.sdc; echo 'set_false_path -from [get_clocks clk_bx] -to [get_clocks clk_core]'; } \
		> $(CROSSING_FAULT)/constraints/func.sdc
	! ( cd $(CROSSING_FAULT) && MEASURE_CORNER=slow MEASURE_DB=$(abspath $(BUILD)/5_dplace.odb) \
		MEASURE_PARASITICS=placement openroad -no_init -exit -threads $(THREADS) scripts/measure_crossing.tcl ) \
		> $(CROSSING_FAULT)/measure.log 2>&1
	grep -q "miss: slow: no min path from clk_bx to clk_core registers" $(CROSSING_FAULT)/measure.log
	grep -q "miss: slow: no max path from clk_bx to clk_core registers" $(CROSSING_FAULT)/measure.log
	@echo "measure-crossing-faults: the measurement failed on the constraints without clk_bx to clk_core paths"
