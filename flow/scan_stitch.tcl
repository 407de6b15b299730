set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock of a register
# the clock pin is traced back through buffers, inverters and clock gates to the port
proc clock_port {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach term [$net getBTerms] {
    return [$term getName]
  }
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
      return [clock_port [[$inst findITerm CLK] getNet]]
    }
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      return [clock_port [[$inst findITerm A] getNet]]
    }
  }
  return ""
}

# chains of each clock
# the clk_core flops are shared out over five chains, one to each vertical strip of the core
set chains_of {clk_core {0 1 2 3 4} clk_bx {5} clk_ro {6} pclk {7}}
set flops_of {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chains_of $clock]} {
    utl::error FLW 40 "scan flop [$inst getName] is clocked from '$clock', which has no chain"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend flops_of $clock [list $x $y $inst]
}

# order within a region
# a chain runs down the west half of its region and back up the east half, row band by row band, so that both of
# its ends lie near the scan ports on the north edge
set band [expr {round(15.12 * $dbu)}]
proc serpentine {flops band descending} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
  }
  set order {}
  set west_to_east 1
  foreach row [lsort -integer -[expr {$descending ? "decreasing" : "increasing"}] [dict keys $rows]] {
    set direction [expr {$west_to_east ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $direction -index 0 [dict get $rows $row]]
    set west_to_east [expr {!$west_to_east}]
  }
  return $order
}

proc chain_order {flops band} {
  set flops [lsort -integer -index 0 $flops]
  set half [expr {[llength $flops] / 2}]
  set west [lrange $flops 0 [expr {$half - 1}]]
  set east [lrange $flops $half end]
  return [concat [serpentine $west $band 1] [serpentine $east $band 0]]
}

set chains {}
dict for {clock flops} $flops_of {
  set indices [dict get $chains_of $clock]
  set flops [lsort -integer -index 0 $flops]
  set count [llength $indices]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * [llength $flops] / $count}]
    set last [expr {($part + 1) * [llength $flops] / $count - 1}]
    dict set chains [lindex $indices $part] [chain_order [lrange $flops $first $last] $band]
  }
}

# chain ends
# scan_out must not be driven by a synchronizer stage that samples another clock or a raw reset, so such a flop
# at the end of a chain trades places with the nearest other flop before it
set synchronizer {\.(first|second)_stage\M}
dict for {index order} $chains {
  set last [expr {[llength $order] - 1}]
  set swap $last
  while {$swap >= 0 && [regexp $synchronizer [[lindex $order $swap 2] getName]]} {
    incr swap -1
  }
  if {$swap < 0} {
    utl::error FLW 41 "chain $index holds only synchronizer stages"
  }
  if {$swap != $last} {
    set moved [lindex $order $swap]
    set order [lreplace $order $swap $swap]
    lappend order $moved
    dict set chains $index $order
  }
}

# port buffers
# scan_in[i] and scan_out[i] each get a buffer beside their pin, as every other switching port has one
proc port_buffer {port inside_net outside_net} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set name [string map {[ _ ] {}} $port]_buffer
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  $inst setLocation [$box xMin] [expr {[$core yMax] - [[$inst getMaster] getHeight]}]
  $inst setPlacementStatus PLACED
  if {[[$block findBTerm $port] getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $outside_net
    [$inst findITerm X] connect $inside_net
  } else {
    [$inst findITerm A] connect $inside_net
    [$inst findITerm X] connect $outside_net
  }
}

# stitching
# each chain runs from scan_in[i] through SCD and Q of every flop to scan_out[i]; the tie cell that held scan_out
# low is removed
set report [open $build_dir/reports/scan_chains.txt w]
set listing [open $build_dir/scan_chains.txt w]
puts $report [format "%-6s %-8s %7s %12s  %s" chain clock flops "length um" "last flop"]
dict for {clock indices} $chains_of {
  foreach index $indices {
    dict set clock_of_chain $index $clock
  }
}
foreach index [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $index]
  set port_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set net [odb::dbNet_create $block "scan_in_${index}_chain"]
  port_buffer "scan_in\[$index\]" $net $port_net
  set length 0
  set previous ""
  foreach flop $order {
    lassign $flop x y inst
    set data_in [$inst findITerm SCD]
    if {[$data_in getNet] ne "NULL"} {
      utl::error FLW 42 "[$inst getName]/SCD is already connected"
    }
    $data_in connect $net
    if {$previous ne ""} {
      set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
      [$inst findITerm Q] connect $net
    }
    set previous $flop
    puts $listing "$index [string map {\\ {}} [$inst getName]]"
  }

  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach term [$port_net getITerms] {
    set tie [$term getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      utl::error FLW 43 "scan_out\[$index\] is driven by [$tie getName]"
    }
    odb::dbInst_destroy $tie
  }
  port_buffer "scan_out\[$index\]" $net $port_net
  puts $report [format "%-6d %-8s %7d %12.0f  %s" $index [dict get $clock_of_chain $index] [llength $order] \
    [expr {$length / double($dbu)}] [string map {\\ {}} [[lindex $order end 2] getName]]]
}
close $listing
close $report
puts [exec cat $build_dir/reports/scan_chains.txt]
