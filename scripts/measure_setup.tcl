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
# parasitics are one SPEF file a corner, or the word placement for estimates from the placed cells, which are
# made once the constraints have propagated the clocks. A folder holds sign-off's extraction, one file a corner
# under the kit's corner name, and a single file serves a single corner only
proc corner_parasitics {parasitics corners} {
  if {$parasitics eq "placement" || [llength $parasitics] > 1} {
    return $parasitics
  }
  if {[file isdirectory $parasitics]} {
    set files {}
    foreach corner $corners {
      dict set files $corner $parasitics/[lindex [dict get $::corner_views $corner] 0].spef
    }
    return $files
  }
  if {[llength $corners] != 1} {
    puts "MEASUREMENT FAILED: $parasitics is one SPEF file for the corners $corners"
    exit 1
  }
  return [list [lindex $corners 0] $parasitics]
}

proc load_measured_design {database mode corners parasitics} {
  set parasitics [corner_parasitics $parasitics $corners]
  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $::corner_views $corner] cells sram
    read_liberty -corner $corner $::platform_dir/lib/sg13g2_stdcell_$cells.lib
    read_liberty -corner $corner $::sram_dir/lib/${::sram_master}_$sram.lib
  }
  read_db $database
  if {$parasitics ne "placement"} {
    foreach corner $corners {
      set file [expr {[dict exists $parasitics $corner] ? [dict get $parasitics $corner] : "(none)"}]
      if {![file isfile $file]} {
        puts "MEASUREMENT FAILED: no SPEF file $file for the $corner corner"
        exit 1
      }
      read_spef -corner $corner $file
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
