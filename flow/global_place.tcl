source flow/setup.tcl

read_db $build_dir/3_scan.odb
prepare_timing
set block [ord::get_db_block]

# stage checks
check_constrained
check_supplies [check_macros]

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
set rows [lrange $rows 1 8]
set site [[[lindex $rows 0 0] getSite] getWidth]
foreach entry $rows {
  dict set free [lindex $entry 1] [$core xMin]
}
set worst 0
foreach port [lsort -integer -index 0 $ports] {
  lassign $port pin_x pin_y inst
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  foreach entry $rows {
    lassign $entry row y
    set x [expr {max($pin_x - $width / 2, [dict get $free $y])}]
    set x [expr {[$core xMin] + ($x - [$core xMin] + $site - 1) / $site * $site}]
    if {$x + $width > [$core xMax]} continue
    set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row $x $y]
    }
  }
  if {$best eq ""} {
    utl::error FLW 51 "no site near its pin for [$inst getName]"
  }
  lassign $best distance row x y
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict set free $y [expr {$x + $width}]
  set worst [expr {max($worst, $distance)}]
}
utl::info FLW 52 [format "%d hit input registers fixed, at most %.1f um from their pins" [llength $ports] \
  [expr {$worst / double([$block getDbUnitsPerMicron])}]]

# global placement
global_placement -timing_driven -density 0.60

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# supply pins of the buffers added since the grid was built
global_connect

report_placed_timing 4_gplace
write_db $build_dir/4_gplace.odb
