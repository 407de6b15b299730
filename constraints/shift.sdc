source /opt/signoff/sdc.tcl

# shift clocks
# the tester drives every clock port at 20 MHz; clk_core and clk_bx stay synchronous as in functional mode
foreach name {clk_core clk_bx clk_ro pclk} {
  create_clock -name $name -period 50.0 [get_ports $name]
  set_clock_uncertainty -setup 1.5 [get_clocks $name]
  set_clock_uncertainty -hold 0.05 [get_clocks $name]
}

# test controls
# shift mode holds scan enable and test mode high, so every chain shifts and every reset bypasses its synchronizer
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_bx clk_ro pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port budgets, half the shift period each way
set outside [at_mean_arrival clk_core]
set core_inputs [get_ports {hit_lead[*] hit_lead_fine[*] hit_trail[*] hit_trail_fine[*]
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$outside -max 25.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 25.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

set outside [at_mean_arrival clk_bx]
set_input_delay {*}$outside -max 25.0 [get_ports {trg_l1a trg_bcr trg_ecr scan_in[5]}]
set_input_delay {*}$outside -min 0.0 [get_ports {trg_l1a trg_bcr trg_ecr scan_in[5]}]
set_output_delay {*}$outside -max 25.0 [get_ports {scan_out[5]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[5]}]

set outside [at_mean_arrival clk_ro]
set_input_delay {*}$outside -max 25.0 [get_ports {ro_ready scan_in[6]}]
set_input_delay {*}$outside -min 0.0 [get_ports {ro_ready scan_in[6]}]
set_output_delay {*}$outside -max 25.0 [get_ports {ro_data[*] ro_valid scan_out[6]}]
set_output_delay {*}$outside -min 0.0 [get_ports {ro_data[*] ro_valid scan_out[6]}]

set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$outside -max 25.0 $apb_inputs
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max 25.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs

# resets
# the resets stay asynchronous in shift; each is referred to the clock of its own logic at half the shift period,
# bounded to one shift period from its port and has no hold check
foreach {port clock} {rst_core_n clk_core rst_ro_n clk_ro presetn pclk} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 25.0 [get_ports $port]
  set_input_delay {*}$outside -min 0.0 [get_ports $port]
}
set_max_delay 50.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_ro_n presetn}]
set_false_path -hold -from [get_ports {rst_core_n rst_ro_n presetn}]

# clk_core and clk_ro crossings
# functional paths between unrelated clocks stay asynchronous in shift: bounded to one shift period, no hold check
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ro]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ro]
# read pointer back into clk_core, bounded and without hold as above
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk_ro] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ro] -to [get_clocks clk_core]

# pclk and clk_core crossings
# apb handshake and register words, bounded to one shift period without hold as above
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# acknowledge and status words back into pclk
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
