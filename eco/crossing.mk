# clk_bx to clk_core crossing ECO
# delay cells at the data pins of the clk_core registers that clk_bx paths reach with less hold slack than the
# clock window, on the flow's final database and its own extraction. The finishing stage then fills, writes and
# extracts the ECO's database as it does the flow's
.PHONY: eco-crossing eco-finish
eco-crossing: $(ECO_BUILD)/8_eco.odb
eco-finish: $(ECO_BUILD)/9_final.odb $(ECO_BUILD)/9_final.def $(ECO_BUILD)/9_final.gds $(ECO_BUILD)/reports/crossing_cells.png

$(ECO_BUILD)/stamps/crossing: $(BUILD)/9_final.odb $(BUILD)/9_final.spef eco/crossing_hold.tcl flow/antenna.tcl \
		flow/scale_spef.py constraints/func.sdc FORCE
	$(stamp)

$(ECO_BUILD)/8_eco.odb: $(ECO_BUILD)/stamps/crossing
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	BUILD_DIR=$(ECO_BUILD) ECO_START=$(BUILD)/9_final.odb ECO_START_PARASITICS=$(BUILD)/9_final.spef \
		$(BACKEND) eco/crossing_hold.tcl 2>&1 | tee $(ECO_BUILD)/logs/8_eco.log

$(eval $(call finish_stage,$(ECO_BUILD)))

# the crossing measurement must fail on the flow's layout before the ECO, whose clk_bx to clk_core hold slack on
# sign-off's extraction of that layout is under the window at fast. Typical is reported but not required, since the
# layout before the ECO can meet the window there (0.287 ns in the build of a7c1ab4)
RELEASE_PARASITICS := build/signoff/$(DESIGN)/parasitics
WINDOW_FAULT := $(BUILD)/crossing_window_fault

.PHONY: crossing-window-faults
crossing-window-faults: $(BUILD)/9_final.odb scripts/measure_crossing.tcl scripts/measure_setup.tcl constraints/func.sdc
	rm -rf $(WINDOW_FAULT)
	mkdir -p $(WINDOW_FAULT)
	for corner in $(HANDOFF_CORNERS); do \
		spef=$(RELEASE_PARASITICS)/$$(case $$corner in slow) echo $(KIT_CORNER_slow);; typ) echo $(KIT_CORNER_typ);; \
			fast) echo $(KIT_CORNER_fast);; esac).spef; \
		test -s $$spef || { echo "$$spef: no extraction from sign-off of the flow's layout"; exit 1; }; \
		MEASURE_CORNER=$$corner MEASURE_DB=$(BUILD)/9_final.odb MEASURE_PARASITICS=$$spef \
			MEASURE_REPORT=$(WINDOW_FAULT)/measure_crossing.txt openroad -no_init -exit -threads $(THREADS) \
			scripts/measure_crossing.tcl > $(WINDOW_FAULT)/measure_$$corner.log 2>&1; \
		echo $$? > $(WINDOW_FAULT)/status_$$corner; \
	done
	grep -qx 1 $(WINDOW_FAULT)/status_fast
	grep -q "^miss: fast: hold clk_bx to clk_core slack 0.[01][0-9]* ns is under the 0.250 ns window" \
		$(WINDOW_FAULT)/measure_fast.log
	grep -q "^CROSSING MEASUREMENT FAILED" $(WINDOW_FAULT)/measure_fast.log
	@echo "crossing-window-faults: the measurement failed on the flow's layout at fast, as it must (typical: status $$(cat $(WINDOW_FAULT)/status_typ))"

# close view of the delay cells and their registers
.PHONY: crossing-image
crossing-image: $(ECO_BUILD)/reports/crossing_cells.png

$(ECO_BUILD)/reports/crossing_cells.png: $(ECO_BUILD)/9_final.def $(ECO_BUILD)/8_eco.odb eco/crossing_image.py
	klayout -zz -r eco/crossing_image.py -rd def_file=$(ECO_BUILD)/9_final.def \
		-rd listing=$(ECO_BUILD)/reports/crossing_cells.txt -rd png_file=$@ -rd width=1400 -rd height=300 -rd margin_um=10
