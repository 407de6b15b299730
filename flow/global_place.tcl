source flow/setup.tcl
source flow/fixed_cells.tcl

read_db $build_dir/3_scan.odb
prepare_timing
set block [ord::get_db_block]

# stage checks
check_constrained
check_supplies [check_macros]

# fix_beside_pins: each register of ports (a list of {pin_x pin_y inst}), taken from west to east, is fixed on the
# legal site nearest its pin in rows, between x_min and x_max, packed east of the registers fixed before it in the
# same row; a register that finds no site stops the stage with error FLW <code>. Returns the largest distance.
proc fix_beside_pins {ports rows x_min x_max code} {
  set free [dict create]
  foreach row $rows {
    set row_box [$row getBBox]
    dict set free [$row_box yMin] [expr {max([$row_box xMin], $x_min)}]
  }
  set worst 0
  foreach port [lsort -integer -index 0 $ports] {
    lassign $port pin_x pin_y inst
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best {}
    foreach row $rows {
      set row_box [$row getBBox]
      set site [[$row getSite] getWidth]
      set y [$row_box yMin]
      set limit [expr {min([$row_box xMax], $x_max) - $width}]
      set limit [expr {[$row_box xMin] + ($limit - [$row_box xMin]) / $site * $site}]
      set x [expr {max($pin_x - $width / 2, [dict get $free $y])}]
      set x [expr {[$row_box xMin] + ($x - [$row_box xMin] + $site - 1) / $site * $site}]
      if {$x > $limit && [dict get $free $y] <= $limit} {
        set x $limit
      }
      if {$x > $limit} continue
      set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row $x $y]
      }
    }
    if {$best eq ""} {
      utl::error FLW $code "no site near its pin for [$inst getName]"
    }
    lassign $best distance row x y
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict set free $y [expr {$x + $width}]
    set worst [expr {max($worst, $distance)}]
  }
  return $worst
}

# hit input registers
# the first register behind each hit pin is fixed on a legal site beside the pin before global placement, so that
# the rest of its capture unit is drawn south to it; the row along the edge is left free for the port buffers
set ports {}
foreach term [$block getBTerms] {
  if {![string match hit_* [$term getName]]} continue
  set registers {}
  set nets [list [$term getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend registers $inst
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  if {[llength $registers] != 1} {
    utl::error FLW 50 "[$term getName] feeds [llength $registers] registers, expected one"
  }
  set box [[lindex [$term getBPins] 0] getBBox]
  lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [lindex $registers 0]]
}

set core [$block getCoreArea]
set rows [lsort -integer -index 1 [lmap row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] != [$core xMin] || [$box xMax] != [$core xMax]} continue
  list $row [$box yMin]
}]]
set rows [lmap entry [lrange $rows 1 8] {lindex $entry 0}]
set worst [fix_beside_pins $ports $rows [$core xMin] [$core xMax] 51]
utl::info FLW 52 [format "%d hit input registers fixed, at most %.1f um from their pins" [llength $ports] \
  [expr {$worst / double([$block getDbUnitsPerMicron])}]]

# sram port registers
# a register that drives one SRAM input pin and nothing else (the L1 write stage), and one whose data input an SRAM
# output pin drives alone (the read-data registers), is fixed beside its pin in the channel in the same way, in
# the eight rows nearest the macro's pin edge and within its column. Left to the placer on a 300 um channel, write
# stage registers of bank 2 stood in the south band below their macro (A_DIN[11] at 0.624 ns against 0.595 at
# global route) and read-data registers of matcher 3 in the east channel across the gap (B_DOUT[29] at 72 fF
# against 64)
set halo [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
set sram_ports {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach term [$macro getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set others [lsearch -all -inline -not -exact [$net getITerms] $term]
    if {[llength $others] != 1} continue
    set other [lindex $others 0]
    set inst [$other getInst]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || [$inst getPlacementStatus] eq "FIRM"} continue
    if {[$term isInputSignal] && [$other isOutputSignal]} {
    } elseif {[$term isOutputSignal] && [$other isInputSignal] && [[$other getMTerm] getName] eq "D"} {
    } else {
      continue
    }
    set box [$term getBBox]
    dict lappend sram_ports [$macro getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set worst 0
set count 0
dict for {name ports} $sram_ports {
  set macro [$block findInst $name]
  set box [$macro getBBox]
  # the pin edge faces the channel: north for the mirrored lower macro, south for the upper one
  set lower [expr {[$macro getOrient] eq "MX"}]
  set pool {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$lower} {
      set gap [expr {[$row_box yMin] - [$box yMax] - $halo}]
    } else {
      set gap [expr {[$box yMin] - $halo - [$row_box yMax]}]
    }
    if {$gap < 0 || $gap >= 8 * [$row_box dy]} continue
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    lappend pool $row
  }
  set worst [expr {max($worst, [fix_beside_pins $ports $pool [$box xMin] [$box xMax] 115])}]
  incr count [llength $ports]
}
utl::info FLW 116 [format "%d SRAM port registers fixed, at most %.1f um from their pins" $count \
  [expr {$worst / double([$block getDbUnitsPerMicron])}]]

# global placement
global_placement -timing_driven -density 0.60

# port buffers and electrical repair
estimate_parasitics -placement
set fixed [fixed_masters]
buffer_ports
repair_design
restore_fixed_masters $fixed

# supply pins of the buffers added since the grid was built
global_connect

report_placed_timing 4_gplace
write_db $build_dir/4_gplace.odb
