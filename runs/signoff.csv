name,figure,value
squaring_engine,bench_cycles_per_squaring,2803
squaring_engine,cell_area_um2,11069.8
squaring_engine,core_area_um2,26192.4
squaring_engine,die_area_um2,27648.1
squaring_engine,excepted_endpoints,1482
squaring_engine,exceptions,13
squaring_engine,hold_slack_ns,0.011018
squaring_engine,max_delays_ns,15.176
squaring_engine,period_ns,1.176
squaring_engine,power_mw,54.8119
squaring_engine,setup_slack_ns,0.054881
squaring_engine,synth_cells,69117
squaring_engine,timed_endpoints,58761
squaring_engine,wire_length_um,579621
