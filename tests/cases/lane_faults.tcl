read_db $::env(BUILD_DIR)/6_cts.odb
set block [ord::get_db_block]

# one logic cell moved into the west clock lane beside its trunk buffer
set trunk [$block findInst clk_core_west_channel]
lassign [$trunk getLocation] x y
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
    $inst setLocation [expr {$x + 9600}] $y
    break
  }
}

# the lanes' region made inclusive, so that it no longer keeps other cells out
[$block findRegion clock_lanes] setRegionType INCLUSIVE
write_db $::env(FAULT_DB)
