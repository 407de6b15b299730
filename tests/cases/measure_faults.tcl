read_db $::env(BUILD_DIR)/6_cts.odb
set block [ord::get_db_block]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# a capture register clocked through sixteen extra buffers, about 1.6 ns late
foreach inst [$block getInsts] {
  if {[string first {gen_channel[0].u_capture.} [plain_name $inst]] == 0 && [[$inst getMaster] isSequential]} {
    set register $inst
    break
  }
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$register getLocation] x y
for {set index 0} {$index < 16} {incr index} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] late_clock_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$index]
  [$buffer findITerm X] connect $net
}
$clock_pin connect $net

# the A_CLK of L1 bank 2 moved onto a leaf net of its own matcher, so that it arrives with the registers
foreach inst [$block getInsts] {
  if {[plain_name $inst] eq {gen_group[2].u_l1_bank.u_sram.u_macro}} {
    set macro $inst
  }
  if {[string first {gen_group[2].u_matcher.cursor} [plain_name $inst]] == 0} {
    set leaf [[$inst findITerm CLK] getNet]
  }
}
[$macro findITerm A_CLK] disconnect
[$macro findITerm A_CLK] connect $leaf

# hold buffers beyond 8% of the standard-cell area
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set index 0} {$index < 6000} {incr index} {
  odb::dbInst_create $block $delay hold_fault_$index
}

write_db $::env(FAULT_DB)
