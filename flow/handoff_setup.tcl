set design quagga_tdc
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
file mkdir $handoff_dir $work_dir

# corners
# the SRAM has no -40 C view, so its -55 C view stands in at the fast corner
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# one corner to a session
# with several corners loaded, write_timing_model gives every view the slow corner's clock to output
proc read_corner_libraries {corner} {
  lassign [dict get $::corner_views $corner] cells sram
  define_corners $corner
  read_liberty -corner $corner $::platform_dir/lib/sg13g2_stdcell_$cells.lib
  read_liberty -corner $corner $::sram_dir/lib/${::sram_master}_$sram.lib
}

# the final database with the hand-off parasitics of one corner
proc read_final_design {corner} {
  read_corner_libraries $corner
  read_db $::env(HANDOFF_DB)
  read_spef -corner $corner $::handoff_dir/${::design}_$corner.spef
}

# the commands of an SDC file, each joined onto one line
proc sdc_commands {file} {
  set stream [open $file]
  set commands {}
  set command ""
  foreach line [split [read $stream] "\n"] {
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} continue
    append command [string trimright $line "\\"] " "
    if {[info complete $command] && ![string match {*\\} $line]} {
      lappend commands [regsub -all {\s+} [string trim $command] " "]
      set command ""
    }
  }
  close $stream
  return $commands
}

# every command must read without a warning, since read_sdc only warns on a name that matches nothing
proc read_clean {command args} {
  utl::teeStringBegin
  set failed [catch {$command {*}$args} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 95 "$command $args: $message"
  }
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-\d+\][^\n]*} $text line]} {
    utl::error FLW 96 "$command $args: $line"
  }
}
