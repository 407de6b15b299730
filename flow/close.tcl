set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
source flow/antenna.tcl
source flow/fixed_cells.tcl
source flow/sram_diodes.tcl
source scripts/clock_arrival.tcl

# corners
# the same scaled copies of the extraction as in the repair rounds
define_corners slow typ fast
foreach {corner cells sram factor} {
  slow slow_1p08V_125C slow_1p08V_125C 1.12
  typ typ_1p20V_25C typ_1p20V_25C 1.0
  fast fast_1p32V_m40C fast_1p32V_m55C 0.88
} {
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cells.lib
  read_liberty -corner $corner $sram_dir/lib/${sram_master}_$sram.lib
  exec python3 flow/scale_spef.py $build_dir/$from.spef $build_dir/${from}_$corner.spef $factor
}

read_db $build_dir/$from.odb
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set ::scan_enable_free 1
source $platform_dir/setRC.tcl

set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal1-Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1

foreach corner {slow typ fast} {
  read_spef -corner $corner $build_dir/${from}_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_max_fanout 8 [current_design]
set_max_transition 0.8 [current_design]

proc timing_summary {stage} {
  set file $::build_dir/reports/${stage}_timing.rpt
  sta::redirect_file_begin $file
  report_wns -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -corner typ -fields {slew cap fanout} -digits 3
  sta::redirect_file_end
  puts [exec head -4 $file]
}
timing_summary ${to}_before

proc worst_slack {args} {
  set worst 1e9
  foreach path [find_timing_paths {*}$args] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc macro_slews {limit} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
      set name [string map {\\ {}} [$inst getName]]/[[$term getMTerm] getName]
      set slew [get_property [sta::find_pin $name] slew_max]
      if {$slew > $limit} {
        lappend pins [list $name $slew]
      }
    }
  }
  return $pins
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
set rewired {}

# scheduled registers
# the repair rounds move clock buffers and split clock nets, so a scheduled register can end up to 0.2 ns off
# its plan. One more than 0.1 ns late is hung on the net before its leaf buffer, which takes that buffer's stage
# out of its path, and one as early gets a buffer in front of its clock pin. Either is kept only where the
# register's own setup and hold and the paths that it launches keep 0.05 ns at every corner
set schedule [read_schedule flow/skew_schedule.txt]
set threshold 0.1
proc instance_of {pin} {
  return [[sta::sta_to_db_pin [sta::find_pin $pin]] getInst]
}
proc register_margins {register} {
  set data [sta::find_pin $register/D]
  set clock [sta::find_pin $register/CLK]
  set hold 1e9
  set launch_hold 1e9
  foreach corner {slow typ fast} {
    set hold [expr {min($hold, [worst_slack -to $data -path_delay min -corner $corner])}]
    set launch_hold [expr {min($launch_hold, [worst_slack -from $clock -path_delay min -corner $corner -group_path_count 20])}]
  }
  return [list [worst_slack -to $data -path_delay max -corner slow] $hold \
    [worst_slack -from $clock -path_delay max -corner slow -group_path_count 20] $launch_hold]
}
set offsets {}
foreach corner {slow fast} {
  set arrivals [sink_arrivals $corner]
  dict for {clock entries} $arrivals {
    set mean [mean_register_arrival $arrivals $clock]
    foreach entry $entries {
      lassign $entry pin time
      if {![string match */CLK $pin]} continue
      set row [schedule_row $schedule $pin]
      if {![llength $row] || [lindex $row 1] ne $clock} continue
      set plan [lindex $row [expr {$corner eq "slow" ? 2 : 3}]]
      dict set offsets $pin $corner [expr {$time - $mean - $plan}]
    }
  }
}
set moved 0
dict for {pin misses} $offsets {
  set slow_miss [dict get $misses slow]
  set fast_miss [dict get $misses fast]
  if {abs($slow_miss) <= $threshold && abs($fast_miss) <= $threshold} continue
  set register [file dirname $pin]
  set inst [instance_of $pin]
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  lassign [register_margins $register] setup hold launch launch_hold
  set arrival_slow [dict get [clock_arrival_at $pin slow] clk_core]
  set arrival_fast [dict get [clock_arrival_at $pin fast] clk_core]

  if {$slow_miss > 0 && $fast_miss > 0} {
    # late: one stage up
    set driver ""
    foreach term [$leaf getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      utl::warn FLW 141 [format "%s: %+.3f / %+.3f ns from plan at slow / fast, and its leaf is no buffer" $pin $slow_miss $fast_miss]
      continue
    }
    set upper [[$driver findITerm A] getNet]
    set loads [llength [lsearch -all [lmap term [$upper getITerms] {$term isInputSignal}] 1]]
    set input [string map {\\ {}} [$driver getName]]/A
    set gain_slow [expr {$arrival_slow - [dict get [clock_arrival_at $input slow] clk_core]}]
    set gain_fast [expr {$arrival_fast - [dict get [clock_arrival_at $input fast] clk_core]}]
    set new_slow [expr {$slow_miss - $gain_slow}]
    set new_fast [expr {$fast_miss - $gain_fast}]
    if {$loads >= 8 || max(abs($new_slow), abs($new_fast)) >= max(abs($slow_miss), abs($fast_miss)) || \
        $setup - $gain_slow < 0.05 || $launch_hold - $gain_fast < 0.05} {
      utl::warn FLW 142 [format "%s: %+.3f / %+.3f ns from plan at slow / fast; the net before its leaf (%d loads) gives %+.3f / %+.3f, setup %.3f, launched hold %.3f" \
        $pin $slow_miss $fast_miss $loads $new_slow $new_fast $setup $launch_hold]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $upper
    lappend rewired $leaf $upper
    utl::info FLW 143 [format "%s: %+.3f / %+.3f ns from plan at slow / fast, now about %+.3f / %+.3f on the net before %s" \
      $pin $slow_miss $fast_miss $new_slow $new_fast [string map {\\ {}} [$driver getName]]]
    incr moved
    continue
  }

  # early: a buffer at the clock pin
  if {$slow_miss >= 0 || $fast_miss >= 0} {
    utl::warn FLW 144 [format "%s: %+.3f / %+.3f ns from plan at slow / fast, late at one corner and early at the other" \
      $pin $slow_miss $fast_miss]
    continue
  }
  lassign [$inst getLocation] x y
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] schedule_delay_$moved]
  set cell_net [odb::dbNet_create $block schedule_delay_net_$moved]
  $cell_net setSigType CLOCK
  $clock_pin disconnect
  [$cell findITerm A] connect $leaf
  [$cell findITerm X] connect $cell_net
  $clock_pin connect $cell_net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set best ""
  set best_miss [expr {max(abs($slow_miss), abs($fast_miss))}]
  foreach master {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1} {
    $cell swapMaster [[ord::get_db] findMaster $master]
    set try_slow [expr {$slow_miss + [dict get [clock_arrival_at $pin slow] clk_core] - $arrival_slow}]
    set try_fast [expr {$fast_miss + [dict get [clock_arrival_at $pin fast] clk_core] - $arrival_fast}]
    lassign [register_margins $register] new_setup new_hold new_launch new_launch_hold
    if {$new_hold < 0.05 || $new_launch < 0.05} continue
    if {max(abs($try_slow), abs($try_fast)) < $best_miss} {
      set best [list $master $try_slow $try_fast]
      set best_miss [expr {max(abs($try_slow), abs($try_fast))}]
    }
  }
  if {$best eq ""} {
    $clock_pin disconnect
    $clock_pin connect $leaf
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $cell_net
    utl::warn FLW 145 [format "%s: %+.3f / %+.3f ns from plan at slow / fast, and no delay keeps its hold (%.3f) and launch (%.3f)" \
      $pin $slow_miss $fast_miss $hold $launch]
    continue
  }
  $cell swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  lappend rewired $leaf $cell_net
  utl::info FLW 146 [format "%s: %+.3f / %+.3f ns from plan at slow / fast, now %+.3f / %+.3f behind %s" \
    $pin $slow_miss $fast_miss [lindex $best 1] [lindex $best 2] [lindex $best 0]]
  incr moved
}
utl::info FLW 147 "$moved scheduled registers moved toward their plan"

