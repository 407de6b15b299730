set database $::env(CHECK_DB)
set synth_stat $::env(CHECK_SYNTH_STAT)
set pin_order_file flow/pin_order.txt
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set misses {}
set notes {}

# names are printed without the database's escapes
proc miss {text} {
  lappend ::misses [string map {\\ {}} $text]
}

proc microns {value} {
  return [expr {$value / $::dbu}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die [$block getDieArea]

# utilization
# the outline is the frozen one, 2,518.56 x 1,145.34 um of core, which (cells + macros) / 0.53 at 2.2:1 gave for the
# frozen netlist; the starting utilization of the current netlist, less ABC buffers, is reported beside it
set cell_area 0.0
set macro_area 0.0
set stat [open $synth_stat]
while {[gets $stat line] >= 0} {
  if {![regexp {^\s+(\d+)\s+\S+\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s*$} $line -> count name]} continue
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    miss "utilization: synthesized cell $name is not in the database's libraries"
    continue
  }
  set area [expr {$count * [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_buf_* $name]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
close $stat
if {$cell_area == 0.0 || $macro_area == 0.0} {
  miss "utilization: no cell or macro area read from $synth_stat"
} else {
  if {abs($core_width - 2518.56) > 0.005 || abs($core_height - 1145.34) > 0.005} {
    miss [format "utilization: core %.2f x %.2f um, the frozen outline has 2518.56 x 1145.34 um" $core_width $core_height]
  }
  set starting [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  lappend notes [format "starting utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.2f x %.2f um)" \
    $starting $cell_area $macro_area $core_width $core_height]
}
# placed utilization counts macros and logic, not fill
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]]} continue
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
lappend notes [format "placed utilization %.1f%%" [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

# macros
# L1 banks 0 and 1 in the west column, 2 and 3 in the middle, the derandomizer in the east; the lower macro of each
# column is mirrored so that both face the channel, and the outer columns are flush with the core
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  if {[regexp {gen_group\\?\[([0-3])\\?\]\.u_l1_bank\.} $name -> bank]} {
    set column [expr {$bank / 2}]
    set row [expr {$bank % 2}]
  } elseif {[regexp {u_derandomizer\.u_sram([01])\.} $name -> half]} {
    set column 2
    set row $half
  } else {
    miss "macros: $name belongs to no column"
    continue
  }
  if {[dict exists $columns $column $row]} {
    miss "macros: $name and [[dict get $columns $column $row] getName] share a place"
  }
  dict set columns $column $row $inst
  set wanted [expr {$row == 0 ? "MX" : "R0"}]
  if {[$inst getOrient] ne $wanted} {
    miss "macros: $name is [$inst getOrient], should be $wanted"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    miss "macros: $name is not fixed"
  }
}
set macro_boxes {}
if {[dict size $columns] != 3 || [llength [concat {*}[dict values $columns]]] != 12} {
  miss "macros: expected two SRAMs in each of three columns"
} else {
  foreach column {0 1 2} {
    set lower [[dict get $columns $column 0] getBBox]
    set upper [[dict get $columns $column 1] getBBox]
    set name [[dict get $columns $column 0] getName]
    if {[$lower xMin] != [$upper xMin]} {
      miss "macros: column $column is not aligned"
    }
    set channel [microns [expr {[$upper yMin] - [$lower yMax]}]]
    if {$channel < 280.0 || $channel > 320.0} {
      miss [format "macros: channel of column %d is %.1f um" $column $channel]
    }
    foreach {inst side} [list [dict get $columns $column 0] top [dict get $columns $column 1] bottom] {
      set box [$inst getBBox]
      set facing 0
      set away 0
      foreach term [$inst getITerms] {
        if {[$term getSigType] ne "SIGNAL"} continue
        set pin [$term getBBox]
        if {$side eq "top" ? [$pin yMax] == [$box yMax] : [$pin yMin] == [$box yMin]} {
          incr facing
        } else {
          incr away
        }
      }
      if {$away || !$facing} {
        miss "macros: [$inst getName] has $away signal pins away from the channel"
      }
    }
    lappend macro_boxes [list [$lower xMin] [$lower yMin] [$lower xMax] [$upper yMax]]
    set north [expr {$core_y1 - [microns [$upper yMax]]}]
    if {$north < 50.0 || $north > 70.0} {
      miss [format "macros: north band above column %d is %.1f um" $column $north]
    }
  }
  lassign [lindex $macro_boxes 0] west_x0 band_y0 west_x1 band_y1
  lassign [lindex $macro_boxes 1] middle_x0 - middle_x1 -
  lassign [lindex $macro_boxes 2] east_x0 - east_x1 -
  if {$west_x0 != [$core xMin]} {
    miss "macros: west column is not flush with the core edge"
  }
  if {$east_x1 != [$core xMax]} {
    miss "macros: east column is not flush with the core edge"
  }
  set gaps [list [list $west_x1 $band_y0 $middle_x0 $band_y1] [list $middle_x1 $band_y0 $east_x0 $band_y1]]
  foreach gap $gaps {
    set width [microns [expr {[lindex $gap 2] - [lindex $gap 0]}]]
    if {$width < 120.0} {
      miss [format "macros: column gap of %.1f um" $width]
    }
  }
}

# keep-outs
# no standard cell within the 10 um halo of a macro, and none in a column gap but the clock-lane buffers, the
# antenna diodes on their gates and fill; a placement blockage covers each gap until the clock tree, and the clock
# lanes' exclusive region after it
set halo [expr {round(10.0 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list "halo of [$inst getName]" [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]]
}
if {[info exists gaps]} {
  foreach gap $gaps {
    lappend keepouts [list "column gap" $gap]
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] <= [lindex $gap 0] && [$box xMax] >= [lindex $gap 2] &&
          [$box yMin] <= [lindex $gap 1] && [$box yMax] >= [lindex $gap 3]} {
        set covered 1
      }
    }
    set lanes [$block findRegion clock_lanes]
    if {$lanes ne "NULL" && [$lanes getRegionType] eq "EXCLUSIVE"} {
      foreach box [$lanes getBoundaries] {
        if {[$box xMin] <= [lindex $gap 0] && [$box xMax] >= [lindex $gap 2] &&
            [$box yMin] <= [lindex $gap 1] && [$box yMax] >= [lindex $gap 3]} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      miss "keep-outs: neither a placement blockage nor the clock lanes cover the column gap at x [microns [lindex $gap 0]] um"
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set group [$inst getGroup]
  set master [[$inst getMaster] getName]
  set lane_cell [expr {[string match sg13g2_fill_* $master] || ($group ne "NULL" && [$group getName] eq "clock_lanes" &&
    [string match sg13g2_buf_* $master])}]
  # a diode in the lanes belongs to them only if it protects the gate of a lane buffer
  if {$group ne "NULL" && [$group getName] eq "clock_lanes" && $master eq "sg13g2_antennanp"} {
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL"} {
      foreach term [$net getITerms] {
        set load [$term getInst]
        if {$load ne $inst && [$term isInputSignal] && [$load getGroup] ne "NULL" &&
            [[$load getGroup] getName] eq "clock_lanes" && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
          set lane_cell 1
        }
      }
    }
  }
  foreach keepout $keepouts {
    if {$lane_cell && [lindex $keepout 0] eq "column gap"} continue
    if {[overlaps $cell [lindex $keepout 1]]} {
      if {$intruders < 10} {
        miss "keep-outs: [$inst getName] lies in the [lindex $keepout 0]"
      }
      incr intruders
      break
    }
  }
}
if {$intruders > 10} {
  miss "keep-outs: [expr {$intruders - 10}] more cells in keep-outs"
}

# pin order
# the written order must follow the strip's channel order, and the pins must stand on their sides in that order
set expected {}
set centres {}
set order [open $pin_order_file]
while {[gets $order line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set pins [lassign $line side centre]
  dict lappend centres $side [list $centre $pins]
}
close $order
foreach side [dict keys $centres] {
  set list {}
  foreach group [lsort -real -index 0 [dict get $centres $side]] {
    lappend list {*}[lindex $group 1]
  }
  dict set expected $side $list
}
set strip {}
for {set position 0} {$position < 32} {incr position} {
  set channel [expr {8 * ($position % 4) + $position / 4}]
  lappend strip hit_lead\[$channel\]
  for {set bit 0} {$bit < 5} {incr bit} {
    lappend strip hit_lead_fine\[[expr {5 * $channel + $bit}]\]
  }
  lappend strip hit_trail\[$channel\]
  for {set bit 0} {$bit < 5} {incr bit} {
    lappend strip hit_trail_fine\[[expr {5 * $channel + $bit}]\]
  }
}
set readout {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend readout ro_data\[$bit\]
}
lappend readout ro_valid ro_ready
if {![dict exists $expected south] || [dict get $expected south] ne [concat $strip $readout]} {
  miss "pins: the written south order is not the strip order followed by the readout"
}
if {[dict exists $expected east] || [dict exists $expected west]} {
  miss "pins: the written order uses the east or west edge"
}

set placed {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  set pin [lindex [$term getBPins] 0]
  if {$pin eq "" || [$term getFirstPinPlacementStatus] eq "NONE"} {
    miss "pins: $name is not placed"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ne "Metal2"} {
    miss "pins: $name is on $layer"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side other
  }
  dict lappend placed $side [list $x $name]
}
foreach side [lsort -unique [concat [dict keys $placed] [dict keys $expected]]] {
  set actual {}
  if {[dict exists $placed $side]} {
    foreach item [lsort -integer -index 0 [dict get $placed $side]] {
      lappend actual [lindex $item 1]
    }
  }
  set wanted [expr {[dict exists $expected $side] ? [dict get $expected $side] : {}}]
  if {$actual ne $wanted} {
    set index 0
    while {[lindex $actual $index] eq [lindex $wanted $index]} {
      incr index
    }
    miss "pins: $side edge differs from the written order at position $index ([lindex $actual $index] for [lindex $wanted $index])"
  }
}
if {[dict exists $placed north]} {
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set width [expr {[$die xMax] - [$die xMin]}]
  foreach item [dict get $placed north] {
    lassign $item x name
    if {$name in {clk_core clk_bx} && abs($x - $middle) > 0.05 * $width} {
      miss "pins: $name is not in the middle of the north edge"
    }
    if {$name eq "clk_ro" && $x < $middle + 0.2 * $width} {
      miss "pins: clk_ro is not toward the east end"
    }
  }
}

# hit input registers
# the register behind each hit pin, through its port buffer and any hold delay cells, lies within 150 um of the
# pin (Manhattan, centre to centre), as the hit-input budget assumes; antenna diodes are no load
proc port_registers {term} {
  set registers {}
  set nets [list [$term getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {$master eq "sg13g2_antennanp"} {
        continue
      } elseif {[[$inst getMaster] isSequential]} {
        lappend registers $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend registers $inst
      }
    }
  }
  return $registers
}

set hit_ports 0
set far_ports 0
set farthest 0.0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![string match hit_* $name]} continue
  incr hit_ports
  set loads [port_registers $term]
  if {[llength $loads] != 1 || ![[[lindex $loads 0] getMaster] isSequential]} {
    miss "port registers: $name reaches [llength $loads] cells through its buffers, not one register"
    continue
  }
  set register [lindex $loads 0]
  set pin [[lindex [$term getBPins] 0] getBBox]
  set box [$register getBBox]
  set distance [microns [expr {abs([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2 +
    abs([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2}]]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > 150.0} {
    incr far_ports
    if {$far_ports <= 10} {
      miss [format "port registers: %s is %.1f um from its register %s, more than 150 um" $name $distance \
        [$register getName]]
    }
  }
}
if {$far_ports > 10} {
  miss "port registers: [expr {$far_ports - 10}] more hit pins farther than 150 um from their registers"
}
if {$hit_ports != 384} {
  miss "port registers: found $hit_ports hit pins, expected 384"
}
lappend notes [format "hit input registers at most %.1f um from their pins, %d of %d farther than 150 um" \
  $farthest $far_ports $hit_ports]

# routing layers
# signals may use Metal1 to TopMetal1, the supply pins are on TopMetal1, and nothing at all is drawn on TopMetal2
set top_signal [$tech findLayer TopMetal1]
if {[$block getMaxRoutingLayer] != [$top_signal getRoutingLevel]} {
  miss "routing: top signal layer is level [$block getMaxRoutingLayer], not TopMetal1"
}
if {[$block getMinRoutingLayer] != [[$tech findLayer Metal1] getRoutingLevel]} {
  miss "routing: bottom signal layer is level [$block getMinRoutingLayer], not Metal1"
}
set forbidden [$tech findLayer TopMetal2]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      if {"TopMetal2" in $layers} {
        miss "routing: [$net getName] has a shape on TopMetal2"
        break
      }
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal2"} {
        miss "routing: pin [$term getName] is on TopMetal2"
      }
      if {[$term getSigType] in {POWER GROUND} && $layer ne "TopMetal1"} {
        miss "routing: supply pin [$term getName] is on $layer"
      }
    }
  }
}
if {[$block findTrackGrid $forbidden] ne "NULL"} {
  miss "routing: TopMetal2 has routing tracks"
}

# scan
# every flop is a scan flop; latches and clock gates are not flops
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [regexp {^sg13g2_(dl|s?lgcp)} [$master getName]]} continue
  incr flops
  if {![string match sg13g2_sdf* [$master getName]]} {
    miss "scan: [$inst getName] is a [$master getName]"
  }
}
lappend notes "$flops flops"

set report [open [file rootname $database].floorplan_check.txt w]
foreach line [concat $notes $misses] {
  puts $line
  puts $report $line
}
close $report
if {[llength $misses]} {
  puts "FLOORPLAN CHECK FAILED: [llength $misses] misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
