source flow/setup.tcl
read_db $build_dir/3_scan.odb
set block [ord::get_db_block]

# each planted fault must stop the checks with its own error; the target then greps the log for the line that
# names the fault, and every fault is undone before the next is planted
proc expect_error {code script} {
  if {![catch {uplevel 1 $script} message]} {
    puts "FAULT MISSED: the checks passed where $code was expected"
    exit 1
  }
  if {$message ne $code} {
    puts "FAULT MISSED: $message where $code was expected"
    exit 1
  }
}

proc move {inst orient x y} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      return $inst
    }
  }
  puts "no macro matches $pattern"
  exit 1
}

# a port name that lost a letter
set ::scan_enable_free 1
expect_error FLW-0002 {read_constraints tests/cases/unmatched.sdc}

# readout outputs with no output delay
unset_output_delay -clock clk_ro [get_ports {ro_data[*] ro_valid}]
expect_error FLW-0030 {check_constrained}
set_output_delay -clock clk_ro -max 5.6 [get_ports {ro_data[*] ro_valid}]
set_output_delay -clock clk_ro -min 0.0 [get_ports {ro_data[*] ro_valid}]
check_constrained

# hit inputs with no input delay, which leaves the capture registers behind them unconstrained
unset_input_delay -clock clk_core [get_ports hit_*]
expect_error FLW-0030 {check_constrained}
set_input_delay -clock clk_core -max 3.3 [get_ports hit_*]
set_input_delay -clock clk_core -min 0.0 [get_ports hit_*]
check_constrained

# paths between unrelated clocks that end outside the crossing table
# the data pin of a register is moved onto the output of a register of another clock, and the new path must be
# timed: its setup check covered by no set_max_delay, and a hold check. The pin then goes back to its own net
proc register_pin {pattern} {
  set pins [get_pins $pattern]
  if {[llength $pins] != 1} {
    puts "FAULT MISSED: $pattern matches [llength $pins] pins"
    exit 1
  }
  return [sta::sta_to_db_pin $pins]
}

# a path end lives only until the next search, so each is read at once
proc crossing_timing {launch capture} {
  set setup [find_timing_paths -from [get_pins $launch/CLK] -to [get_pins $capture/D] -path_delay max]
  if {![llength $setup] || [$setup is_path_delay]} {
    return "no setup check of its own"
  }
  set setup_slack [sta::time_sta_ui [$setup slack]]
  set hold [find_timing_paths -from [get_pins $launch/CLK] -to [get_pins $capture/D] -path_delay min]
  if {![llength $hold]} {
    return "no hold check"
  }
  return [format "setup slack %.3f ns, hold slack %.3f ns" $setup_slack [sta::time_sta_ui [$hold slack]]]
}

foreach {clocks launch capture} {
  {clk_core clk_ro} {u_derandomizer.write_gray[0]*} {u_readout.second_half*}
  {clk_ro clk_core} {u_readout.second_half*} {u_apb.accepts_core[0]*}
  {pclk clk_core} {u_apb.mask[0]*} {u_apb.accepts_core[0]*}
  {pclk clk_core} {u_apb.window_offset[0]*} {u_apb.offset[0]*}
  {clk_core pclk} {u_apb.accepts_core[0]*} {u_apb.apb_prdata[0]*}
  {clk_core pclk} {u_apb.accepts_core[0]*} {u_apb.accepts[0]*}
} {
  set output [register_pin $launch/Q]
  set input [register_pin $capture/D]
  set net [$input getNet]
  $input disconnect
  $input connect [$output getNet]
  set result [crossing_timing $launch $capture]
  $input disconnect
  $input connect $net
  if {![string match "setup slack*" $result]} {
    puts "FAULT MISSED: the path from $launch to $capture has $result"
    exit 1
  }
  puts "timed crossing [join $clocks { to }] from $launch to $capture: $result"
}

# an L1 bank mirrored about its vertical axis
set inst [macro {gen_group\[2\].u_l1_bank.*}]
lassign [$inst getLocation] x y
move $inst MY $x $y
expect_error FLW-0035 {check_macros}
move $inst MX $x $y

# the upper derandomizer macro lowered 100 um into the lower one
set inst [macro {u_derandomizer.u_sram1.*}]
set lower [[macro {u_derandomizer.u_sram0.*}] getBBox]
lassign [$inst getLocation] x y
move $inst R0 $x [expr {[$lower yMax] - 100000}]
expect_error FLW-0036 {check_macros}
move $inst R0 $x $y
check_macros

# the array supply of a derandomizer macro left off VDD
set inst [macro {u_derandomizer.u_sram0.*}]
set term [$inst findITerm VDDARRAY!]
set net [$term getNet]
$term disconnect
expect_error FLW-0037 {check_supplies [check_macros]}
$term connect $net
check_supplies [check_macros]

# the VDD vias from Metal4 to the Metal5 straps removed over one L1 bank
set box [[macro {gen_group\[3\].u_l1_bank.*}] getBBox]
foreach wire [[$block findNet VDD] getSWires] {
  foreach shape [$wire getWires] {
    if {![$shape isVia]} continue
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getBlockVia]
    }
    if {[[$via getBottomLayer] getName] ne "Metal4"} continue
    if {[$shape xMin] < [$box xMax] && [$box xMin] < [$shape xMax] &&
        [$shape yMin] < [$box yMax] && [$box yMin] < [$shape yMax]} {
      odb::dbSBox_destroy $shape
    }
  }
}
expect_error FLW-0038 {check_supplies [check_macros]}

puts "every planted fault stopped the checks before global placement"
