source flow/setup.tcl
source scripts/clock_arrival.tcl
source flow/fixed_cells.tcl

read_db $build_dir/5_dplace.odb
prepare_timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan chains
source flow/scan_stitch.tcl

# clock wires
# the trunk takes the default rule: under a non-default rule of twice the width and spacing, the incremental
# detailed route of the routed-design repairs lost pins of the trunk nets and of the region feeders (DRT-0206 at
# 8b9da0f, bff408d and e5ca5f0, also with the rule taken off after routing)
clock_wires

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# floorplan geometry
# macro columns from west to east, the channel between the two macro rows, and the bands south and north of them
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set columns {}
set lower_top 0.0
set lower_bottom 1e9
set upper_bottom 1e9
set upper_top 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict set columns [microns [$box xMin]] [microns [$box xMax]]
  if {[$inst getOrient] eq "MX"} {
    set lower_bottom [expr {min($lower_bottom, [microns [$box yMin]])}]
    set lower_top [expr {max($lower_top, [microns [$box yMax]])}]
  } else {
    set upper_bottom [expr {min($upper_bottom, [microns [$box yMin]])}]
    set upper_top [expr {max($upper_top, [microns [$box yMax]])}]
  }
}
set columns [lsort -real -stride 2 -index 0 $columns]
set column_spans {}
foreach {x0 x1} $columns {
  lappend column_spans [list $x0 $x1]
}
set gap_spans {}
for {set index 0} {$index < [llength $column_spans] - 1} {incr index} {
  lappend gap_spans [list [lindex $column_spans $index 1] [lindex $column_spans [expr {$index + 1}] 0]]
}
set channel_y [expr {($lower_top + $upper_bottom) / 2}]

# clock lanes
# the column gaps become an exclusive region whose group takes only the trunk buffers placed below, so that the
# trunk crosses the macro rows without detours while logic and repair buffers stay out, as the hard blockages
# kept them out during placement
set lanes [odb::dbRegion_create $block clock_lanes]
$lanes setRegionType EXCLUSIVE
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  odb::dbBox_create $lanes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  odb::dbBlockage_destroy $blockage
}
set lane_group [odb::dbGroup_create $lanes clock_lanes]

# buffer on the nearest legal site
# a buffer inside a gap joins the lane group
set site_width 0.48
set row_height 3.78
proc place_buffer {name cell x y input} {
  set x [expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}]
  set y [expr {$::core_y0 + round(($y - $::core_y0) / $::row_height) * $::row_height}]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  foreach span $::gap_spans {
    if {$x > [lindex $span 0] && $x < [lindex $span 1] && $y > $::lower_bottom && $y < $::upper_top} {
      $::lane_group addInst $inst
    }
  }
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# scheduled SRAM clock pins
# they come off their clock nets here and are branched from the trunk once the trees are built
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

