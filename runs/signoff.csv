name,figure,value
marsica_hx,bench_cycles_per_candidate,45
marsica_hx,bench_first_hit_cycles,15
marsica_hx,bench_first_hit_full_cycles,16
marsica_hx,cell_area_um2,2.35017e+06
marsica_hx,core_area_um2,7.35467e+06
marsica_hx,die_area_um2,7.75253e+06
marsica_hx,excepted_endpoints,5350
marsica_hx,exceptions,14
marsica_hx,hold_slack_ns,0.005359
marsica_hx,max_delays_ns,169.719
marsica_hx,period_ns,8.316
marsica_hx,power_mw,121.319
marsica_hx,setup_slack_ns,-1.704
marsica_hx,synth_cells,102000
marsica_hx,timed_endpoints,115792
marsica_hx,wire_length_um,1.0189e+07
