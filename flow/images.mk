# clock tree picture
.PHONY: clock-image
clock-image: $(BUILD)/reports/clock_tree.png

$(BUILD)/reports/clock_tree.png: $(BUILD)/9_final.odb scripts/clock_tree_image.tcl scripts/clock_tree_image.py
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	CLOCK_IMAGE_DB=$< CLOCK_IMAGE_DUMP=$(BUILD)/reports/clock_tree.txt openroad -no_init -exit -threads 1 \
		scripts/clock_tree_image.tcl 2>&1 | tee $(BUILD)/logs/clock_tree.log
	klayout -zz -r scripts/clock_tree_image.py -rd dump_file=$(BUILD)/reports/clock_tree.txt -rd png_file=$@ \
		-rd width=1100 -rd height=520 2>&1 | tee -a $(BUILD)/logs/clock_tree.log
