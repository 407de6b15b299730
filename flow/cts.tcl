source flow/setup.tcl
source scripts/clock_arrival.tcl

read_db $build_dir/5_dplace.odb
prepare_timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan chains
source flow/scan_stitch.tcl

# clock wires
# the router keeps clock nets on Metal4 and Metal5, whose resistance is a quarter of the lower layers', and the
# tree is sized for that
set_wire_rc -clock -layers {Metal4 Metal5}

# sram clock pins
# every SRAM clock pin is scheduled early, so it is taken off its clock net here and tapped from the finished tree
set schedule [read_schedule flow/skew_schedule.txt]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    set name [string map {\\ {}} [$inst getName]]/[[$term getMTerm] getName]
    set row [schedule_row $schedule $name]
    if {![llength $row]} continue
    lassign $row pattern clock slow fast
    if {[[$term getNet] getName] ne [[[$block findBTerm $clock] getNet] getName]} {
      utl::error FLW 50 "$name is not on $clock as the schedule says"
    }
    $term disconnect
    lappend sram_pins [list $term $name $clock $slow $fast]
  }
}
if {[llength $sram_pins] != 12} {
  utl::error FLW 51 "found [llength $sram_pins] scheduled SRAM clock pins, expected 12"
}

# clock trees
# IHP's fanout limit of 8 binds clock nets too, so a leaf cluster takes 8 sinks at most; buffers 400 um apart on
# the upper layers keep the insertion delay low. The obstruction-aware mode is turned off because it moved the
# leaf buffers of channel registers to the far edge of the upper macro, 300 um from their sinks; the legalizer
# puts them in the channel instead
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 80 \
  -distance_between_buffers 400 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -no_obstruction_aware -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# driver location of a net in um, at its port for a port net
proc driver_location {net} {
  foreach term [$net getBTerms] {
    set box [[lindex [$term getBPins] 0] getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [$term getName]]
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lassign [[$term getInst] getLocation] x y
      return [list [microns $x] [microns $y] [string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName]]
    }
  }
  error "net [$net getName] has no driver"
}

proc pin_location {term} {
  set box [$term getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]]]
}

# arrival of one pin at slow and fast
proc arrivals {pin clock} {
  estimate_parasitics -placement
  set times {}
  foreach corner {slow fast} {
    set arrival [clock_arrival_at $pin $corner]
    if {![dict exists $arrival $clock]} {
      error "$pin has no arrival of $clock"
    }
    lappend times [dict get $arrival $clock]
  }
  return $times
}

# mean flip-flop arrival of a clock at slow and fast
proc register_means {clock} {
  estimate_parasitics -placement
  set means {}
  foreach corner {slow fast} {
    lappend means [mean_register_arrival [sink_arrivals $corner] $clock]
  }
  return $means
}

# delay in front of a tree
# count buffers go between the clock port and the tree's root, beside the root; SRAM branches on the port net
# move behind them too until they are built again
set delay_count {}
proc delay_tree {clock count} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $clock] getNet]
  foreach term [$net getITerms] {
    if {![string match *_branch_* [[$term getInst] getName]]} {
      lassign [[$term getInst] getLocation] x y
    }
  }
  set first [expr {[dict exists $::delay_count $clock] ? [dict get $::delay_count $clock] : 0}]
  dict set ::delay_count $clock [expr {$first + $count}]
  for {set index $first} {$index < $first + $count} {incr index} {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_16 -location [list [microns $x] [microns $y]] \
      -buffer_name ${clock}_delay_$index -net_name ${clock}_delayed
  }
}