# clk_core trunk
# the root buffer stands at the clk_core pin; one trunk runs along the north band to the top of each gap and down
# its lane, with a driver at the channel and one at the south band. The SRAM branches hang on a driver of their own
# beside the channel driver: on one net with the channel's region drivers and the south driver they gave 11 loads
# against the kit's fanout limit of 8 (8b9da0f)
set core_net [[$block findBTerm clk_core] getNet]
set core_sinks [$core_net getITerms]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set north_y [expr {$core_y1 - $row_height}]
set root_net [place_buffer clk_core_root sg13g2_buf_16 [microns [$pin_box xMin]] $north_y $core_net]
set feeders {}
foreach span $gap_spans side {west east} {
  set x [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
  set top_net [place_buffer clk_core_${side}_top sg13g2_buf_16 $x $north_y $root_net]
  set channel_net [place_buffer clk_core_${side}_channel sg13g2_buf_16 $x $channel_y $top_net]
  set macro_net [place_buffer clk_core_${side}_macros sg13g2_buf_16 $x [expr {$channel_y + $row_height}] $top_net]
  set south_net [place_buffer clk_core_${side}_south sg13g2_buf_16 $x [expr {$lower_bottom - $row_height}] \
    $channel_net]
  dict set feeders $side channel $channel_net
  dict set feeders $side macros $macro_net
  dict set feeders $side south $south_net
}

# clk_core regions
# the north band, each column's channel (the middle one in two halves, one to each gap) and four columns of the
# south band; every region has one driver for its registers and one for its clock gates
proc core_region {x y} {
  if {$y > $::upper_top} {
    return north
  }
  if {$y > $::lower_top && $y < $::upper_bottom} {
    set middle [lindex $::column_spans 1]
    if {$x < [lindex $::gap_spans 0 1]} {
      return channel_west
    }
    if {$x > [lindex $::gap_spans 1 0]} {
      return channel_east
    }
    return [expr {$x < ([lindex $middle 0] + [lindex $middle 1]) / 2 ? "channel_middle_west" : "channel_middle_east"}]
  }
  set quarter [expr {min(3, int(4 * ($x - $::core_x0) / ($::core_x1 - $::core_x0)))}]
  return south_$quarter
}
set region_feeder [dict create north $root_net \
  channel_west [dict get $feeders west channel] channel_middle_west [dict get $feeders west channel] \
  channel_middle_east [dict get $feeders east channel] channel_east [dict get $feeders east channel] \
  south_0 [dict get $feeders west south] south_1 [dict get $feeders west south] \
  south_2 [dict get $feeders east south] south_3 [dict get $feeders east south]]

# one driver for the registers and one for the clock gates of each region, at the centre of their sinks
set subtrees {}
proc region_drivers {clock region terms feeder} {
  foreach kind {registers gates} {
    set sinks {}
    foreach term $terms {
      set gate [regexp {^sg13g2_s?lgcp_} [[[$term getInst] getMaster] getName]]
      if {$gate == ($kind eq "gates")} {
        lappend sinks $term
      }
    }
    if {![llength $sinks]} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach term $sinks {
      lassign [[$term getInst] getLocation] x y
      set sum_x [expr {$sum_x + [microns $x]}]
      set sum_y [expr {$sum_y + [microns $y]}]
    }
    set name ${clock}_${region}_$kind
    set net [place_buffer $name sg13g2_buf_8 [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}] \
      $feeder]
    foreach term $sinks {
      $term disconnect
      $term connect $net
    }
    dict set ::subtrees $name [list $net [llength $sinks] $clock]
    utl::info FLW 55 [format "%-40s %5d sinks" $name [llength $sinks]]
  }
}

set region_sinks {}
foreach term $core_sinks {
  lassign [[$term getInst] getLocation] x y
  dict lappend region_sinks [core_region [microns $x] [microns $y]] $term
}
foreach region [lsort [dict keys $region_sinks]] {
  region_drivers clk_core $region [dict get $region_sinks $region] [dict get $region_feeder $region]
}

# other clocks
# clk_bx, clk_ro and pclk clock small areas near their pins, so each is one region fed from its pin
foreach clock {clk_bx clk_ro pclk} {
  set net [[$block findBTerm $clock] getNet]
  region_drivers $clock all [$net getITerms] $net
}

# leaf trees
# one tree below each region driver and each clock gate; IHP's fanout limit of 8 binds
# clock nets too, so a leaf cluster takes 8 sinks at most. A free-running sg13g2_buf_16 draws 17.4 uW at typical
# against 4.3 uW for sg13g2_buf_4, and release 1.2.1 had 440 of them in its leaf trees (12.2 mW of 37.3 mW), so
# clusters get sg13g2_buf_4 and the levels above sg13g2_buf_8. Dummy loads are left out, since they balanced the
# trees with 0.5 mW of free-running cells
set leaf_nets [lmap {name entry} $subtrees {[lindex $entry 0] getName}]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} continue
  lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -clk_nets [join $leaf_nets] -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 80 -distance_between_buffers 300 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load \
  -obstruction_aware -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

