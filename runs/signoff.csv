name,figure,value
gubbio_mbf,bench_element_ksps,20000
gubbio_mbf,bench_latency_cycles,14
gubbio_mbf,cell_area_um2,185723
gubbio_mbf,core_area_um2,4.5196e+06
gubbio_mbf,die_area_um2,4.547e+06
gubbio_mbf,excepted_endpoints,533
gubbio_mbf,exceptions,48
gubbio_mbf,hold_slack_ns,0.000887
gubbio_mbf,max_delays_ns,77.5
gubbio_mbf,period_ns,50
gubbio_mbf,power_mw,136.789
gubbio_mbf,setup_slack_ns,0.657617
gubbio_mbf,synth_cells,10519
gubbio_mbf,timed_endpoints,10422
gubbio_mbf,wire_length_um,1.22568e+06
gubbio_mbf_eco1,bench_element_ksps,20000
gubbio_mbf_eco1,bench_latency_cycles,14
gubbio_mbf_eco1,cell_area_um2,182266
gubbio_mbf_eco1,core_area_um2,4.5196e+06
gubbio_mbf_eco1,die_area_um2,4.547e+06
gubbio_mbf_eco1,excepted_endpoints,495
gubbio_mbf_eco1,exceptions,48
gubbio_mbf_eco1,hold_slack_ns,0.001731
gubbio_mbf_eco1,max_delays_ns,77.5
gubbio_mbf_eco1,period_ns,50
gubbio_mbf_eco1,power_mw,137.001
gubbio_mbf_eco1,setup_slack_ns,1.33021
gubbio_mbf_eco1,synth_cells,10264
gubbio_mbf_eco1,timed_endpoints,10372
gubbio_mbf_eco1,wire_length_um,1.26654e+06
mbf_slice,bench_element_ksps,20000
mbf_slice,bench_latency_cycles,14
mbf_slice,cell_area_um2,189173
mbf_slice,core_area_um2,658010
mbf_slice,die_area_um2,672739
mbf_slice,excepted_endpoints,0
mbf_slice,exceptions,4
mbf_slice,hold_slack_ns,0.035771
mbf_slice,period_ns,12.5
mbf_slice,power_mw,26.5646
mbf_slice,setup_slack_ns,1.29301
mbf_slice,synth_cells,15182
mbf_slice,timed_endpoints,11582
mbf_slice,wire_length_um,556455
