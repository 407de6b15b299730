source scripts/clock_arrival.tcl

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# design at its corners
# parasitics are a SPEF file read at every corner, or the word placement for estimates from the placed cells,
# which are made once the constraints have propagated the clocks
proc load_measured_design {database mode corners parasitics} {
  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $::corner_views $corner] cells sram
    read_liberty -corner $corner $::platform_dir/lib/sg13g2_stdcell_$cells.lib
    read_liberty -corner $corner $::sram_dir/lib/${::sram_master}_$sram.lib
  }
  read_db $database
  if {$parasitics ne "placement"} {
    foreach corner $corners {
      read_spef -corner $corner $parasitics
    }
  }
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  if {$parasitics eq "placement"} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layers {Metal2 Metal3 Metal4 Metal5}
    estimate_parasitics -placement
  }
}

# misses and the verdict
set misses {}
proc miss {text} {
  lappend ::misses $text
}

proc finish {title report_file} {
  if {$report_file ne ""} {
    set stream [open $report_file a]
    foreach line $::misses {
      puts $stream "miss: $line"
    }
    close $stream
  }
  foreach line $::misses {
    puts "miss: $line"
  }
  if {[llength $::misses]} {
    puts "$title FAILED: [llength $::misses] misses"
    exit 1
  }
  puts "$title PASSED"
  exit 0
}

proc output {report_file line} {
  puts $line
  if {$report_file ne ""} {
    set stream [open $report_file a]
    puts $stream $line
    close $stream
  }
}