# clock fanout
# the tree builder caps its leaf clusters at 8 sinks, but the first buffer of a small region's tree drove up to 32
# (clkbuf_0_* at 8b9da0f), and the routed repair's split of those cut routed clock nets. Every clock net with more
# than 8 loads gets a level below its driver here, before the balance: its loads are halved along the longer side
# of their spread until each part has 8 or fewer, and each part gets a buffer of the driver's size at its centre
proc load_parts {loads} {
  if {[llength $loads] <= 8} {
    return [list $loads]
  }
  set xs [lmap entry $loads {lindex $entry 1}]
  set ys [lmap entry $loads {lindex $entry 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_parts [lrange $sorted 0 [expr {$half - 1}]]] [load_parts [lrange $sorted $half end]]]
}

proc split_clock_fanout {} {
  set split 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } elseif {[$term isInputSignal]} {
        set box [$term getBBox]
        lappend loads [list $term [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      }
    }
    if {$driver eq "" || [llength $loads] <= 8} continue
    set inst [$driver getInst]
    set cell [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? [[$inst getMaster] getName] : \
      "sg13g2_buf_16"}]
    set label [string map {\\ {} [ _ ] _ . _ $ _} [$net getName]]
    set parts [load_parts $loads]
    set index 0
    foreach part $parts {
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $part {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
      }
      set output [place_buffer ${label}_part_$index $cell [expr {$sum_x / [llength $part]}] \
        [expr {$sum_y / [llength $part]}] $net]
      foreach entry $part {
        set term [lindex $entry 0]
        $term disconnect
        $term connect $output
      }
      incr index
    }
    utl::info FLW 58 [format "%-56s %3d clock loads in %d parts" [$net getName] [llength $loads] [llength $parts]]
    incr split
  }
  return $split
}
utl::info FLW 59 "[split_clock_fanout] clock nets over 8 loads split below their driver"

