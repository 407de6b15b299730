read_db $::env(CLOCK_IMAGE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set dump [open $::env(CLOCK_IMAGE_DUMP) w]

proc box {rect} {
  return [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {format %.3f [expr {$value / $::dbu}]}]
}

proc centre {rect} {
  lassign [box $rect] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# floorplan
puts $dump "die [box [$block getDieArea]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $dump "macro [box [$inst getBBox]]"
  }
}
set lanes [$block findRegion clock_lanes]
if {$lanes ne "NULL"} {
  foreach rect [$lanes getBoundaries] {
    puts $dump "lane [box $rect]"
  }
} else {
  foreach blockage [$block getBlockages] {
    puts $dump "lane [box [$blockage getBBox]]"
  }
}

# clk_core tree
# buffers and clock gates are followed to their outputs; flip-flops and SRAM clock pins end the walk
set port [$block findBTerm clk_core]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  utl::error FLW 80 "no clk_core port net in $::env(CLOCK_IMAGE_DB)"
}
set queue [list [$port getNet]]
set seen {}
set routed 0
set straight 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set path_iterator [odb::dbWirePathItr]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
  dict set seen [$net getId] 1

  # net class from its driver
  set class leaf
  set driver {}
  set buffer 0
  foreach term [$net getBTerms] {
    set class trunk
    set driver [centre [[lindex [$term getBPins] 0] getBBox]]
  }
  set sinks {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal]} {
      set name [$inst getName]
      if {[string match *_branch_* $name]} {
        set class branch
      } elseif {[string match clk_core_* $name] && ![string match *_pad_* $name]} {
        set class trunk
      }
      set driver [centre [$inst getBBox]]
      set buffer 1
      continue
    }
    if {![$term isInputSignal]} continue
    lappend sinks $term
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      lappend queue [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      lappend queue [[$inst findITerm GCLK] getNet]
    }
  }
  if {![llength $driver]} {
    utl::error FLW 81 "clock net [$net getName] has no driver"
  }
  if {$buffer} {
    puts $dump "buffer $class $driver"
  }

  # routed segments as centre lines, or one straight line per sink without detailed routing
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} continue
        lassign [box $shape] x0 y0 x1 y1
        if {$x1 - $x0 > $y1 - $y0} {
          set y0 [set y1 [expr {($y0 + $y1) / 2}]]
        } else {
          set x0 [set x1 [expr {($x0 + $x1) / 2}]]
        }
        puts $dump "wire $class $x0 $y0 $x1 $y1"
      }
    }
  } elseif {[llength $sinks]} {
    incr straight
    foreach term $sinks {
      puts $dump "line $class $driver [centre [$term getBBox]]"
    }
  }
}
puts $dump "nets [dict size $seen] routed $routed straight $straight"
close $dump
utl::info FLW 82 "clk_core tree: [dict size $seen] nets, $routed routed, $straight loaded nets without detailed wires"
