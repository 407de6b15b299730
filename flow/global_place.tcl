source flow/setup.tcl

read_db $build_dir/3_scan.odb
prepare_timing
set block [ord::get_db_block]

# constrained endpoints
# check_setup must be clean; scan data inputs are left out only while they are still unconnected, since the
# chains are stitched after global placement
utl::redirectStringBegin
check_setup -verbose
set text [utl::redirectStringEnd]
set findings {}
set unstitched 0
set heading ""
foreach line [split $text "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    if {![string match "*unconstrained endpoints*" $heading]} {
      lappend findings $heading
    }
    continue
  }
  set item [string trim $line]
  if {$item eq ""} continue
  set pin [sta::find_pin $item]
  if {[string match */SCD $item] && $pin ne "NULL" && [$pin net] eq "NULL"} {
    incr unstitched
    continue
  }
  lappend findings "$heading: $item"
}
if {[llength $findings]} {
  puts [join $findings "\n"]
  utl::error FLW 30 "check_setup: [llength $findings] findings, first [lindex $findings 0]"
}
utl::info FLW 31 "check_setup clean; $unstitched scan data inputs await stitching"

# macros
# each must be placed and fixed, on the manufacturing grid, in the core, upright or mirrored, and clear of the others
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    utl::error FLW 32 "macro $name is not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 33 "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 34 "macro $name leaves the core"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    utl::error FLW 35 "macro $name is placed [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 36 "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supply pins
# every supply pin is on its net, and every Metal4 supply shape of a macro is met by a grid via of the same net
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [$term getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      utl::error FLW 37 "supply pin [$inst getName]/[[$term getMTerm] getName] is not on $wanted"
    }
  }
}
foreach net_name {VDD VSS} {
  set vias {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  dict set grid_vias $net_name $vias
}
foreach inst $macros {
  foreach term [$inst getITerms] {
    set type [$term getSigType]
    if {$type ni {POWER GROUND}} continue
    set vias [dict get $grid_vias [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
    set shapes 0
    set open 0
    foreach {layer rect} [concat {*}[$term getGeometries]] {
      if {[$layer getName] ne "Metal4"} continue
      incr shapes
      set met 0
      foreach via $vias {
        lassign $via x0 y0 x1 y1
        if {$x0 < [$rect xMax] && [$rect xMin] < $x1 && $y0 < [$rect yMax] && [$rect yMin] < $y1} {
          set met 1
          break
        }
      }
      if {!$met} {
        incr open
      }
    }
    if {$shapes == 0 || $open} {
      utl::error FLW 38 "[$inst getName]/[[$term getMTerm] getName]: $open of $shapes Metal4 shapes reach no grid via"
    }
  }
}
utl::info FLW 39 "[llength $macros] macros legal, supply pins connected"

# global placement
global_placement -timing_driven -density 0.60

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

report_placed_timing 4_gplace
write_db $build_dir/4_gplace.odb
