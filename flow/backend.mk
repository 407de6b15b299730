BACKEND_THREADS := 8
BACKEND := openroad -no_init -exit -threads $(BACKEND_THREADS)

# clock tree, skew schedule and scan chains
.PHONY: cts
cts: $(BUILD)/6_cts.odb

$(BUILD)/stamps/cts: $(BUILD)/5_dplace.odb flow/setup.tcl flow/fixed_cells.tcl flow/scan_stitch.tcl flow/cts.tcl flow/skew_schedule.txt \
		scripts/clock_arrival.tcl constraints/func.sdc FORCE
	$(stamp)

$(BUILD)/6_cts.odb: $(BUILD)/stamps/cts
	$(BACKEND) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/6_cts.log

# global and detailed routing
.PHONY: groute route
groute: $(BUILD)/7_groute.odb
route: $(BUILD)/8_route.odb

$(BUILD)/stamps/groute: $(BUILD)/6_cts.odb flow/setup.tcl flow/route.tcl flow/antenna.tcl flow/fixed_cells.tcl constraints/func.sdc FORCE
	$(stamp)

$(BUILD)/7_groute.odb: $(BUILD)/stamps/groute
	ROUTE_STEP=global $(BACKEND) flow/route.tcl 2>&1 | tee $(BUILD)/logs/7_groute.log

$(BUILD)/stamps/route: $(BUILD)/7_groute.odb flow/setup.tcl flow/route.tcl flow/antenna.tcl flow/fixed_cells.tcl constraints/func.sdc FORCE
	$(stamp)

$(BUILD)/8_route.odb: $(BUILD)/stamps/route
	ROUTE_STEP=detailed $(BACKEND) flow/route.tcl 2>&1 | tee $(BUILD)/logs/8_route.log

# timing repair on the routed design
# setup, hold and the electrical limits are repaired with extracted parasitics, and only the nets of changed
# cells are routed again; a design that already meets them passes through unchanged. Each round sees the routes
# that the one before made, which detour more than its estimates allow: at 51f9159 the first round's repair
# estimated -0.04 ns and its rerouted nets gave -0.773 ns, which the next round's estimate brought to -0.068 ns
# with 6 resized cells, and its rerouted nets left -0.058 ns on two endpoints (sign-off's figure too). Three
# rounds repair. A fourth repairs the electrical limits, gives the next size to clock buffers whose clock pins see
# too much slew, mends the remaining setup misses with a delayed clock at the capturing register, not on the data
# path, moves a clock gate's padding in front of its clock pin where its enable misses setup, and then repairs hold.
# A closing round makes only local edits, since in the build of 0f6b082 the fourth round's repair of the SRAM
# address nets did not survive their reroute (0.756 ns at slow against 0.595) and it left -0.029 ns of setup
.PHONY: eco
eco: $(BUILD)/8_eco.odb
ECO_INPUTS := flow/eco.tcl flow/antenna.tcl flow/fixed_cells.tcl flow/scale_spef.py scripts/clock_arrival.tcl flow/skew_schedule.txt \
	constraints/func.sdc

# the clock ECO first brings the scheduled pins to their plan on the routed clock nets, so that the repair
# rounds see the clocks that sign-off will
$(BUILD)/stamps/clock_eco: $(BUILD)/8_route.odb flow/eco.tcl flow/antenna.tcl flow/clock_eco.tcl flow/skew_schedule.txt \
		flow/scale_spef.py scripts/measure_setup.tcl scripts/clock_arrival.tcl constraints/func.sdc FORCE
	$(stamp)

$(BUILD)/8_clock.odb: $(BUILD)/stamps/clock_eco
	ECO_STEP=extract ECO_FROM=8_route ECO_TO=8_clock $(BACKEND) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/8_clock_extract.log
	ECO_FROM=8_route ECO_TO=8_clock $(BACKEND) flow/clock_eco.tcl 2>&1 | tee $(BUILD)/logs/8_clock.log

