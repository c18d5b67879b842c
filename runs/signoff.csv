name,figure,value
squaring_engine,bench_cycles_per_squaring,5715
squaring_engine,cell_area_um2,8905.74
squaring_engine,core_area_um2,22594.3
squaring_engine,die_area_um2,23947.8
squaring_engine,excepted_endpoints,720
squaring_engine,exceptions,14
squaring_engine,hold_slack_ns,0.013155
squaring_engine,max_delays_ns,15.176
squaring_engine,period_ns,1.176
squaring_engine,power_mw,45.8024
squaring_engine,setup_slack_ns,0.06726
squaring_engine,synth_cells,55178
squaring_engine,timed_endpoints,37528
squaring_engine,wire_length_um,476011
