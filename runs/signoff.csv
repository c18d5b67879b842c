name,figure,value
squaring_engine,bench_cycles_per_squaring,2831
squaring_engine,cell_area_um2,10523.9
squaring_engine,core_area_um2,23501.6
squaring_engine,die_area_um2,24882.1
squaring_engine,excepted_endpoints,1484
squaring_engine,exceptions,13
squaring_engine,hold_slack_ns,0.003858
squaring_engine,max_delays_ns,15.176
squaring_engine,period_ns,1.176
squaring_engine,power_mw,35.9119
squaring_engine,setup_slack_ns,0.306735
squaring_engine,synth_cells,60706
squaring_engine,timed_endpoints,59273
squaring_engine,wire_length_um,541211
squaring_engine_1100mhz,bench_cycles_per_squaring,2831
squaring_engine_1100mhz,cell_area_um2,10523.9
squaring_engine_1100mhz,core_area_um2,23501.6
squaring_engine_1100mhz,die_area_um2,24882.1
squaring_engine_1100mhz,excepted_endpoints,1484
squaring_engine_1100mhz,exceptions,13
squaring_engine_1100mhz,hold_slack_ns,0.003858
squaring_engine_1100mhz,max_delays_ns,14.909
squaring_engine_1100mhz,period_ns,0.909
squaring_engine_1100mhz,power_mw,46.1334
squaring_engine_1100mhz,setup_slack_ns,0.039735
squaring_engine_1100mhz,squaring_time_ns,2573.38
squaring_engine_1100mhz,synth_cells,60706
squaring_engine_1100mhz,timed_endpoints,59273
squaring_engine_1100mhz,wire_length_um,541211
squaring_engine_1ghz,bench_cycles_per_squaring,2831
squaring_engine_1ghz,cell_area_um2,10523.9
squaring_engine_1ghz,core_area_um2,23501.6
squaring_engine_1ghz,die_area_um2,24882.1
squaring_engine_1ghz,excepted_endpoints,1484
squaring_engine_1ghz,exceptions,13
squaring_engine_1ghz,hold_slack_ns,0.003858
squaring_engine_1ghz,max_delays_ns,15
squaring_engine_1ghz,period_ns,1
squaring_engine_1ghz,power_mw,42.4235
squaring_engine_1ghz,setup_slack_ns,0.130735
squaring_engine_1ghz,squaring_time_ns,2831
squaring_engine_1ghz,synth_cells,60706
squaring_engine_1ghz,timed_endpoints,59273
squaring_engine_1ghz,wire_length_um,541211
