name,figure,value
mbf_slice,bench_element_ksps,20000
mbf_slice,bench_latency_cycles,14
mbf_slice,cell_area_um2,189173
mbf_slice,core_area_um2,658010
mbf_slice,die_area_um2,672739
mbf_slice,excepted_endpoints,0
mbf_slice,exceptions,4
mbf_slice,hold_slack_ns,0.035771
mbf_slice,period_ns,12.5
mbf_slice,power_mw,26.5782
mbf_slice,setup_slack_ns,1.29301
mbf_slice,synth_cells,15182
mbf_slice,timed_endpoints,11582
mbf_slice,wire_length_um,556455
