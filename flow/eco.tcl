set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
source flow/antenna.tcl
source flow/fixed_cells.tcl

# extraction
# a session of its own, because extract_parasitics drops the router's patches from the database in memory
if {$::env(ECO_STEP) eq "extract"} {
  read_db $build_dir/$from.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$from.spef
  exit
}

# corners
# sign-off reads the nominal rules at 1.12 times their capacitance at slow and 0.88 times at fast. The typical
# corner is repaired too, since hold on the hit inputs is shortest there: the clock's insertion delay grows more
# than the input path from fast to typical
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

# constraints
# as in the other stages: clock gates and cells without scan twins stay out, and scan_en is left free so that
# shift paths are repaired too
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set ::scan_enable_free 1
source $platform_dir/setRC.tcl

# routing layers
# the incremental global route counts the detailed wires already in place, so the lower layers hold back less
# capacity than in the routing stage; with the routing stage's figures it reported congestion (GRT-0116)
set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal1-Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1

# extracted parasitics at every corner
foreach corner {slow typ fast} {
  read_spef -corner $corner $build_dir/${from}_$corner.spef
}

# constraints after parasitics
# sign-off reads the constraints after the parasitics, so the port budgets count from the same mean clock arrival
set ::clock_tree_built 1
read_sdc constraints/func.sdc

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

# electrical limits
# the kit's fanout limit of 8 binds every net, clock nets too. The repair also holds slews to 0.8 ns, well inside
# Liberty's 2.5 ns: the routed matcher paths carried nets of 0.2 to 0.27 pF with 1.3 ns slews that Liberty allows
# and setup does not
set_max_fanout 8 [current_design]
set_max_transition 0.8 [current_design]
# fanout is counted on the database: OpenSTA's sta::max_fanout_violation_count stopped the third round of d90418c
# with signal 11 (sta::CheckFanouts::check) on a design that met setup and hold. A load is an input pin or an
# output port on the net; antenna diodes are no load, as in sign-off
proc fanout_misses {} {
  set misses 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set loads [llength [lsearch -all [lmap term [$net getBTerms] {$term getIoType}] OUTPUT]]
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [[[$term getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {$loads > 8} {
      incr misses
    }
  }
  return $misses
}
proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [fanout_misses]}]
}

# the stage changes nothing when the routed design already meets timing and the electrical limits
if {[sta::worst_slack_cmd max] >= 0.0 && [sta::worst_slack_cmd min] >= 0.0 && [electrical_misses] == 0} {
  utl::info FLW 70 "routed design meets setup and hold with extracted parasitics; no ECO"
  file copy -force $build_dir/$from.odb $build_dir/$to.odb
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

# clock pin slew
# the last rounds give each clock buffer whose register or gate clock pins see more than ECO_CLOCK_SLEW at slow
# the next size up; 0.18 ns at slow is about 135 ps at typical, against the limit of 150 ps. A gated tree's
# sg13g2_buf_8 with its cluster spread along a macro edge gave 163 ps at typical in the build of 43f4c4f
if {[info exists ::env(ECO_CLOCK_SLEW)]} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set upsized {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW)} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      set index [lsearch $sizes [[$inst getMaster] getName]]
      if {$index < 0 || $index == [llength $sizes] - 1 || [dict exists $upsized $inst]} continue
      dict set upsized $inst [lindex $sizes [expr {$index + 1}]]
    }
  }
  dict for {inst cell} $upsized {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    utl::info FLW 123 "[$inst getName]: $cell for the slew at its clock pins"
  }
}

# slew, capacitance and fanout, then setup and hold
set fixed [fixed_masters]
repair_design -slew_margin 10 -cap_margin 10
if {![info exists ::env(ECO_USEFUL_SKEW)]} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin 0.05 -verbose
}

