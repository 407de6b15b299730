# hand-off views
# every view is written from the final database into $(BUILD)/handoff. Each timing view has an openroad session
# of its own, one corner and one mode, since with several corners loaded every view gets the slow corner's delays
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_SESSION = HANDOFF_DB=$(BUILD)/9_final.odb HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) \
	openroad -no_init -exit -threads $(THREADS)

# sign-off's parasitics, and the nominal extraction's scale factor that reproduces them
SIGNOFF_PARASITICS := build/signoff/$(DESIGN)/parasitics
KIT_CORNER_slow := slow_1p08V_125C
KIT_CORNER_typ := typ_1p20V_25C
KIT_CORNER_fast := fast_1p32V_m40C
SPEF_FACTOR_slow := 1.12
SPEF_FACTOR_typ := 1.0
SPEF_FACTOR_fast := 0.88

HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_pg.v \
	$(HANDOFF)/pin_order.txt $(HANDOFF)/skew_schedule.txt \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef) \
	$(foreach view,$(HANDOFF_TIMING),$(HANDOFF)/$(DESIGN)_$(view).sdc $(HANDOFF)/$(DESIGN)_$(view).lib)

.PHONY: handoff handoff-check handoff-check-faults
handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/9_final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

# abstract, netlists and pin order
$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_pg.v $(HANDOFF)/pin_order.txt &: \
		$(BUILD)/9_final.odb flow/handoff_views.tcl
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_SESSION) flow/handoff_views.tcl 2>&1 | tee $(HANDOFF_WORK)/views.log

# parasitics
# sign-off's own files are copied where its run is newer than the final database; otherwise the finishing
# stage's nominal extraction is scaled as sign-off scales it
$(HANDOFF)/$(DESIGN)_%.spef: $(BUILD)/9_final.spef $(BUILD)/9_final.odb flow/scale_spef.py
	mkdir -p $(HANDOFF)
	if [ $(SIGNOFF_PARASITICS)/$(KIT_CORNER_$*).spef -nt $(BUILD)/9_final.odb ]; then \
		cp $(SIGNOFF_PARASITICS)/$(KIT_CORNER_$*).spef $@; \
		echo "$@: sign-off's extraction"; \
	else \
		python3 flow/scale_spef.py $< $@ $(SPEF_FACTOR_$*); \
	fi

# constraints
# the committed constraints resolved on the final database at each corner. The session also leaves in
# $(HANDOFF_WORK) the port slacks, input slews and clock arrivals that the model, the skew schedule and the
# read-back take from it
HANDOFF_SDC_INPUTS := $(BUILD)/9_final.odb $(HANDOFF)/$(DESIGN)_%.spef flow/handoff_setup.tcl flow/handoff_sdc.tcl \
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
$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN)_%.sdc $(BUILD)/9_final.odb flow/handoff_setup.tcl flow/handoff_model.tcl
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
# timing is then held to the flat netlist's at each corner, within 50 ps
HANDOFF_CHECKS := $(foreach view,$(HANDOFF_TIMING),netlist_$(view) model_$(view)) supplies_func_typ
HANDOFF_READ := openroad -no_init -exit -threads $(THREADS) scripts/handoff_check.tcl

$(HANDOFF_WORK)/check_%.log: $(HANDOFF_VIEWS) flow/handoff_setup.tcl scripts/handoff_check.tcl scripts/handoff_top.py
	HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_CHECK=$(word 1,$(subst _, ,$*)) \
		HANDOFF_MODE=$(word 2,$(subst _, ,$*)) HANDOFF_CORNER=$(word 3,$(subst _, ,$*)) \
		$(HANDOFF_READ) > $(HANDOFF_WORK)/check_$*.txt 2>&1 || { tail -20 $(HANDOFF_WORK)/check_$*.txt; exit 1; }
	tail -1 $(HANDOFF_WORK)/check_$*.txt
	cp $(HANDOFF_WORK)/check_$*.txt $@

handoff-check: $(foreach check,$(HANDOFF_CHECKS),$(HANDOFF_WORK)/check_$(check).log) scripts/handoff_compare.py
	python3 scripts/handoff_compare.py $(HANDOFF_WORK) $(HANDOFF_CORNERS) | tee $(HANDOFF_WORK)/comparison.txt

# the comparison must fail on a model in which the case has moved the setup arc of trg_l1a
HANDOFF_FAULT := $(BUILD)/handoff_fault

handoff-check-faults: $(HANDOFF_WORK)/check_netlist_func_slow.log tests/cases/handoff_setup_arc.sed
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)/views $(HANDOFF_FAULT)/work
	cp $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_func_slow.sdc $(HANDOFF_FAULT)/views/
	sed -f tests/cases/handoff_setup_arc.sed $(HANDOFF)/$(DESIGN)_func_slow.lib > $(HANDOFF_FAULT)/views/$(DESIGN)_func_slow.lib
	test "$$(diff $(HANDOFF)/$(DESIGN)_func_slow.lib $(HANDOFF_FAULT)/views/$(DESIGN)_func_slow.lib | grep -c '^>')" -eq 1
	cp $(HANDOFF_WORK)/ports_flat_slow.txt $(HANDOFF_FAULT)/work/
	HANDOFF_DIR=$(HANDOFF_FAULT)/views HANDOFF_WORK=$(HANDOFF_FAULT)/work HANDOFF_CHECK=model HANDOFF_MODE=func \
		HANDOFF_CORNER=slow $(HANDOFF_READ) > $(HANDOFF_FAULT)/model.log 2>&1
	! python3 scripts/handoff_compare.py $(HANDOFF_FAULT)/work slow > $(HANDOFF_FAULT)/comparison.txt
	grep -q "^departure: slow trg_l1a setup: model .* departs by +" $(HANDOFF_FAULT)/comparison.txt
	grep -q "^HANDOFF COMPARISON FAILED: 1 of [0-9]* port checks depart" $(HANDOFF_FAULT)/comparison.txt
	@echo "the model comparison failed on the moved arc, as it must"
