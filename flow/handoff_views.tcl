set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set design quagga_tdc
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $handoff_dir $work_dir

read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

# netlists
# fill cells hold no logic and stay in the layout views alone
set fill_masters {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $name] && $name ni $fill_masters} {
    lappend fill_masters $name
  }
}
write_verilog -remove_cells $fill_masters $handoff_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells $fill_masters $handoff_dir/${design}_pg.v

# supply straps
# the vertical TopMetal1 straps of VDD and VSS are the block's supply pins
set straps {}
foreach net_name {VDD VSS} {
  set rects {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      lappend rects [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  if {![llength $rects]} {
    utl::error FLW 90 "$net_name has no TopMetal1 strap"
  }
  dict set straps $net_name [lsort -real -index 0 $rects]
}

# abstract
write_abstract_lef -bloat_occupied_layers $work_dir/abstract.lef
set stream [open $work_dir/abstract.lef]
set lines [split [read $stream] "\n"]
close $stream

# supply pins as written, by net: a list of {layer rect}
set written {}
set pin ""
set layer ""
foreach line $lines {
  if {[regexp {^\s*PIN (\S+)} $line -> pin]} continue
  if {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
    set pin ""
    continue
  }
  if {$pin ni {VDD VSS}} continue
  if {[regexp {^\s*LAYER (\S+)} $line -> layer]} continue
  if {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x0 y0 x1 y1]} {
    dict lappend written $pin [list $layer [lmap value [list $x0 $y0 $x1 $y1] {format %.3f $value}]]
  }
}

# supply pins and the TopMetal1 obstruction
# a supply pin that differs from the straps is written again from the database. The tool's obstruction covers all
# of TopMetal1; it is cut back to leave the straps open, so that the chip grid's vias onto them meet no obstruction
set patched {}
foreach net_name {VDD VSS} {
  set expected [lsort [lmap rect [dict get $straps $net_name] {list TopMetal1 $rect}]]
  set found [expr {[dict exists $written $net_name] ? [lsort [dict get $written $net_name]] : {}}]
  if {$found ne $expected} {
    utl::warn FLW 91 "abstract: $net_name pin has [llength $found] shapes, the straps [llength $expected]; written from the database"
    lappend patched $net_name
  }
}

proc supply_pin {net_name use rects} {
  set text [list "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER TopMetal1 ;"]
  foreach rect $rects {
    lappend text "        RECT  [join $rect { }] ;"
  }
  lappend text "    END" "  END $net_name"
  return $text
}

proc open_obstruction {x0 y0 x1 y1 rects} {
  set pieces {}
  set x $x0
  foreach rect [lsort -real -index 0 $rects] {
    lassign $rect sx0 sy0 sx1 sy1
    if {$sx0 > $x} {
      lappend pieces [list $x $y0 $sx0 $y1]
    }
    if {$sy0 > $y0} {
      lappend pieces [list $sx0 $y0 $sx1 $sy0]
    }
    if {$sy1 < $y1} {
      lappend pieces [list $sx0 $sy1 $sx1 $y1]
    }
    set x $sx1
  }
  if {$x < $x1} {
    lappend pieces [list $x $y0 $x1 $y1]
  }
  return [lmap piece $pieces {format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$piece}]
}

set all_straps [concat [dict get $straps VDD] [dict get $straps VSS]]
set output {}
set skip ""
set section ""
foreach line $lines {
  if {$skip ne ""} {
    if {[regexp "^\\s*END $skip\\s*$" $line]} {
      set skip ""
    }
    continue
  }
  if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line -> net_name] && $net_name in $patched} {
    set skip $net_name
    continue
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section OBS
  } elseif {$section eq "OBS" && [regexp {^\s*END\s*$} $line]} {
    set section ""
  } elseif {$section eq "OBS" && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
    set section [expr {$layer eq "TopMetal1" ? "OBS TopMetal1" : "OBS"}]
  } elseif {$section eq "OBS TopMetal1" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x0 y0 x1 y1]} {
    lappend output {*}[open_obstruction $x0 $y0 $x1 $y1 $all_straps]
    continue
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    foreach net_name $patched {
      lappend output {*}[supply_pin $net_name [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}] [dict get $straps $net_name]]
    }
  }
  lappend output $line
}
set stream [open $handoff_dir/$design.lef w]
puts -nonewline $stream [join $output "\n"]
close $stream
utl::info FLW 92 "abstract: [llength [dict get $straps VDD]] VDD and [llength [dict get $straps VSS]] VSS straps, supply pins patched: [expr {[llength $patched] ? $patched : "none"}]"

# pin order
# each signal pin by edge, west to east on the north and south edges and south to north on the others
set die [$block getDieArea]
set rows {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along $x
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set along $y
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along $y
      } else {
        utl::error FLW 93 "pin [$term getName] lies off the die edge"
      }
      lappend rows [list $edge $along [$term getName] [string tolower [$term getIoType]] \
        [[$box getTechLayer] getName] [microns $x] [microns $y]]
    }
  }
}
set stream [open $handoff_dir/pin_order.txt w]
puts $stream [format "%-8s %-20s %-7s %-7s %10s %10s" edge pin direction layer x_um y_um]
foreach edge {south north west east} {
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name direction layer x y
    puts $stream [format "%-8s %-20s %-7s %-7s %10s %10s" $edge $name $direction $layer $x $y]
  }
}
close $stream
utl::info FLW 94 "pin order: [llength $rows] pins"