# useful skew
# in the last round the setup misses are mended at the capturing register's clock pin instead of on the data
# path, and the round makes no setup repair on the data path: in the build of 43f4c4f each round's repair came
# back from the router up to 0.13 ns worse than its estimate (-0.141, -0.028, -0.133 ns over three rounds), on
# 7.4 ns paths between regions whose trees differ by up to 0.24 ns. A buffer between the pin and its leaf net
# delays the capture of every register under ECO_USEFUL_SKEW of setup slack; it stays only where the register's
# hold at every corner and the setup of the paths that it launches keep 0.05 ns. The electrical limits are
# repaired in this round too, and hold once the clocks are delayed
if {[info exists ::env(ECO_USEFUL_SKEW)]} {
  source scripts/clock_arrival.tcl
  set goal $::env(ECO_USEFUL_SKEW)
  set skew_cells {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1}
  set schedule [read_schedule flow/skew_schedule.txt]
  proc worst_slack {args} {
    set worst 1e9
    foreach path [find_timing_paths {*}$args] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
  }
  proc skew_margins {register} {
    set data [sta::find_pin $register/D]
    set hold 1e9
    foreach corner {slow typ fast} {
      set hold [expr {min($hold, [worst_slack -to $data -path_delay min -corner $corner])}]
    }
    return [list [worst_slack -to $data -path_delay max -corner slow] $hold \
      [worst_slack -from [sta::find_pin $register/CLK] -path_delay max -corner slow -group_path_count 20]]
  }
  set endpoints {}
  set gates {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $goal] {
    set pin [get_full_name [get_property $path endpoint]]
    if {[string match */GATE $pin]} {
      dict set gates [file dirname $pin] [get_property $path slack]
    }
    if {![string match */D $pin]} continue
    dict set endpoints [file dirname $pin] [get_property $path slack]
  }
  set index 0
  dict for {register slack} $endpoints {
    if {[llength [schedule_row $schedule $register/CLK]]} continue
    set inst [[sta::sta_to_db_pin [sta::find_pin $register/D]] getInst]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
    lassign [skew_margins $register] setup hold launch
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    lassign [$inst getLocation] x y
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $skew_cells 0]] useful_skew_$index]
    set cell_net [odb::dbNet_create $block useful_skew_net_$index]
    $cell_net setSigType CLOCK
    $clock_pin disconnect
    [$cell findITerm A] connect $leaf
    [$cell findITerm X] connect $cell_net
    $clock_pin connect $cell_net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set kept ""
    foreach master $skew_cells {
      $cell swapMaster [[ord::get_db] findMaster $master]
      lassign [skew_margins $register] new_setup new_hold new_launch
      if {$new_hold < 0.05 || $new_launch < 0.05} break
      set kept $master
      if {$new_setup >= $goal} break
    }
    if {$kept eq ""} {
      $clock_pin disconnect
      $clock_pin connect $leaf
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $cell_net
      utl::warn FLW 126 [format "%s: setup %.3f ns at slow, no clock delay keeps its hold (%.3f) and launch (%.3f)" \
        $register $setup $hold $launch]
      continue
    }
    $cell swapMaster [[ord::get_db] findMaster $kept]
    lassign [skew_margins $register] new_setup new_hold new_launch
    utl::info FLW 125 [format "%s: %s delays its clock; setup %.3f -> %.3f, hold %.3f -> %.3f, launch %.3f -> %.3f ns" \
      $register $kept $setup $new_setup $hold $new_hold $launch $new_launch]
    incr index
  }
  utl::info FLW 127 "$index registers take a delayed clock for setup"

  # clock gates
  # an enable that misses the gate's setup takes padding buffers from behind the gate's output to the front of its
  # clock pin, one at a time, each rewired in place. The registers behind the gate keep their clock, because the
  # same buffers still lie between them and the gate's input, so skew and their hold are unchanged, and the move
  # stops where the enable's hold would fall under 0.05 ns. Delaying the gate instead, with its registers, gave
  # clk_core a skew of 1.401 ns at slow on the build of a7c1ab4
  proc move_padding {gate buffer} {
    set output [$gate findITerm GCLK]
    set clock_pin [$gate findITerm CLK]
    set inside [$output getNet]
    set outside [[$buffer findITerm X] getNet]
    set clock_net [$clock_pin getNet]
    foreach term [list [$buffer findITerm A] [$buffer findITerm X] $output $clock_pin] {
      $term disconnect
    }
    $output connect $outside
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm X] connect $inside
    $clock_pin connect $inside
    return [list $inside $outside $clock_net]
  }
  proc restore_padding {gate buffer nets} {
    lassign $nets inside outside clock_net
    set output [$gate findITerm GCLK]
    set clock_pin [$gate findITerm CLK]
    foreach term [list [$buffer findITerm A] [$buffer findITerm X] $output $clock_pin] {
      $term disconnect
    }
    $output connect $inside
    [$buffer findITerm A] connect $inside
    [$buffer findITerm X] connect $outside
    $clock_pin connect $clock_net
  }
  proc enable_margins {gate} {
    set enable [sta::find_pin $gate/GATE]
    set hold 1e9
    foreach corner {slow typ fast} {
      set hold [expr {min($hold, [worst_slack -to $enable -path_delay min -corner $corner])}]
    }
    return [list [worst_slack -to $enable -path_delay max -corner slow] $hold]
  }
  set gate_count 0
  dict for {gate slack} $gates {
    set inst [[sta::sta_to_db_pin [sta::find_pin $gate/GATE]] getInst]
    set label [string map {\\ {} [ _ ] _ . _ $ _} [$inst getName]]
    lassign [enable_margins $gate] setup hold
    set start [list $setup $hold]
    set moved 0
    while {$setup < $goal} {
      set output [$inst findITerm GCLK]
      set loads {}
      foreach term [[$output getNet] getITerms] {
        set master [[[$term getInst] getMaster] getName]
        if {$term ne $output && ![string match sg13g2_antenna* $master]} {
          lappend loads $term
        }
      }
      if {[llength $loads] != 1} break
      set buffer [[lindex $loads 0] getInst]
      if {![string match ${label}_pad_* [$buffer getName]] || [[[lindex $loads 0] getMTerm] getName] ne "A"} break
      set nets [move_padding $inst $buffer]
      lassign [enable_margins $gate] new_setup new_hold
      if {$new_hold < 0.05} {
        restore_padding $inst $buffer $nets
        break
      }
      lassign [list $new_setup $new_hold] setup hold
      lappend split_nets {*}$nets
      incr moved
    }
    if {!$moved} {
      utl::warn FLW 126 [format "%s: enable setup %.3f ns at slow, and no padding behind the gate can move" $gate $slack]
      continue
    }
    utl::info FLW 129 [format "%s: %d padding buffers moved in front of the clock pin; enable setup %.3f -> %.3f, hold %.3f -> %.3f ns" \
      $gate $moved [lindex $start 0] $setup [lindex $start 1] $hold]
    incr gate_count
  }
  utl::info FLW 130 "$gate_count clock gates have padding moved in front of their clock pins for setup"
  repair_timing -hold -hold_margin 0.05 -verbose
}
restore_fixed_masters $fixed

