# workload power by group and clock-network level
# reads a database at typical with the workload activity of a sign-off power run (its activity.tcl) and prints
# the power of every group and of the clock network by clock and level. On the final database with sign-off's
# typical parasitics it repeats sign-off's power figure; on a clock-tree or globally routed database, with
# estimated parasitics, it estimates it. Pins the activity does not name (new clock and repair buffers) take the
# activity of the net that drives them, through buffers, inverters and clock gates
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set parasitics $::env(POWER_PARASITICS)
set report_file $::env(POWER_REPORT)

suppress_message STA 1212
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(POWER_DB)
set block [ord::get_db_block]

# port loads and drivers
# sign-off's power run sets only these, with no clock, so that every pin keeps the workload's activity. They are
# taken from the constraints in a session of their own, since a clock once created cannot be deleted here
set ports_sdc [file rootname $report_file]_ports.sdc
if {[info exists ::env(POWER_PORTS)]} {
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  write_sdc -digits 9 $ports_sdc.full
  set lines [lsearch -all -inline -regexp [split [exec cat $ports_sdc.full] "\n"] {^set_(load|driving_cell) }]
  set file [open $ports_sdc w]
  puts $file [join $lines "\n"]
  close $file
  file delete $ports_sdc.full
  exit
}
exec env POWER_PORTS=1 openroad -no_init -exit [info script] >@ stdout 2>@ stderr
source $ports_sdc
source $platform_dir/setRC.tcl
if {$parasitics eq "placement"} {
  set_wire_rc -clock -layers {Metal2 Metal3 Metal4 Metal5}
  estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
  set_wire_rc -clock -layers {Metal2 Metal3 Metal4 Metal5}
  estimate_parasitics -global_routing
} else {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
  read_spef $parasitics
  sta::set_path_divider /
}

# workload activity
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

proc annotated {pin} {
  return [expr {[lindex [get_property $pin activity] 2] eq "user"}]
}

# clock network by clock and level
# every instance reached from a clock port through buffers, inverters and gates, with the clock gate above it
proc level_of {name master} {
  if {[regexp {lgcp} $master]} { return gates }
  if {[string match clkload* $name]} { return dummy_loads }
  if {[regexp {_pad_\d+$} $name]} { return padding }
  if {[regexp {_part_\d+$} $name]} { return split }
  if {[regexp {_branch_\d+$} $name]} { return sram_branches }
  if {[regexp {^useful_skew_} $name]} { return useful_skew }
  if {[regexp {^clk_bx_delay_} $name]} { return clk_bx_delay }
  if {[regexp {^clkbuf_} $name]} { return leaf_trees }
  if {[regexp {^clk_core_(root|west_|east_)} $name] && ![regexp {_(registers|gates)$} $name]} { return root_trunk }
  if {[regexp {_(registers|gates)$} $name]} { return region_drivers }
  return other
}
set network {}
set order {}
foreach clock {clk_core clk_bx clk_ro pclk} {
  set queue [list [list [[$block findBTerm $clock] getNet] free]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net side
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf_|inv_|dlygate|s?lgcp_)} $master]} continue
      if {[regexp {lgcp} $master] && [[$term getMTerm] getName] ne "CLK"} continue
      set name [string map {\\ {}} [$inst getName]]
      if {[dict exists $network $name]} continue
      dict set network $name [list $clock [level_of $name $master] $side $master]
      lappend order [list $inst $master]
      set output [$inst findITerm [expr {[regexp {lgcp} $master] ? "GCLK" : ([string match *inv* $master] ? "Y" : "X")}]]
      if {[$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {[regexp {lgcp} $master] ? "gated" : $side}]]
      }
    }
  }
}

# activity of the clock network
# every buffer's input takes the activity of the pin that drives its net, from the clock port down, whatever the
# workload named it: a name may have moved to another place in the tree. A gate's output keeps the workload's
# activity, which its enable sets. Activities are worked out first and set together, since the timer propagates
# them again after every change
set activity {}
proc activity_of {pin} {
  set name [get_full_name $pin]
  if {[dict exists $::activity $name]} {
    return [dict get $::activity $name]
  }
  if {[annotated $pin]} {
    return [lrange [get_property $pin activity] 0 1]
  }
  return ""
}
proc driver_pin {net} {
  foreach term [$net getBTerms] {
    return [get_ports [$term getName]]
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [sta::find_pin [string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName]]
    }
  }
  return ""
}
proc pass_on {in_pin out_pin source invert keep} {
  set value [activity_of $source]
  if {$value eq ""} {
    return 0
  }
  dict set ::activity [get_full_name $in_pin] $value
  if {$keep && [annotated $out_pin]} {
    return 1
  }
  lassign $value density duty
  dict set ::activity [get_full_name $out_pin] [list $density [expr {$invert ? 1.0 - $duty : $duty}]]
  return 1
}
set propagated 0
foreach entry $order {
  lassign $entry inst master
  set gate [regexp {lgcp} $master]
  set input [expr {$gate ? "CLK" : "A"}]
  set output [expr {$gate ? "GCLK" : ([string match *inv* $master] ? "Y" : "X")}]
  set name [string map {\\ {}} [$inst getName]]
  set source [driver_pin [[$inst findITerm $input] getNet]]
  if {$source eq ""} continue
  incr propagated [pass_on [sta::find_pin $name/$input] [sta::find_pin $name/$output] $source \
    [string match *inv* $master] $gate]
}

