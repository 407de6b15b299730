read_db $::env(BUILD_DIR)/6_cts.odb
set block [ord::get_db_block]

# one logic cell moved into the west clock lane beside its trunk buffer
set trunk [$block findInst clk_core_west_channel]
lassign [$trunk getLocation] x y
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
    $inst setLocation [expr {$x + 9600}] $y
    set logic $inst
    break
  }
}

# one antenna diode in the lane group on a signal net that no lane buffer loads, and one on the trunk buffer's
# input, which belongs to the lane
set lanes [$block findGroup clock_lanes]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set offset 19200
foreach {name net} [list lane_fault_diode [[$logic findITerm Y] getNet] \
    lane_trunk_diode [[$trunk findITerm A] getNet]] {
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation [expr {$x + $offset}] $y
  incr offset 9600
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  $lanes addInst $inst
}

# the lanes' region made inclusive, so that it no longer keeps other cells out
[$block findRegion clock_lanes] setRegionType INCLUSIVE
write_db $::env(FAULT_DB)
