name,figure,value
lubeck_ibc-base,bench_ctu_cycles,1316
lubeck_ibc-base,cell_area_um2,1.42378e+06
lubeck_ibc-base,core_area_um2,6.79951e+06
lubeck_ibc-base,die_area_um2,6.88024e+06
lubeck_ibc-base,excepted_endpoints,8
lubeck_ibc-base,exceptions,7
lubeck_ibc-base,hold_slack_ns,0.02368
lubeck_ibc-base,max_delays_ns,4
lubeck_ibc-base,period_ns,8.47
lubeck_ibc-base,power_mw,91.8693
lubeck_ibc-base,setup_slack_ns,0.060936
lubeck_ibc-base,synth_cells,51418
lubeck_ibc-base,timed_endpoints,63794
lubeck_ibc-base,wire_length_um,6.7432e+06
lubeck_ibc-reduced,bench_ctu_cycles,1316
lubeck_ibc-reduced,cell_area_um2,1.46717e+06
lubeck_ibc-reduced,core_area_um2,5.9831e+06
lubeck_ibc-reduced,die_area_um2,6.05977e+06
lubeck_ibc-reduced,excepted_endpoints,8
lubeck_ibc-reduced,exceptions,7
lubeck_ibc-reduced,hold_slack_ns,0.026589
lubeck_ibc-reduced,max_delays_ns,4
lubeck_ibc-reduced,period_ns,8.47
lubeck_ibc-reduced,power_mw,94.6734
lubeck_ibc-reduced,setup_slack_ns,0.02023
lubeck_ibc-reduced,synth_cells,51418
lubeck_ibc-reduced,timed_endpoints,63794
lubeck_ibc-reduced,wire_length_um,6.36767e+06
