name,figure,value
marsica_hx,bench_cycles_per_candidate,45
marsica_hx,bench_first_hit_cycles,15
marsica_hx,bench_first_hit_full_cycles,16
marsica_hx,cell_area_um2,2.32601e+06
marsica_hx,core_area_um2,7.35467e+06
marsica_hx,die_area_um2,7.75253e+06
marsica_hx,excepted_endpoints,5212
marsica_hx,exceptions,14
marsica_hx,hold_slack_ns,-0.130468
marsica_hx,max_delays_ns,169.623
marsica_hx,period_ns,8.316
marsica_hx,power_mw,119.68
marsica_hx,setup_slack_ns,-1.8643
marsica_hx,synth_cells,101934
marsica_hx,timed_endpoints,115501
marsica_hx,wire_length_um,1.00842e+07
