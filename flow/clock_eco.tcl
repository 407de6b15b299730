source scripts/measure_setup.tcl
source flow/antenna.tcl

set build_dir $::env(BUILD_DIR)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# routed clock arrivals
# sign-off reads the nominal extraction at 1.12 times its capacitance at slow and 0.88 times at fast, so the pins
# are judged on copies scaled the same way, with func constraints
set parasitics {}
foreach {corner factor} {slow 1.12 fast 0.88} {
  exec python3 flow/scale_spef.py $build_dir/$from.spef $build_dir/${from}_$corner.spef $factor
  dict set parasitics $corner $build_dir/${from}_$corner.spef
}
load_measured_design $build_dir/$from.odb func {slow fast} $parasitics
set block [ord::get_db_block]
set schedule [read_schedule flow/skew_schedule.txt]
set tolerance 0.15

proc pin_name {term} {
  return [string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName]
}

# instances by the names that the timing reports use, without the database's escapes
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
proc instance {name} {
  return [expr {[dict exists $::instances $name] ? [dict get $::instances $name] : "NULL"}]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc arrival {pin clock corner} {
  return [dict get [clock_arrival_at $pin $corner] $clock]
}

# offsets of the scheduled pins from their clock's mean, with the plan, at slow and at fast
proc scheduled_offsets {} {
  set offsets {}
  foreach corner {slow fast} {
    set arrivals [sink_arrivals $corner]
    dict for {clock entries} $arrivals {
      set mean [mean_register_arrival $arrivals $clock]
      foreach entry $entries {
        lassign $entry pin time
        set row [schedule_row $::schedule $pin]
        if {![llength $row] || [lindex $row 1] ne $clock} continue
        set plan [lindex $row [expr {$corner eq "slow" ? 2 : 3}]]
        dict set offsets $pin $corner [list [expr {$time - $mean}] $plan]
        dict set offsets $pin clock $clock
      }
    }
  }
  return $offsets
}

proc report_offsets {offsets title} {
  set misses 0
  set worst 0.0
  dict for {pin entry} $offsets {
    foreach corner {slow fast} {
      lassign [dict get $entry $corner] offset plan
      set worst [expr {max($worst, abs($offset - $plan))}]
      if {abs($offset - $plan) > $::tolerance} {
        incr misses
      }
    }
  }
  utl::info FLW 80 [format "%s: %d scheduled pins, %d misses over %.2f ns, worst %.3f ns from plan" $title \
    [dict size $offsets] $misses $::tolerance $worst]
}

set offsets [scheduled_offsets]
report_offsets $offsets "before the clock ECO"

# corrections
# a pin is corrected when it lies more than half the tolerance from its plan at either corner; the tree's
# estimates put the SRAM branches and the latest leaves within it at placement, but the routed register trees
# came out 0.24 ns faster than estimated at slow while the branches did not (fcb0da1)
set threshold [expr {$tolerance / 2}]
set late_limit 0.12
set early_limit 0.10
set touched {}
set edits 0

# sram branches
# the branch is a chain of buffers from a trunk driver; its last buffers are taken out, as many as bring the pin
# nearest its plan at both corners, judged on the stage delays measured along that chain
proc branch_of {term} {
  set chain {}
  set net [$term getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match *_branch_* [[$driver getInst] getName]]} break
    set chain [linsert $chain 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

dict for {pin entry} $offsets {
  set inst [instance [file dirname $pin]]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
  set clock [dict get $entry clock]
  lassign [dict get $entry slow] slow_offset slow_plan
  lassign [dict get $entry fast] fast_offset fast_plan
  set slow_miss [expr {$slow_offset - $slow_plan}]
  set fast_miss [expr {$fast_offset - $fast_plan}]
  if {abs($slow_miss) <= $threshold && abs($fast_miss) <= $threshold} continue
  set term [$inst findITerm [file tail $pin]]
  set chain [branch_of $term]
  if {[llength $chain] < 2} {
    utl::warn FLW 81 "$pin misses its plan by [format %+.3f $slow_miss] ns at slow but has no branch to shorten"
    continue
  }
  set stages {}
  foreach corner {slow fast} {
    set start [arrival [pin_name [[lindex $chain 0] findITerm A]] $clock $corner]
    set end [arrival $pin $clock $corner]
    lappend stages [expr {($end - $start) / [llength $chain]}]
  }
  lassign $stages slow_stage fast_stage
  set best 0
  set best_miss [expr {max(abs($slow_miss), abs($fast_miss))}]
  for {set count 1} {$count < [llength $chain]} {incr count} {
    set miss [expr {max(abs($slow_miss - $count * $slow_stage), abs($fast_miss - $count * $fast_stage))}]
    if {$miss < $best_miss} {
      set best $count
      set best_miss $miss
    }
  }
  if {!$best} continue
  set keep [lindex $chain end-$best]
  set output [[$keep findITerm X] getNet]
  set last_net [$term getNet]
  foreach load [$last_net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $output
    }
  }
  foreach removed [lrange $chain end-[expr {$best - 1}] end] {
    set removed_net [[$removed findITerm X] getNet]
    odb::dbInst_destroy $removed
    odb::dbNet_destroy $removed_net
  }
  dict set touched [$output getName] $output
  incr edits
  utl::info FLW 82 [format "%-44s %+.3f / %+.3f ns from plan at slow / fast; %d of %d branch buffers out, stage %.3f / %.3f" \
    $pin $slow_miss $fast_miss $best [llength $chain] $slow_stage $fast_stage]
}

# early sram branches
# a branch that arrives more than the tolerance early has no buffer to give up, so its buffers take smaller sizes
# instead, one at a time from the pin back, each the size that brings the pin nearest its plan at both corners.
# A pin early within the tolerance is left as it is, because a later SRAM clock takes time from the read path. A
# size that leaves more than 0.18 ns of slew at slow on a load of the buffer, about 135 ps at typical, is not taken
set slew_limit 0.18
set sizes {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
dict for {pin entry} $offsets {
  set inst [instance [file dirname $pin]]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
  set clock [dict get $entry clock]
  lassign [dict get $entry slow] slow_offset slow_plan
  lassign [dict get $entry fast] fast_offset fast_plan
  set slow_miss [expr {$slow_offset - $slow_plan}]
  set fast_miss [expr {$fast_offset - $fast_plan}]
  if {min($slow_miss, $fast_miss) >= -$tolerance} continue
  set first_miss [list $slow_miss $fast_miss]
  set resized {}
  foreach buffer [lreverse [branch_of [$inst findITerm [file tail $pin]]]] {
    if {max(abs($slow_miss), abs($fast_miss)) <= $threshold} break
    set original [$buffer getMaster]
    set index [lsearch $sizes [$original getName]]
    if {$index < 0} continue
    set slow_start [arrival $pin $clock slow]
    set fast_start [arrival $pin $clock fast]
    set best [list $original $slow_miss $fast_miss]
    foreach size [lrange $sizes [expr {$index + 1}] end] {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      set slow_try [expr {$slow_miss + [arrival $pin $clock slow] - $slow_start}]
      set fast_try [expr {$fast_miss + [arrival $pin $clock fast] - $fast_start}]
      set slew 0.0
      foreach load [[[$buffer findITerm X] getNet] getITerms] {
        if {[$load isInputSignal]} {
          set slew [expr {max($slew, [get_property [sta::find_pin [pin_name $load]] slew_max])}]
        }
      }
      if {$slew <= $slew_limit && max(abs($slow_try), abs($fast_try)) < max(abs([lindex $best 1]), abs([lindex $best 2]))} {
        set best [list [$buffer getMaster] $slow_try $fast_try]
      }
    }
    lassign $best master slow_miss fast_miss
    $buffer swapMaster $master
    if {$master ne $original} {
      foreach name {A X} {
        set net [[$buffer findITerm $name] getNet]
        dict set touched [$net getName] $net
      }
      lappend resized "[$buffer getName] [$master getName]"
    }
  }
  if {![llength $resized]} {
    utl::warn FLW 88 [format "%s arrives %+.3f / %+.3f ns from plan at slow / fast, and no smaller branch buffer helps" \
      $pin {*}$first_miss]
    continue
  }
  incr edits
  utl::info FLW 87 [format "%-44s %+.3f / %+.3f ns from plan at slow / fast, now %+.3f / %+.3f; %s" $pin {*}$first_miss \
    $slow_miss $fast_miss [join $resized ", "]]
}

# late scheduled registers
# a leaf buffer with a scheduled register more than 0.12 ns late is fed from the input of its own driver, which
# takes that driver's stage out of its registers' path, when none of them then comes more than 0.10 ns early
set leaves {}
dict for {pin entry} $offsets {
  set inst [instance [file dirname $pin]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} continue
  dict lappend leaves [[$driver getInst] getName] $pin
}
set late_leaves {}
dict for {leaf pins} $leaves {
  set lateness -1.0
  foreach pin $pins {
    foreach corner {slow fast} {
      lassign [dict get $offsets $pin $corner] offset plan
      set lateness [expr {max($lateness, $offset - $plan)}]
    }
  }
  if {$lateness > $late_limit} {
    lappend late_leaves [list $leaf $pins $lateness]
  }
}
foreach entry [lsort -real -decreasing -index 2 $late_leaves] {
  lassign $entry leaf pins
  set leaf_inst [instance [string map {\\ {}} $leaf]]
  set leaf_input [$leaf_inst findITerm A]
  set parent_term [driver_of [$leaf_input getNet]]
  if {$parent_term eq "" || ![is_buffer [$parent_term getInst]]} continue
  set parent [$parent_term getInst]
  set upper_net [[$parent findITerm A] getNet]
  set loads 0
  foreach term [$upper_net getITerms] {
    if {[$term isInputSignal]} {
      incr loads
    }
  }
  if {$loads >= 8} {
    utl::warn FLW 86 "[llength $pins] late scheduled registers on $leaf: the net before its driver has 8 loads"
    continue
  }
  set clock [dict get $offsets [lindex $pins 0] clock]
  set gains {}
  foreach corner {slow fast} {
    lappend gains [expr {[arrival [pin_name $leaf_input] $clock $corner] - \
      [arrival [pin_name [$parent findITerm A]] $clock $corner]}]
  }
  set fits 1
  foreach pin $pins {
    foreach corner {slow fast} gain $gains {
      lassign [dict get $offsets $pin $corner] offset plan
      if {$offset - $gain - $plan < -$early_limit} {
        set fits 0
      }
    }
  }
  if {!$fits} {
    utl::warn FLW 83 "[llength $pins] late scheduled registers on $leaf: its driver's stage would take them too early"
    continue
  }
  set old_net [$leaf_input getNet]
  $leaf_input disconnect
  $leaf_input connect $upper_net
  dict set touched [$old_net getName] $old_net
  dict set touched [$upper_net getName] $upper_net
  incr edits
  utl::info FLW 84 [format "%-56s %2d scheduled registers %.3f / %.3f ns earlier at slow / fast, fed before %s" \
    [string map {\\ {}} $leaf] [llength $pins] {*}$gains [string map {\\ {}} [$parent getName]]]
}

utl::info FLW 85 "$edits clock edits, [dict size $touched] clock nets routed again"
if {!$edits} {
  file copy -force $build_dir/$from.odb $build_dir/$to.odb
  exit
}

if {[info exists ::env(CLOCK_ECO_DRY)]} {
  exit
}

# routing of the touched clock nets
# the clock nets keep their layers and the cells stay in place, so only the touched nets lose their wires
set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-Metal5

set_global_routing_layer_adjustment Metal1-Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/${to}_congestion.rpt
detailed_route -output_drc $build_dir/reports/${to}_drc.rpt -verbose 1
set violations [check_antennas]
for {set round 0} {$round < 3 && $violations > 0} {incr round} {
  repair_antenna_round -ratio_margin 20
  global_connect
  detailed_route -output_drc $build_dir/reports/${to}_drc.rpt -verbose 1
  set violations [check_antennas]
}
set summary [open $build_dir/reports/${to}_antennas.txt w]
puts $summary "antenna violations after $round repair rounds: $violations"
close $summary
write_db $build_dir/$to.odb
