name,figure,value
royan_crf,bench_cycles_per_area,31.5
royan_crf,bench_latency_cycles,57
royan_crf,cell_area_um2,14594.9
royan_crf,cell_leakage_mw,0.167649
royan_crf,cell_power_mw,21.3669
royan_crf,core_area_um2,39849.8
royan_crf,die_area_um2,42633.8
royan_crf,excepted_endpoints,0
royan_crf,exceptions,1
royan_crf,hold_slack_ns,0.00352
royan_crf,latency_spread_cycles,0
royan_crf,period_ns,0.943
royan_crf,power_mw,58.6617
royan_crf,setup_slack_ns,0.011916
royan_crf,synth_cells,112884
royan_crf,timed_endpoints,45163
royan_crf,wire_length_um,634623
