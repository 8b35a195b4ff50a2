name,figure,value
pipestone,bench_bist_cycles,20503
pipestone,bench_columns,8
pipestone,bench_template_cycles,8451
pipestone,cell_area_um2,1.09118e+06
pipestone,core_area_um2,9.1317e+06
pipestone,die_area_um2,1.41677e+07
pipestone,excepted_endpoints,3980
pipestone,exceptions,14
pipestone,hold_slack_ns,0.025913
pipestone,max_delays_ns,11.574
pipestone,period_ns,11.574
pipestone,power_mw,51.6088
pipestone,setup_slack_ns,0.107728
pipestone,synth_cells,32499
pipestone,template_cycles_x_columns,67608
pipestone,timed_endpoints,58748
pipestone,wire_length_um,4.25011e+06
