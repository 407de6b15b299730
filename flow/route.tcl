source flow/setup.tcl
source flow/antenna.tcl
source flow/fixed_cells.tcl

set step $::env(ROUTE_STEP)
set ::clock_tree_built 1

# routing layers
# signals use Metal1 to TopMetal1 and clocks Metal2 to Metal5; the lower layers get most of their capacity held
# back, which shortens detailed routing
proc routing_layers {} {
  clock_wires
  set_global_routing_layer_adjustment Metal1 0.65
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
}

# timing report
# as the placement report, but on the parasitics already estimated or extracted
proc report_routed_timing {stage} {
  set file $::build_dir/reports/${stage}_timing.rpt
  sta::redirect_file_begin $file
  report_wns -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  foreach group [sta::path_group_names] {
    report_checks -path_delay max -corner slow -path_group [list $group] -fields {slew cap fanout} -digits 3
  }
  report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3
  sta::redirect_file_end
  puts [exec head -20 $file]
}

if {$step eq "global"} {
  read_db $build_dir/6_cts.odb
  prepare_timing
  routing_layers

  # sram antenna diodes
  # the SRAM abstract has no antenna values, so check_antennas passes nets across its edge that the GDS fails;
  # every SRAM input and every gate an SRAM output drives gets a diode beside it before routing
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$term isInputSignal]} {
        set targets [list $term]
      } elseif {[$term isOutputSignal]} {
        set targets {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend targets $load
          }
        }
      } else {
        continue
      }
      foreach target $targets {
        set box [$target getBBox]
        set cell [odb::dbInst_create $block $diode sram_diode_$diodes]
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        incr diodes
      }
    }
  }
  utl::info FLW 61 "$diodes antenna diodes beside SRAM pins and the gates they drive"
  global_connect
  detailed_placement
  check_placement -verbose

  # global route
  global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/7_congestion.rpt -verbose
  estimate_parasitics -global_routing

  # constraints after parasitics
  # read again as sign-off reads them, so that the port budgets count from the routed mean clock arrival
  read_constraints constraints/func.sdc
  report_routed_timing 7_groute_before_repair

  # repair with routed parasitics
  # slews are held to 0.8 ns, as in the routed-design repair: at 8b9da0f this stage left the matcher's read-data
  # nets on sg13g2_buf_1 at 0.16 pF and 1.0 ns, which detailed routing took to 0.27 pF and 1.7 ns (setup -1.870 ns
  # before the routed-design repair)
  set_max_transition 0.8 [current_design]
  set fixed [fixed_masters]
  repair_design
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 0.05 -verbose

  restore_fixed_masters $fixed
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/7_congestion_incremental.rpt

  # hold once more on the rerouted nets
  # legalizing the repair buffers moves their neighbours, which leaves a few hold paths short again
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin 0.05 -verbose
  restore_fixed_masters $fixed
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/7_congestion_hold.rpt

  # antennas
  repair_antenna_round -iterations 5 -ratio_margin 20
  check_placement -verbose
  global_connect
  check_antennas -report_file $build_dir/reports/7_antennas.txt

  estimate_parasitics -global_routing
  report_routed_timing 7_groute
  write_db $build_dir/7_groute.odb
} elseif {$step eq "detailed"} {
  read_db $build_dir/7_groute.odb
  prepare_timing
  routing_layers

  # detailed route
  set arguments [list -output_drc $build_dir/reports/8_route_drc.rpt -verbose 1]
  detailed_route {*}$arguments
  write_db $build_dir/8_route.odb

  # antennas
  # each repair round needs the router again, as the diodes move wires
  set violations [check_antennas]
  for {set round 0} {$round < 3 && $violations > 0} {incr round} {
    repair_antenna_round -ratio_margin 20
    global_connect
    detailed_route {*}$arguments
    write_db $build_dir/8_route.odb
    set violations [check_antennas]
  }

  # antenna summary
  # check_antennas -report_file stopped the run once after a clean detailed route, so the count is written here
  set summary [open $build_dir/reports/8_antennas.txt w]
  puts $summary "antenna violations after $round repair rounds: [check_antennas]"
  close $summary
} else {
  utl::error FLW 60 "ROUTE_STEP is '$step', not global or detailed"
}
