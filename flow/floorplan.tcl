source flow/setup.tcl

# netlist
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_master.lef
read_verilog $build_dir/1_synth.v
link_design quagga_tdc
prepare_timing

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# cell count and area
proc cell_summary {block} {
  set counts [dict create cells 0 buffers 0 ties 0 macros 0 area 0.0 buffer_area 0.0 macro_area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
    if {[$master isBlock]} {
      dict incr counts macros
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
      continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[string match sg13g2_buf_* [$master getName]]} {
      dict incr counts buffers
      dict set counts buffer_area [expr {[dict get $counts buffer_area] + $area}]
    }
    if {[string match sg13g2_tie* [$master getName]]} {
      dict incr counts ties
    }
  }
  return $counts
}

set synthesized [cell_summary $block]
remove_buffers
set tielo [get_lib_pins */sg13g2_tielo/L_LO]
set tiehi [get_lib_pins */sg13g2_tiehi/L_HI]
repair_tie_fanout -separation 0 [lindex $tielo 0]
repair_tie_fanout -separation 0 [lindex $tiehi 0]
set unbuffered [cell_summary $block]

set report [open $build_dir/reports/synth_cells.txt w]
puts $report [format "%-36s %8s %8s %8s %12s" netlist cells buffers ties "area um2"]
foreach {label counts} [list synthesized $synthesized "ABC buffers removed, ties split" $unbuffered] {
  puts $report [format "%-36s %8d %8d %8d %12.1f" $label [dict get $counts cells] [dict get $counts buffers] \
    [dict get $counts ties] [dict get $counts area]]
}
puts $report [format "%-36s %8d %8d %8d %12.1f" "synthesized, less buffers and ties" \
  [expr {[dict get $synthesized cells] - [dict get $synthesized buffers] - [dict get $synthesized ties]}] 0 0 \
  [expr {[dict get $synthesized area] - [dict get $synthesized buffer_area]}]]
puts $report [format "%-36s %8d %29.1f" macros [dict get $unbuffered macros] [dict get $unbuffered macro_area]]
close $report

# outline
# frozen with the RTL: the core that core area = (cell area + macro area) / 0.53 at 2.2:1 gave for the frozen
# netlist, on the site and row grid. A later netlist keeps it, and the summary gives the formula's core for it
set cell_area [expr {[dict get $synthesized area] - [dict get $synthesized buffer_area]}]
set macro_area [dict get $unbuffered macro_area]
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]
set core_target [expr {($cell_area + $macro_area) / 0.53}]
set site_width 0.48
set row_height 3.78
set core_width 2518.56
set core_height 1145.34

# no power ring, so the die margin only keeps the pins clear of the rows; both margins sit on the track grid
set margin_x 9.60
set margin_y 7.56
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]
initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site CoreSite

# tracks
# Metal1 to Metal5 on the cells' own grid of 0.48 by 0.42; none on TopMetal2, which belongs to the chip grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-TopMetal1

# macro columns
# L1 banks 0 and 1 west, 2 and 3 in the middle, derandomizer 0 and 1 east; pins are on the master's south edge,
# so the lower macro is mirrored (MX) and both face the channel between them. The channel holds the port logic
# of both macros and the two matchers that read them; at 150 um (89,100 um2 of rows) the matchers, about
# 58,500 um2 each after placement, did not fit, and the placer split them across the lower macro row, whose
# read-data paths then missed setup (-0.262 ns at 0f6a7a5). At 300 um each matcher lies in its channel
set north_band 60.0
set channel 300.0
set upper_y [expr {floor(($core_y1 - $north_band - $macro_height - $core_y0) / $row_height) * $row_height + $core_y0}]
set lower_y [expr {floor(($upper_y - $channel - $macro_height - $core_y0) / $row_height) * $row_height + $core_y0}]
set column_x [list $core_x0 \
  [expr {round((($core_x0 + $core_x1 - $macro_width) / 2) / $site_width) * $site_width}] \
  [expr {$core_x1 - $macro_width}]]

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  if {[regexp {gen_group\\?\[([0-3])\\?\]\.u_l1_bank\.} $name -> bank]} {
    set column [expr {$bank / 2}]
    set row [expr {$bank % 2}]
  } elseif {[regexp {u_derandomizer\.u_sram([01])\.} $name -> half]} {
    set column 2
    set row $half
  } else {
    utl::error FLW 10 "SRAM $name belongs to no column"
  }
  set x [lindex $column_x $column]
  if {$row == 0} {
    $inst setOrient MX
    set y $lower_y
  } else {
    $inst setOrient R0
    set y $upper_y
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 6} {
  utl::error FLW 11 "found $placed SRAMs, expected 6"
}

# rows and halos
# IHP has no tap or endcap cells; cutting the rows keeps a 10 um halo free around each macro
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# column gaps
# the gaps carry the pairing, matcher and readout wires past the macros and hold no logic; the blockages are hard
# because with soft ones repair buffers and the legalizer still put cells along the gap edges
set band_y0 [expr {round($lower_y * $dbu)}]
set band_y1 [expr {round(($upper_y + $macro_height) * $dbu)}]
foreach column {0 1} {
  set gap_x0 [expr {round(([lindex $column_x $column] + $macro_width) * $dbu)}]
  set gap_x1 [expr {round([lindex $column_x [expr {$column + 1}]] * $dbu)}]
  odb::dbBlockage_create $block $gap_x0 $band_y0 $gap_x1 $band_y1
}

# pins
# groups from the written pin order, each centred where the order file puts it, 2.4 um apart on Metal2
set pin_pitch 2.4
set order [open flow/pin_order.txt]
while {[gets $order line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set pins [lassign $line side centre]
  set start [expr {$core_x0 + $centre * $core_width - ([llength $pins] - 1) * $pin_pitch / 2}]
  set start [expr {round($start / 0.48) * 0.48}]
  set y [expr {$side eq "south" ? 0.3 : $die_y1 - 0.3}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer Metal2 -location [list $start $y] -pin_size {0.3 0.6} -force_to_die_boundary
    set start [expr {$start + $pin_pitch}]
  }
}
close $order
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 12 "port [$term getName] has no place in the pin order"
  }
}

# floorplan summary
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set placed_utilization [expr {100.0 * ([dict get $unbuffered area] + $macro_area) / $core_area}]
set summary [open $build_dir/reports/floorplan.txt w]
puts $summary [format "cell area          %12.1f um2" $cell_area]
puts $summary [format "macro area         %12.1f um2" $macro_area]
puts $summary [format "core from formula  %12.1f um2 (%.1f x %.1f um at 53%%)" $core_target \
  [expr {sqrt($core_target * 2.2)}] [expr {sqrt($core_target / 2.2)}]]
puts $summary [format "core               %8.2f x %.2f um" $core_width $core_height]
puts $summary [format "die                %8.2f x %.2f um" $die_x1 $die_y1]
puts $summary [format "utilization        %8.1f %%" $utilization]
puts $summary [format "with split ties    %8.1f %%" $placed_utilization]
puts $summary [format "column gaps        %8.2f um" [expr {($core_width - 3 * $macro_width) / 2}]]
puts $summary [format "channel            %8.2f um" [expr {$upper_y - $lower_y - $macro_height}]]
puts $summary [format "south band         %8.2f um" [expr {$lower_y - $core_y0}]]
puts $summary [format "north band         %8.2f um" [expr {$core_y1 - $upper_y - $macro_height}]]
close $summary
puts [exec cat $build_dir/reports/floorplan.txt]

write_db $build_dir/2_floorplan.odb
