set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist

# corners
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib

# constraints
# read_sdc only warns on a name that matches nothing; any warning or error stops the stage instead
proc read_constraints {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "$file: $message"
  }
  if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $text line]} {
    utl::error FLW 2 "$file: $line"
  }
}

# timing set-up after the design is loaded
proc prepare_timing {} {
  # the clock gates stand in the RTL; the others are unsuited to placement or have no scan twin
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

  # the flow times shift paths too, so it leaves scan_en free
  set ::scan_enable_free 1
  read_constraints constraints/func.sdc
  source $::platform_dir/setRC.tcl
}

# clock wires
# clock nets are routed on Metal2 to Metal5, and trees are sized and estimated with the mean RC of those layers
proc clock_wires {} {
  set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-Metal5
  set_wire_rc -clock -layers {Metal2 Metal3 Metal4 Metal5}
}

# checks before global placement
# with read_constraints, these stop the stage on an unconstrained endpoint, a constraint that matches nothing, an
# illegal or overlapping macro or an open supply pin

# check_setup must be clean; scan data inputs are left out only while they are still unconnected, since the
# chains are stitched after global placement
proc check_constrained {} {
  utl::redirectStringBegin
  check_setup -verbose
  set text [utl::redirectStringEnd]
  set findings {}
  set unstitched 0
  set heading ""
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
      if {![string match "*unconstrained endpoints*" $heading]} {
        lappend findings $heading
      }
      continue
    }
    set item [string trim $line]
    if {$item eq ""} continue
    set pin [sta::find_pin $item]
    if {[string match */SCD $item] && $pin ne "NULL" && [$pin net] eq "NULL"} {
      incr unstitched
      continue
    }
    lappend findings "$heading: $item"
  }

  # check_setup does not count an output port that has no output delay, so every output must end a timed path;
  # only the scan outputs, tied low until the chains are stitched, end none
  set timed {}
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    dict set timed [get_full_name [$end pin]] 1
  }
  set tied 0
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[dict exists $timed $name]} continue
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set cells [lmap term [$net getITerms] {[[$term getInst] getMaster] getName}]
    if {[string match scan_out* $name] && [llength $cells] == 1 && [string match sg13g2_tie* [lindex $cells 0]]} {
      incr tied
      continue
    }
    lappend findings "output with no timed path: $name"
  }

  if {[llength $findings]} {
    puts [join $findings "\n"]
    utl::error FLW 30 "[llength $findings] unconstrained or unchecked timing items, first [lindex $findings 0]"
  }
  utl::info FLW 31 "every endpoint constrained; $unstitched scan data inputs and $tied scan outputs await stitching"
}

# each macro must be placed and fixed, on the manufacturing grid, in the core, upright or mirrored, and clear of
# the others
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      utl::error FLW 32 "macro $name is not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      utl::error FLW 33 "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 34 "macro $name leaves the core"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      utl::error FLW 35 "macro $name is placed [$inst getOrient]"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 36 "macro $name overlaps [string map {\\ {}} [$other getName]]"
      }
    }
    lappend macros $inst
  }
  return $macros
}

# every supply pin is on its net, and every Metal4 supply shape of a macro is met by a grid via of the same net
proc check_supplies {macros} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach term [$inst getITerms] {
      set type [$term getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$term getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        utl::error FLW 37 "supply pin $name/[[$term getMTerm] getName] is not on $wanted"
      }
    }
  }
  foreach net_name {VDD VSS} {
    set vias {}
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "Metal4"} {
          lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    dict set grid_vias $net_name $vias
  }
  foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    foreach term [$inst getITerms] {
      set type [$term getSigType]
      if {$type ni {POWER GROUND}} continue
      set vias [dict get $grid_vias [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
      set shapes 0
      set open 0
      foreach {layer rect} [concat {*}[$term getGeometries]] {
        if {[$layer getName] ne "Metal4"} continue
        incr shapes
        set met 0
        foreach via $vias {
          lassign $via x0 y0 x1 y1
          if {$x0 < [$rect xMax] && [$rect xMin] < $x1 && $y0 < [$rect yMax] && [$rect yMin] < $y1} {
            set met 1
            break
          }
        }
        if {!$met} {
          incr open
        }
      }
      if {$shapes == 0 || $open} {
        utl::error FLW 38 "$name/[[$term getMTerm] getName]: $open of $shapes Metal4 shapes reach no grid via"
      }
    }
  }
  utl::info FLW 39 "[llength $macros] macros legal, supply pins connected"
}

# timing report at the slow corner: worst and total negative slack of each path group, then its worst path
proc report_placed_timing {stage} {
  set file $::build_dir/reports/${stage}_timing.rpt
  estimate_parasitics -placement
  set summary [format "%-16s %10s %12s %10s" "path group" "WNS ns" "TNS ns" endpoints]
  foreach group [sta::path_group_names] {
    set paths [find_timing_paths -path_group [list $group] -path_delay max -corner slow \
      -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $paths]} continue
    set worst 1e9
    set total 0.0
    foreach path $paths {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    append summary "\n" [format "%-16s %10.3f %12.3f %10d" $group $worst $total [llength $paths]]
  }
  set report [open $file w]
  puts $report $summary
  close $report
  puts $summary

  sta::redirect_file_append_begin $file
  puts "\n"
  report_wns -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  foreach group [sta::path_group_names] {
    report_checks -path_delay max -corner slow -path_group [list $group] -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3
  }
  sta::redirect_file_end
}
