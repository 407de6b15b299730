source flow/setup.tcl

read_db $build_dir/2_floorplan.odb
prepare_timing
set block [ord::get_db_block]

# scan flops
# every flop is swapped for its scan twin; on IHP this must happen before the power grid exists
scan_replace

# scan enable
# the enable reaches every scan flop now; the chains themselves are stitched by location after global placement
set scan_enable [[$block findBTerm scan_en] getNet]
set plain {}
set scanned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [regexp {^sg13g2_(dl|s?lgcp)} [$master getName]]} continue
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL"} {
    lappend plain [$inst getName]
    continue
  }
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
  }
  incr scanned
}
if {[llength $plain]} {
  utl::error FLW 20 "[llength $plain] flops have no scan twin, for example [lindex $plain 0]"
}
utl::info FLW 21 "$scanned scan flops, enable connected to scan_en"

source flow/pdn.tcl

write_db $build_dir/3_scan.odb