# activity of new data buffers
# a repair buffer or inverter that the workload does not name takes its input net's activity
for {set pass 0} {$pass < 64} {incr pass} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf_|inv_|dlygate)} $master]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $network $name]} continue
    set output [expr {[string match *inv* $master] ? "Y" : "X"}]
    set in_pin [sta::find_pin $name/A]
    set out_pin [sta::find_pin $name/$output]
    if {$in_pin eq "NULL" || $out_pin eq "NULL" || [activity_of $out_pin] ne ""} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} continue
    set source [driver_pin $net]
    if {$source eq ""} continue
    if {[pass_on $in_pin $out_pin $source [string match *inv* $master] 0]} {
      incr changed
      incr propagated
    }
  }
  if {!$changed} break
}
dict for {name value} $activity {
  sta::set_power_pin_activity [sta::find_pin $name] {*}$value
}
set missing 0
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
  if {[[$pin instance] liberty_cell] eq "NULL"} continue
  if {![annotated $pin]} {
    incr missing
  }
}

# sum by group
# with sign-off's instance table, its figures are summed instead of this session's
if {[info exists ::env(POWER_INSTANCES)]} {
  set sign_off_power {}
  set file [open $::env(POWER_INSTANCES)]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    dict set sign_off_power [lindex $fields 0] [lrange $fields 2 5]
  }
  close $file
}
# groups as sign-off forms them: registers and macros (all_registers), then the clock network, then the rest
set voltage 1.2
set frequency 120.24e6
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [string map {\\ {}} [get_full_name $inst]] 1
}
set table [open [file rootname $report_file].tsv w]
puts $table "instance\tcell\tgroup\tclock\tlevel\tside\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  if {[info exists sign_off_power]} {
    lassign [dict get $sign_off_power $name] internal switching leakage total
  } else {
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  }
  set clock ""
  set level ""
  set side ""
  if {[dict exists $registers $name]} {
    set group [expr {[string match RM_* $cell] ? "macros" : "registers"}]
  } elseif {[dict exists $network $name]} {
    set group clock_network
    lassign [dict get $network $name] clock level side
    set key [list $clock $level $side]
    foreach {field value} [list count 1 internal $internal switching $switching total $total cell:$cell 1] {
      set ::levels($key,$field) [expr {[info exists ::levels($key,$field)] ? $::levels($key,$field) + $value : $value}]
    }
  } else {
    set group combinational
  }
  foreach {field value} [list count 1 internal $internal switching $switching leakage $leakage total $total] {
    set ::groups($group,$field) [expr {[info exists ::groups($group,$field)] ? $::groups($group,$field) + $value : $value}]
  }
  puts $table [join [list $name $cell $group $clock $level $side $internal $switching $leakage $total] \t]
}
close $table

# report
# the switched capacitance of a level is its switching power over V^2 f at 120.24 MHz, the capacitance that one full
# charge and discharge of every clk_core cycle would move
set report [open $report_file w]
puts $report "database      $::env(POWER_DB)"
puts $report "parasitics    $parasitics"
puts $report "activity      $::env(POWER_ACTIVITY)"
puts $report "pins without activity after propagation: $missing (propagated $propagated)"
puts $report "instance figures: [expr {[info exists ::env(POWER_INSTANCES)] ? $::env(POWER_INSTANCES) : {this session}}]"
puts $report ""
puts $report [format "%-16s %7s %10s %10s %10s %10s" group cells internal switching leakage total_mw]
set sum 0.0
foreach group {clock_network registers combinational macros} {
  if {![info exists ::groups($group,count)]} continue
  puts $report [format "%-16s %7d %10.3f %10.3f %10.3f %10.3f" $group $::groups($group,count) \
    [expr {1e3 * $::groups($group,internal)}] [expr {1e3 * $::groups($group,switching)}] \
    [expr {1e3 * $::groups($group,leakage)}] [expr {1e3 * $::groups($group,total)}]]
  set sum [expr {$sum + $::groups($group,total)}]
}
puts $report [format "%-16s %7s %10s %10s %10s %10.3f" total "" "" "" "" [expr {1e3 * $sum}]]
puts $report ""
puts $report [format "%-8s %-15s %-5s %6s %9s %9s %9s %9s  %s" clock level side cells internal switching \
  total_mw c_sw_pf cells_by_size]
set keys [lsort -unique [lmap name [array names ::levels *,count] {lindex [split $name ,] 0}]]
set order {root_trunk region_drivers split padding gates leaf_trees dummy_loads sram_branches useful_skew clk_bx_delay other}
foreach clock {clk_core clk_bx clk_ro pclk} {
  foreach level $order {
    foreach side {free gated} {
      set key [list $clock $level $side]
      if {![info exists ::levels($key,count)]} continue
      set sizes {}
      foreach name [lsort [array names ::levels $key,cell:*]] {
        lappend sizes "[string map [list $key,cell:sg13g2_ {}] $name]=$::levels($name)"
      }
      puts $report [format "%-8s %-15s %-5s %6d %9.3f %9.3f %9.3f %9.2f  %s" {*}$key $::levels($key,count) \
        [expr {1e3 * $::levels($key,internal)}] [expr {1e3 * $::levels($key,switching)}] \
        [expr {1e3 * $::levels($key,total)}] \
        [expr {1e12 * $::levels($key,switching) / ($voltage * $voltage * $frequency)}] [join $sizes " "]]
    }
  }
}
close $report
puts [exec cat $report_file]
if {$missing} {
  utl::warn FLW 140 "$missing pins have no workload activity and count as idle"
}
