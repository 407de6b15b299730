# sram input diodes
# the SRAM's input flops sit behind its Metal2 pins. Where the router joins the diode beside a pin only through
# Metal3 or above, the metal below it counts against the flop's gate alone, which check_antennas and the kit's deck
# do not see and the stricter deck does: A_ADDR[0] of gen_group[3] reached a ratio of 213 against 200 in the build
# of 0f6b082

proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set point {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set point {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set next [lrange [$decoder getPoint] 0 1]
      if {[llength $point]} {
        lappend shapes [list $layer {*}$point {*}$next]
      } else {
        lappend shapes [list $layer {*}$next {*}$next]
      }
      set point $next
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set upper [[$decoder getLayer] getName]
      lappend shapes [list [list $layer $upper] {*}$point {*}$point]
      set layer $upper
    }
  }
  return $shapes
}

# wires are centre lines, and a shape reaches 0.1 um, half a Metal2 width, beyond them
proc shapes_touch {first second} {
  lassign $first layer1 ax1 ay1 ax2 ay2
  lassign $second layer2 bx1 by1 bx2 by2
  if {[llength $layer1] == 2 || [llength $layer2] == 2} {
    set common 0
    foreach name $layer1 {
      if {$name in $layer2} {
        set common 1
      }
    }
    if {!$common} {
      return 0
    }
  } elseif {$layer1 ne $layer2} {
    return 0
  }
  set half 100
  return [expr {min($ax1, $ax2) - $half <= max($bx1, $bx2) + $half && min($bx1, $bx2) - $half <= max($ax1, $ax2) + $half &&
    min($ay1, $ay2) - $half <= max($by1, $by2) + $half && min($by1, $by2) - $half <= max($ay1, $ay2) + $half}]
}

proc pin_shapes {term} {
  set shapes {}
  foreach geometry [$term getGeometries] {
    lassign $geometry layer rect
    lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $shapes
}

# shapes joined to the start shapes, over the given layers and the vias between them
# shapes are sorted into 2 um squares first, since the clock and a_write nets carry hundreds of them
proc joined_shapes {shapes start layers} {
  set kept {}
  foreach shape [concat $start $shapes] {
    set outside 0
    foreach name [lindex $shape 0] {
      if {$name ni $layers} {
        set outside 1
      }
    }
    if {!$outside} {
      lappend kept $shape
    }
  }
  set squares [dict create]
  set index 0
  foreach shape $kept {
    lassign $shape names x1 y1 x2 y2
    for {set i [expr {(min($x1, $x2) - 100) / 2000}]} {$i <= (max($x1, $x2) + 100) / 2000} {incr i} {
      for {set j [expr {(min($y1, $y2) - 100) / 2000}]} {$j <= (max($y1, $y2) + 100) / 2000} {incr j} {
        dict lappend squares $i,$j $index
      }
    }
    incr index
  }
  set reached [lrepeat [llength $kept] 0]
  set front {}
  for {set index 0} {$index < [llength $start]} {incr index} {
    lset reached $index 1
    lappend front $index
  }
  while {[llength $front]} {
    set index [lindex $front end]
    set front [lrange $front 0 end-1]
    set shape [lindex $kept $index]
    lassign $shape names x1 y1 x2 y2
    for {set i [expr {(min($x1, $x2) - 100) / 2000}]} {$i <= (max($x1, $x2) + 100) / 2000} {incr i} {
      for {set j [expr {(min($y1, $y2) - 100) / 2000}]} {$j <= (max($y1, $y2) + 100) / 2000} {incr j} {
        if {![dict exists $squares $i,$j]} continue
        foreach other [dict get $squares $i,$j] {
          if {[lindex $reached $other] || ![shapes_touch $shape [lindex $kept $other]]} continue
          lset reached $other 1
          lappend front $other
        }
      }
    }
  }
  set joined {}
  foreach shape $kept flag $reached {
    if {$flag} {
      lappend joined $shape
    }
  }
  return $joined
}

proc shapes_join {first second} {
  foreach a $first {
    foreach b $second {
      if {[shapes_touch $a $b]} {
        return 1
      }
    }
  }
  return 0
}

# true when one of the terminals reaches the pin through Metal1, Via1 and Metal2 alone
proc diode_joined {net pin terms} {
  set targets {}
  foreach term $terms {
    lappend targets {*}[pin_shapes $term]
  }
  return [shapes_join [joined_shapes [wire_shapes $net] [pin_shapes $pin] {Metal1 Metal2}] $targets]
}

# antenna figures of the SRAM pins
# the abstract gives each input its gate area and its own metal area per layer; a metal counts against the
# gate area listed for it or for the nearest layer below
proc sram_antenna {} {
  if {[info exists ::sram_antenna]} {
    return $::sram_antenna
  }
  set ::sram_antenna [dict create]
  set file [open $::sram_dir/lef/$::sram_master.lef]
  set pin ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} {
      set pin $name
      set gate {}
      set metal {}
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {ANTENNAGATEAREA ([\d.]+) LAYER (\w+)} $line -> area layer]} {
      dict set gate $layer $area
    } elseif {[regexp {ANTENNAPARTIALMETALAREA ([\d.]+) LAYER (\w+)} $line -> area layer]} {
      dict set metal $layer $area
    } elseif {[string trim $line] eq "END $pin"} {
      if {[llength $gate]} {
        dict set ::sram_antenna $pin [list $gate $metal]
      }
      set pin ""
    }
  }
  close $file
  return $::sram_antenna
}

