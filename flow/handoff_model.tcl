source flow/handoff_setup.tcl
source scripts/clock_arrival.tcl

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set model_file $handoff_dir/${design}_${mode}_$corner.lib
read_final_design $corner

# constraints of the model
# the hand-off constraints less port budgets, drivers, loads and uncertainty, which the chip gives itself. A
# driving cell would be counted into every arc of the model, so each input gets the slew of its stated driver
# instead
set model_sdc $work_dir/model_${mode}_$corner.sdc
set stream [open $model_sdc w]
foreach command [sdc_commands $handoff_dir/${design}_${mode}_$corner.sdc] {
  if {[lindex [split $command] 0] in {set_input_delay set_output_delay set_driving_cell set_load set_clock_uncertainty}} {
    continue
  }
  puts $stream $command
}
set slews [open $work_dir/slews_${mode}_$corner.txt]
while {[gets $slews line] >= 0} {
  lassign $line port max_rise max_fall min_rise min_fall
  foreach value [list $max_rise $max_fall $min_rise $min_fall] flags {{-max -rise} {-max -fall} {-min -rise} {-min -fall}} {
    puts $stream "set_input_transition $flags $value \[get_ports {$port}\]"
  }
}
close $slews
close $stream
read_clean read_sdc $model_sdc

# clock pin capacitance
# write_timing_model gives a clock pin the whole capacitance of its net, whose wire to the first buffers is long
# and resistive, so the stated driver would see a larger load than it drives in the flat design (about 60 ps more
# delay at clk_core, slow). Each clock pin takes the load into which that driver has its flat delay instead
set arrivals [sink_arrivals $corner]
set driven {}
set stream [open $work_dir/clocks_${mode}_$corner.txt]
while {[gets $stream line] >= 0} {
  lassign $line clock mean
  dict set driven $clock [expr {$mean - [mean_register_arrival $arrivals $clock]}]
}
close $stream
set cells_lib $platform_dir/lib/sg13g2_stdcell_[lindex [dict get $corner_views $corner] 0].lib
set pin_loads {}
foreach command [sdc_commands $handoff_dir/${design}_${mode}_$corner.sdc] {
  if {![regexp {^set_driving_cell -lib_cell (\S+) -pin \{(\S+)\} -input_transition_rise (\S+) .*\[get_ports \{([^\}]*)\}\]$} \
      $command -> cell cell_pin slew ports]} continue
  foreach port $ports {
    if {![dict exists $driven $port]} continue
    dict set pin_loads $port [exec python3 flow/handoff_ceff.py $cells_lib $cell $cell_pin $slew [dict get $driven $port]]
    utl::info FLW 107 [format "%s: %s delay %.3f ns in the flat design, pin load %s pF" $port $cell [dict get $driven $port] \
      [dict get $pin_loads $port]]
  }
}
if {[dict size $pin_loads] != [dict size $driven]} {
  utl::error FLW 108 "clocks [dict keys $driven] with drivers on [dict keys $pin_loads]"
}

write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $model_file
set stream [open $model_file]
set lines [split [read $stream] "\n"]
close $stream

# check arcs with on-chip variation
# write_timing_model leaves out set_timing_derate, so each setup and hold arc is measured again here with the
# derates in place: late data against the early clock for setup, early data against the late clock for hold.
# Delay arcs stay as written, since the chip's own derates apply to them as to any cell
set arcs {}
set pin ""
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock
  if {[regexp {^\s*timing_type\s*:\s*(setup|hold)_rising\s*;} $line -> check]} {
    lappend arcs [list $pin $clock $check]
  }
}
set measured {}
foreach arc $arcs {
  lassign $arc pin clock check
  set_input_delay 0 -clock $clock [get_ports $pin]
  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_from [get_ports $pin] -rise_to [get_clocks $clock] \
      -path_delay [expr {$check eq "setup" ? "max" : "min"}] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} continue
    set end [lindex $ends 0]
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    set latency [sta::time_sta_ui [$end target_clk_delay]]
    set margin [sta::time_sta_ui [$end margin]]
    set value [expr {$check eq "setup" ? $arrival - $latency + $margin : $latency + $margin - $arrival}]
    dict set measured [list $pin $clock $check $edge] [format %.5f $value]
  }
  unset_input_delay -clock $clock [get_ports $pin]
}

set output {}
set edge ""
set changed 0
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock
  regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type
  if {[dict exists $pin_loads $pin] && [regexp {^(\s*capacitance\s*:\s*)[0-9.]+(\s*;)} $line -> head tail]} {
    set line "$head[dict get $pin_loads $pin]$tail"
    dict unset pin_loads $pin
  }
  if {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
  } elseif {$edge ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head value tail]} {
    set key [list $pin $clock [lindex [split $type _] 0] $edge]
    if {[dict exists $measured $key]} {
      set line "$head[dict get $measured $key]$tail"
      incr changed
    }
    set edge ""
  }
  lappend output $line
}
if {[dict size $pin_loads]} {
  utl::error FLW 109 "$model_file: no capacitance written for [dict keys $pin_loads]"
}
if {$changed != [dict size $measured]} {
  utl::error FLW 105 "$model_file: [dict size $measured] check arcs measured, $changed written"
}
utl::info FLW 106 "$model_file: [llength $arcs] setup and hold arcs, $changed values with on-chip variation"
set text [join $output "\n"]

# supply pins
# write_timing_model gives VDD and VSS as signal inputs; they become the model's supply pins, at this corner's
# voltage
if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  utl::error FLW 103 "$model_file has no nominal voltage"
}
foreach {net_name type level} [list VDD primary_power $voltage VSS primary_ground 0.0] {
  set pattern "\n(\\s*)pin\\(\"$net_name\"\\) \\{\[^\}\]*\\}"
  if {![regexp $pattern $text -> indent]} {
    utl::error FLW 104 "$model_file has no pin $net_name"
  }
  regsub $pattern $text "\n${indent}pg_pin(\"$net_name\") \{\n$indent  pg_type : $type;\n$indent  voltage_name : \"$net_name\";\n$indent\}" text
  regsub {(\n\s*nom_voltage\s*:[^\n]*)} $text "\\1\n  voltage_map($net_name, $level);" text
}
set stream [open $model_file w]
puts -nonewline $stream $text
close $stream
