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

# corner parasitics
# sign-off reads the nominal rules at 1.12 times their capacitance at slow and 0.88 times at fast
foreach {corner factor} {slow 1.12 fast 0.88} {
  exec python3 flow/scale_spef.py $build_dir/8_route.spef $build_dir/8_route_$corner.spef $factor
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
  read_spef -corner $corner $build_dir/8_route_$corner.spef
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

# electrical limits
# the kit's fanout limit of 8 binds every net, clock nets too
set_max_fanout 8 [current_design]
proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
}

# the stage changes nothing when the routed design already meets timing and the electrical limits
if {[sta::worst_slack_cmd max] >= 0.0 && [sta::worst_slack_cmd min] >= 0.0 && [electrical_misses] == 0} {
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

# clock buffers over the fanout limit
# the tree builder caps only its leaves at 8 sinks, and a buffer above them may drive more; each such buffer gets
# a twin of the same size beside it, which takes the loads nearest to it
set split_nets {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set loads [lsearch -all -inline -not [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : ""}}] {}]
  set count [llength $loads]
  if {$count <= 8} continue
  lassign [$inst getLocation] x y
  set twins [expr {int(ceil($count / 8.0)) - 1}]
  set sorted [lsort -real -index 0 [lmap term $loads {
    set box [$term getBBox]
    list [expr {[$box xMin] - $x}] $term
  }]]
  for {set twin 1} {$twin <= $twins} {incr twin} {
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split_$twin]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    set copy_net [odb::dbNet_create $block [$net getName]_split_$twin]
    $copy_net setSigType CLOCK
    [$copy findITerm X] connect $copy_net
    set share [lrange $sorted [expr {$twin * $count / ($twins + 1)}] [expr {($twin + 1) * $count / ($twins + 1) - 1}]]
    foreach entry $share {
      set term [lindex $entry 1]
      $term disconnect
      $term connect $copy_net
    }
  }
  lappend split_nets $net
  utl::info FLW 72 "[$inst getName] drove $count clock loads; $twins twins take a share each"
}

# slew, capacitance and fanout, then setup and hold
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# legalization of the new and resized cells
# the cells that the repair left alone are locked, so that only new and resized cells move and few nets lose
# their wires
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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
foreach net $split_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 71 "[dict size $touched] nets routed again after the repair"
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/8_eco_congestion.rpt

# antennas on the rerouted nets
# diodes go in on the global routes, as in the routing stage: a second detailed route after a repair stops on
# guides that the incremental global route left congested (DRT-0352)
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect
detailed_route -output_drc $build_dir/reports/8_eco_drc.rpt -verbose 1
set summary [open $build_dir/reports/8_eco_antennas.txt w]
puts $summary "antenna violations after the repair: [check_antennas]"
close $summary

# result
# the database is written first, since the extraction for the report drops the router's patches
write_db $build_dir/8_eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_eco.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
  exec python3 flow/scale_spef.py $build_dir/8_eco.spef $build_dir/8_eco_$corner.spef $factor
  read_spef -corner $corner $build_dir/8_eco_$corner.spef
}
timing_summary 8_eco_after
utl::info FLW 73 "after the repair: [electrical_misses] slew, capacitance and fanout misses"