# cumulative metal ratio of the pin's gates, as the stricter deck counts it: each metal adds the area
# joined to the pin at that metal, until a diode or a driver joins
proc input_ratio {net pin protectors} {
  set tech [[ord::get_db] getTech]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [dict get [sram_antenna] [[$pin getMTerm] getName]] gates metal
  set gate [lindex $gates 1]
  set shapes [wire_shapes $net]
  set targets {}
  foreach term $protectors {
    lappend targets {*}[pin_shapes $term]
  }
  set ratio 0.0
  set layers Metal1
  foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    lappend layers $layer
    if {[dict exists $gates $layer]} {
      set gate [dict get $gates $layer]
    }
    set joined [joined_shapes $shapes [pin_shapes $pin] $layers]
    if {[shapes_join $joined $targets]} break
    set width [[$tech findLayer $layer] getWidth]
    set area [expr {[dict exists $metal $layer] ? [dict get $metal $layer] : 0.0}]
    foreach shape $joined {
      lassign $shape name x1 y1 x2 y2
      if {$name eq $layer} {
        set area [expr {$area + (abs($x2 - $x1) + abs($y2 - $y1) + $width) * $width / $units / $units}]
      }
    }
    set ratio [expr {$ratio + $area / $gate}]
  }
  return $ratio
}

proc sram_inputs {} {
  set inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial] || ![$term isInputSignal]} continue
      set diodes {}
      set drivers {}
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} {
          lappend diodes $other
        } elseif {[$other isOutputSignal]} {
          lappend drivers $other
        }
      }
      lappend inputs [list $net $term $diodes $drivers]
    }
  }
  return $inputs
}

# the limit is three quarters of the kit's Ant.b ratio of 200, since the wire area is taken from centre lines
proc sram_diode_misses {{limit 150}} {
  set misses {}
  foreach input [sram_inputs] {
    lassign $input net term diodes drivers
    if {[llength $diodes] && [diode_joined $net $term $diodes]} continue
    set ratio [input_ratio $net $term [concat $diodes $drivers]]
    if {$ratio < $limit} continue
    utl::info FLW 153 [format "%s: %s/%s reaches a metal ratio of %.0f before its diode joins" [$net getName] \
      [[$term getInst] getName] [[$term getMTerm] getName] $ratio]
    lappend misses [$net getName]
  }
  return $misses
}

# diode swap
# the rows next to an SRAM's pins are full of diodes and tie cells, so a diode cannot move closer. A net that
# misses takes the diode nearest to its pin instead, and the net that diode served takes the far one; that net
# must reach its own driver below Metal3, so that it keeps a protection wherever its new diode joins
proc rejoin_sram_diodes {} {
  set block [ord::get_db_block]
  set misses [sram_diode_misses]
  set safe {}
  foreach input [sram_inputs] {
    lassign $input net term diodes drivers
    if {[$net getName] in $misses || ![llength $drivers] || ![diode_joined $net $term $drivers]} continue
    foreach diode $diodes {
      lappend safe $diode
    }
  }
  set rerouted {}
  foreach name $misses {
    set net [$block findNet $name]
    set pin ""
    set old ""
    foreach term [$net getITerms] {
      set master [[$term getInst] getMaster]
      if {[$master getName] eq $::sram_master && [$term isInputSignal]} {
        set pin $term
      } elseif {[$master getName] eq "sg13g2_antennanp"} {
        set old $term
      }
    }
    if {$pin eq "" || $old eq ""} continue
    set box [$pin getBBox]
    set best ""
    set distance ""
    foreach diode $safe {
      set other [$diode getBBox]
      set d [expr {abs([$other xCenter] - [$box xCenter]) + abs([$other yCenter] - [$box yCenter])}]
      if {$best eq "" || $d < $distance} {
        set best $diode
        set distance $d
      }
    }
    if {$best eq ""} {
      utl::warn FLW 154 "[$net getName]: no diode near [[$pin getMTerm] getName] can be swapped"
      continue
    }
    set partner [$best getNet]
    $best disconnect
    $old disconnect
    $best connect $net
    $old connect $partner
    set safe [lsearch -all -inline -not -exact $safe $best]
    utl::info FLW 155 [format "%s takes %s, %.1f um from its pin; %s takes %s" [$net getName] \
      [[$best getInst] getName] [expr {$distance / 1000.0}] [$partner getName] [[$old getInst] getName]]
    lappend rerouted $net $partner
  }
  return $rerouted
}
