name,figure,value
lubeck_ibc-base,bench_ctu_cycles,1337
lubeck_ibc-base,cell_area_um2,1.39569e+06
lubeck_ibc-base,core_area_um2,6.75404e+06
lubeck_ibc-base,die_area_um2,6.83451e+06
lubeck_ibc-base,excepted_endpoints,8
lubeck_ibc-base,exceptions,7
lubeck_ibc-base,hold_slack_ns,0.029372
lubeck_ibc-base,max_delays_ns,4
lubeck_ibc-base,period_ns,8.47
lubeck_ibc-base,power_mw,86.8583
lubeck_ibc-base,setup_slack_ns,0.177323
lubeck_ibc-base,synth_cells,49921
lubeck_ibc-base,timed_endpoints,62958
lubeck_ibc-base,wire_length_um,6.58831e+06
lubeck_ibc-reduced,bench_ctu_cycles,1337
lubeck_ibc-reduced,cell_area_um2,1.43232e+06
lubeck_ibc-reduced,core_area_um2,5.9403e+06
lubeck_ibc-reduced,die_area_um2,6.0167e+06
lubeck_ibc-reduced,excepted_endpoints,8
lubeck_ibc-reduced,exceptions,7
lubeck_ibc-reduced,hold_slack_ns,0.014906
lubeck_ibc-reduced,max_delays_ns,4
lubeck_ibc-reduced,period_ns,8.47
lubeck_ibc-reduced,power_mw,89.7951
lubeck_ibc-reduced,setup_slack_ns,-0.183412
lubeck_ibc-reduced,synth_cells,49921
lubeck_ibc-reduced,timed_endpoints,62958
lubeck_ibc-reduced,wire_length_um,6.39582e+06
