source $::env(SCRIPTS_DIR)/synth.tcl

# flat netlist
setattr -mod -unset keep_hierarchy coarse_counter*
flatten -noscopeinfo
hierarchy -top $::env(DESIGN_NAME)
opt_clean
tee -o $::env(REPORTS_DIR)/synth_stat_flat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