# slew at macro pins
# sign-off allows 0.595 ns at the SRAM inputs at slow. Their address nets run round the macro from logic above
# it, and a buffer that the rounds sized for an estimate came back from the router 0.15 ns over, so each driver
# of a macro input over 0.45 ns takes the next size up until it is under
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set resized 0
foreach entry [macro_slews 0.45] {
  lassign $entry name slew
  set pin [sta::find_pin $name]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set driver_inst [[sta::sta_to_db_pin $driver] getInst]
  set start [[$driver_inst getMaster] getName]
  set index [lsearch $sizes $start]
  if {$index < 0} {
    utl::warn FLW 148 [format "%s: slew %.3f ns at slow, driven by %s, which has no larger buffer" $name $slew $start]
    continue
  }
  while {[get_property $pin slew_max] > 0.45 && $index < [llength $sizes] - 1} {
    incr index
    $driver_inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
  }
  utl::info FLW 149 [format "%s: slew %.3f -> %.3f ns at slow, %s %s -> %s" $name $slew [get_property $pin slew_max] \
    [string map {\\ {}} [$driver_inst getName]] $start [lindex $sizes $index]]
  incr resized
}
utl::info FLW 150 "$resized macro input drivers resized"

# setup
# cell sizes only, so that no net changes its topology, since buffers put in on extracted parasitics came back
# from the router up to 0.13 ns worse than estimated; hold is repaired afterwards as in the rounds
set fixed [fixed_masters]
repair_timing -setup -setup_margin 0.08 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -verbose
repair_timing -hold -hold_margin 0.05 -verbose
restore_fixed_masters $fixed

# legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM} || [[$inst getMaster] isBlock]} continue
  if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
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
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [concat $rewired [rejoin_sram_diodes]] {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 151 "[dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/${to}_congestion.rpt
detailed_route -output_drc $build_dir/reports/${to}_drc.rpt -verbose 1

set violations [check_antennas]
set rounds 0
while {$violations > 0 && $rounds < 3} {
  repair_antenna_round -ratio_margin 20
  global_connect
  detailed_route -output_drc $build_dir/reports/${to}_drc.rpt -verbose 1
  incr rounds
  set violations [check_antennas]
}
set summary [open $build_dir/reports/${to}_antennas.txt w]
puts $summary "antenna violations after $rounds repair rounds: $violations"
puts $summary "sram inputs near the antenna ratio before their diode joins: [llength [sram_diode_misses]]"
close $summary

write_db $build_dir/$to.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$to.spef
foreach {corner factor} {slow 1.12 typ 1.0 fast 0.88} {
  exec python3 flow/scale_spef.py $build_dir/$to.spef $build_dir/${to}_$corner.spef $factor
  read_spef -corner $corner $build_dir/${to}_$corner.spef
}
timing_summary ${to}_after
set over [macro_slews 0.45]
utl::info FLW 152 "after the closing round: [llength $over] macro inputs over 0.45 ns of slew at slow"
foreach entry $over {
  puts [format "  %-60s %.3f" {*}$entry]
}
