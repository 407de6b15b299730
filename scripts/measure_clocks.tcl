source scripts/measure_setup.tcl

set mode $::env(MEASURE_MODE)
set report_file [expr {[info exists ::env(MEASURE_REPORT)] ? $::env(MEASURE_REPORT) : ""}]
set corners {slow typ fast}
set insertion_limit 2.7
set skew_limit 0.6
load_measured_design $::env(MEASURE_DB) $mode $corners $::env(MEASURE_PARASITICS)
set schedule [read_schedule flow/skew_schedule.txt]

# insertion delay and skew
# insertion delay is the latest arrival at any flip-flop or macro clock pin; skew is the spread of the arrivals
# at the pins that the skew schedule does not name
output $report_file [format "%-5s %-5s %-8s %6s %10s %10s %8s  %s" mode corner clock sinks "insertion" "mean flops" skew \
  "earliest and latest unscheduled pin"]
foreach corner $corners {
  set arrivals [sink_arrivals $corner]
  foreach clock {clk_core clk_bx clk_ro pclk} {
    if {![dict exists $arrivals $clock]} {
      miss "$mode $corner: no sink of $clock has an arrival"
      continue
    }
    set entries [dict get $arrivals $clock]
    set insertion [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
    set free [lsort -real -index 1 [lmap entry $entries {
      if {[llength [schedule_row $schedule [lindex $entry 0]]]} continue
      set entry
    }]]
    set skew [expr {[lindex $free end 1] - [lindex $free 0 1]}]
    output $report_file [format "%-5s %-5s %-8s %6d %10.3f %10.3f %8.3f  %s %s" $mode $corner $clock [llength $entries] \
      $insertion [mean_register_arrival $arrivals $clock] $skew [lindex $free 0 0] [lindex $free end 0]]
    if {$insertion > $insertion_limit} {
      miss [format "%s %s %s: insertion delay %.3f ns over %.1f ns" $mode $corner $clock $insertion $insertion_limit]
    }
    if {$skew > $skew_limit} {
      miss [format "%s %s %s: skew %.3f ns over %.1f ns" $mode $corner $clock $skew $skew_limit]
    }
  }
}

finish "CLOCK TREE CHECK" $report_file
