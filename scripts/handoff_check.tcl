source flow/handoff_setup.tcl

set check $::env(HANDOFF_CHECK)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc_file $handoff_dir/${design}_${mode}_$corner.sdc
set failures {}

# shift mode is compared at the scan ports alone
set compared_ports [expr {$mode eq "shift" ? "scan_*" : "*"}]

proc fail {text} {
  lappend ::failures $text
  puts "read-back fail: $text"
}

# port budgets from the clock ports
# each port keeps the clock of its hand-off budget, with a delay of 0 from the clock port's edge and no uncertainty,
# so that a port's slack gives the block's own setup, hold and clock to output at its pins
proc zero_port_budgets {sdc_file} {
  set targets {}
  foreach command [sdc_commands $sdc_file] {
    if {![regexp {^(set_input_delay|set_output_delay) \S+ (-clock \[get_clocks \{\S+\}\]( -clock_fall)?) .*\[get_ports \{([^\}]*)\}\]$} \
        $command -> name clock fall ports]} continue
    dict lappend targets [list $name $clock] {*}$ports
  }
  set ports {}
  dict for {key names} $targets {
    lassign $key name clock
    eval $name 0 $clock \[get_ports [list [lsort -unique $names]]\]
    foreach port [lsort -unique $names] {
      lappend ports [list [expr {$name eq "set_input_delay" ? "input" : "output"}] $port]
    }
  }
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  return $ports
}

# port timing
# a row for each port and check: setup and hold at an input, the latest and earliest clock to output at an
# output, in ns from the clock edge at the block's clock pin, for the ports that match a pattern
proc write_port_timing {ports pattern file} {
  set stream [open $file w]
  foreach entry $ports {
    lassign $entry direction port
    if {![string match $pattern $port]} continue
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      }
      if {![llength $ends]} continue
      set end [lindex $ends 0]
      set clock [get_full_name [get_property $end endpoint_clock]]
      set arrival [sta::time_sta_ui [$end data_arrival_time]]
      set latency [sta::time_sta_ui [$end target_clk_delay]]
      set margin [sta::time_sta_ui [$end margin]]
      if {$direction eq "output"} {
        set check [expr {$side eq "max" ? "clock_to_output_max" : "clock_to_output_min"}]
        set value $arrival
      } elseif {$side eq "max"} {
        set check setup
        set value [expr {$arrival - $latency + $margin}]
      } else {
        set check hold
        set value [expr {$latency + $margin - $arrival}]
      }
      puts $stream [format "%s %s %s %.4f" $port $check $clock $value]
    }
  }
  close $stream
}

# the kit's cells and the SRAM, which link_design needs in the database
proc read_kit_lefs {} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  read_lef $::sram_dir/lef/$::sram_master.lef
}

