name,figure,value
marsica_hx,bench_cycles_per_candidate,45
marsica_hx,bench_first_hit_cycles,15
marsica_hx,bench_first_hit_full_cycles,16
marsica_hx,cell_area_um2,2.34603e+06
marsica_hx,core_area_um2,7.35467e+06
marsica_hx,die_area_um2,7.75253e+06
marsica_hx,excepted_endpoints,5344
marsica_hx,exceptions,14
marsica_hx,hold_slack_ns,0.013824
marsica_hx,max_delays_ns,169.728
marsica_hx,period_ns,8.316
marsica_hx,power_mw,120.862
marsica_hx,setup_slack_ns,-0.253931
marsica_hx,synth_cells,102000
marsica_hx,timed_endpoints,115789
marsica_hx,wire_length_um,1.01594e+07
