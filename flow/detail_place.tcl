source flow/setup.tcl

read_db $build_dir/4_gplace.odb
prepare_timing

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies [check_macros]

report_placed_timing 5_dplace
write_db $build_dir/5_dplace.odb
write_def $build_dir/5_dplace.def
