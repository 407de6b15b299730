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