if {$check eq "netlist"} {
  # netlist with its parasitics
  read_kit_lefs
  read_corner_libraries $corner
  read_clean read_verilog $handoff_dir/$design.v
  read_clean link_design $design
  read_clean read_spef -corner $corner $handoff_dir/${design}_$corner.spef
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  # a driver whose net has no load (a clock load cell, an unused SRAM output, an unread input) has no parasitics
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "parasitic annotation report unread: $annotation"
  } else {
    set loaded {}
    foreach name [lrange [split [string trim $annotation] "\n"] 1 end] {
      if {[regexp {^Found (\d+) partially} $name -> partial]} {
        if {$partial > 0} {
          fail "$partial drivers partially annotated in ${design}_$corner.spef"
        }
        break
      }
      set pin [sta::find_pin [string trim $name]]
      if {$pin eq "NULL"} {
        fail "unannotated driver [string trim $name] not found in the netlist"
        continue
      }
      set iterator [$pin connected_pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        if {$other ne $pin && [$other is_load]} {
          lappend loaded [string trim $name]
          break
        }
      }
      $iterator finish
    }
    if {[llength $loaded]} {
      fail "[llength $loaded] loaded nets without parasitics in ${design}_$corner.spef, first [lindex $loaded 0]"
    }
    puts "parasitics: $unannotated drivers unannotated, [llength $loaded] of them with loads"
  }

  # constraints against the netlist
  read_clean read_sdc $sdc_file
  utl::redirectStringBegin
  check_setup -verbose
  set unchecked [string trim [utl::redirectStringEnd]]
  if {$unchecked ne ""} {
    fail "check_setup: [lindex [split $unchecked "\n"] 0]"
  }

  # the port slacks of the committed constraints on the database
  set expected {}
  set stream [open $work_dir/slacks_${mode}_$corner.txt]
  while {[gets $stream line] >= 0} {
    lassign $line port side slack
    dict set expected [list $port $side] $slack
  }
  close $stream
  set worst 0.0
  dict for {key slack} $expected {
    lassign $key port side
    set option [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $option [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      fail "$port: no $side path under the hand-off constraints"
      continue
    }
    set difference [expr {[get_property [lindex $ends 0] slack] - $slack}]
    if {abs($difference) > abs($worst)} {
      set worst $difference
    }
    if {abs($difference) > 0.001} {
      fail [format "%s %s slack %.4f ns, %.4f ns under the committed constraints" $port $side \
        [get_property [lindex $ends 0] slack] $slack]
    }
  }
  puts [format "port slacks: %d against the committed constraints, largest difference %.4f ns" [dict size $expected] $worst]

  write_port_timing [zero_port_budgets $sdc_file] $compared_ports $work_dir/ports_flat_${mode}_$corner.txt

} elseif {$check eq "supplies"} {
  # netlist with supply connections
  # linked against the LEF masters alone, since the cells' Liberty views have no supply ports
  read_kit_lefs
  read_clean read_verilog $handoff_dir/${design}_pg.v
  utl::teeStringBegin
  link_design $design
  set text [utl::teeStringEnd]
  foreach line [split $text "\n"] {
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-\d+\]} $line] && ![string match "*ORD-2011*has no liberty cell*" $line]} {
      fail "link_design ${design}_pg.v: $line"
    }
  }
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    if {[$block findBTerm $net_name] eq "NULL"} {
      fail "${design}_pg.v has no port $net_name"
    }
  }
  set open 0
  set count 0
  foreach inst [$block getInsts] {
    incr count
    foreach term [$inst getITerms] {
      if {[$term getSigType] ni {POWER GROUND}} continue
      if {[$term getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    fail "$open supply pins unconnected in ${design}_pg.v"
  }
  puts "supplies: $count instances, $open supply pins unconnected"

} elseif {$check eq "model"} {
  # abstract and model in a top of their own
  set top_file $work_dir/${design}_top.v
  exec python3 scripts/handoff_top.py $handoff_dir/$design.v $top_file
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_clean read_lef $handoff_dir/$design.lef
  define_corners $corner
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_[lindex [dict get $corner_views $corner] 0].lib
  read_clean read_liberty -corner $corner $handoff_dir/${design}_${mode}_$corner.lib
  read_clean read_verilog $top_file
  read_clean link_design ${design}_top

  # pins of the abstract against the model
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
    fail "$design.lef has no BLOCK $design"
  } else {
    set lef_pins {}
    foreach term [$master getMTerms] {
      set name [$term getName]
      set type [$term getSigType]
      set layers {}
      foreach mpin [$term getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      set layers [lsort -unique $layers]
      if {$name in {VDD VSS}} {
        if {$type ne [expr {$name eq "VDD" ? "POWER" : "GROUND"}] || $layers ne "TopMetal1"} {
          fail "supply pin $name is $type on $layers, not on TopMetal1"
        }
        continue
      }
      if {![llength $layers]} {
        fail "pin $name has no shape"
      }
      lappend lef_pins $name
    }
    foreach name {VDD VSS} {
      if {[$master findMTerm $name] eq "NULL"} {
        fail "no supply pin $name"
      }
    }
    set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
      if {$layer ni $obstructed} {
        fail "no obstruction on $layer"
      }
    }
    set lib_pins {}
    set supplies {}
    set iterator [[sta::find_liberty_cell $design] liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_pwr_gnd]} {
        lappend supplies [$port bus_name]
        continue
      }
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend lib_pins [[$members next] bus_name]
        }
        $members finish
      } else {
        lappend lib_pins [$port bus_name]
      }
    }
    $iterator finish
    if {[lsort $supplies] ne {VDD VSS}} {
      fail "the model's supply pins are '$supplies', not VDD and VSS"
    }
    foreach name [lsort -unique $lef_pins] {
      if {$name ni $lib_pins} {
        fail "LEF pin $name is not in the model"
      }
    }
    foreach name [lsort -unique $lib_pins] {
      if {$name ni $lef_pins} {
        fail "model pin $name is not in the LEF"
      }
    }
    puts "abstract: [llength [lsort -unique $lef_pins]] signal pins, model [llength [lsort -unique $lib_pins]]"
  }

  # constraints against the top
  # the model's check arcs carry the block's own on-chip variation, so only its delay arcs take the derates. The
  # crossing exceptions name pins inside the block, which the model does not have and whose paths it does not
  # carry, so commands on pins are left to the flat netlist's check
  set top_sdc $work_dir/top_${mode}_$corner.sdc
  set stream [open $top_sdc w]
  foreach command [sdc_commands $sdc_file] {
    if {[lindex [split $command] 0] ne "current_design" && ![string match {*\[get_pins *} $command]} {
      puts $stream $command
    }
  }
  close $stream
  read_clean read_sdc $top_sdc
  set_timing_derate -cell_check -early 1.0 [get_cells u_block]
  set_timing_derate -cell_check -late 1.0 [get_cells u_block]

  write_port_timing [zero_port_budgets $sdc_file] $compared_ports $work_dir/ports_model_${mode}_$corner.txt
}

if {[llength $failures]} {
  puts "HANDOFF READ-BACK FAILED: $check $mode $corner, [llength $failures] failures"
  exit 1
}
puts "HANDOFF READ-BACK PASSED: $check $mode $corner"