# legalization of the new and resized cells
# the cells that the repair left alone are locked, so that only new and resized cells move and few nets lose
# their wires; fixed cells have their masters back and do not move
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
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/${to}_congestion.rpt

detailed_route -output_drc $build_dir/reports/${to}_drc.rpt -verbose 1

# antennas on the rerouted nets
# repair rounds after the detailed route, until none is left or three rounds have run. Diodes put in on the
# incremental global route, before it, moved detailed wires off the grid and left 134,000 router violations; a
# failed round leaves the design as routed before it
set violations [check_antennas]
set rounds 0
while {$violations > 0 && $rounds < 3} {
  write_db $build_dir/${to}_unrepaired.odb
  if {[catch {
    repair_antenna_round -ratio_margin 20
    global_connect
    detailed_route -output_drc $build_dir/reports/${to}_drc.rpt -verbose 1
  } message]} {
    utl::warn FLW 74 "antenna round [expr {$rounds + 1}] failed ($message); the design is kept as routed before it"
    set summary [open $build_dir/reports/${to}_antennas.txt w]
    puts $summary "antenna violations after $rounds repair rounds: $violations (round [expr {$rounds + 1}] failed)"
    close $summary
    file copy -force $build_dir/${to}_unrepaired.odb $build_dir/$to.odb
    exit
  }
  incr rounds
  set violations [check_antennas]
}
set summary [open $build_dir/reports/${to}_antennas.txt w]
puts $summary "antenna violations after $rounds repair rounds: $violations"
close $summary

# result
# the database is written first, since the extraction for the report drops the router's patches
write_db $build_dir/$to.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$to.spef
foreach {corner factor} {slow 1.12 typ 1.0 fast 0.88} {
  exec python3 flow/scale_spef.py $build_dir/$to.spef $build_dir/${to}_$corner.spef $factor
  read_spef -corner $corner $build_dir/${to}_$corner.spef
}
timing_summary ${to}_after
utl::info FLW 73 "after the repair: [electrical_misses] slew, capacitance and fanout misses"

