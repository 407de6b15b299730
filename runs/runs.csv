run,commit,depth,stage,clk_core_wns_ns,clk_core_tns_ns,hold_wns_ns,overflow,drc,std_cell_area_um2,note
synth_d2,ec0dd1e,2,synthesis,,,,,,524708,25164 logic cells without buffers and ties
synth_d4,ec0dd1e,4,synthesis,,,,,,689995,31118 logic cells without buffers and ties
synth_d6,ec0dd1e,6,synthesis,,,,,,810439,35051 logic cells without buffers and ties
place_d6_first,42c066c,6,detailed placement,-0.481,-3.060,-0.704,,,725508,worst path through the edge-loss sum
place_d4,bc7f5c0,4,global placement,0.237,0.000,-0.700,,,624070,ideal clocks; no timing repair yet
place_d4,bc7f5c0,4,detailed placement,0.211,0.000,-0.704,,,624070,ideal clocks; recovery -0.050 ns
place_d4_port_registers,936f6e6,4,global placement,0.053,0.000,,,,,hit input registers fixed beside their pins
place_d4_port_registers,936f6e6,4,detailed placement,0.082,0.000,-0.70,,,,worst hit pin to register 32.1 um; ideal clocks