$(BUILD)/stamps/eco1: $(BUILD)/8_clock.odb $(ECO_INPUTS) FORCE
	$(stamp)

$(BUILD)/8_eco1.odb: $(BUILD)/stamps/eco1
	ECO_STEP=extract ECO_FROM=8_clock ECO_TO=8_eco1 $(BACKEND) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/8_eco1_extract.log
	ECO_STEP=repair ECO_FROM=8_clock ECO_TO=8_eco1 $(BACKEND) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/8_eco1.log

$(BUILD)/stamps/eco2: $(BUILD)/8_eco1.odb $(ECO_INPUTS) FORCE
	$(stamp)

$(BUILD)/8_eco2.odb: $(BUILD)/stamps/eco2
	ECO_STEP=extract ECO_FROM=8_eco1 ECO_TO=8_eco2 $(BACKEND) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/8_eco2_extract.log
	ECO_STEP=repair ECO_FROM=8_eco1 ECO_TO=8_eco2 $(BACKEND) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/8_eco2.log

$(BUILD)/stamps/eco3: $(BUILD)/8_eco2.odb $(ECO_INPUTS) FORCE
	$(stamp)

$(BUILD)/8_eco3.odb: $(BUILD)/stamps/eco3
	ECO_STEP=extract ECO_FROM=8_eco2 ECO_TO=8_eco3 $(BACKEND) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/8_eco3_extract.log
	ECO_STEP=repair ECO_FROM=8_eco2 ECO_TO=8_eco3 $(BACKEND) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/8_eco3.log

$(BUILD)/stamps/eco4: $(BUILD)/8_eco3.odb $(ECO_INPUTS) FORCE
	$(stamp)

$(BUILD)/8_eco4.odb: $(BUILD)/stamps/eco4
	ECO_STEP=extract ECO_FROM=8_eco3 ECO_TO=8_eco4 $(BACKEND) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/8_eco4_extract.log
	ECO_STEP=repair ECO_FROM=8_eco3 ECO_TO=8_eco4 ECO_CLOCK_SLEW=0.18 ECO_USEFUL_SKEW=0.1 $(BACKEND) flow/eco.tcl 2>&1 \
		| tee $(BUILD)/logs/8_eco4.log

# closing round
# scheduled registers that the rounds took more than 0.1 ns off their plan, the drivers of SRAM inputs over 0.45 ns
# of slew at slow, setup by cell sizes alone, and a nearer diode for SRAM inputs whose metal before their diode
# joins nears the antenna ratio
$(BUILD)/stamps/eco: $(BUILD)/8_eco4.odb flow/eco.tcl flow/close.tcl flow/sram_diodes.tcl flow/antenna.tcl \
		flow/fixed_cells.tcl flow/scale_spef.py scripts/clock_arrival.tcl flow/skew_schedule.txt constraints/func.sdc FORCE
	$(stamp)

$(BUILD)/8_eco.odb: $(BUILD)/stamps/eco
	ECO_STEP=extract ECO_FROM=8_eco4 ECO_TO=8_eco $(BACKEND) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/8_eco_extract.log
	ECO_FROM=8_eco4 ECO_TO=8_eco $(BACKEND) flow/close.tcl 2>&1 | tee $(BUILD)/logs/8_eco.log

# fill, final database, DEF, netlist, parasitics and GDS
# the same steps finish the flow's layout in $(BUILD) and the crossing ECO in $(ECO_BUILD), each from the 8_eco.odb of
# its own folder
define finish_stage
$(1)/stamps/finish: $(1)/8_eco.odb flow/setup.tcl flow/finish.tcl flow/layout_image.py constraints/func.sdc FORCE
	$$(stamp)

$(1)/9_final.odb $(1)/9_final.def $(1)/9_final.v $(1)/9_final.spef &: $(1)/stamps/finish
	BUILD_DIR=$(1) $$(BACKEND) flow/finish.tcl 2>&1 | tee $(1)/logs/9_final.log
	klayout -zz -r flow/layout_image.py -rd def_file=$(1)/9_final.def \
		-rd png_file=$(1)/reports/9_final.png -rd width=1100 -rd height=520

