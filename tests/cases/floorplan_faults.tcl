read_db $::env(BUILD_DIR)/5_dplace.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# lower L1 bank 0 left upright, so its pins face the south band
foreach inst [$block getInsts] {
  if {[regexp {gen_group\\?\[0\\?\]\.u_l1_bank\.} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

# one placed cell moved into the middle of the west column gap
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set west [lindex [lsort -integer -index 0 [lmap box $macros {list [$box xMax] [$box yMin] [$box yMax]}]] 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1"} {
    $inst setLocation [expr {[lindex $west 0] + 40000}] [expr {([lindex $west 1] + [lindex $west 2]) / 2}]
    break
  }
}

# two hit pins swapped
set first [lindex [[$block findBTerm {hit_lead[0]}] getBPins] 0]
set second [lindex [[$block findBTerm {hit_lead[8]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set layer [$first_box getTechLayer]
set first_rect [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_rect [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first $layer {*}$second_rect
odb::dbBox_create $second $layer {*}$first_rect

# the register behind hit_trail[0] moved 300 um north of its pin
proc first_load {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return [$term getInst]
    }
  }
}
set register [first_load [[$block findBTerm {hit_trail[0]}] getNet]]
while {![[$register getMaster] isSequential]} {
  set register [first_load [[$register findITerm X] getNet]]
}
set box [$register getBBox]
$register setPlacementStatus PLACED
$register setLocation [$box xMin] [expr {[$box yMin] + 300000}]

# a supply strap on TopMetal2
set wire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $wire [$tech findLayer TopMetal2] 100000 100000 200000 104000 STRIPE

# one plain flop beside the scan flops
set plain [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] plain_flop]
$plain setLocation [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]
$plain setPlacementStatus PLACED

write_db $::env(FAULT_DB)