# leaf buffers beside their sinks
# the tree builder puts a leaf buffer at its tree's branch point. Where a clock gate's registers lie on both sides
# of a macro row, that point falls on the macro, and legalization took the buffer to the macro's edge: at 0f6a7a5,
# clkbuf_3_2_0_u_packer.gen_entry[4].entry_clk stood in the channel, about 770 um from its five registers in the
# north band, and gave 162.6 ps of clock slew at typical against 150. A buffer whose loads are all register or
# latch clock pins, and that stands more than 100 um (Manhattan) from their centre, moves to that centre
proc place_leaves_at_sinks {} {
  set moved 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver ""
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set leaf 1
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } elseif {[$term isInputSignal]} {
        set master [[$term getInst] getMaster]
        if {[$master isBlock] || ![$master isSequential] || [regexp {^sg13g2_s?lgcp_} [$master getName]]} {
          set leaf 0
        }
        set box [$term getBBox]
        set sum_x [expr {$sum_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set sum_y [expr {$sum_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
        incr count
      }
    }
    if {$driver eq "" || !$leaf || !$count || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    if {[$driver getGroup] ne "NULL"} continue
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set box [$driver getBBox]
    set distance [expr {abs([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $x) + \
      abs([microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $y)}]
    if {$distance <= 100.0} continue
    set width [microns [[$driver getMaster] getWidth]]
    set x [expr {$::core_x0 + round(($x - $width / 2 - $::core_x0) / $::site_width) * $::site_width}]
    set y [expr {$::core_y0 + round(($y - $::core_y0) / $::row_height) * $::row_height}]
    $driver setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    utl::info FLW 111 [format "%-56s moved %6.1f um to the centre of its %d sinks" [$driver getName] $distance $count]
    incr moved
  }
  return $moved
}
utl::info FLW 112 "[place_leaves_at_sinks] leaf clock buffers moved beside their sinks"
detailed_placement
estimate_parasitics -placement
write_db $build_dir/6_cts_leaf.odb

# registers below a driver
# the flip-flop and latch clock pins reached from an instance's output through buffers and clock gates
proc registers_below {inst} {
  set pins {}
  set queue [list [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "GCLK"}]] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set sink [$term getInst]
      set master [[$sink getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend queue [[$sink findITerm X] getNet]
      } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
        lappend queue [[$sink findITerm GCLK] getNet]
      } elseif {![[$sink getMaster] isBlock]} {
        lappend pins [string map {\\ {}} [$sink getName]]/[[$term getMTerm] getName]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins clock corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [dict get [clock_arrival_at $pin $corner] $clock]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# subtree balance
# the register drivers of every region are padded with buffers in front, and each clock gate with buffers behind
# its output, until the mean arrival of the registers below them meets the latest of their clock in the first
# round, which stays the target. Gates are padded one by one, because their trees differ by up to a level with 2
# to 97 registers behind a gate. Behind the gate the padding switches only when the gate is open: in front of the
# gates, release 1.2.1's 590 padding buffers drew 3.4 mW. The stage delay of a padding buffer is measured on the
# first one
set padding {}
proc pad {name count} {
  set inst [$::block findInst $name]
  set label [string map {\\ {} [ _ ] _ . _ $ _} $name]
  set first [expr {[dict exists $::padding $name] ? [dict get $::padding $name] : 0}]
  set gate [expr {[$inst findITerm GCLK] ne "NULL"}]
  if {$gate} {
    set output [$inst findITerm GCLK]
    set loads [$output getNet]
    $output disconnect
    set net [odb::dbNet_create $::block ${label}_pad_net_in_$first]
    $net setSigType CLOCK
    $output connect $net
  } else {
    set input [$inst findITerm A]
    set net [$input getNet]
  }
  for {set index $first} {$index < $first + $count} {incr index} {
    lassign [$inst getLocation] x y
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_4] ${label}_pad_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    if {$gate && $index == $first + $count - 1} {
      set net $loads
    } else {
      set net [odb::dbNet_create $::block ${label}_pad_net_$index]
      $net setSigType CLOCK
    }
    [$buffer findITerm X] connect $net
  }
  if {!$gate} {
    $input disconnect
    $input connect $net
  }
  dict set ::padding $name [expr {$first + $count}]
}

set report [open $build_dir/reports/6_cts_clocks.txt w]
set units {}
dict for {name entry} $subtrees {
  if {[string match *_registers $name]} {
    dict set units $name [list [registers_below [$block findInst $name]] [lindex $entry 2]]
  }
}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} continue
  set pins [registers_below $inst]
  if {![llength $pins]} continue
  set clock [lindex [dict keys [clock_arrival_at [lindex $pins 0] slow]] 0]
  dict set units [$inst getName] [list $pins $clock]
}
set stage_delay 0.0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set means {}
  dict for {name entry} $units {
    lassign $entry pins clock
    dict set means $name [mean_arrival $pins $clock slow]
  }
  if {$stage_delay == 0.0} {
    set probe [lindex [lsort -real -stride 2 -index 1 $means] 0]
    set before [dict get $means $probe]
    pad $probe 1
    estimate_parasitics -placement
    lassign [dict get $units $probe] pins clock
    set stage_delay [expr {[mean_arrival $pins $clock slow] - $before}]
    dict set means $probe [expr {$before + $stage_delay}]
    utl::info FLW 56 [format "padding buffer stage delay %.3f ns at slow" $stage_delay]
  }
  if {$round == 0} {
    set latest {}
    dict for {name mean} $means {
      set clock [lindex [dict get $units $name] 1]
      if {![dict exists $latest $clock] || $mean > [dict get $latest $clock]} {
        dict set latest $clock $mean
      }
    }
  }
  set padded 0
  dict for {name mean} $means {
    set count [expr {int(round(([dict get $latest [lindex [dict get $units $name] 1]] - $mean) / $stage_delay))}]
    puts $report [format "round %d %-64s mean %6.3f  +%d" $round [string map {\\ {}} $name] $mean $count]
    if {$count > 0} {
      pad $name $count
      incr padded
    }
  }
  utl::info FLW 57 "balance round $round: $padded drivers and gates padded"
  if {!$padded} break
}

# fine trim
# a padding stage is 0.13 ns at slow, so the coarse balance leaves the units up to half a stage from the target
# (1.895 to 2.026 ns at 8b9da0f, whose read-data registers routed up to 0.160 ns late). The last padding buffer of
# each padded unit is tried at each size, all units at once, and each unit keeps the size whose mean comes nearest
# the target
set trials {}
foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
  dict for {name count} $padding {
    set label [string map {\\ {} [ _ ] _ . _ $ _} $name]
    [$block findInst ${label}_pad_[expr {$count - 1}]] swapMaster [[ord::get_db] findMaster $cell]
  }
  estimate_parasitics -placement
  dict for {name count} $padding {
    lassign [dict get $units $name] pins clock
    dict set trials $name $cell [expr {[mean_arrival $pins $clock slow] - [dict get $latest $clock]}]
  }
}
set trimmed {}
dict for {name count} $padding {
  set best ""
  dict for {cell miss} [dict get $trials $name] {
    if {$best eq "" || abs($miss) < abs([dict get $trials $name $best])} {
      set best $cell
    }
  }
  set label [string map {\\ {} [ _ ] _ . _ $ _} $name]
  [$block findInst ${label}_pad_[expr {$count - 1}]] swapMaster [[ord::get_db] findMaster $best]
  puts $report [format "trim %-64s %-13s %+.3f (buf_4 %+.3f)" [string map {\\ {} } $name] $best \
    [dict get $trials $name $best] [dict get $trials $name sg13g2_buf_4]]
  lappend trimmed [dict get $trials $name $best]
}
estimate_parasitics -placement
set misses [lmap name [dict keys $units] {
  lassign [dict get $units $name] pins clock
  expr {[mean_arrival $pins $clock slow] - [dict get $latest $clock]}
}]
utl::info FLW 54 [format "fine trim: %d padded units; unit means %+.3f to %+.3f ns from the target at slow" \
  [dict size $padding] [tcl::mathfunc::min {*}$misses] [tcl::mathfunc::max {*}$misses]]

