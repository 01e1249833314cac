name,figure,value
nagoya_jd,bench_slot_cycles,43620
nagoya_jd,cell_area_um2,805551
nagoya_jd,core_area_um2,5.87393e+06
nagoya_jd,die_area_um2,5.9808e+06
nagoya_jd,excepted_endpoints,264
nagoya_jd,exceptions,19
nagoya_jd,hold_slack_ns,0.063001
nagoya_jd,max_delays_ns,130.989
nagoya_jd,period_ns,13.333
nagoya_jd,power_mw,111.112
nagoya_jd,setup_slack_ns,0.064571
nagoya_jd,synth_cells,95169
nagoya_jd,timed_endpoints,45974
nagoya_jd,wire_length_um,5.83268e+06
