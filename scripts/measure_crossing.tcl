# slack of the synchronous register paths between clk_bx and clk_core at one corner
# the constraints define both clocks at their pins, edge-aligned; the hold slack of a clk_bx to clk_core path is
# the most by which the chip may deliver clk_core after clk_bx, and its setup slack the most by which clk_bx may
# come after clk_core (the reverse for clk_core to clk_bx paths). The integration notes allow either clock up to
# 0.25 ns after the other, so every such slack must reach that window. One corner a session, as signoff times them
source scripts/measure_setup.tcl

set window 0.25

set corner $::env(MEASURE_CORNER)
set report_file [expr {[info exists ::env(MEASURE_REPORT)] ? $::env(MEASURE_REPORT) : ""}]
load_measured_design $::env(MEASURE_DB) func [list $corner] $::env(MEASURE_PARASITICS)

foreach {from to} {clk_bx clk_core clk_core clk_bx} {
  foreach delay {min max} {
    set paths [find_timing_paths -from [all_registers -clock $from -clock_pins] \
      -to [all_registers -clock $to -data_pins] -path_delay $delay]
    if {![llength $paths]} {
      # the trigger messages cross from clk_bx into clk_core, so that direction must have paths
      if {$from eq "clk_bx"} {
        miss "$corner: no $delay path from clk_bx to clk_core registers"
      }
      output $report_file [format "%-5s %-8s -> %-8s %-5s no path" $corner $from $to \
        [expr {$delay eq "min" ? "hold" : "setup"}]]
      continue
    }
    set path [lindex $paths 0]
    set check [expr {$delay eq "min" ? "hold" : "setup"}]
    set slack [get_property $path slack]
    set route "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    output $report_file [format "%-5s %-8s -> %-8s %-5s %8.3f  %s" $corner $from $to $check $slack $route]
    if {$slack < $window} {
      miss [format "%s: %s %s to %s slack %.3f ns is under the %.3f ns window (%s)" $corner $check $from $to $slack \
        $window $route]
    }
  }
}
finish "CROSSING MEASUREMENT" $report_file