$(1)/stamps/gds: $(1)/9_final.def flow/stream_gds.py FORCE
	$$(stamp)

$(1)/9_final.gds: $(1)/stamps/gds
	klayout -zz -r flow/stream_gds.py -rd def_file=$(1)/9_final.def -rd gds_file=$$@ 2>&1 \
		| tee $(1)/logs/9_gds.log
endef

.PHONY: finish
finish: $(BUILD)/9_final.odb $(BUILD)/9_final.def $(BUILD)/9_final.gds
$(eval $(call finish_stage,$(BUILD)))

# clock, skew schedule and hold buffer figures
# every script runs, on the final database with sign-off's extraction of each corner unless told otherwise, and the
# target fails if any of them misses. MEASURE_PARASITICS is a folder with one SPEF file a corner under the kit's
# corner names, as sign-off writes them, or placement for estimates. An extraction older than the database
# belongs to an earlier layout and is refused
MEASURE_DB ?= $(FINAL)/9_final.odb
MEASURE_PARASITICS ?= build/signoff/$(SIGNOFF_NAME)/parasitics
MEASURE := MEASURE_DB=$(MEASURE_DB) MEASURE_PARASITICS=$(MEASURE_PARASITICS) openroad -no_init -exit -threads $(BACKEND_THREADS)

.PHONY: measure
measure: $(MEASURE_DB)
	@if [ "$(MEASURE_PARASITICS)" != placement ]; then \
		for corner in $(KIT_CORNER_slow) $(KIT_CORNER_typ) $(KIT_CORNER_fast); do \
			spef=$(MEASURE_PARASITICS)/$$corner.spef; \
			test -s $$spef || { echo "$$spef: no extraction from sign-off of $(MEASURE_DB)"; exit 1; }; \
			test $$spef -nt $(MEASURE_DB) || { echo "$$spef: sign-off's extraction is older than $(MEASURE_DB)"; exit 1; }; \
		done; \
	fi
	@mkdir -p $(FINAL)/reports
	@rm -f $(FINAL)/reports/measure_clocks.txt $(FINAL)/reports/measure_schedule.txt
	status=0; \
	for mode in func shift; do \
		MEASURE_MODE=$$mode MEASURE_REPORT=$(FINAL)/reports/measure_clocks.txt $(MEASURE) scripts/measure_clocks.tcl || status=1; \
		MEASURE_MODE=$$mode MEASURE_REPORT=$(FINAL)/reports/measure_schedule.txt $(MEASURE) scripts/measure_schedule.tcl || status=1; \
	done; \
	MEASURE_REPORT=$(FINAL)/reports/measure_hold_buffers.txt $(MEASURE) scripts/measure_hold_buffers.tcl || status=1; \
	exit $$status

