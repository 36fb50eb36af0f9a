name,figure,value
hte_slice,bench_band_cycles,2048
hte_slice,bench_bands_coded,16
hte_slice,bench_bands_empty,0
hte_slice,bench_input_lead_bands,7
hte_slice,bench_input_lead_cycles,1279
hte_slice,bench_input_stall_cycles,0
hte_slice,bench_overruns,0
hte_slice,cell_area_um2,2.6803e+06
hte_slice,core_area_um2,7.09721e+06
hte_slice,die_area_um2,7.33118e+06
hte_slice,excepted_endpoints,10618
hte_slice,exceptions,10
hte_slice,hold_slack_ns,0.094799
hte_slice,max_delays_ns,8.695
hte_slice,period_ns,8.695
hte_slice,power_mw,128.055
hte_slice,setup_slack_ns,1.03777
hte_slice,synth_cells,149608
hte_slice,timed_endpoints,97762
hte_slice,wire_length_um,9.70102e+06
hte_slice-1.1,bench_band_cycles,2048
hte_slice-1.1,bench_bands_coded,16
hte_slice-1.1,bench_bands_empty,0
hte_slice-1.1,bench_estimate_bands_empty,0
hte_slice-1.1,bench_input_lead_bands,7
hte_slice-1.1,bench_input_lead_cycles,1234
hte_slice-1.1,bench_input_stall_cycles,0
hte_slice-1.1,bench_overruns,0
hte_slice-1.1,cell_area_um2,2.68423e+06
hte_slice-1.1,core_area_um2,7.09721e+06
hte_slice-1.1,die_area_um2,7.33118e+06
hte_slice-1.1,excepted_endpoints,10618
hte_slice-1.1,exceptions,10
hte_slice-1.1,hold_slack_ns,0.096071
hte_slice-1.1,max_delays_ns,8.695
hte_slice-1.1,period_ns,8.695
hte_slice-1.1,power_mw,128.072
hte_slice-1.1,setup_slack_ns,0.535406
hte_slice-1.1,synth_cells,149714
hte_slice-1.1,timed_endpoints,97762
hte_slice-1.1,wire_length_um,9.72134e+06
hte_slice-2.0,bench_band_cycles,2048
hte_slice-2.0,bench_bands_coded,16
hte_slice-2.0,bench_bands_empty,0
hte_slice-2.0,bench_estimate_bands_empty,0
hte_slice-2.0,bench_input_lead_bands,7
hte_slice-2.0,bench_input_lead_cycles,1236
hte_slice-2.0,bench_input_stall_cycles,0
hte_slice-2.0,bench_overruns,0
hte_slice-2.0,cell_area_um2,2.03126e+06
hte_slice-2.0,core_area_um2,5.80602e+06
hte_slice-2.0,die_area_um2,6.01782e+06
hte_slice-2.0,excepted_endpoints,8318
hte_slice-2.0,exceptions,10
hte_slice-2.0,hold_slack_ns,0.073035
hte_slice-2.0,max_delays_ns,8.695
hte_slice-2.0,period_ns,8.695
hte_slice-2.0,power_mw,97.5941
hte_slice-2.0,setup_slack_ns,1.13417
hte_slice-2.0,synth_cells,116940
hte_slice-2.0,timed_endpoints,73330
hte_slice-2.0,wire_length_um,7.3936e+06
hte_slice-2.1,bench_band_cycles,2048
hte_slice-2.1,bench_bands_coded,16
hte_slice-2.1,bench_bands_empty,0
hte_slice-2.1,bench_estimate_bands_empty,0
hte_slice-2.1,bench_input_lead_bands,7
hte_slice-2.1,bench_input_lead_cycles,1236
hte_slice-2.1,bench_input_stall_cycles,0
hte_slice-2.1,bench_overruns,0
hte_slice-2.1,cell_area_um2,2.03204e+06
hte_slice-2.1,core_area_um2,5.80602e+06
hte_slice-2.1,die_area_um2,6.01782e+06
hte_slice-2.1,excepted_endpoints,8318
hte_slice-2.1,exceptions,10
hte_slice-2.1,hold_slack_ns,0.073035
hte_slice-2.1,max_delays_ns,8.695
hte_slice-2.1,period_ns,8.695
hte_slice-2.1,power_mw,97.6081
hte_slice-2.1,setup_slack_ns,1.00606
hte_slice-2.1,synth_cells,116973
hte_slice-2.1,timed_endpoints,73330
hte_slice-2.1,wire_length_um,7.40184e+06
hte_slice-2.2,bench_band_cycles,2048
hte_slice-2.2,bench_bands_coded,16
hte_slice-2.2,bench_bands_empty,0
hte_slice-2.2,bench_estimate_bands_empty,0
hte_slice-2.2,bench_input_lead_bands,7
hte_slice-2.2,bench_input_lead_cycles,1236
hte_slice-2.2,bench_input_stall_cycles,0
hte_slice-2.2,bench_overruns,0
hte_slice-2.2,cell_area_um2,2.0321e+06
hte_slice-2.2,core_area_um2,5.80602e+06
hte_slice-2.2,die_area_um2,6.01782e+06
hte_slice-2.2,excepted_endpoints,8318
hte_slice-2.2,exceptions,10
hte_slice-2.2,hold_slack_ns,0.073035
hte_slice-2.2,max_delays_ns,8.695
hte_slice-2.2,period_ns,8.695
hte_slice-2.2,power_mw,97.6082
hte_slice-2.2,setup_slack_ns,1.00606
hte_slice-2.2,synth_cells,116699
hte_slice-2.2,timed_endpoints,73330
hte_slice-2.2,wire_length_um,7.40213e+06
