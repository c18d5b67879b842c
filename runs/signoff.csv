name,figure,value
squaring_engine,bench_cycles_per_squaring,2803
squaring_engine,cell_area_um2,10509.8
squaring_engine,core_area_um2,23501.6
squaring_engine,die_area_um2,24882.1
squaring_engine,excepted_endpoints,1486
squaring_engine,exceptions,13
squaring_engine,hold_slack_ns,0.00881
squaring_engine,max_delays_ns,15.176
squaring_engine,period_ns,1.176
squaring_engine,power_mw,36.2045
squaring_engine,setup_slack_ns,0.211371
squaring_engine,synth_cells,60274
squaring_engine,timed_endpoints,59277
squaring_engine,wire_length_um,574767
squaring_engine_1ghz,bench_cycles_per_squaring,2803
squaring_engine_1ghz,cell_area_um2,10509.8
squaring_engine_1ghz,core_area_um2,23501.6
squaring_engine_1ghz,die_area_um2,24882.1
squaring_engine_1ghz,excepted_endpoints,1486
squaring_engine_1ghz,exceptions,13
squaring_engine_1ghz,hold_slack_ns,0.00881
squaring_engine_1ghz,max_delays_ns,15
squaring_engine_1ghz,period_ns,1
squaring_engine_1ghz,power_mw,42.7699
squaring_engine_1ghz,setup_slack_ns,0.035371
squaring_engine_1ghz,squaring_time_ns,2803
squaring_engine_1ghz,synth_cells,60274
squaring_engine_1ghz,timed_endpoints,59277
squaring_engine_1ghz,wire_length_um,574767
