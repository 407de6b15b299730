set report_file [expr {[info exists ::env(MEASURE_REPORT)] ? $::env(MEASURE_REPORT) : ""}]
set limit 8.0
read_db $::env(MEASURE_DB)
set block [ord::get_db_block]

# hold buffers
# the delay cells that hold repair inserts, named hold*, against the area of every standard cell but fill
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area == 0.0} {
  puts "HOLD BUFFER CHECK FAILED: no standard cells in $::env(MEASURE_DB)"
  exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
set line [format "hold buffers %d, %.1f um2 of %.1f um2 standard-cell area: %.2f%% (limit under %.1f%%)" \
  $hold_count $hold_area $cell_area $share $limit]
puts $line
if {$report_file ne ""} {
  set stream [open $report_file w]
  puts $stream $line
  close $stream
}
if {$share >= $limit} {
  puts "HOLD BUFFER CHECK FAILED"
  exit 1
}
puts "HOLD BUFFER CHECK PASSED"
