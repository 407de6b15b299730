name,figure,value
quagga_tdc,bench_l1a_latency_cycles,8
quagga_tdc,bench_ro_mwords_per_s,40.0802
quagga_tdc,cell_area_um2,954821
quagga_tdc,core_area_um2,2.88461e+06
quagga_tdc,die_area_um2,2.94497e+06
quagga_tdc,excepted_endpoints,18074
quagga_tdc,exceptions,23
quagga_tdc,hold_slack_ns,0.050426
quagga_tdc,max_delays_ns,58.3167
quagga_tdc,period_ns,8.3167
quagga_tdc,power_mw,37.309
quagga_tdc,setup_slack_ns,0.049734
quagga_tdc,synth_cells,37919
quagga_tdc,timed_endpoints,52193
quagga_tdc,wire_length_um,3.18854e+06
