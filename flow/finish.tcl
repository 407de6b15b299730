source flow/setup.tcl

read_db $build_dir/8_eco.odb
set ::clock_tree_built 1
prepare_timing

# fill
# plain fill cells only, since decap cells placed after routing break Metal1 spacing (M1.b)
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# final views
# the database and the DEF are written before extraction, which drops the router's patches
write_db $build_dir/9_final.odb
write_def $build_dir/9_final.def
write_verilog $build_dir/9_final.v

# parasitics
# the kit's extraction rules, for the project's own clock and schedule measurements
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_final.spef
