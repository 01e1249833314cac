name,figure,value
nagoya_jd,bench_slot_cycles,43625
nagoya_jd,cell_area_um2,781214
nagoya_jd,core_area_um2,5.90173e+06
nagoya_jd,die_area_um2,6.00884e+06
nagoya_jd,excepted_endpoints,132
nagoya_jd,exceptions,19
nagoya_jd,hold_slack_ns,0.048792
nagoya_jd,max_delays_ns,130.989
nagoya_jd,period_ns,13.333
nagoya_jd,power_mw,109.699
nagoya_jd,setup_slack_ns,-0.259201
nagoya_jd,synth_cells,93133
nagoya_jd,timed_endpoints,44791
nagoya_jd,wire_length_um,5.71553e+06
