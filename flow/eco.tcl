source flow/setup.tcl

# extraction
# a session of its own, because extract_parasitics drops the router's patches from the database in memory
if {$::env(ECO_STEP) eq "extract"} {
  read_db $build_dir/8_route.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/8_route.spef
  exit
}

read_db $build_dir/8_route.odb
set ::clock_tree_built 1
prepare_timing
set block [ord::get_db_block]

# routing layers, as in the routing stage
set_routing_layers -signal Metal1-TopMetal1 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal1 0.65
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# extracted parasitics at both corners
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/8_route.spef
}

proc timing_summary {stage} {
  set file $::build_dir/reports/${stage}_timing.rpt
  sta::redirect_file_begin $file
  report_wns -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3
  sta::redirect_file_end
  puts [exec head -4 $file]
}
timing_summary 8_eco_before

# the stage changes nothing when the routed design already meets timing
if {[sta::worst_slack_cmd max] >= 0.0 && [sta::worst_slack_cmd min] >= 0.0} {
  utl::info FLW 70 "routed design meets setup and hold with extracted parasitics; no ECO"
  file copy -force $build_dir/8_route.odb $build_dir/8_eco.odb
  exit
}

# placement before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] \
    [lmap term [$inst getITerms] {expr {[$term getNet] eq "NULL" ? "" : [[$term getNet] getName]}}]]
}

# repair
# buffers are not removed, so that every net whose wiring changes belongs to a new, moved or resized cell
global_route -start_incremental
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.02 -verbose
detailed_placement
check_placement -verbose
global_connect

# nets to route again
# every signal net of a new, moved or resized cell loses its wires; the incremental global route and the
# detailed router then route only those
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location master
    if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 71 "[dict size $touched] nets routed again after the repair"
global_route -end_incremental -congestion_report_file $build_dir/reports/8_eco_congestion.rpt
detailed_route -output_drc $build_dir/reports/8_eco_drc.rpt -verbose 1

# antennas on the rerouted nets
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  global_connect
  detailed_route -output_drc $build_dir/reports/8_eco_drc.rpt -verbose 1
}

# result
# the database is written first, since the extraction for the report drops the router's patches
write_db $build_dir/8_eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/8_eco.spef
}
timing_summary 8_eco_after
