source /opt/signoff/sdc.tcl

# clocks
# setup uncertainty is 3% of each period, rounded up to 0.1 ps

# clk_core
create_clock -name clk_core -period 8.3167 [get_ports clk_core]
set_clock_uncertainty -setup 0.2496 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_bx
# one bx period is exactly three clk_core periods with rising edges aligned, so paths between the two are timed
# as synchronous
create_clock -name clk_bx -period 24.9501 -waveform {0 12.47505} [get_ports clk_bx]
set_clock_uncertainty -setup 0.7486 [get_clocks clk_bx]
set_clock_uncertainty -hold 0.05 [get_clocks clk_bx]

# clk_ro
create_clock -name clk_ro -period 12.475 [get_ports clk_ro]
set_clock_uncertainty -setup 0.3743 [get_clocks clk_ro]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ro]

# pclk
create_clock -name pclk -period 50.0 [get_ports pclk]
set_clock_uncertainty -setup 1.5 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# test controls
# functional mode holds test mode low, so every reset passes its synchronizer
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
  # functional mode holds scan enable low
  set_case_analysis 0 [get_ports scan_en]
} else {
  # the flow leaves scan enable free so that shift paths get hold repair; it changes only while the tester holds
  # the clocks, so no setup is timed from it and its tree is left to slew and fanout repair
  set_false_path -setup -from [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_bx clk_ro pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# hit bus
set outside [at_mean_arrival clk_core]
set hit_ports [get_ports {hit_lead[*] hit_lead_fine[*] hit_trail[*] hit_trail_fine[*]}]
set_input_delay {*}$outside -max 3.3 $hit_ports
set_input_delay {*}$outside -min 0.0 $hit_ports

# readout
set outside [at_mean_arrival clk_ro]
set_output_delay {*}$outside -max 5.6 [get_ports {ro_data[*] ro_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {ro_data[*] ro_valid}]
set_input_delay {*}$outside -max 6.875 [get_ports ro_ready]
set_input_delay {*}$outside -min 0.0 [get_ports ro_ready]

# trigger
set outside [at_mean_arrival clk_bx]
set_input_delay {*}$outside -max 11.2 [get_ports {trg_l1a trg_bcr trg_ecr}]
set_input_delay {*}$outside -min 0.0 [get_ports {trg_l1a trg_bcr trg_ecr}]

# apb
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 25.0 $apb_inputs
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max 25.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs

# scan ports
# chains 0 to 4 are clocked by clk_core, 5 by clk_bx, 6 by clk_ro and 7 by pclk
set outside [at_mean_arrival clk_core]
set scan_core [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$outside -max [expr {8.3167 / 2}] $scan_core
set_input_delay {*}$outside -min 0.0 $scan_core
set scan_core [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$outside -max [expr {8.3167 / 2}] $scan_core
set_output_delay {*}$outside -min 0.0 $scan_core
set_input_delay {*}$outside -max [expr {8.3167 / 2}] [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_mode}]

set outside [at_mean_arrival clk_bx]
set_input_delay {*}$outside -max [expr {24.9501 / 2}] [get_ports {scan_in[5]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[5]}]
set_output_delay {*}$outside -max [expr {24.9501 / 2}] [get_ports {scan_out[5]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[5]}]

set outside [at_mean_arrival clk_ro]
set_input_delay {*}$outside -max [expr {12.475 / 2}] [get_ports {scan_in[6]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$outside -max [expr {12.475 / 2}] [get_ports {scan_out[6]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[6]}]

set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 25.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 25.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# resets
# the three resets assert asynchronously and are released through reset synchronizers; each is referred to the clock
# of its own logic with no outside delay, bounded to one clk_core period from its port and has no hold check
foreach {port clock} {rst_core_n clk_core rst_ro_n clk_ro presetn pclk} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 0.0 [get_ports $port]
  set_input_delay {*}$outside -min 0.0 [get_ports $port]
}
set_max_delay 8.3167 -ignore_clock_latency -from [get_ports {rst_core_n rst_ro_n presetn}]
set_false_path -hold -from [get_ports {rst_core_n rst_ro_n presetn}]

# clk_core and clk_ro crossings
# only the first stages of the derandomizer's synchronizers end a path between the two clocks. Each is bounded to
# one clk_core period, which keeps the Gray pointer bits within one destination cycle of each other, and has no hold
# check, since hold has no meaning between unrelated clocks. Any other path between the two clocks stays timed
set ro_first_stages [get_pins {u_derandomizer.u_write_to_ro.first_stage*/D
  u_derandomizer.u_hold_to_ro.first_stage*/D}]
set_max_delay 8.3167 -ignore_clock_latency -from [get_clocks clk_core] -to $ro_first_stages
set_false_path -hold -from [get_clocks clk_core] -to $ro_first_stages

# read pointer and hold back into clk_core, bounded and without hold as above
set core_first_stages [get_pins {u_derandomizer.u_read_to_core.first_stage*/D
  u_derandomizer.u_hold_to_core.first_stage*/D}]
set_max_delay 8.3167 -ignore_clock_latency -from [get_clocks clk_ro] -to $core_first_stages
set_false_path -hold -from [get_clocks clk_ro] -to $core_first_stages

# pclk and clk_core crossings
# configuration request and status acknowledge into clk_core, bounded and without hold as above
set core_first_stages [get_pins {u_apb.u_config_request.first_stage*/D u_apb.u_status_acknowledge.first_stage*/D}]
set_max_delay 8.3167 -ignore_clock_latency -from [get_clocks pclk] -to $core_first_stages
set_false_path -hold -from [get_clocks pclk] -to $core_first_stages

# configuration word
# pclk holds the word from its request until the acknowledge returns, and clk_core loads it only behind the
# synchronized request, so the path from the sending registers to the clk_core copy is bounded like a
# synchronizer stage and has no hold check
set config_send [get_pins {u_apb.config_send[*/CLK}]
set config_copy [get_pins {u_apb.triggerless*/D u_apb.offset[*/D u_apb.width[*/D u_apb.channel_mask[*/D}]
set_max_delay 8.3167 -ignore_clock_latency -from $config_send -to $config_copy
set_false_path -hold -from $config_send -to $config_copy

# status request, configuration acknowledge and the released rst_core_n into pclk, bounded and without hold as above
set pclk_first_stages [get_pins {u_apb.u_status_request.first_stage*/D u_apb.u_config_acknowledge.first_stage*/D
  u_apb.u_core_running.first_stage*/D}]
set_max_delay 8.3167 -ignore_clock_latency -from [get_clocks clk_core] -to $pclk_first_stages
set_false_path -hold -from [get_clocks clk_core] -to $pclk_first_stages

# status word
# clk_core holds the counter word from its request until the acknowledge returns, and pclk loads it only behind
# the synchronized request, bounded and without hold as the configuration word
set status_send [get_pins {u_apb.status_send[*/CLK}]
set status_copy [get_pins {u_apb.accepts[*/D u_apb.accepts_dropped[*/D u_apb.edges_lost_count[*/D
  u_apb.hits_dropped_count[*/D u_apb.events_timed_out[*/D u_apb.frames_dropped[*/D}]
set_max_delay 8.3167 -ignore_clock_latency -from $status_send -to $status_copy
set_false_path -hold -from $status_send -to $status_copy
