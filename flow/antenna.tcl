# antenna repair round
# repair_antennas puts each diode beside the gate that it protects. A diode for the gate of a clock-lane buffer
# therefore stands in a column gap, and a diode there joins the lane group: the lanes then hold their buffers, the diodes of
# those buffers' gates and fill, which the floorplan check tells apart from any other cell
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
  set joined 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || [dict exists $diodes [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} continue
    set box [$inst getBBox]
    set inside 0
    foreach lane [[$lanes getRegion] getBoundaries] {
      if {[$box xMin] >= [$lane xMin] && [$box xMax] <= [$lane xMax] && [$box yMin] >= [$lane yMin] &&
          [$box yMax] <= [$lane yMax]} {
        set inside 1
      }
    }
    if {!$inside} continue
    foreach term [$net getITerms] {
      set load [$term getInst]
      if {$load ne $inst && [$term isInputSignal] && [$load getGroup] ne "NULL" &&
          [[$load getGroup] getName] eq "clock_lanes"} {
        $lanes addInst $inst
        incr joined
        break
      }
    }
  }
  utl::info FLW 110 "$joined new antenna diodes on clock-lane gates join the lanes"
}
