SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := quagga_tdc
THREADS := 4

# a trial depth builds into its own folder
ifeq ($(EDGE_FIFO_DEPTH),)
BUILD := build/$(DESIGN)
else
BUILD := build/$(DESIGN)_depth$(EDGE_FIFO_DEPTH)
endif

export BUILD_DIR := $(BUILD)

# the released layout is the crossing ECO on the flow's final database, in a folder of its own. The project checks
# and the hand-off read the final database of $(FINAL), and the hand-off copies the parasitics of that
# configuration's sign-off run; FINAL=$(BUILD) SIGNOFF_NAME=$(DESIGN) points them at the flow's own layout
ECO_BUILD := build/$(DESIGN)_eco
FINAL ?= $(ECO_BUILD)
SIGNOFF_NAME ?= $(DESIGN)_eco
export TMPDIR := /tmp
OPENROAD := openroad -no_init -exit -threads $(THREADS)
SOURCES = $(BUILD)/stamps/design_files \
	$(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: FORCE
FORCE:

# content stamps
# a stamp is rewritten only when the hash of its inputs changes, so a stage reruns on new content and not on new dates
define stamp
@mkdir -p $(dir $@)
@{ sha256sum $(filter-out FORCE,$^); echo "EDGE_FIFO_DEPTH=$(EDGE_FIFO_DEPTH)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
# only the top and the file list of design.json count, so that a change to the testbench entries leaves
# synthesis alone
$(BUILD)/stamps/design_files: FORCE
	@mkdir -p $(dir $@)
	@python3 -c 'import json; design = json.load(open("design.json")); print(design["top"]); print("\n".join(design["files"]))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: synth
synth: $(BUILD)/1_synth.v

$(BUILD)/stamps/synth: $(SOURCES) flow/config.mk flow/synth.tcl flow/synth_keep.tcl FORCE
	$(stamp)

ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(THREADS) \
	RESULTS_DIR=$(CURDIR)/$(BUILD)/orfs OBJECTS_DIR=$(CURDIR)/$(BUILD)/orfs/objects \
	LOG_DIR=$(CURDIR)/$(BUILD)/logs REPORTS_DIR=$(CURDIR)/$(BUILD)/reports

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(BUILD)/orfs/1_2_yosys.v $@

# floorplan
.PHONY: floorplan
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/stamps/floorplan: $(BUILD)/1_synth.v flow/setup.tcl flow/floorplan.tcl flow/pin_order.txt constraints/func.sdc FORCE
	$(stamp)

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

# scan replacement and power grid
.PHONY: scan
scan: $(BUILD)/3_scan.odb

$(BUILD)/stamps/scan: $(BUILD)/2_floorplan.odb flow/setup.tcl flow/scan.tcl flow/pdn.tcl constraints/func.sdc FORCE
	$(stamp)

$(BUILD)/3_scan.odb: $(BUILD)/stamps/scan
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/logs/3_scan.log

# placement
.PHONY: place global-place
place: $(BUILD)/5_dplace.odb
global-place: $(BUILD)/4_gplace.odb

$(BUILD)/stamps/global_place: $(BUILD)/3_scan.odb flow/setup.tcl flow/fixed_cells.tcl flow/global_place.tcl constraints/func.sdc FORCE
	$(stamp)

$(BUILD)/4_gplace.odb: $(BUILD)/stamps/global_place
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/logs/4_gplace.log

$(BUILD)/stamps/detail_place: $(BUILD)/4_gplace.odb flow/setup.tcl flow/detail_place.tcl flow/layout_image.py constraints/func.sdc FORCE
	$(stamp)

$(BUILD)/5_dplace.odb: $(BUILD)/stamps/detail_place
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(BUILD)/logs/5_dplace.log
	klayout -zz -r flow/layout_image.py -rd def_file=$(BUILD)/5_dplace.def \
		-rd png_file=$(BUILD)/reports/5_dplace.png -rd width=1100 -rd height=520

# floorplan and scan check
CHECK_DB ?= $(BUILD)/5_dplace.odb
CHECK := CHECK_SYNTH_STAT=$(BUILD)/reports/synth_stat_flat.txt openroad -no_init -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-faults
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(CHECK)

# the check must report every fault that the case plants in a copy of the placed design
check-floorplan-faults: $(BUILD)/5_dplace.odb
	FAULT_DB=$(BUILD)/faults.odb $(OPENROAD) tests/cases/floorplan_faults.tcl
	! CHECK_DB=$(BUILD)/faults.odb $(CHECK) > $(BUILD)/logs/floorplan_faults.log 2>&1
	grep -qF "macros: gen_group[0].u_l1_bank.u_sram.u_macro is R0, should be MX" $(BUILD)/logs/floorplan_faults.log
	grep -q "keep-outs: .* lies in the column gap" $(BUILD)/logs/floorplan_faults.log
	grep -q "pins: south edge differs from the written order" $(BUILD)/logs/floorplan_faults.log
	grep -q "routing: VDD has a shape on TopMetal2" $(BUILD)/logs/floorplan_faults.log
	grep -q "scan: .* is a sg13g2_dfrbpq_1" $(BUILD)/logs/floorplan_faults.log
	grep -q "port registers: hit_trail.0. is [0-9.]* um from its register .*, more than 150 um" $(BUILD)/logs/floorplan_faults.log
	@echo "floorplan check found every planted fault"

# after the clock tree the check must report a logic cell and a diode of a signal net in a clock lane and a gap that
# the lanes leave uncovered, and must pass the diode on a lane buffer's gate
.PHONY: check-lane-faults
check-lane-faults: $(BUILD)/6_cts.odb
	FAULT_DB=$(BUILD)/lane_faults.odb $(OPENROAD) tests/cases/lane_faults.tcl
	! CHECK_DB=$(BUILD)/lane_faults.odb $(CHECK) > $(BUILD)/logs/lane_faults.log 2>&1
	grep -q "keep-outs: .* lies in the column gap" $(BUILD)/logs/lane_faults.log
	grep -q "keep-outs: lane_fault_diode lies in the column gap" $(BUILD)/logs/lane_faults.log
	! grep -q "keep-outs: lane_trunk_diode" $(BUILD)/logs/lane_faults.log
	grep -q "keep-outs: neither a placement blockage nor the clock lanes cover the column gap" $(BUILD)/logs/lane_faults.log
	@echo "floorplan check found the three lane faults and passed the lane diode"

# the checks ahead of global placement must stop on every fault that the case plants, each with its own error
.PHONY: check-constraint-faults
check-constraint-faults: $(BUILD)/3_scan.odb
	$(OPENROAD) tests/cases/constraint_faults.tcl > $(BUILD)/logs/constraint_faults.log 2>&1
	grep -qF "[ERROR FLW-0002] tests/cases/unmatched.sdc: [WARNING STA-0366] port 'ro_redy' not found." $(BUILD)/logs/constraint_faults.log
	grep -q "ERROR FLW-0030.* first output with no timed path: ro_data.0.$$" $(BUILD)/logs/constraint_faults.log
	grep -q "ERROR FLW-0030.* first There are 384 input ports missing set_input_delay" $(BUILD)/logs/constraint_faults.log
	grep -q "unconstrained endpoints.: gen_channel.0..u_capture.lead_sample.*/D$$" $(BUILD)/logs/constraint_faults.log
	grep -qF "[ERROR FLW-0035] macro gen_group[2].u_l1_bank.u_sram.u_macro is placed MY" $(BUILD)/logs/constraint_faults.log
	grep -qF "[ERROR FLW-0036] macro u_derandomizer.u_sram1.u_macro overlaps u_derandomizer.u_sram0.u_macro" $(BUILD)/logs/constraint_faults.log
	grep -qF "[ERROR FLW-0037] supply pin u_derandomizer.u_sram0.u_macro/VDDARRAY! is not on VDD" $(BUILD)/logs/constraint_faults.log
	grep -q "ERROR FLW-0038. gen_group.3..u_l1_bank.u_sram.u_macro/VDD!: 40 of 40 Metal4 shapes reach no grid via" $(BUILD)/logs/constraint_faults.log
	test $$(grep -c "^timed crossing .*: setup slack -*[0-9.]* ns, hold slack -*[0-9.]* ns$$" $(BUILD)/logs/constraint_faults.log) -eq 6
	@echo "the checks before global placement stopped on every planted fault"

# continuous integration
# the flow through global placement, whose checks stop it on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an open supply pin; then legalized and held to the floorplan and scan targets
.PHONY: ci-place
ci-place: $(BUILD)/5_dplace.odb
	CHECK_DB=$(BUILD)/5_dplace.odb $(CHECK)

# clock tree, routing and finishing stages
-include flow/backend.mk
-include flow/images.mk
-include flow/handoff.mk
-include eco/crossing.mk

# project checks that the sign-off command does not make
.PHONY: model-check xcheck xcheck-faults
model-check:
	python3 model/test_model.py

xcheck:
	scripts/reset_xcheck.sh build/checks/xcheck

# the reset check must fail on a readout whose ro_valid has no reset value
xcheck-faults:
	mkdir -p build/checks
	! scripts/reset_xcheck.sh build/checks/xcheck_fault rtl/readout.sv tests/cases/readout_unreset_valid.sv > build/checks/xcheck_fault.log 2>&1
	grep -q "^XCHECK FAIL: .* unknown control output" build/checks/xcheck_fault.log
	@echo "reset check failed on the planted fault, as it must"

# resets asserted at the edges of the APB copies, with a mixed word wherever a reset-free register may take one
.PHONY: copy-check copy-check-faults
copy-check:
	scripts/copy_check.sh build/checks/copy

# the copy check must fail on a configuration request that rises at the edge that takes the word
copy-check-faults:
	mkdir -p build/checks/copy_fault
	sed -f tests/cases/copy_request_at_capture.sed rtl/apb_regs.sv > build/checks/copy_fault/apb_regs.sv
	test "$$(diff rtl/apb_regs.sv build/checks/copy_fault/apb_regs.sv | grep -c '^>')" -eq 1
	! scripts/copy_check.sh build/checks/copy_fault rtl/apb_regs.sv build/checks/copy_fault/apb_regs.sv \
		> build/checks/copy_fault.log 2>&1
	grep -q "^COPY CHECK FAIL: clk_core holds the mixed word .* presetn fell +0.05 ns from a capture edge$$" \
		build/checks/copy_fault.log
	@echo "copy check failed on the planted fault, as it must"

# assertions bound into the matchers, the L1 banks and the derandomizer, on every run of the testbench
.PHONY: assertion-checks assertion-check-faults
assertion-checks:
	scripts/assertion_checks.sh build/checks/assertions

# each case plants one fault in a copy of an RTL file, and the check must fail on it with the named assertion
define assertion_fault
	mkdir -p build/checks/faults/$(1)
	sed -f tests/cases/$(1).sed rtl/$(2) > build/checks/faults/$(1)/$(2)
	test "$$(diff rtl/$(2) build/checks/faults/$(1)/$(2) | grep -c '^>')" -eq 1
	! scripts/assertion_checks.sh build/checks/faults/$(1) rtl/$(2) build/checks/faults/$(1)/$(2) \
		> build/checks/faults/$(1).log 2>&1
	grep -q "ASSERTION FAILED $(3):" build/checks/faults/$(1).log
endef

assertion-check-faults:
	$(call assertion_fault,matcher_stop_early,matcher.sv,stop_word)
	$(call assertion_fault,hold_to_core_stuck,derandomizer.sv,write_clear)
	$(call assertion_fault,l1_stage_valid_unreset,l1_buffer.sv,write_in_reset)
	@echo "assertion checks failed on every planted fault, each with its own assertion"

# each case plants one fault in a copy of an RTL file, and the named run of the testbench must fail on it
define bench_fault
	mkdir -p build/checks/faults/$(1)
	sed -f tests/cases/$(1).sed rtl/$(2) > build/checks/faults/$(1)/$(2)
	test "$$(diff rtl/$(2) build/checks/faults/$(1)/$(2) | grep -c '^>')" -eq 1
	! RUNS=$(3) scripts/assertion_checks.sh build/checks/faults/$(1) rtl/$(2) build/checks/faults/$(1)/$(2) \
		> build/checks/faults/$(1).log 2>&1
	grep -Eq "^run (test=)?$(3): fail" build/checks/faults/$(1).log
endef

# each case plants one fault in a copy of a testbench file, and the named run must fail on it. The check script
# reads design.json, rtl/ and tb/ from its working folder, so they are copied there and the script runs inside it.
define testbench_fault
	rm -rf build/checks/faults/$(1)
	mkdir -p build/checks/faults/$(1)
	cp -r design.json rtl tb build/checks/faults/$(1)/
	sed -f tests/cases/$(1).sed tb/$(2) > build/checks/faults/$(1)/tb/$(2)
	test "$$(diff tb/$(2) build/checks/faults/$(1)/tb/$(2) | grep -c '^>')" -eq 1
	cd build/checks/faults/$(1) && ! RUNS=$(3) $(CURDIR)/scripts/assertion_checks.sh . > ../$(1).log 2>&1
	grep -Eq "^run (test=)?$(3): fail" build/checks/faults/$(1).log
endef

.PHONY: bench-faults
bench-faults:
	$(call bench_fault,matcher_search_no_retire,matcher.sv,rate)
	$(call bench_fault,run_core_sticky,derandomizer.sv,reset_release)
	grep -B4 -m1 "BENCH FAIL" build/checks/faults/run_core_sticky/run.test=reset_release.log \
		| grep -q "clk_core took it, clk_ro missed it"
	$(call testbench_fault,release_gap_integer_step,tdc_reset_release.svh,reset_release)
	grep -m1 -E "BENCH FAIL|ASSERTION FAILED|%Error" build/checks/faults/release_gap_integer_step/run.test=reset_release.log \
		| grep -q "ns: the sweep made no release that only one side took$$"
	@echo "the rate and reset release runs failed on their planted faults, the second after a release that only clk_core took, and reset_release failed on a sweep whose releases no clock took alone"

# sign-off groups for every landing
SIGNOFF := signoff run signoff/quagga_tdc.toml
SIGNOFF_ECO := signoff run signoff/quagga_tdc_eco.toml

.PHONY: function-checks eco-config early ci
function-checks:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

# the crossing ECO's configuration holds the locked limits and names the design as the flow's configuration does
eco-config:
	$(SIGNOFF_ECO) --only lock,design --out build/signoff/eco_config

early: ci-place
	$(SIGNOFF) --early $(BUILD)/5_dplace.odb

ci: model-check xcheck xcheck-faults copy-check copy-check-faults assertion-checks assertion-check-faults bench-faults antenna-strict-faults function-checks eco-config ci-place check-floorplan-faults \
	check-constraint-faults early
