name,figure,value
quagga_tdc,bench_l1a_latency_cycles,8
quagga_tdc,bench_ro_mwords_per_s,40.0802
quagga_tdc,cell_area_um2,905389
quagga_tdc,core_area_um2,2.88461e+06
quagga_tdc,die_area_um2,2.94497e+06
quagga_tdc,excepted_endpoints,17602
quagga_tdc,exceptions,31
quagga_tdc,hold_slack_ns,0.041217
quagga_tdc,max_delays_ns,58.3167
quagga_tdc,period_ns,8.3167
quagga_tdc,power_mw,26.4367
quagga_tdc,setup_slack_ns,0.118044
quagga_tdc,synth_cells,38194
quagga_tdc,timed_endpoints,52031
quagga_tdc,wire_length_um,3.27144e+06
quagga_tdc_eco,bench_l1a_latency_cycles,8
quagga_tdc_eco,bench_ro_mwords_per_s,40.0802
quagga_tdc_eco,cell_area_um2,905598
quagga_tdc_eco,core_area_um2,2.88461e+06
quagga_tdc_eco,die_area_um2,2.94497e+06
quagga_tdc_eco,excepted_endpoints,17602
quagga_tdc_eco,exceptions,31
quagga_tdc_eco,hold_slack_ns,0.041217
quagga_tdc_eco,max_delays_ns,58.3167
quagga_tdc_eco,period_ns,8.3167
quagga_tdc_eco,power_mw,26.4373
quagga_tdc_eco,setup_slack_ns,0.118044
quagga_tdc_eco,synth_cells,38194
quagga_tdc_eco,timed_endpoints,52031
quagga_tdc_eco,wire_length_um,3.27166e+06
