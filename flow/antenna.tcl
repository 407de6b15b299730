# antenna repair round
# repair_antennas puts each diode beside the gate that it protects, and legalizes it without regard to regions.
# A diode for the gate of a clock-lane buffer therefore stands in a column gap, and it joins the lane group: the
# lanes then hold their buffers, the diodes of those buffers' gates and fill, which the floorplan check tells apart
# from any other cell. A diode for a gate beside a gap may overlap the lane's edge (ANTENNA_67, _78, _97 and _185
# at 51f9159, failing the floorplan check); each such diode is moved just outside the lane and legalized there,
# with every other cell locked, before the router connects it
proc repair_antenna_round {args} {
  set block [ord::get_db_block]
  set diodes [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      dict set diodes [$inst getName] 1
    }
  }
  repair_antennas sg13g2_antennanp {*}$args
  set lanes [$block findGroup clock_lanes]
  if {$lanes eq "NULL"} {
    return
  }
  set boundaries [[$lanes getRegion] getBoundaries]
  set joined 0
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || [dict exists $diodes [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} continue
    set box [$inst getBBox]
    set inside ""
    set overlap ""
    foreach lane $boundaries {
      if {[$box xMin] >= [$lane xMin] && [$box xMax] <= [$lane xMax] && [$box yMin] >= [$lane yMin] &&
          [$box yMax] <= [$lane yMax]} {
        set inside $lane
      }
      if {[$box xMax] > [$lane xMin] && [$box xMin] < [$lane xMax] && [$box yMax] > [$lane yMin] &&
          [$box yMin] < [$lane yMax]} {
        set overlap $lane
      }
    }
    if {$overlap eq ""} continue
    set lane_gate 0
    foreach term [$net getITerms] {
      set load [$term getInst]
      if {$load ne $inst && [$term isInputSignal] && [$load getGroup] ne "NULL" &&
          [[$load getGroup] getName] eq "clock_lanes"} {
        set lane_gate 1
      }
    }
    if {$lane_gate && $inside ne ""} {
      $lanes addInst $inst
      incr joined
    } else {
      lappend intruders [list $inst $overlap]
    }
  }
  if {[llength $intruders]} {
    set moving [lmap entry $intruders {lindex $entry 0}]
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moving} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    foreach entry $intruders {
      lassign $entry inst lane
      lassign [$inst getLocation] x y
      set width [[$inst getMaster] getWidth]
      if {$x + $width / 2 < ([$lane xMin] + [$lane xMax]) / 2} {
        set x [expr {[$lane xMin] - $width}]
      } else {
        set x [$lane xMax]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  utl::info FLW 110 [format "%d new antenna diodes on clock-lane gates join the lanes, %d moved out of the lanes" \
    $joined [llength $intruders]]
}