# branch of an SRAM pin
# count sg13g2_buf_4 spaced evenly from the driver of a trunk net toward the pin; the pin's earlier branch is
# removed first, and the size of the first buffer trims the branch by less than a stage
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

set branches {}
proc branch {term label net count {first_cell sg13g2_buf_4}} {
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
    set cell [expr {$index == 0 ? $first_cell : "sg13g2_buf_4"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${label}_branch_$index]
    set fraction [expr {double($index) / ($count + 1)}]
    $buffer setLocation [expr {round(($x0 + ($x1 - $x0) * $fraction) * $::dbu)}] \
      [expr {round(($y0 + ($y1 - $y0) * $fraction) * $::dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${label}_branch_net_$index]
    $net setSigType CLOCK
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

proc arrivals {pin clock} {
  estimate_parasitics -placement
  set times {}
  foreach corner {slow fast} {
    lappend times [dict get [clock_arrival_at $pin $corner] $clock]
  }
  return $times
}

proc register_means {clock} {
  estimate_parasitics -placement
  set means {}
  foreach corner {slow fast} {
    lappend means [mean_register_arrival [sink_arrivals $corner] $clock]
  }
  return $means
}

# room for the early clk_ro pins
# the clk_ro tree is shallow, so its registers are padded until a pin branched straight from the port arrives early
# enough
set ro_latest 0.0
set ro_plan 0.0
foreach pin $sram_pins {
  lassign $pin term name clock slow
  if {$clock ne "clk_ro"} continue
  branch $term [branch_label $name] [[$block findBTerm clk_ro] getNet] 0
  set ro_latest [expr {max($ro_latest, [lindex [arrivals $name clk_ro] 0])}]
  set ro_plan [expr {min($ro_plan, $slow)}]
}
set needed [expr {$ro_latest - $ro_plan + 0.1 - [lindex [register_means clk_ro] 0]}]
if {$needed > 0} {
  set count [expr {int(ceil($needed / $stage_delay))}]
  dict for {name entry} $subtrees {
    if {[lindex $entry 2] eq "clk_ro"} {
      pad $name $count
    }
  }
  utl::info FLW 52 [format "clk_ro registers padded by %d buffers to leave room for its early SRAM pins" $count]
}

# sram branches
# a clk_core pin is branched from the macro driver of the nearer gap, a clk_ro pin from its port net, each with
# the number of buffers and first buffer size that miss the planned arrival least at either corner
set means {}
foreach clock [lsort -unique [lmap pin $sram_pins {lindex $pin 2}]] {
  dict set means $clock [register_means $clock]
}
foreach pin $sram_pins {
  lassign $pin term name clock slow fast
  lassign [dict get $means $clock] mean_slow mean_fast
  set target_slow [expr {$mean_slow + $slow}]
  set target_fast [expr {$mean_fast + $fast}]
  lassign [pin_location $term] pin_x pin_y
  if {$clock eq "clk_core"} {
    set side [expr {$pin_x < [lindex $gap_spans 0 1] ? "west" : ($pin_x > [lindex $gap_spans 1 0] ? "east" : \
      ($pin_x < ($core_x0 + $core_x1) / 2 ? "west" : "east"))}]
    set net [dict get $feeders $side macros]
  } else {
    set net [[$block findBTerm $clock] getNet]
  }
  set label [branch_label $name]
  set best {}
  for {set count 0} {$count < 16} {incr count} {
    branch $term $label $net $count
    lassign [arrivals $name $clock] at_slow at_fast
    set miss [expr {max(abs($at_slow - $target_slow), abs($at_fast - $target_fast))}]
    if {![llength $best] || $miss < [lindex $best 0]} {
      set best [list $miss $count sg13g2_buf_4 $at_slow $at_fast]
    }
    if {$at_slow > $target_slow} break
  }
  set count [lindex $best 1]
  foreach cell {sg13g2_buf_2 sg13g2_buf_8} {
    branch $term $label $net $count $cell
    lassign [arrivals $name $clock] at_slow at_fast
    set miss [expr {max(abs($at_slow - $target_slow), abs($at_fast - $target_fast))}]
    if {$miss < [lindex $best 0]} {
      set best [list $miss $count $cell $at_slow $at_fast]
    }
  }
  lassign $best miss count cell at_slow at_fast
  branch $term $label $net $count $cell
  puts $report [format "%-44s %-8s from %-28s +%d %-13s slow %6.3f (plan %6.3f)  fast %6.3f (plan %6.3f)" \
    $name $clock [$net getName] $count $cell [expr {$at_slow - $mean_slow}] $slow [expr {$at_fast - $mean_fast}] \
    $fast]
}

# clk_bx against clk_core
# the trigger registers launch into clk_core at the same edge, so the small clk_bx tree is delayed to the mean of
# clk_core
proc delay_tree {clock count} {
  set net [[$::block findBTerm $clock] getNet]
  foreach term [$net getITerms] {
    lassign [[$term getInst] getLocation] x y
    set x [microns $x]
    set y [microns $y]
  }
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -location [list $x $y] \
      -buffer_name ${clock}_delay_$index -net_name ${clock}_delayed
  }
}
lassign [register_means clk_core] core_slow core_fast
lassign [register_means clk_bx] bx_slow bx_fast
set count [expr {max(0, int(($core_slow - $bx_slow) / $stage_delay) - 2)}]
delay_tree clk_bx $count
lassign [register_means clk_bx] delayed_slow delayed_fast
if {$count > 0} {
  set bx_stage [expr {($delayed_slow - $bx_slow) / $count}]
  delay_tree clk_bx [expr {max(0, round(($core_slow - $delayed_slow) / $bx_stage))}]
}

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
write_db $build_dir/6_cts_tree.odb

# timing repair
# the constraints are read again with the tree in place and after the parasitics, as sign-off reads them, so that
# port budgets count from the same mean clock arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints constraints/func.sdc
set fixed [fixed_masters]
repair_design
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
restore_fixed_masters $fixed
detailed_placement
check_placement -verbose
global_connect

report_placed_timing 6_cts
write_db $build_dir/6_cts.odb
