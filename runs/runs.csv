run,commit,depth,stage,clk_core_wns_ns,clk_core_tns_ns,hold_wns_ns,overflow,drc,std_cell_area_um2,note
synth_d2,ec0dd1e,2,synthesis,,,,,,524708,25164 logic cells without buffers and ties
synth_d4,ec0dd1e,4,synthesis,,,,,,689995,31118 logic cells without buffers and ties
synth_d6,ec0dd1e,6,synthesis,,,,,,810439,35051 logic cells without buffers and ties
place_d6_first,42c066c,6,detailed placement,-0.481,-3.060,-0.704,,,725508,worst path through the edge-loss sum
place_d4,bc7f5c0,4,global placement,0.237,0.000,-0.700,,,624070,ideal clocks; no timing repair yet
place_d4,bc7f5c0,4,detailed placement,0.211,0.000,-0.704,,,624070,ideal clocks; recovery -0.050 ns
place_d4_port_registers,936f6e6,4,global placement,0.053,0.000,,,,,hit input registers fixed beside their pins
place_d4_port_registers,936f6e6,4,detailed placement,0.082,0.000,-0.70,,,,worst hit pin to register 32.1 um; ideal clocks
cts_first,b0334c2,4,clock tree,0.135,0.000,,,,,placement estimates; 107 scheduled-pin misses (matcher registers late)
cts_lift,7818852,4,clock tree,0.166,0.000,,,,,placement estimates; scheduled pins within 150 ps; clk_core skew 0.552 ns
route_first,7818852,4,global route,-0.076,-0.198,-0.021,0,,,estimates after repair; 4.18 m of wire
route_first,7818852,4,detailed route,-2.201,-133.7,-0.146,0,0,948998,sign-off extraction with max RC; 41 slew and 18 fanout misses; no repair after routing
eco_one_round,c293f29,4,routed repair,-2.033,-21.5,-0.157,0,0,,one round; nets between matchers and SRAMs detour around the lower macros
eco_second_round_trial,c293f29,4,routed repair,-0.244,-1.16,0.030,0,0,,second round on the first round's routes (trial folder); setup and hold at slow and fast only
final_two_rounds,b18747b,4,GDS and whole sign-off,-0.244,-1.157,-0.088,0,0,984974,SIGNOFF OPEN; 25 checks pass; DRC 0; LVS clean; IR 0.125%; open slack clocks electrical antenna
eco_order_trial,2412f09,4,routed repair,-0.51,-6.119,0.047,0,0,,trial folder; constraints read after the parasitics; hold met at every corner; not in the committed flow
clock_lanes_trial,8b9da0f,4,global route (estimates),,,,,,,trial folder; clk_core insertion 2.420 ns and skew 0.351 ns at slow; 4 schedule misses
clock_lanes,8b9da0f,4,clock tree,0.101,0.000,,,,,placement estimates; scripted trunk in the column lanes and regional leaf trees
clock_lanes,8b9da0f,4,global route,-0.175,-0.175,0.033,0,,,clock nets on Metal2 to Metal5
clock_lanes,8b9da0f,4,routed repair (first round),-1.870,-66.5,-0.021,0,0,,before the repair; clk_core insertion 2.002 ns and skew 0.424 ns after it; 30 schedule misses; second round stopped (DRT-0206)
clock_fanout,fcb0da1,4,global route,,,,,,,stopped: DPL-0033 on six fixed capture registers resized by the repair
clock_fanout,bff408d,4,clock tree,0.153,0.000,,,,,placement estimates; 6 clock nets split to 8 loads; 432 hold buffers
clock_fanout,bff408d,4,global route,0.000,0.000,0.050,0,,,slews held to 0.8 ns in its repair
clock_fanout,bff408d,4,routed repair (first round),-0.294,-2.08,0.012,0,0,,-0.747 ns before; clk_core insertion 2.069 ns and skew 0.475 ns at slow; 11 schedule misses
clock_fanout,bff408d,4,routed repair (second round),,,,,,,stopped: DRT-0206 on four trunk nets under the non-default rule
clock_eco,e5ca5f0,4,clock ECO,,,,,,,7 SRAM branches shortened by one buffer on 8_route of bff408d
clock_eco,e5ca5f0,4,routed repair (first round),,,,,,,stopped: DRT-0206 on clk_core_west_south_net and pclk with the rule taken off the routed trunk
release_1_0,0f6a7a5,4,global route,-0.003,-0.003,0.032,0,,,trunk on the default rule
release_1_0,0f6a7a5,4,clock ECO,,,,,,,4 SRAM branches shortened by one buffer
release_1_0,0f6a7a5,4,routed repair (first round),-0.436,-3.09,0.045,0,0,,-1.294 ns before
release_1_0,0f6a7a5,4,routed repair (second round),-0.262,-0.354,0.035,0,0,,0 antenna violations
release_1_0,0f6a7a5,4,sign-off,-0.262,,0.035,0,0,955082,"SIGNOFF OPEN (slack, clocks, electrical); clk_core insertion 2.139 ns and skew 0.340 ns at slow; schedule met; floorplan check fails (9 diodes in the lanes, 1 register at 151.3 um)"
channel_300,053abd9,4,placement,-0.838,,,,,,uncommitted trial on 053abd9: channel 300 um only; matchers 97 to 100% in their channel
channel_300,053abd9,4,global route,0.000,0.000,0.025,0,,,-0.364 ns before its repair; SRAM pin misses on the own estimate (A_DIN[11] 0.624 ns; B_DOUT[29] 72 fF)
channel_250,053abd9,4,global route,0.000,0.000,0.020,0,,,uncommitted trial on 053abd9: -0.723 ns before its repair
channel_fence,053abd9,4,placement,,,,,,,uncommitted trial on 053abd9: exclusive fences for the matchers: global placement diverged (GPL-0305)
build_51f9159,51f9159,4,placement,-0.269,-2.033,,,,,248 SRAM port registers fixed
build_51f9159,51f9159,4,global route,0.000,0.000,0.050,0,,,-0.492 ns before its repair
build_51f9159,51f9159,4,detailed route,,,,0,0,,0 antenna violations
build_51f9159,51f9159,4,routed repair (first round),-0.773,-8.787,0.035,0,0,,-0.759 ns before; 2696 nets rerouted
build_51f9159,51f9159,4,routed repair (second round),-0.059,-0.083,0.051,0,0,,675 nets rerouted
build_51f9159,51f9159,4,sign-off,-0.058,,0.051,0,0,954527,SIGNOFF FAIL (clocks and electrical met under unused pending rows; slack open -0.058 ns on 2 endpoints); floorplan check fails (4 diodes across lane edges); other project checks pass
build_d90418c,d90418c,4,routed repair (first round),-0.958,-11.470,0.028,0,0,,-0.759 ns before; 2698 nets rerouted
build_d90418c,d90418c,4,routed repair (second round),0.000,0.000,0.051,0,0,,651 nets rerouted
build_d90418c,d90418c,4,routed repair (third round),,,,,,,stopped: signal 11 in sta::max_fanout_violation_count
build_d90418c_fddf95a,fddf95a,4,routed repair (third round),0.000,0.000,0.050,0,0,,164 nets rerouted; build of d90418c continued on fddf95a in the same folder
build_d90418c_fddf95a,fddf95a,4,sign-off,0.050,,0.050,0,0,954821,SIGNOFF PASS (29 passed); all project checks pass; the hand-off was ended with the session and passed when run again on the same database (3000 port checks within 50 ps); two invocations in one build folder
build_fddf95a,fddf95a,4,routed repair (third round),,,,,,,clean clone; ended in detailed routing when the session stopped; not resumed
release_1_1,6bdd386,4,placement,,,,,,,one make signoff from a clean clone; 5_dplace.def identical to the build of d90418c
release_1_1,6bdd386,4,global route,0.000,0.000,0.050,0,,,-0.492 ns before its repair
release_1_1,6bdd386,4,detailed route,,,,0,0,,0 antenna violations
release_1_1,6bdd386,4,routed repair (first round),-0.958,-11.470,0.028,0,0,,-0.759 ns before; 2698 nets rerouted
release_1_1,6bdd386,4,routed repair (second round),0.000,0.000,0.051,0,0,,651 nets rerouted
release_1_1,6bdd386,4,routed repair (third round),0.000,0.000,0.050,0,0,,164 nets rerouted; 9_final.def identical to the build of d90418c continued on fddf95a
release_1_1,6bdd386,4,sign-off,0.050,,0.050,0,0,954821,SIGNOFF PASS (29 passed) from one make signoff on a clean checkout; every project check and the hand-off check pass
crossing_eco_dev,6075b0a,4,crossing ECO,,,,,0,955053,on a copy of release 1.1; 15 delay cells at clk_core data pins of the trigger unit; 30 nets routed again; 0 antenna violations
release_1_2,6075b0a,4,routed repair (third round),0.000,0.000,0.050,0,0,,release 1.1 rebuilt from a clean clone; 5_dplace.def and 9_final.def identical to release 1.1
release_1_2,6075b0a,4,sign-off,0.050,,0.050,0,0,954821,release 1.1 configuration: SIGNOFF PASS (30 passed; record 17 of 17 equal to release 1.1)
release_1_2,6075b0a,4,crossing ECO,,,,,0,955053,15 delay cells; 30 nets routed again; 0 antenna violations; clk_bx to clk_core hold 0.847 0.484 0.305 ns at slow typ fast
release_1_2,6075b0a,4,sign-off (ECO),0.050,,0.050,0,0,955053,ECO configuration: SIGNOFF PASS (30 passed); frozen 7 of 7 with 15 cells added and 36 nets rerouted; every project check and the hand-off check pass
release_1_2_1,685d864,4,routed repair (third round),0.000,0.000,0.050,0,0,,release 1.1 rebuilt from a clean clone; 5_dplace.def and 9_final.def identical to release 1.2's
release_1_2_1,685d864,4,sign-off,0.050,,0.050,0,0,954821,release 1.1 configuration: SIGNOFF PASS (30 passed; record 17 of 17)
release_1_2_1,685d864,4,sign-off (ECO),0.050,,0.050,0,0,955053,ECO configuration: SIGNOFF PASS (30 passed); 9_final.def identical to release 1.2's; rate and reset_release runs pass on RTL and both netlists; every project check and the hand-off check pass
clock_power_cts,43f4c4f,4,clock tree,0.131,0.000,,,,,estimate on release 1.2.1's placement: workload power 25.90 mW against 37.05 mW (placement parasitics); 403 hold buffers; clk_core skew 0.375 ns at slow
clock_power_1,43f4c4f,4,global route,-0.109,-0.109,0.024,0,,,clk_core leaf clusters sg13g2_buf_4; gate padding behind the gates; no dummy loads
clock_power_1,43f4c4f,4,routed repair (third round),-0.141,-0.549,0.051,0,0,,rounds gave -0.559 -0.098 -0.141 ns
clock_power_1,43f4c4f,4,sign-off,-0.141,,0.051,0,0,898678,SIGNOFF FAIL: setup -0.141 ns (14 endpoints); clock pin slew 163 ps at typical (2 pins); record; power 26.111 mW; every project check and the hand-off check pass
clock_power_rounds,43f4c4f,4,fourth and fifth repair rounds (setup margin 0.15),-0.133,-0.133,0.051,0,,,on the build of 43f4c4f: -0.028 ns after the fourth round and -0.133 ns after the fifth
clock_power_skew_a,43f4c4f,4,useful-skew round with data-path slew repair (goal 0.05),-0.028,-0.028,0.016,0,,899180,22 delayed registers; 4 clock buffers upsized; sign-off subset: setup -0.028 ns; clocks pass; power 26.241 mW
clock_power_skew_b,43f4c4f,4,useful-skew round without data-path repair (goal 0.1),0.000,0.000,0.016,0,,,32 delayed registers; 4 clock buffers upsized; 54 nets routed again; clk_core skew 0.480 ns at slow
release_1_3,e075c21,4,global route,-0.109,-0.109,0.024,0,,,flow's layout rebuilt from a clean clone; global and detailed routing logs equal to the build of 43f4c4f
release_1_3,e075c21,4,routed repair (fourth round),0.000,0.000,0.016,0,0,,4 clock buffers sized up; 32 registers delayed; 54 nets routed again; 9_final.def equal to the trial on the build of 43f4c4f
release_1_3,e075c21,4,sign-off,0.071,,0.016,0,0,899229,flow's configuration: SIGNOFF PASS (30 passed; record 17 of 17); power 26.272 mW against the goal of 33.5
release_1_3,e075c21,4,crossing ECO,,,,,0,899494,17 delay cells at 16 registers; 33 nets routed again; 0 antenna violations
release_1_3,e075c21,4,sign-off (ECO),0.071,,0.016,0,0,899494,ECO configuration: SIGNOFF PASS (30 passed); frozen 7 of 7; power 26.272 mW; every project check passes
build_a7c1ab4,a7c1ab4,4,sign-off,-0.266,-0.352,0.039,0,0,911940,flow's configuration: SIGNOFF FAIL on slack (FIFO gate enable) electrical (3 SRAM pins) and goals (die 2957400 um2); 26 passed; power 26.694 mW
build_a7c1ab4,a7c1ab4,4,crossing ECO,,,,,0,,22 nets routed again; clk_bx to clk_core hold at fast 0.189 ns before it
build_a7c1ab4,a7c1ab4,4,sign-off (ECO),-0.266,-0.352,0.039,0,0,,ECO configuration: SIGNOFF FAIL on slack electrical and goals; 27 passed; make measure: skew 0.612 ns and 27 scheduled registers outside 150 ps at slow
trial_round4_74ce675,74ce675,4,fourth round on the third-round database of the a7c1ab4 build,0.000,0.000,-0.159,0,,,4 clock gates and 1 register delayed; 71 hold buffers; hold -0.159 ns at slow after routing (flow's extraction)
trial_round5_74ce675,74ce675,4,an ordinary repair round after the trial of 74ce675's fourth round,-0.068,-0.068,0.021,0,,,48 hold buffers; setup miss from gen_group[3].u_matcher.fifo_count[0] into u_derandomizer.u_sram0.u_macro
trial_round4_0f6b082,0f6b082,4,fourth round on the third-round database of the a7c1ab4 build,0.000,0.000,0.040,0,,,4 clock gates with 2 to 5 padding buffers moved; 11 hold buffers; clk_core skew 0.575 ns at slow on the flow's extraction; 27 scheduled registers outside 150 ps
build_0f6b082,0f6b082,4,sign-off,-0.029,-0.029,0.050,0,0,905344,flow's configuration in the folder of the stopped build of 74ce675: SIGNOFF FAIL (goals only on an unused pending row); open: slack and electrical (3 SRAM B_ADDR pins); 26 passed; power 26.431 mW; die 2944969 um2
build_0f6b082_eco,0f6b082,4,sign-off (ECO) and project checks,-0.029,-0.029,0.050,0,0,,ECO configuration: OPEN on slack and electrical as the flow's layout; make measure: skew 0.441 ns and 3 scheduled registers outside 150 ps; antenna-strict: 10 violations (net22751 A_ADDR[0] of gen_group[3]); hand-off not ended
trial_close_0075,f7dce25,4,closing round with a 0.075 ns threshold and no diode swap on the 0f6b082 fourth-round database,0.000,0.000,0.041,0,0,,14 scheduled registers moved; 4 SRAM input drivers and 2 cells sized; 24 nets routed again
trial_close_f7dce25,f7dce25,4,closing round on the 0f6b082 fourth-round database,0.000,0.000,0.041,0,0,,3 scheduled registers moved; 4 SRAM input drivers and 2 cells sized; net22751 takes a nearer diode; 20 nets routed again; stricter antenna deck on the whole GDS: no violation
build_close_0f6b082,f7dce25,4,sign-off,0.118,0.000,0.041,0,0,905389,closing round without the diode swap in the folder of the 0f6b082 build; both configurations pass every check but the unused pending rows of slack and electrical; power 26.437 mW; make measure passed (skew 0.486 ns); antenna-strict 10 violations
release_1_4,8b6310f,4,sign-off,0.118,0.000,0.041,0,0,905598,release build from a clean clone with an empty build folder: SIGNOFF PASS on both configurations; power 26.437 mW; make measure: skew 0.486 ns, every scheduled pin within 150 ps; every project check passed
