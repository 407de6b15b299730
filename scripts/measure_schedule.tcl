source scripts/measure_setup.tcl

set mode $::env(MEASURE_MODE)
set report_file [expr {[info exists ::env(MEASURE_REPORT)] ? $::env(MEASURE_REPORT) : ""}]
set tolerance 0.15
load_measured_design $::env(MEASURE_DB) $mode {slow fast} $::env(MEASURE_PARASITICS)
set schedule [read_schedule flow/skew_schedule.txt]

# scheduled arrivals
# each pin that a row names is held to the row's offset from its clock's mean flip-flop arrival at each corner;
# a macro pin is listed alone, a register row by its count and its range
output $report_file [format "%-5s %-46s %-8s %5s %14s %6s %14s %6s" mode pin clock pins "slow" plan "fast" plan]
set offsets {}
foreach corner {slow fast} {
  set arrivals [sink_arrivals $corner]
  foreach row $schedule {
    lassign $row pattern clock
    set mean [mean_register_arrival $arrivals $clock]
    foreach entry [dict get $arrivals $clock] {
      lassign $entry pin time
      if {[schedule_row $schedule $pin] ne $row} continue
      dict lappend offsets [list $row $corner] [list $pin [expr {$time - $mean}]]
    }
  }
}
foreach row $schedule {
  lassign $row pattern clock slow fast
  if {![dict exists $offsets [list $row slow]] || ![dict exists $offsets [list $row fast]]} {
    miss "$pattern names no clock pin of $clock"
    continue
  }
  set slow_pins [dict get $offsets [list $row slow]]
  set fast_pins [dict get $offsets [list $row fast]]
  foreach pins [list $slow_pins $fast_pins] corner {slow fast} plan [list $slow $fast] {
    foreach entry $pins {
      lassign $entry pin offset
      if {abs($offset - $plan) > $tolerance} {
        miss [format "%s %s: %s arrives %+.3f ns from the mean, plan %+.2f ns" $mode $corner $pin $offset $plan]
      }
    }
  }
  if {[string match */*_CLK $pattern]} {
    foreach slow_entry $slow_pins {
      set pin [lindex $slow_entry 0]
      set fast_entry [lsearch -exact -inline -index 0 $fast_pins $pin]
      output $report_file [format "%-5s %-46s %-8s %5d %14.3f %6.2f %14.3f %6.2f" $mode $pin $clock 1 \
        [lindex $slow_entry 1] $slow [lindex $fast_entry 1] $fast]
    }
  } else {
    set slow_offsets [lmap entry $slow_pins {lindex $entry 1}]
    set fast_offsets [lmap entry $fast_pins {lindex $entry 1}]
    output $report_file [format "%-5s %-46s %-8s %5d %14s %6.2f %14s %6.2f" $mode $pattern $clock [llength $slow_pins] \
      [format "%.3f..%.3f" [tcl::mathfunc::min {*}$slow_offsets] [tcl::mathfunc::max {*}$slow_offsets]] $slow \
      [format "%.3f..%.3f" [tcl::mathfunc::min {*}$fast_offsets] [tcl::mathfunc::max {*}$fast_offsets]] $fast]
  }
}

finish "SKEW SCHEDULE CHECK" $report_file
