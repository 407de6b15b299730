set build_dir $::env(BUILD_DIR)
set start $::env(ECO_START)
set start_parasitics $::env(ECO_START_PARASITICS)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
source flow/antenna.tcl

# window between the clocks
# the chip may deliver either clock up to 0.25 ns after the other, so every clk_bx to clk_core register path needs
# that much hold and setup slack at each corner. The cells are chosen against 0.05 ns more, for the difference
# between this session's parasitics and sign-off's extraction
set window 0.25
set goal [expr {$window + 0.05}]
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set chain_limit 3

# corners
# the start's own extraction, at 1.12 times its capacitance at slow and 0.88 times at fast, as sign-off reads the
# kit's rules
define_corners slow typ fast
foreach {corner cells sram factor} {
  slow slow_1p08V_125C slow_1p08V_125C 1.12
  typ typ_1p20V_25C typ_1p20V_25C 1.0
  fast fast_1p32V_m40C fast_1p32V_m55C 0.88
} {
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cells.lib
  read_liberty -corner $corner $sram_dir/lib/${sram_master}_$sram.lib
  exec python3 flow/scale_spef.py $start_parasitics $build_dir/start_$corner.spef $factor
}

read_db $start
set block [ord::get_db_block]
foreach corner {slow typ fast} {
  read_spef -corner $corner $build_dir/start_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# routing layers
# as in the routing ECO rounds, which also start from detailed wires
set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal1-Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1

# crossing slack
# the worst clk_bx to clk_core register path into one pin, or into every clk_core register, at one corner
proc crossing_paths {delay corner {pin ""}} {
  set to [expr {$pin eq "" ? [all_registers -clock clk_core -data_pins] : [get_pins $pin]}]
  return [find_timing_paths -from [all_registers -clock clk_bx -clock_pins] -to $to -path_delay $delay \
    -corner $corner -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
}

proc crossing_slack {delay pin} {
  set worst 1e9
  foreach corner {slow typ fast} {
    foreach path [crossing_paths $delay $corner $pin] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc setup_slack {pin} {
  set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -corner slow] 0]
  return [get_property $path slack]
}

proc report_crossing {stage} {
  set report [open $::build_dir/reports/crossing_$stage.txt w]
  foreach corner {slow typ fast} {
    foreach delay {min max} {
      foreach path [crossing_paths $delay $corner] {
        puts $report [format "%-5s %-5s %8.3f  %s -> %s" $corner [expr {$delay eq "min" ? "hold" : "setup"}] \
          [get_property $path slack] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  close $report
}
file mkdir $build_dir/reports
report_crossing before

# endpoints under the window
set endpoints {}
foreach corner {slow typ fast} {
  foreach path [crossing_paths min $corner] {
    if {[get_property $path slack] < $goal} {
      dict set endpoints [get_full_name [get_property $path endpoint]] 1
    }
  }
}
set endpoints [lsort [dict keys $endpoints]]
utl::info FLW 120 "[llength $endpoints] clk_bx to clk_core endpoints have less than $goal ns of hold slack"

# start cells
# fill is taken out so that the delay cells find free sites; the finishing stage fills again. Every other cell
# keeps its place
remove_fillers
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental

# delay cells
# each goes between the pin and its net, so the other loads of the net, among them the accept and counter paths
# from message_toggle, see no delay. A cell is grown through the delay cells until the pin meets the goal at every
# corner, and a second or third cell follows if the largest is not enough. A cell that leaves the pin's setup slack
# at slow under the window is reported
set added {}
set touched {}
foreach pin $endpoints {
  set load [sta::sta_to_db_pin [get_pins $pin]]
  lassign [[$load getInst] getLocation] x y
  set before [crossing_slack min $pin]
  set slack $before
  set count 0
  while {$slack < $goal && $count < $chain_limit} {
    incr count
    set index [expr {[llength $added] + 1}]
    set net [$load getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_cells 0]] hold_crossing_$index]
    set cell_net [odb::dbNet_create $block hold_crossing_net_$index]
    $load disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $cell_net
    $load connect $cell_net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    dict set touched [$net getName] 1
    dict set touched [$cell_net getName] 1
    foreach master $delay_cells {
      $cell swapMaster [[ord::get_db] findMaster $master]
      set slack [crossing_slack min $pin]
      if {$slack >= $goal} break
    }
    if {[setup_slack $pin] < $window} {
      utl::warn FLW 121 "$pin: [$cell getName] ($master) leaves [format %.3f [setup_slack $pin]] ns of setup at slow"
    }
    lappend added [list $pin [$cell getName] $master]
  }
  utl::info FLW 122 [format "%s: hold slack %.3f -> %.3f ns, setup at slow %.3f ns, %d delay cells" $pin $before \
    $slack [setup_slack $pin] $count]
  if {$slack < $goal} {
    utl::warn FLW 123 "$pin stays under the goal with $chain_limit delay cells"
  }
}
set listing [open $build_dir/reports/crossing_cells.txt w]
foreach entry $added {
  puts $listing [join $entry]
}
close $listing

# legalization
# every start cell is locked, so that only the delay cells move, into free sites beside their registers
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
global_connect
foreach entry $added {
  set cell [$block findInst [lindex $entry 1]]
  lassign [$cell getLocation] x y
  puts [format "%s %s at (%.2f, %.2f)" [lindex $entry 0] [$cell getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# routing of the changed nets
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 124 "[dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/crossing_congestion.rpt
detailed_route -output_drc $build_dir/reports/crossing_drc.rpt -verbose 1

# antennas on the rerouted nets
set violations [check_antennas]
set rounds 0
while {$violations > 0 && $rounds < 3} {
  repair_antenna_round -ratio_margin 20
  global_connect
  detailed_route -output_drc $build_dir/reports/crossing_drc.rpt -verbose 1
  incr rounds
  set violations [check_antennas]
}
set summary [open $build_dir/reports/crossing_antennas.txt w]
puts $summary "antenna violations after $rounds repair rounds: $violations"
close $summary
if {$violations > 0} {
  utl::error FLW 125 "$violations antenna violations left after $rounds repair rounds"
}

write_db $build_dir/8_eco.odb
