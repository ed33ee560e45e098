name,figure,value
lubeck_ibc-base,bench_ctu_cycles,1316
lubeck_ibc-base,cell_area_um2,1.42943e+06
lubeck_ibc-base,core_area_um2,6.7551e+06
lubeck_ibc-base,die_area_um2,6.83557e+06
lubeck_ibc-base,excepted_endpoints,8
lubeck_ibc-base,exceptions,7
lubeck_ibc-base,hold_slack_ns,0.014424
lubeck_ibc-base,max_delays_ns,4
lubeck_ibc-base,period_ns,8.47
lubeck_ibc-base,power_mw,92.2185
lubeck_ibc-base,setup_slack_ns,0.145308
lubeck_ibc-base,synth_cells,51596
lubeck_ibc-base,timed_endpoints,63794
lubeck_ibc-base,wire_length_um,6.7015e+06
lubeck_ibc-reduced,bench_ctu_cycles,1316
lubeck_ibc-reduced,cell_area_um2,1.46968e+06
lubeck_ibc-reduced,core_area_um2,5.94123e+06
lubeck_ibc-reduced,die_area_um2,6.01764e+06
lubeck_ibc-reduced,excepted_endpoints,8
lubeck_ibc-reduced,exceptions,7
lubeck_ibc-reduced,hold_slack_ns,0.030596
lubeck_ibc-reduced,max_delays_ns,4
lubeck_ibc-reduced,period_ns,8.47
lubeck_ibc-reduced,power_mw,96.0796
lubeck_ibc-reduced,setup_slack_ns,0.031535
lubeck_ibc-reduced,synth_cells,51596
lubeck_ibc-reduced,timed_endpoints,63794
lubeck_ibc-reduced,wire_length_um,6.47292e+06
