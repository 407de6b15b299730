# supply connections
# the SRAM's VDDARRAY! is tied to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 strap offset
# a strap that straddles a macro edge meets only the cut end of a Metal5 strap and gets no via, so the offset is chosen
# to keep every strap clear of the macro edges
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}
set strap_offset 0.0
set best_clearance -1.0
for {set offset 0.0} {$offset < 37.8} {set offset [expr {$offset + 0.48}]} {
  set clearance 1e9
  foreach edge $edges {
    set phase [expr {fmod($edge - $core_x0 - $offset, 37.8)}]
    if {$phase < 0} {
      set phase [expr {$phase + 37.8}]
    }
    set clearance [expr {min($clearance, abs($phase), abs(37.8 - $phase))}]
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set strap_offset $offset
  }
}

# core grid
# the vertical TopMetal1 straps are the block's supply pins; TopMetal2 is left to the chip grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.8 -pitch 37.8 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# sram grid
# Metal5 straps cross the macro's upright Metal4 pins
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 37.8 -offset 9.45
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