# workload power by group and clock-network level
# sign-off's own figures for each instance, grouped by the final database's clock tree. POWER_DB with
# POWER_PARASITICS=placement or global_route estimates a clock-tree or globally routed database with the same
# workload activity instead
POWER_SIGNOFF := build/signoff/$(SIGNOFF_NAME)
.PHONY: power-breakdown
power-breakdown:
	@test -s $(POWER_SIGNOFF)/power/instances.tsv || { echo "$(POWER_SIGNOFF): no sign-off power run"; exit 1; }
	@mkdir -p $(FINAL)/reports
	POWER_DB=$(or $(POWER_DB),$(POWER_SIGNOFF)/layout/final.odb) \
		POWER_PARASITICS=$(or $(POWER_PARASITICS),$(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef) \
		POWER_ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl \
		$(if $(POWER_DB),,POWER_INSTANCES=$(POWER_SIGNOFF)/power/instances.tsv) \
		POWER_REPORT=$(FINAL)/reports/power_breakdown.txt \
		openroad -no_init -exit -threads $(BACKEND_THREADS) scripts/power_breakdown.tcl

# each measurement must fail on the faults that the case plants in a copy of the clock-tree database
.PHONY: measure-faults
measure-faults: $(BUILD)/6_cts.odb
	FAULT_DB=$(BUILD)/measure_faults.odb $(BACKEND) tests/cases/measure_faults.tcl
	! MEASURE_DB=$(BUILD)/measure_faults.odb MEASURE_PARASITICS=placement MEASURE_MODE=func \
		openroad -no_init -exit scripts/measure_clocks.tcl > $(BUILD)/logs/measure_faults_clocks.log 2>&1
	grep -q "miss: func slow clk_core: skew" $(BUILD)/logs/measure_faults_clocks.log
	grep -q "miss: func slow clk_core: insertion delay" $(BUILD)/logs/measure_faults_clocks.log
	! MEASURE_DB=$(BUILD)/measure_faults.odb MEASURE_PARASITICS=placement MEASURE_MODE=func \
		openroad -no_init -exit scripts/measure_schedule.tcl > $(BUILD)/logs/measure_faults_schedule.log 2>&1
	grep -qF "gen_group[2].u_l1_bank.u_sram.u_macro/A_CLK arrives" $(BUILD)/logs/measure_faults_schedule.log
	! MEASURE_DB=$(BUILD)/measure_faults.odb openroad -no_init -exit scripts/measure_hold_buffers.tcl \
		> $(BUILD)/logs/measure_faults_hold.log 2>&1
	grep -q "HOLD BUFFER CHECK FAILED" $(BUILD)/logs/measure_faults_hold.log
	@echo "each measurement failed on its planted fault"

# feed points for static IR drop, where the chip's TopMetal2 straps cross the block's TopMetal1 straps
.PHONY: power-sources
power-sources: $(FINAL)/9_final.odb
	SOURCES_DB=$< SOURCES_FILE=signoff/power_sources.toml openroad -no_init -exit scripts/power_sources.tcl
	git diff --exit-code signoff/power_sources.toml

# whole sign-off
# every stage is rebuilt as its inputs' content requires: the flow's layout and then the crossing ECO on its final
# database. The sign-off command judges both configurations, every project check runs on the ECO's final database
# and the hand-off views are written from it; all of them run even when one fails, and the target fails if any did.
# The command's run on the flow's layout goes alongside the ECO, and its run on the ECO alongside the project checks. The
# clock measurements and the hand-off come after the command's run on the ECO, since they read the parasitics that
# the command extracts. That run writes its main figures into runs/signoff.csv (--record); the flow's layout is held
# to its committed row
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory finish
	mkdir -p $(BUILD)/logs $(ECO_BUILD)/logs
	status=0; \
	$(SIGNOFF) > $(BUILD)/logs/signoff.log 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory eco-finish || { echo "crossing ECO failed"; status=1; }; \
	$(SIGNOFF_ECO) --record > $(ECO_BUILD)/logs/signoff.log 2>&1 & eco=$$!; \
	for check in model-check assertion-checks assertion-check-faults bench-faults xcheck copy-check scan-shift check-floorplan antenna-strict; do \
		$(MAKE) --no-print-directory $$check CHECK_DB=$(FINAL)/9_final.odb || { echo "project check $$check failed"; status=1; }; \
	done; \
	wait $$release || status=1; \
	cat $(BUILD)/logs/signoff.log; \
	$(MAKE) --no-print-directory crossing-window-faults || { echo "project check crossing-window-faults failed"; status=1; }; \
	wait $$eco || status=1; \
	cat $(ECO_BUILD)/logs/signoff.log; \
	$(MAKE) --no-print-directory measure || { echo "project check measure failed"; status=1; }; \
	for target in handoff handoff-check measure-crossing; do \
		$(MAKE) --no-print-directory $$target || { echo "hand-off $$target failed"; status=1; }; \
	done; \
	exit $$status

# stricter antenna check
# a run-time copy of the kit's antenna deck that lets a diode protect a gate only where the metal being judged, or
# a lower one, joins them (scripts/antenna_strict.py); the sign-off command runs the kit's own deck. The fault
# case is the kit's inverter with a Metal2 plate on its input
ANTENNA_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_STRICT := $(abspath $(FINAL)/antenna_strict)

.PHONY: antenna-strict antenna-strict-faults
antenna-strict: $(FINAL)/9_final.gds
	mkdir -p $(ANTENNA_STRICT)
	python3 scripts/antenna_strict.py deck $(ANTENNA_KIT_DECK) $(ANTENNA_STRICT)/strict.drc
	klayout -b -r $(ANTENNA_STRICT)/strict.drc -rd input=$(abspath $<) -rd topcell=$(DESIGN) \
		-rd report=$(ANTENNA_STRICT)/antenna.lyrdb -rd threads=$(BACKEND_THREADS) > $(ANTENNA_STRICT)/antenna.log 2>&1
	python3 scripts/antenna_strict.py report $(ANTENNA_STRICT)/antenna.lyrdb $(ANTENNA_STRICT)/antenna.log 2>&1 \
		| tee $(ANTENNA_STRICT)/summary.txt

antenna-strict-faults:
	mkdir -p $(ANTENNA_STRICT)/faults
	python3 scripts/antenna_strict.py deck $(ANTENNA_KIT_DECK) $(ANTENNA_STRICT)/faults/strict.drc
	klayout -b -r tests/cases/antenna_strict_fault.py -rd gds=$(ANTENNA_STRICT)/faults/fault.gds
	klayout -b -r $(ANTENNA_STRICT)/faults/strict.drc -rd input=$(ANTENNA_STRICT)/faults/fault.gds \
		-rd topcell=antenna_fault -rd report=$(ANTENNA_STRICT)/faults/antenna.lyrdb -rd threads=2 \
		> $(ANTENNA_STRICT)/faults/antenna.log 2>&1
	! python3 scripts/antenna_strict.py report $(ANTENNA_STRICT)/faults/antenna.lyrdb \
		$(ANTENNA_STRICT)/faults/antenna.log > $(ANTENNA_STRICT)/faults/summary.txt 2>&1
	grep -q "Ant.b_Metal2 .* 2 violations" $(ANTENNA_STRICT)/faults/summary.txt
	grep -q "ANTENNA CHECK FAILED" $(ANTENNA_STRICT)/faults/summary.txt
	@echo "stricter antenna check failed on the planted plate"

# scan shift
# every chain is flushed and shifted through in a simulation of the netlist with the kit's cell models
SCAN_NETLIST ?= $(FINAL)/9_final.v

.PHONY: scan-shift scan-shift-faults
scan-shift: $(SCAN_NETLIST)
	mkdir -p $(FINAL)/scan_shift
	scripts/scan_shift.sh $(SCAN_NETLIST) $(FINAL)/scan_shift 2>&1 | tee $(FINAL)/scan_shift/scan_shift.log

# the shift must fail on a copy of the netlist in which the case cuts chain 6
scan-shift-faults: $(SCAN_NETLIST)
	mkdir -p $(FINAL)/scan_shift/faults
	sed -f tests/cases/scan_chain_break.sed $(SCAN_NETLIST) > $(FINAL)/scan_shift/faults/netlist.v
	test "$$(diff $(SCAN_NETLIST) $(FINAL)/scan_shift/faults/netlist.v | grep -c '^>')" -eq 1
	! scripts/scan_shift.sh $(FINAL)/scan_shift/faults/netlist.v $(FINAL)/scan_shift/faults 6 \
		> $(FINAL)/scan_shift/faults.log 2>&1
	grep -q "^SCAN TRACE FAIL: chain 6: after .* the chain reaches no scan input and no scan output" \
		$(FINAL)/scan_shift/faults.log
	grep -q "^SCAN SHIFT FAIL: chain 6 (clk_ro): the chain never delivers" $(FINAL)/scan_shift/faults.log
	@echo "scan shift failed on the cut chain, as it must"