# tree nets of a clock
# nets reached from the port through buffers alone, so none lies behind a clock gate
proc tree_nets {clock} {
  set block [ord::get_db_block]
  set nets {}
  set queue [list [[$block findBTerm $clock] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      if {[string match *_branch_* [$inst getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
  return $nets
}

# branch of an SRAM pin
# a buffer beside the driver of a tree net, then count more buffers spaced evenly toward the pin; the pin's
# earlier branch is removed first. The size of the first buffer trims the branch by less than a stage
set branches {}
proc branch {term label net count {first_cell sg13g2_buf_8}} {
  set block [ord::get_db_block]
  if {[dict exists $::branches $label]} {
    lassign [dict get $::branches $label] insts nets
    foreach inst $insts {
      odb::dbInst_destroy $inst
    }
    foreach old $nets {
      odb::dbNet_destroy $old
    }
  }
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  lassign [driver_location $net] x0 y0
  lassign [pin_location $term] x1 y1
  set insts {}
  set nets {}
  for {set index 0} {$index <= $count} {incr index} {
    set cell [expr {$index == 0 ? $first_cell : "sg13g2_buf_8"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${label}_branch_$index]
    set fraction [expr {double($index) / ($count + 1)}]
    $buffer setLocation [expr {round(($x0 + ($x1 - $x0) * $fraction) * $::dbu)}] \
      [expr {round(($y0 + ($y1 - $y0) * $fraction) * $::dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${label}_branch_net_$index]
    [$buffer findITerm X] connect $net
    lappend insts $buffer
    lappend nets $net
  }
  $term connect $net
  dict set ::branches $label [list $insts $nets]
}

proc branch_label {name} {
  return [string map {/ _ . _ [ _ ] _} $name]
}

# room for the early pins
# a pin tapped straight from the port is the earliest it can be; where that is not early enough against the
# mean, the whole tree is delayed
set stage_delay 0.09
foreach clock [lsort -unique [lmap pin $sram_pins {lindex $pin 2}]] {
  set latest 0.0
  set most_early 0.0
  foreach pin $sram_pins {
    lassign $pin term name pin_clock slow
    if {$pin_clock ne $clock} continue
    branch $term [branch_label $name] [[$block findBTerm $clock] getNet] 0
    set latest [expr {max($latest, [lindex [arrivals $name $clock] 0])}]
    set most_early [expr {min($most_early, $slow)}]
  }
  set needed [expr {$latest - $most_early + 0.05 - [lindex [register_means $clock] 0]}]
  if {$needed > 0} {
    delay_tree $clock [expr {int(ceil($needed / $stage_delay))}]
    utl::info FLW 52 [format "%s tree delayed by %.2f ns to leave room for its early SRAM pins" $clock $needed]
  }
}

# sram branches
# each pin is tried on the tree nets that an estimate of buffer and wire delay, with padding buffers of 0.1 ns,
# brings nearest its planned arrival; every trial rescales the estimate by the delay it measured, the best net is
# tried again with one padding buffer less or more and with a smaller or larger first buffer, and the pin keeps
# the branch that misses the plan least at either corner. An offset shrinks at fast by about the ratio of the two
# means, so the estimate aims at the slow offset that splits the miss evenly between the corners. A long branch
# gets a buffer every 600 um, because an unbuffered wire keeps its delay at fast and leaves the fast offset short
set report [open $build_dir/reports/6_cts_clocks.txt w]
set means {}
foreach clock [lsort -unique [lmap pin $sram_pins {lindex $pin 2}]] {
  dict set means $clock [register_means $clock]
}
foreach pin $sram_pins {
  lassign $pin term name clock slow fast
  lassign [dict get $means $clock] mean_slow mean_fast
  set target_slow [expr {$mean_slow + $slow}]
  set target_fast [expr {$mean_fast + $fast}]
  set aim [expr {$mean_slow + ($slow + $fast) / (1 + $mean_fast / $mean_slow)}]
  lassign [pin_location $term] pin_x pin_y

  set candidates {}
  foreach net [tree_nets $clock] {
    lassign [driver_location $net] x y driver
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > 1500} continue
    lappend candidates [list $net [dict get [clock_arrival_at $driver slow] $clock] $distance]
  }
  set best {}
  set tried {}
  set scale 1.0
  set label [branch_label $name]
  for {set trial 0} {$trial < 4} {incr trial} {
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate net arrival distance
      if {$net in $tried} continue
      set base [expr {$arrival + $scale * (0.12 + 0.00015 * $distance)}]
      set count [expr {max(round(($aim - $base) / (0.1 * $scale)), int($distance / 600))}]
      set estimate [expr {$base + 0.1 * $scale * $count}]
      lappend ranked [list [expr {abs($estimate - $aim)}] $net $count $arrival $distance]
    }
    if {![llength $ranked]} break
    lassign [lindex [lsort -real -index 0 $ranked] 0] - net count arrival distance
    lappend tried $net
    branch $term $label $net $count
    lassign [arrivals $name $clock] at_slow at_fast
    set measured [expr {($at_slow - $arrival) / (0.12 + 0.00015 * $distance + 0.1 * $count)}]
    set scale [expr {($scale * $trial + $measured) / ($trial + 1)}]
    set miss [expr {max(abs($at_slow - $target_slow), abs($at_fast - $target_fast))}]
    if {![llength $best] || $miss < [lindex $best 0]} {
      set best [list $miss $net $count $at_slow $at_fast sg13g2_buf_8]
    }
  }
  if {![llength $best]} {
    utl::error FLW 53 "no tree net of $clock within reach of $name"
  }
  lassign $best miss net count
  foreach variant [list [list [expr {$count - 1}] sg13g2_buf_8] [list [expr {$count + 1}] sg13g2_buf_8] \
      [list $count sg13g2_buf_4] [list $count sg13g2_buf_16]] {
    lassign $variant other cell
    if {$other < 0} continue
    branch $term $label $net $other $cell
    lassign [arrivals $name $clock] at_slow at_fast
    set miss [expr {max(abs($at_slow - $target_slow), abs($at_fast - $target_fast))}]
    if {$miss < [lindex $best 0]} {
      set best [list $miss $net $other $at_slow $at_fast $cell]
    }
  }
  lassign $best miss net count at_slow at_fast cell
  branch $term $label $net $count $cell
  puts $report [format "%-44s %-8s from %-32s +%d %-13s slow %6.3f (plan %6.3f)  fast %6.3f (plan %6.3f)" \
    $name $clock [string map {\\ {}} [$net getName]] $count $cell [expr {$at_slow - $mean_slow}] $slow \
    [expr {$at_fast - $mean_fast}] $fast]
}

# clk_bx against clk_core
# the trigger registers launch into clk_core at the same edge, so the small clk_bx tree is delayed to the mean of
# clk_core; a first estimate is refined once the real stage delay is known
lassign [register_means clk_core] core_slow core_fast
lassign [register_means clk_bx] bx_slow bx_fast
set count [expr {max(0, int(($core_slow - $bx_slow) / $stage_delay) - 2)}]
delay_tree clk_bx $count
lassign [register_means clk_bx] delayed_slow delayed_fast
if {$count > 0} {
  set stage_delay [expr {($delayed_slow - $bx_slow) / $count}]
}
delay_tree clk_bx [expr {max(0, round(($core_slow - $delayed_slow) / $stage_delay))}]

# matcher registers at the mean
# the schedule holds the matcher pointer and read-data registers to their clock's mean, but the tree builder
# balances only its own estimate and leaves some of their leaves 0.15 to 0.2 ns late at slow. A leaf buffer that
# clocks one of them more than 0.1 ns late is hung one level higher, past its parent buffer
estimate_parasitics -placement
set arrivals [sink_arrivals slow]
set late_leaves {}
foreach entry [dict get $arrivals clk_core] {
  lassign $entry pin time
  set row [schedule_row $schedule $pin]
  if {![llength $row] || [string match */*_CLK [lindex $row 0]]} continue
  set offset [expr {$time - [mean_register_arrival $arrivals clk_core] - [lindex $row 2]}]
  if {$offset <= 0.1} continue
  set net [[sta::sta_to_db_pin [sta::find_pin $pin]] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
      dict set late_leaves [[$term getInst] getName] [$term getInst]
    }
  }
}
set lifted 0
dict for {name leaf} $late_leaves {
  set input [[$leaf findITerm A] getNet]
  set parent ""
  foreach term [$input getITerms] {
    if {[$term isOutputSignal] && [string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
      set parent [$term getInst]
    }
  }
  if {$parent eq ""} continue
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect [[$parent findITerm A] getNet]
  incr lifted
}
utl::info FLW 54 "$lifted leaf buffers of late matcher registers hung one level higher"

# tree summary
global_connect
detailed_placement
estimate_parasitics -placement
foreach corner {slow fast} {
  set arrivals [sink_arrivals $corner]
  dict for {clock entries} $arrivals {
    set times [lmap entry $entries {lindex $entry 1}]
    puts $report [format "%-8s %-5s sinks %5d  mean flops %6.3f  min %6.3f  max %6.3f" $clock $corner \
      [llength $times] [mean_register_arrival $arrivals $clock] [tcl::mathfunc::min {*}$times] \
      [tcl::mathfunc::max {*}$times]]
  }
}
close $report
puts [exec cat $build_dir/reports/6_cts_clocks.txt]

# timing repair
# the constraints are read again with the tree in place, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
check_placement -verbose
global_connect

report_placed_timing 6_cts
write_db $build_dir/6_cts.odb
