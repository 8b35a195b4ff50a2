name,figure,value
pipestone,bench_bist_cycles,20503
pipestone,bench_columns,8
pipestone,bench_template_cycles,8451
pipestone,cell_area_um2,1.08754e+06
pipestone,core_area_um2,9.1317e+06
pipestone,die_area_um2,1.41677e+07
pipestone,excepted_endpoints,3936
pipestone,exceptions,14
pipestone,hold_slack_ns,0.041083
pipestone,max_delays_ns,11.574
pipestone,period_ns,11.574
pipestone,power_mw,51.96
pipestone,setup_slack_ns,0.256851
pipestone,synth_cells,32082
pipestone,template_cycles_x_columns,67608
pipestone,timed_endpoints,58777
pipestone,wire_length_um,4.53786e+06
