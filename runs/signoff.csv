name,figure,value
hte_slice,bench_band_cycles,2048
hte_slice,bench_input_stall_cycles,0
hte_slice,cell_area_um2,2.65845e+06
hte_slice,core_area_um2,7.09721e+06
hte_slice,die_area_um2,7.33118e+06
hte_slice,excepted_endpoints,10742
hte_slice,exceptions,10
hte_slice,hold_slack_ns,0.045954
hte_slice,max_delays_ns,8.695
hte_slice,period_ns,8.695
hte_slice,power_mw,141.164
hte_slice,setup_slack_ns,1.13908
hte_slice,synth_cells,147658
hte_slice,timed_endpoints,98162
hte_slice,wire_length_um,9.23749e+06
