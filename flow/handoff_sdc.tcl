source flow/handoff_setup.tcl
source scripts/clock_arrival.tcl

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
read_final_design $corner
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set written $work_dir/${mode}_$corner.written.sdc
write_sdc -no_timestamp -digits 4 $written

# clock arrival at a reference pin
# the early (min) or late (max) arrival of one clock edge, in ns, as the timer takes it for a -reference_pin
proc reference_arrival {pin_name clock edge side} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    utl::error FLW 100 "no reference pin $pin_name"
  }
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set times {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> path_clock path_mark]} continue
    if {$path_clock ne $clock || $path_mark ne $mark} continue
    lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
  }
  $paths finish
  if {![llength $times]} {
    utl::error FLW 101 "$clock reaches $pin_name with no propagated $edge edge"
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
}

# port budgets
# the committed constraints count each budget from a register's clock pin (-reference_pin). Here the budget is
# counted from the clock port, with that register's clock arrival at this corner added to an input delay and
# taken from an output delay, so the numbers hold at this corner only
sta::worst_slack_cmd max
set resolved {}
set commands_out {}
foreach command [sdc_commands $written] {
  set name [lindex [split $command] 0]
  if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$} $command \
      -> name value before reference after]} {
    regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $before -> clock
    set edge [expr {[string match "*-clock_fall*" $before] ? "fall" : "rise"}]
    set sides [expr {[regexp { -(max|min)( |$)} "$before $after" -> side] ? $side : "max min"}]
    set before [regsub { -(max|min)( |$)} $before { }]
    set after [regsub { -(max|min)( |$)} $after { }]
    foreach side $sides {
      set arrival [reference_arrival $reference $clock $edge $side]
      set delay [expr {$name eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
      dict lappend resolved $name [list $reference $side $arrival]
      lappend commands_out [list $name [format " %.4f %s -%s %s" $delay [string trim $before] $side [string trim $after]]]
    }
    continue
  }
  lappend commands_out [list $name [string range $command [string length $name] end]]
}

# commands that differ only in their ports are joined
set groups {}
set order {}
foreach entry $commands_out {
  lassign $entry name rest
  if {$name in {set_input_delay set_output_delay set_load set_driving_cell} &&
      [regexp {^(.*) \[get_ports \{([^\}]*)\}\]$} $rest -> options ports]} {
    set key [list $name [string trim $options]]
    if {![dict exists $groups $key]} {
      lappend order [list group $key]
    }
    dict lappend groups $key {*}$ports
    continue
  }
  lappend order [list plain "$name$rest"]
}
set stream [open $handoff_dir/${design}_${mode}_$corner.sdc w]
foreach entry $order {
  lassign $entry kind item
  if {$kind eq "plain"} {
    puts $stream $item
    continue
  }
  lassign $item name options
  puts $stream "$name $options \[get_ports {[join [dict get $groups $item] { }]}\]"
}
close $stream
foreach name {set_input_delay set_output_delay} {
  if {[dict exists $resolved $name]} {
    set references [lsort -unique [lmap entry [dict get $resolved $name] {lindex $entry 0}]]
    utl::info FLW 102 "$name: [llength [dict get $resolved $name]] budgets against [llength $references] reference pins resolved"
  }
}

# input slews
# the slew that each input's stated driver gives at its pin, with which the timing model is written in place of
# the driver itself
set stream [open $work_dir/slews_${mode}_$corner.txt w]
foreach port [all_inputs] {
  set name [get_full_name $port]
  puts $stream [list $name {*}[lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    format %.4f [get_property $port $property]}]]
}
close $stream

# port slacks
# the worst setup and hold slack from each input and to each output under the committed constraints, which the
# hand-off constraints must reproduce on the hand-off netlist
set stream [open $work_dir/slacks_${mode}_$corner.txt w]
foreach {option ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
  foreach name [lsort [lmap port $ports {get_full_name $port}]] {
    foreach side {max min} {
      set ends [find_timing_paths $option [get_ports $name] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} continue
      puts $stream [format "%s %s %.4f" $name $side [get_property [lindex $ends 0] slack]]
    }
  }
}
close $stream

# clock arrivals
# the mean flip-flop arrival of each clock with the clock ports' drivers, from which the timing model takes their
# delay; and every clock pin's arrival for the skew schedule
set arrivals [sink_arrivals $corner]
set stream [open $work_dir/clocks_${mode}_$corner.txt w]
foreach clock [dict keys $arrivals] {
  puts $stream "$clock [format %.5f [mean_register_arrival $arrivals $clock]]"
}
close $stream
if {$mode eq "func" && $corner in {slow fast}} {
  set stream [open $work_dir/arrivals_$corner.txt w]
  dict for {clock entries} $arrivals {
    foreach entry $entries {
      puts $stream "$clock [lindex $entry 0] [format %.4f [lindex $entry 1]]"
    }
  }
  close $stream
}
