run,netlist,stage reached,cells,cell area (um2),utilization (%),WNS (ns),TNS (ns),hold (ns),overflow,DRC,record
floorplan-1,stand-in,power grid (PDN-0179),,,,,,,,,pdn_channels.rst
floorplan-2,stand-in,floorplan (FLW-0901),,,,,,,,,east_zone.rst
place-1,stand-in,detailed placement (stopped),28610,444000,48,,,,,,channel_blockages.rst
place-2,stand-in,detailed placement,28526,442000,48,-14.247,-1205.7,-0.611,1.17 (estimate),,place_density.rst
place-3,stand-in,detailed placement (density 0.35),28575,443000,48,-15.952,-3122.7,-0.623,1.15 (estimate),,place_density.rst
place-r1,core RTL snapshot before a2e5cbe (depth 12),detailed placement,53674,933601,48,-5.637,-2344.2,-0.663,,,first_netlist.rst
place-r1-repair,core RTL snapshot before a2e5cbe (depth 12),placement + repair_timing,,,,-1.290,-27.9,,,,first_netlist.rst
synth-d8,core RTL snapshot before a2e5cbe (depth 8),synthesis,52399,902000,,,,,,,first_netlist.rst
place-td-off,working tree between RTL iterations 4 and 5 (depth 8),placement + repair_timing,49639,,,-0.394,-1.7,,1.128 (estimate),,timing_driven_placement.rst
place-td-on,working tree between RTL iterations 4 and 5 (depth 8),placement (timing-driven),49639,,,0.280,0.0,,1.114 (estimate),,timing_driven_placement.rst
route-0,RTL of 34c41c3 (depth 8),global route (stopped),,,,-0.505 (after tree),-331.7,met (2305 buffers),22141 (not converged),,first_route.rst
rtl-1,RTL changes A-G (depth 8),placement + repair_timing,,,,-0.74,-74.7,,,,rtl_timing.rst
rtl-2,RTL changes H-K,placement + repair_timing,,,,-0.65,-7.5,,,,rtl_timing.rst
rtl-3,RTL changes L-M,placement + repair_timing,,,,-1.13,-8.0,,,,rtl_timing.rst
rtl-4,RTL changes N-O,placement + repair_timing,,,,-0.80,-12.7,,,,rtl_timing.rst
rtl-5,RTL changes P-Q,placement + repair_timing,,,,-0.75,-7.6,,,,rtl_timing.rst
rtl-6,RTL changes R-S,placement + repair_timing,,,,-0.21,-0.84,,,,rtl_timing.rst
rtl-7,RTL change T (final),placement + repair_timing,,,,-0.28,-3.2,,,,rtl_timing.rst
place-final,RTL of f804e7e (depth 8),detailed placement (CI),50105,,47.01,0.137,0.0,,,,place_final.rst
route-1,RTL of f804e7e (depth 8),global route (not converged),,,,-0.053 (after tree),-0.1,met (3106 buffers),8177 (20th extra iteration),,route_final_rtl.rst
east-corridor-0,RTL of f804e7e (depth 8),route probe of the old floorplan,,,,,,,1138 (20 iterations),,east_corridor.rst
east-corridor-1,RTL of f804e7e (depth 8),route probe (corridor),54658,,47.01,,,,0 (12 iterations),,east_corridor.rst
east-corridor-2,RTL of f804e7e (depth 8),route probe (corridor and stacking by half),,,47.01,,,,0 (12 iterations),,east_corridor.rst
route-2,RTL of a0753a3 (depth 8),global route (stopped),62775,,47.01,-0.200 (after tree),-0.2,met (2779 buffers),3480 (15th iteration),,route_channels.rst
route-3,RTL of a0753a3 (depth 8),clock tree (DPL-0036),,,47.01,-0.364 (after tree),-0.5,-0.778 (scan lockup),,,route_channels.rst
route-4,RTL of a0753a3 (depth 8),global route (GRT-0116),,,47.01,0.221 (after tree),0.0,met (897 buffers),1291 (30th iteration),,route_channels.rst
route-5,RTL of a0753a3 (depth 8),global route,,,47.01,0.052 (after tree),0.0,met (1785 buffers),0 (15th iteration),,route_channels.rst
signoff-1,RTL of a0753a3 (depth 8),whole sign-off run on route-5,,,,-2.105,-9.408,-0.205 (80 endpoints at slow),0,0 (router),signoff_1.rst
cts-100,RTL of a0753a3 (depth 8),clock tree (route-5 settings again),,,47.01,0.052 (after tree),0.0,met (1785 buffers),,,clock_leaves.rst
cts-300,RTL of a0753a3 (depth 8),clock tree (buffers 300 um apart),,,47.01,0.015 (after tree),0.0,met (2032 buffers),,,clock_leaves.rst
cts-leaves,RTL of a0753a3 (depth 8),clock tree (300 um and leaf buffers),,,47.01,0.002 (after tree),0.0,met (2065 buffers),,,clock_leaves.rst
route-6,RTL of a0753a3 (depth 8),detailed route (cts-leaves tree),,,47.01,,,,0 (14th extra iteration),0 (router),eco.rst
eco-0,RTL of a0753a3 (depth 8),ECO on the cts-100 layout (DRT-1010 in detailed route),,,47.01,-0.329 (after repair),,-0.062 (after repair),,,eco.rst
eco-1a,RTL of a0753a3 (depth 8),ECO on route-6 with incremental routing (DRT-1010),,,47.01,-0.118 (after repair),,-0.199 (after repair),,,eco.rst
eco-1,RTL of a0753a3 (depth 8),ECO on route-6 with the whole design routed again,,,47.01,-0.091,-0.263,-0.060,,0 (router),eco.rst
signoff-2,RTL of a0753a3 (depth 8),whole sign-off run on eco-1,50089 (synthesis),1396460,47.01,-0.410,-2.913,-0.057 (4 endpoints at fast),0,2 (M2.a) and 18848 routing markers,signoff_2.rst
outline-base,RTL of a0753a3 (depth 8),route probe of the base's placed database,54475,1151210,47.01,0.531,0.0,-0.615 (ideal clocks),0 (13 iterations),,reduced_place.rst
outline-reduced,RTL of a0753a3 (depth 8),route probe (reduced outline),54558,1152634,53.45,0.417,0.0,-0.678 (ideal clocks),0 (6 iterations),,reduced_place.rst
reduced-route-1,RTL of a0753a3 (depth 8),global route after the clock tree (GRT-0116),62960,1398643,53.45,-0.109 (after tree),-0.363,-0.037 (3159 hold buffers),5769 (30 extra iterations),,reduced_route.rst
reduced-route-2,RTL of a0753a3 (depth 8),route probe after the clock tree (tree cells out of the bank columns),64518,1423796,53.45,-0.004 (after tree),-0.004,-0.077 (4766 hold buffers),0 (13 extra iterations),,reduced_route.rst
cts-gates,RTL of a0753a3 (depth 8),clock tree (leaf buffers and a buffer beside five clock gates),60893,,47.01,,,met (2058 buffers),,,eco_corners.rst
route-7,RTL of a0753a3 (depth 8),detailed route (cts-gates tree),,,47.01,,,,0 (14th extra iteration),0 (router),eco_corners.rst
eco-trial-1,RTL of a0753a3 (depth 8),ECO at sign-off's parasitics on route-6 to before detailed routing,,,47.01,-0.019 (after repair),,0.004 (fast; after repair),,,eco_corners.rst
eco-trial-2,RTL of a0753a3 (depth 8),ECO clock balance on route-6 with late clock gates moved up the tree (dropped: 3.084 ns late after),,,47.01,,,,,,eco_corners.rst
eco-2a,RTL of a0753a3 (depth 8),ECO on route-7 (GRT-0116 after buffering 37 macro outputs),,,47.01,0.103 (after repair),,,,,eco_corners.rst
eco-2b,RTL of a0753a3 (depth 8),ECO on route-7 (incremental route clean; DRT-0352 after the first antenna repair),,,47.01,0.103 (after repair),,,,0 (router),eco_corners.rst
eco-2c,RTL of a0753a3 (depth 8),ECO on route-7 with every wire cleared after DRT-0352 (refused again; its routed database before antenna repair is kept),,,47.01,0.103 (after repair),,,,0 (router),eco_corners.rst
eco-2,RTL of a0753a3 (depth 8),eco_finish on eco-2c's routed database: antennas and fill,,,47.01,0.109,0.0,-0.012 (fast),,0 (router),eco_corners.rst
views-2,RTL of a0753a3 (depth 8),hand-off views of eco-2's final database,,,47.01,0.109,,-0.012 (fast),,,views.rst
signoff-3,RTL of a0753a3 (depth 8),whole sign-off run on eco-2 (SIGNOFF OPEN),62982 (placed),1387816,47.01,0.109,0.0,-0.012 (2 endpoints at fast),0,0,signoff_3.rst
reduced-route-3,RTL of a0753a3 (depth 8),route (reduced outline; clock gates and their own trees out of the bank columns),,,53.45,+0.126 (after tree),,3326 hold buffers,0 (16 extra iterations),0 (router),reduced_route.rst
eco-fix-trial-1,RTL of a0753a3 (depth 8),eco_fix on eco-2 stopped at the first insert_buffer (EST-0104),,,47.01,,,,,,eco_fix.rst
eco-fix-trial-2,RTL of a0753a3 (depth 8),eco_fix on eco-2 stopped at remove_buffers (EST-0104),,,47.01,,,,,,eco_fix.rst
eco-fix-1,RTL of a0753a3 (depth 8),eco_fix and eco_fix_finish on eco-2 (port skew 0.588 ns once routed),,,47.01,0.104,0.0,0.003 (fast),,0 (router),eco_fix.rst
signoff-4,RTL of a0753a3 (depth 8),whole sign-off run on eco-fix-1 stopped after timing (hold and slew met; one macro output at 64.95 fF),,,47.01,0.104,,met,0,,signoff_5.rst
eco-fix-2,RTL of a0753a3 (depth 8),eco_fix with clock buffer upsizing (stopped in routing to add the macro output margin),,,47.01,,,,,,eco_fix.rst
eco-fix-3,RTL of a0753a3 (depth 8),eco_fix stopped on its own error FLW-0932,,,47.01,,,,,,eco_fix.rst
eco-fix-4,RTL of a0753a3 (depth 8),eco_fix and eco_fix_finish on eco-2: final database,,,47.01,0.104,0.0,0.004 (fast),,0 (router),eco_fix.rst
signoff-5,RTL of a0753a3 (depth 8),whole sign-off run on eco-fix-4 (SIGNOFF PASS),63013 (placed),1388390,47.01,0.104,0.0,0.004 (fast),0,0,signoff_5.rst
reduced-eco-1,RTL of a0753a3 (depth 8),ECO and eco_finish on reduced-route-3 (setup -0.046 ns; port skew 0.619 ns on 1 register),,,53.45,-0.046,,0.007 (fast),,0 (router),eco_fix.rst
reduced-fix-1,RTL of a0753a3 (depth 8),eco_fix on reduced-eco-1 (a gated tree's root buffer taken out; stopped),,,53.45,,,,,,eco_fix.rst
reduced-fix-2,RTL of a0753a3 (depth 8),eco_fix on reduced-eco-1 stopped with EST-0104,,,53.45,,,,,,eco_fix.rst
reduced-fix-3,RTL of a0753a3 (depth 8),eco_fix on reduced-eco-1 stopped with EST-0104 again,,,53.45,,,,,,eco_fix.rst
reduced-fix-4,RTL of a0753a3 (depth 8),eco_fix on reduced-eco-1 with the fillers removed late: stopped with EST-0104 again,,,53.45,,,,,,eco_fix.rst
reduced-fix-5,RTL of a0753a3 (depth 8),eco_fix on reduced-eco-1 with the setup repair first (script copy equal to that of 6862d7a): past every resizer step; port skew 0.620 ns on 1 register,,,53.45,0.062 (before routing),,0.030 (before routing),,,eco_fix.rst
views-3,RTL of a0753a3 (depth 8),hand-off views of the signed-off base layout (final database rebuilt at d719a7c equal to signoff-5's),,,47.01,0.104,,0.004 (fast),,,views.rst
eco-fix-5,RTL of a0753a3 (depth 8),base eco_fix/eco_fix_finish/final by make at 01446f9 (6_final.odb equal to signoff-5's),,,47.01,0.104,0.0,0.004 (fast),,0 (router),eco_fix.rst
reduced-fix-6,RTL of a0753a3 (depth 8),reduced eco_fix/eco_fix_finish/final by make at 01446f9 (clock gate entry moved; port skew 0.440 ns),,,53.45,0.058,0.0,0.024 (fast),,0 (router),eco_fix.rst
reduced-pre-1,RTL of a0753a3 (depth 8),sign-off timing/layout/decks groups on reduced-fix-6 (electrical: 1 slew and 1 capacitance pin over),,,53.45,0.058,0.0,0.029 (fast),,0,eco_fix.rst
reduced-fix-7,RTL of a0753a3 (depth 8),reduced rebuilt at da8a453 with the 3% slew and capacitance margin,,,53.45,0.058,0.0,0.024 (fast),,0 (router),eco_fix.rst
eco-fix-6,RTL of a0753a3 (depth 8),base rebuilt at da8a453 with the 3% margin (hold -0.008 ns at fast),,,47.01,0.091,0.0,-0.008 (fast),,0 (router),eco_fix.rst
reduced-fix-8,RTL of a0753a3 (depth 8),reduced rebuilt at a814ade with the hold margin behind added cells: final database,,,53.45,0.059,0.0,0.024 (fast),,0 (router),eco_fix.rst
eco-fix-7,RTL of a0753a3 (depth 8),base rebuilt at a814ade (hold -0.008 ns at fast on one endpoint),,,47.01,0.042,0.0,-0.008 (fast),,0 (router),eco_fix.rst
views-4,RTL of a0753a3 (depth 8),hand-off views of the reduced layout of reduced-fix-8 (VIEWS PASS),,,53.45,0.059,,0.030 (fast),,,views.rst
signoff-reduced-1,RTL of a0753a3 (depth 8),whole sign-off run on reduced-fix-8 (SIGNOFF FAIL: frozen logic only; 29 passed),65026 (placed),1426492,53.45,0.059,0.0,0.030 (fast),0,0,signoff_reduced_1.rst
frozen-pending-1,RTL of a0753a3 (depth 8),frozen check alone on reduced-fix-8 with its pending row (OPEN),,,53.45,,,,,,signoff_reduced_1.rst
signoff-base-head-1,RTL of a0753a3 (depth 8),whole sign-off run on eco-fix-7 without --record (SIGNOFF FAIL: hold -0.008 ns at fast),,,47.01,0.042,0.0,-0.008 (fast),0,0,signoff_reduced_1.rst
reduced-order-1,RTL of a0753a3 (depth 8),reduced placement with the base's scan order stitched after global placement (route probe: 18 overflow after 30 iterations),,,53.45,,,,18,,scan_order.rst
reduced-order-2,RTL of a0753a3 (depth 8),reduced placement with the base's scan order and a second global placement (route probe: 0 overflow; placed setup -0.767 ns),54809,,53.45,-0.767,-0.983,,0,,scan_order.rst
reduced-grt-order-2,RTL of a0753a3 (depth 8),clock tree and global route of reduced-order-2 (GRT-0116: 22 overflow at the lower far channel's mouth),,,53.45,0.019,,,22,,scan_order.rst
reduced-order-3,RTL of a0753a3 (depth 8),reduced placement with the base's chains stitched before the one global placement; clock tree and global route (0 overflow),,,53.45,0.431,0.0,,0,,scan_order.rst
scan-order-bad-1,RTL of a0753a3 (depth 8),stitch with damaged order files (refused: FLW-0912 and FLW-0913),,,,,,,,,scan_order.rst
eco-fix-8,RTL of a0753a3 (depth 8),base eco_fix in two passes at 3e8d96b (stopped in eco_fix_finish: margin counted macros as added),,,47.01,-0.024 (first pass routed),,0.018 (fast),,,eco_fix.rst
eco-fix-9,RTL of a0753a3 (depth 8),base rebuilt from eco_fix at e9efb8c: final database,,1388740,47.01,0.093,0.0,0.002 (fast),,0 (router),eco_fix.rst
signoff-6,RTL of a0753a3 (depth 8),whole sign-off run on eco-fix-9 (SIGNOFF PASS; 29 passed),,1388740,47.01,0.093,0.0,0.002 (fast),0,0,signoff_6.rst
reduced-fix-9,RTL of a0753a3 (depth 8),reduced eco_fix at e9efb8c on reduced-order-3 (crashed in remove_buffers),,,53.45,-0.117 (finished),,-0.155 (fast),,,eco_fix.rst
reduced-fix-10,RTL of a0753a3 (depth 8),reduced eco_fix at 92e241d (stopped: GRT-0013 on a tree buffer merge),,,53.45,-0.117 (finished),,-0.155 (fast),,,eco_fix.rst
reduced-fix-11,RTL of a0753a3 (depth 8),reduced eco_fix at b692eaa in two passes (stopped in the second pass's routing: setup -0.111 ns and port skew 0.727 ns),,,53.45,-0.111,,-0.083 (fast),,,eco_fix.rst
eco-fix-10,RTL of a0753a3 (depth 8),base eco_fix at b692eaa (stopped: EST-0104 after the tree buffers came out by hand),,,47.01,,,,,,eco_fix.rst
ci-b692eaa,RTL of a0753a3 (depth 8),.ci/run on a clean clone of b692eaa with an empty HOME (10 of 10 passed in 18 min),,,,,,,,,
est-probe-1,the flow's small example design,EST-0104 reproduced by hand reconnection in ten modes (control passes),,,,,,,,,eco_fix.rst
ci-63bd0e6,RTL of a0753a3 (depth 8),.ci/run on a clean clone of 63bd0e6 with an empty HOME (10 of 10 passed in 20.5 min beside two layout builds),,,,,,,,,
est-probe-2,the flow's small example design,a new session after the hand edit passes insert_buffer; replace_cell after the edit passes (EST-0104 only in the editing session),,,,,,,,,eco_fix.rst
reduced-skew-1,RTL of a0753a3 (depth 8),reduced clock tree database read at placement estimates: window bank clock 0.61 ns late; the late SRAM clock rule takes setup from -0.085 to +0.009 ns (not routed),,,,-0.085,,0.025,,,eco_fix.rst
ci-3dca567,RTL of a0753a3 (depth 8),.ci/run on a clean clone of 3dca567 with an empty HOME (10 of 10 passed in 25.1 min beside two layout builds),,,,,,,,,
eco-fix-11,RTL of a0753a3 (depth 8),base rebuilt from synthesis at 3dca567 (four eco_fix passes): final database,,1388800,47.01,0.092,0.0,0.002 (fast),,0 (router),eco_fix.rst
signoff-7,RTL of a0753a3 (depth 8),whole sign-off run on eco-fix-11 (SIGNOFF PASS; 29 passed),,1388800,47.01,0.092,0.0,0.002 (fast),0,0,signoff_7.rst
views-5,RTL of a0753a3 (depth 8),hand-off views of the base layout of signoff-7 (VIEWS PASS; each corner in its own session),,,47.01,0.092,,0.002 (fast),,,views.rst
reduced-fix-12,RTL of a0753a3 (depth 8),reduced rebuilt from synthesis at 3dca567 (four eco_fix passes): final database,,,53.45,-0.071,,0.020 (fast),,0 (router),eco_fix.rst
reduced-fix-probe-1,RTL of a0753a3 (depth 8),third repair pass with the port buffer and setup steps of eaa14d2 on reduced-fix-12 (probe: setup +0.060 ns and no cap miss on the extracted reading),,,53.45,0.060,,,,,eco_fix.rst
signoff-reduced-2,RTL of a0753a3 (depth 8),whole sign-off run on reduced-fix-12 (SIGNOFF FAIL: setup -0.071 ns; 9 capacitance and 3 fanout pins; the frozen pending row has nothing left to excuse; 27 passed),,1433500,53.45,-0.071,,0.020 (fast),0,0,signoff_reduced_2.rst
cts-fanout-1,RTL of a0753a3 (depth 8),tree stage alone with the second level of leaf buffers: reduced no net over eight loads; base tree database byte-equal to that of 3dca567,,,,,,,,,clock_leaves.rst
ci-549a2c9,RTL of a0753a3 (depth 8),.ci/run on a clean clone of 549a2c9 with an empty HOME (10 of 10 passed in 20.8 min),,,,,,,,,
mutants-h3,RTL of a0753a3 (depth 8),mutant check on the bench of a931e26 (30 of 30 and 18 of 20; survivors 91 and 103),,,,,,,,,mutants.rst
eco-fix-12,RTL of a0753a3 (depth 8),base rebuilt from routing at bbde3b0 (five eco_fix passes): final database byte-equal to eco-fix-11,,1388800,47.01,0.092,0.0,0.002 (fast),,0 (router),eco_fix.rst
signoff-8,RTL of a0753a3 (depth 8),whole sign-off run on eco-fix-12 from a checkout of 8c63931 (SIGNOFF PASS; 29 passed),,1388800,47.01,0.092,0.0,0.002 (fast),0,0,signoff_8.rst
reduced-fix-13,RTL of a0753a3 (depth 8),reduced rebuilt from routing at bbde3b0 (stopped in the second clock pass: setup -0.525 ns at a window bank whose clock pins share a leaf net),,,53.45,-0.525,,-0.207 (fast),,,eco_fix.rst
probe-clock-sram-1,RTL of a0753a3 (depth 8),clock pass of 27ae537 on reduced-fix-13's finished layout (seven SRAM clock moves; setup -0.272 ns before routing),,,53.45,-0.272,,,,,eco_fix.rst
ci-27ae537,RTL of a0753a3 (depth 8),.ci/run on a clean clone of 27ae537 with an empty HOME (10 of 10 passed in 17.5 min),,,,,,,,,
reduced-fix-14,RTL of a0753a3 (depth 8),reduced eco_fix at 27ae537 (stopped in the second repair pass with EST-0104 after an output port buffer replace_cell; its reading: setup +0.123 ns and port skew 0.621 ns at slow on 18 fill skid registers),,,53.45,0.123,,-0.024 (fast),,,eco_fix.rst
ci-faeaa67,RTL of a0753a3 (depth 8),.ci/run on a clean clone of faeaa67 with an empty HOME (10 of 10 passed in 14.7 min),,,,,,,,,
probe-port-last-1,RTL of a0753a3 (depth 8),second repair pass on reduced-fix-14's first-pass layout with the port buffers resized last (no EST-0104; setup +0.089 ns and hold +0.032 ns before routing; stopped in routing),,,53.45,0.089,,0.032 (fast),,,eco_fix.rst
probe-leaf-1,RTL of a0753a3 (depth 8),first clock pass with the leaf rule (setup margin 0.3 ns) on reduced-fix-14's finished layout (one leaf moved; clock_leaf_196 held by setup; stopped),,,53.45,,,,,,eco_fix.rst
probe-leaf-2,RTL of a0753a3 (depth 8),the same with a setup margin of 0.1 ns (the same move; stopped in routing),,,53.45,,,,,,eco_fix.rst
probe-leaf-3,RTL of a0753a3 (depth 8),second clock pass with the leaf rule on reduced-fix-14's first clock pass layout (two leaves moved; routed: their registers at +0.07 ns; clock_leaf_196's at 0.616 ns),,,53.45,,,,,,eco_fix.rst
probe-leaf-4,RTL of a0753a3 (depth 8),as probe-leaf-3 reporting the limit (setup slack 0.196 ns below clock_leaf_196; stopped),,,53.45,,,,,,eco_fix.rst
probe-leaf-5,RTL of a0753a3 (depth 8),as probe-leaf-3 with the hold cell removal (segmentation fault: path ends freed by a later search),,,53.45,,,,,,eco_fix.rst
probe-leaf-6,RTL of a0753a3 (depth 8),as probe-leaf-5 with the paths read out first (four leaves moved; nine hold cells out; port skew 0.427 ns at slow before routing; stopped in routing),,,53.45,-0.274,,0.006 (fast),,,eco_fix.rst
reduced-fix-15,RTL of a0753a3 (depth 8),reduced rebuilt from the last-fix stage at 68301bc (four leaves moved; port skew 0.429 ns at slow),,1449360,53.45,0.107,0.0,0.034 (fast),,0 (router),eco_fix.rst
eco-fix-13,RTL of a0753a3 (depth 8),base rebuilt from the last-fix stage at 68301bc: final database byte-equal to eco-fix-11 and eco-fix-12,,1388800,47.01,0.092,0.0,0.002 (fast),,0 (router),eco_fix.rst
signoff-9,RTL of a0753a3 (depth 8),whole sign-off run on eco-fix-13 from a checkout of 23b724f (SIGNOFF PASS; 29 passed),,1388800,47.01,0.092,0.0,0.002 (fast),0,0,signoff_9.rst
signoff-reduced-3,RTL of a0753a3 (depth 8),whole sign-off run on reduced-fix-15 from a checkout of 23b724f (SIGNOFF PASS; 30 passed),,1449360,53.45,0.107,0.0,0.034 (fast),0,0,signoff_reduced_3.rst
views-6,RTL of a0753a3 (depth 8),make VARIANT=reduced views at 23b724f on reduced-fix-15 (VIEWS PASS),,,,,,,,,views.rst
ci-450aa75,RTL of a0753a3 (depth 8),.ci/run on a clean clone of 450aa75 with an empty HOME (10 of 10 passed in 18.4 min),,,,,,,,,
release-reduced-1,RTL of a0753a3 (depth 8),signoff run --release on reduced-fix-15 from a checkout of aba48d4 (SIGNOFF PASS; 31 passed),,1449360,53.45,0.107,0.0,0.034 (fast),0,0,release.rst
release-base-1,RTL of a0753a3 (depth 8),signoff run --release on eco-fix-13 from a checkout of aba48d4 (SIGNOFF PASS; 30 passed),,1388800,47.01,0.092,0.0,0.002 (fast),0,0,release.rst
mutants-h4,RTL of a0753a3 (depth 8),signoff run --only lock design bench mutants coverage with the walk run holding both chroma pairs exactly (30 of 30 and 18 of 20),,,,,,,,,mutants.rst
probe-hold-1,RTL of a0753a3 (depth 8),scratch reading of reduced-fix-15 with three corners together (hold fast -0.024 ns) and with fast alone (+0.026 ns): input delay reference pin differs by 0.050 ns,,,,,,,,,eco_fix.rst
ci-bd3ee64,RTL of a0753a3 (depth 8),.ci/run on a clean clone of bd3ee64 with an empty HOME beside make signoff (12 of 12 passed in 20.0 min),,,,,,,,,
make-signoff-1,RTL of a0753a3 (depth 8),make signoff from a clean clone of aba48d4 in 5 h 51 min: both outlines rebuilt and SIGNOFF PASS (base 29 and reduced 30 passed; base database byte-equal to signoff-9's; reduced rebuilt from the ECO on); own checks pass except the clock tree targets,,1449290,53.45,0.129,0.0,0.034 (fast),0,0,release.rst
release-reduced-2,RTL of a0753a3 (depth 8),signoff run --release on make-signoff-1's reduced database in its clone of aba48d4 (SIGNOFF PASS; 31 passed),,1449290,53.45,0.129,0.0,0.034 (fast),0,0,release.rst
ci-47adae5,RTL of a0753a3 (depth 8),.ci/run on a clean clone of 47adae5 with an empty HOME beside release-reduced-2 (12 of 12 passed in 17.9 min),,,,,,,,,
mutants-h5,RTL of a0753a3 (depth 8),signoff run --only lock design bench mutants coverage on the bench of f49b226 with span_held_420 (bench 15 of 15; 30 of 30 and 18 of 20),,,,,,,,,mutants.rst
probe-cap-1,RTL of a0753a3 (depth 8),scratch reading of make-signoff-2's base route database: report_check_types -max_capacitance -violators leaves out the two window bank outputs within 1 fF of their limit (-0.96 and -0.03 fF),,,,,,,,,eco_fix.rst
ci-90e2b37,RTL of a0753a3 (depth 8),.ci/run on a clean clone of 90e2b37 with an empty HOME beside make-signoff-2 (12 of 12 passed in 8.7 min),,,,,,,,,
make-signoff-2,RTL of a0753a3 (depth 8),make signoff from a clean clone of a90f443 on an empty build cache in 3 h 8 min: both outlines rebuilt; base SIGNOFF PASS (29 passed); reduced sign-off step killed by the out-of-memory killer; own checks pass except the clock tree targets,,1388760,47.01,0.075,0.0,0.004 (fast),0,0,release.rst
eco-repeat-1,RTL of a0753a3 (depth 8),the reduced ECO stage run again at eight threads from a copy of make-signoff-2's routed database: routed ECO database byte-equal (d4d5d8aa),,,,,,,,,release.rst
signoff-reduced-4,RTL of a0753a3 (depth 8),whole recorded sign-off of make-signoff-2's reduced database in its clone of a90f443 (SIGNOFF PASS; 30 passed),,1449178,53.45,0.111,0.0,0.032 (fast),0,0,release.rst
release-base-2,RTL of a0753a3 (depth 8),signoff run --release on make-signoff-2's base database in its clone of a90f443 (SIGNOFF PASS; 30 passed),,1388760,47.01,0.075,0.0,0.004 (fast),0,0,release.rst
release-reduced-3,RTL of a0753a3 (depth 8),signoff run --release on make-signoff-2's reduced database in its clone of a90f443 (SIGNOFF PASS; 31 passed),,1449178,53.45,0.111,0.0,0.032 (fast),0,0,release.rst
ci-fbbeabb,RTL of a0753a3 (depth 8),.ci/run on a clean clone of fbbeabb with an empty HOME beside eco-repeat-2 (12 of 12 passed in 11.0 min),,,,,,,,,
eco-repeat-2,RTL of a0753a3 (depth 8),both outlines run again from copies of make-signoff-2's routed databases through the ECO and every later stage at eight threads: every database byte-equal (finals 5af69f8e and b5ae0afe); GDS equal by strmcmp (date records differ),,,,,,,,,release.rst
review-collision-2,RTL of 069096a (depth 8),make review-collision and make review on the RTL of 069096a: 0 same-edge reads and writes of one word on every bank (a0753a3: 22 Y and 22 Cb in review_chain_444; 3 Cb in review_chain_420); the eight review tests pass with the same holds and counts; make review-bad 9 of 9 faulty copies fail,,,,,,,,,
bench-069096a,RTL of 069096a (depth 8),"signoff run --only lock,design,bench,mutants,coverage on 069096a (SIGNOFF PARTIAL, 5 passed; 30 of 30 and 18 of 20 mutants with the same two survivors; bench_ctu_cycles 1337)",,,,,,,,,
ci-f79eedf,RTL of 069096a (depth 8),.ci/run on a clean clone of f79eedf with an empty HOME beside make-signoff-3 (13 of 13 passed in 9.8 min),,,,,,,,,
make-signoff-3,RTL of 069096a (depth 8),"make signoff in a clean clone of 069096a: synthesis to routing in 30 (base) and 41 (reduced) minutes; stopped at 03:44 after the base's last-fix stage read port skew 0.524-0.525 ns at slow (u_ilf_skid.out_data[13]) in all five passes",,,,,,,,,release.rst
make-signoff-4,RTL of 069096a (depth 8),"make signoff in the same clone at 7f0b60e (stages through antenna and fill unchanged): base SIGNOFF PASS (29 passed; port skew 0.459 ns); reduced last-fix stage stopped with RSZ-0074 in its second repair pass; its check steps rebuilt the base at b228dd4 byte-equal (287fbdae) and passed scan shift, floorplan (47.01%), views, reset check and pin comparison; clock tree targets missed",,1395690,47.01,0.177,0.0,0.029 (fast),0,0,release.rst
probe-ref-1,RTL of 069096a (depth 8),"scratch OpenSTA at slow on the reduced databases of make-signoff-4: SDC read before the extracted wires picks u_recon.residual[130] as the port budgets' reference, whose clock comes at 4.025 ns against the extracted mean of 2.836 ns (output port hold -1.091 ns); read after them, hold +0.082 ns and setup -0.179 ns",,,,,,,,,release.rst
reduced-fix-16,RTL of 069096a (depth 8),"make VARIANT=reduced final at b228dd4 in the clone of make-signoff-4 (last-fix stage and after): last-fix readings hold +0.091 ns, setup -0.176 to -0.183 ns at slow (Cr odd upper bank capture), not met by the repair passes; scan shift, floorplan (53.45%) and views (make VARIANT=reduced views) pass, clock tree targets missed",,1432316,53.45,-0.183,-1.584,0.015 (fast),0,0,release.rst
signoff-reduced-5,RTL of 069096a (depth 8),"whole recorded sign-off of reduced-fix-16's database at b228dd4 (SIGNOFF FAIL: 29 passed, slack failed: setup -0.183 ns at slow on 22 endpoints; hold +0.015 ns, port skew 0.421 ns, DRC and LVS pass)",,1432316,53.45,-0.183,-1.584,0.015 (fast),0,0,release.rst
signoff-10,RTL of 069096a (depth 8),whole recorded sign-off of the base database 287fbdae from the checkout of b228dd4 in the clone of make-signoff-4 (SIGNOFF PASS; 29 passed; the same figures as make-signoff-4's sign-off of the same database),,1395695,47.01,0.177,0.0,0.029 (fast),0,0,release.rst
ci-49baa20,RTL of 069096a (depth 8),.ci/run on a clean clone of 49baa20 with an empty HOME beside signoff-10 (13 of 13 passed in 10.0 min),,,,,,,,,
probe-sram-move-1,RTL of 069096a (depth 8),"scratch OpenSTA at slow on reduced-fix-16's final database with its nominal SPEF (worst setup -0.073 ns there, -0.183 ns at sign-off's 1.12 times capacitance): the Cr odd upper bank's two clock pins reconnected to delaybuf_193's net (no wire for them) give its capture paths +0.767 ns, and the Cr even upper bank's capture paths then lead at -0.017 ns; nothing written",,,,,,,,,release.rst
ci-70a1403,RTL of 069096a (depth 8),.ci/run on a clean clone of 70a1403 with an empty HOME (13 of 13 passed in 8.1 min),,,,,,,,,
probe-far-draws-1,RTL of 0d0cb13 to 31ce07a (scratch),"28 scratch 4:2:0 draws of 8 by 8 CTUs (24 with splits 0.75/0.6/0.5, partitions 0.4/0.3/0.3, odd components 0.5; 4 with the generator's defaults), Verilator: worst cycles per CTU 1,473 at 0d0cb13; 1,387 with queues of 8 and packed luma words; 1,330 with fill beats first; 1,327 at 31ce07a; 1,404 at 31ce07a with packing off",,,,,,,,,far_stack_route.rst
bench-31ce07a,RTL of 31ce07a (depth 8),"signoff run --only lock,design,bench,mutants,coverage on the working tree of a478635 (all pass; 30 of 30 and 18 of 20 mutants, survivors 91 and 103; bench_ctu_cycles 1316)",,,,,,,,,
ci-17c3ac5,RTL of 31ce07a (depth 8),.ci/run on a clean clone of 17c3ac5 with an empty HOME beside make-signoff-5 (13 of 13 passed in 10.9 min),,,,,,,,,
make-signoff-5,RTL of 31ce07a (depth 8),"make signoff in a clone of a478635 on an empty build folder: synthesis 42,011 logic cells, placement and clock tree of both outlines; global routing stopped with GRT-0116 on both (base overflow 1,863, reduced 2,019, all over the far stack); no sign-off",42011,,,,,,1863 (base) / 2019 (reduced),,far_stack_route.rst
probe-route-xa,RTL of 31ce07a with split queue clock gates and a chroma queue of 6 (scratch),base synthesis to global routing: GRT-0116,,,,,,,2069,,far_stack_route.rst
probe-route-xb,as probe-route-xa with packing off (scratch),base synthesis to global routing: GRT-0116,,,,,,,440,,far_stack_route.rst
probe-route-e1,RTL of 31ce07a with queues of 4 groups (scratch; far rate not met),base synthesis to global routing: converged with no overflow in 6 min,,,,,,,0,,far_stack_route.rst
probe-route-e2,RTL of 31ce07a with packing off (scratch),base synthesis to global routing: GRT-0116,,,,,,,42,,far_stack_route.rst
probe-route-e3,RTL of 9b5cdb9 (depth 8),base synthesis to global routing in a scratch copy: converged with no overflow in 6 min,,,,,,,0,,far_stack_route.rst
bench-9b5cdb9,RTL of 9b5cdb9 (depth 8),"signoff run --only lock,design,bench,mutants,coverage on the working tree that 9b5cdb9 committed (all pass; 30 of 30 and 18 of 20 mutants, survivors 91 and 103; bench_ctu_cycles 1316)",,,,,,,,,
ci-ee2ff78,RTL of 31ce07a (depth 8),.ci/run on a clean clone of ee2ff78 with an empty HOME (13 of 13 passed in 12.0 min),,,,,,,,,
make-signoff-6,RTL of 9b5cdb9 (depth 8),"make signoff in a clean clone of 9b5cdb9 on an empty build folder, ended at 22:20 for the landing: both outlines routed (global route overflow 0; detailed route 0 violations, 6,733,093 and 6,764,652 um); base after the ECO and its antenna and fill stage setup -1.035 ns at slow, port skew 0.585 ns, then in its last-fix stage; reduced in its ECO stage, which read the routed layout at -8.733 ns setup and 3.317 ns port skew at slow; no final database or sign-off",40610,,,-1.035 (base after ECO),,-0.023 (base after ECO; fast),0,0,far_stack_route.rst
ci-2f73165,RTL of 9b5cdb9 (depth 8),.ci/run on a clean clone of 2f73165 with an empty HOME (13 of 13 passed in 12.5 min),,,,,,,,,
probe-far-queue-1,RTL of 9b5cdb9 (depth 8),"reduced outline, all 768 far queue flops laid out in their far channels before global placement and locked during it; placement +0.382 ns with ideal clocks; global route after the clock tree stopped at extra iteration 15 (6,645 overflowing GCells in its report, all over the far stack)",,,,+0.382 (placement),,,,,far_queue_place.rst
probe-far-queue-2,RTL of 9b5cdb9 (depth 8),"reduced outline, the 512 chroma queue flops in their channels; make route-probe (no clock tree): overflow 3,299 after 30 extra iterations, 8,046,093 um",,,,,,,3299,,far_queue_place.rst
probe-far-queue-3,RTL of 9b5cdb9 (depth 8),"reduced outline, the 512 chroma queue flops in the corridor level with their channels; make route-probe: overflow 67 after 30 extra iterations, 7,698,938 um; a timing probe of the same placement (probe-far-queue-3t) estimated -6.253 ns with ideal clocks",,,,-6.253 (global route estimate),,,67,,far_queue_place.rst
probe-far-queue-4,RTL of 9b5cdb9 (depth 8),"reduced outline, as probe-far-queue-3 with the 256 luma flops between the two groups; make route-probe: overflow 628, 7,957,692 um",,,,,,,628,,far_queue_place.rst
probe-route-adj-0,RTL of 9b5cdb9 (depth 8),"reduced placement of make-signoff-6, global route with the base's adjustments and estimate with ideal clocks: converged in 12 extra iterations, +0.009 ns, 64 slew misses",,,,+0.009 (global route estimate),,,0,,far_queue_place.rst
probe-route-adj-0b,RTL of 9b5cdb9 (depth 8),"as probe-route-adj-0 with adjustments 0.45/0.40/0.10/0.10 on Metal2 to Metal5: 8 iterations, +0.126 ns, 62 slew misses",,,,+0.126 (global route estimate),,,0,,far_queue_place.rst
probe-route-adj-1,RTL of 9b5cdb9 (depth 8),"reduced clock-tree database of make-signoff-6, base adjustments: 30 iterations, overflow 1, -4.404 ns with ideal clocks, 349 slew misses",,,,-4.404 (global route estimate),,,1,,far_queue_place.rst
probe-route-adj-2,RTL of 9b5cdb9 (depth 8),"as probe-route-adj-1 with adjustments 0.45/0.40/0.10/0.10: 15 iterations, overflow 0, -0.003 ns, 67 slew misses",,,,-0.003 (global route estimate),,,0,,far_queue_place.rst
ci-98e3e60,RTL of 9b5cdb9 (depth 8),.ci/run on a clean clone of 98e3e60 with an empty HOME (13 of 13 passed in 13.9 min),,,,,,,,,
make-signoff-7,RTL of 9b5cdb9 (depth 8),"make-signoff-6's build continued stage by stage in its clone, flow of 57831bc: base last-fix stage run again three times (RSZ-0074 twice, then resizing only and slow stages buffered), final; reduced placement and tree rebuilt byte for byte, routed with its own layer adjustments (15 extra iterations, 0 detailed-route violations), ECO -1.378 ns as routed, final; own checks pass but the clock tree targets on both",40608,,,+0.061 (base) / +0.020 (reduced),,+0.024 (base) / +0.027 (reduced; fast),0,0,make_signoff_7.rst
signoff-11,RTL of 9b5cdb9 (depth 8),"signoff run -D variant=base -j 7 --record on make-signoff-7's base final database: SIGNOFF FAIL, 28 passed, goals failed (die_area_um2 6.8802e+06 against 6.84e+06)",40608,,,+0.061,,+0.024 (fast),,0,make_signoff_7.rst
signoff-reduced-6,RTL of 9b5cdb9 (depth 8),"signoff run -D variant=reduced -j 8 --record on make-signoff-7's reduced final database: SIGNOFF PASS, 30 passed",40608,,,+0.020,,+0.027 (fast),,0,make_signoff_7.rst
ci-8dfa1e1,RTL of 9b5cdb9 (depth 8),.ci/run on a clean clone of 8dfa1e1 with an empty HOME (13 of 13 passed in 9.8 min),,,,,,,,,
ci-758bcbb,RTL of 9b5cdb9 (depth 8),.ci/run on a clean clone of 758bcbb with an empty HOME (13 of 13 passed in 9.9 min),,,,,,,,,
probe-route-base-adj-a,RTL of 9b5cdb9 (depth 8),"global route of make-signoff-8's base CTS database (outline fixed at the freeze) at four threads with the reduced outline's layer adjustments 0.45/0.40/0.10/0.10: converged after 7 extra iterations, 7.98 m of wire; estimated with global-route parasitics, 32 slew and 4 capacitance misses",,,,-0.506,-3.2,,0,,make_signoff_8.rst
probe-route-base-adj-b,RTL of 9b5cdb9 (depth 8),"the same with Metal3 0.45 and Metal5 0.10 only (Metal2 0.65 and Metal4 0.15 kept): converged after 14 extra iterations, 8.09 m of wire; 42 slew and 6 capacitance misses",,,,-0.435,-3.2,,0,,make_signoff_8.rst
make-signoff-8,RTL of 9b5cdb9 (depth 8),"make signoff in a clone of b2a1589, make-signoff-7's build cache (synthesis kept): base global route stopped with 11 overflowing GCells (GRT-0116); reduced built to final; base continued at bdf374c (lighter layer adjustments) from its route stage: 0 overflow, 0 detailed-route violations on both; make signoff at bdf374c then ran the sign-off steps and own checks: all own checks pass but the clock tree targets",40608,,47.31 (base) / 53.79 (reduced),+0.139 (base) / +0.065 (reduced),,+0.004 (base) / +0.028 (reduced; fast),0,0,make_signoff_8.rst
signoff-12,RTL of 9b5cdb9 (depth 8),"make-signoff-8's base sign-off step (-j 7 --record): SIGNOFF FAIL, 28 passed, goals failed only because the pending die row had nothing left to hold",40608,,,+0.139,,+0.004 (fast),,0,make_signoff_8.rst
signoff-reduced-7,RTL of 9b5cdb9 (depth 8),"make-signoff-8's reduced sign-off step (-j 7 --record), beside signoff-12: stopped by the out-of-memory killer after its equivalence check (python3, 11.3 GB resident); no verdict",40608,,,,,,,,make_signoff_8.rst
signoff-reduced-8,RTL of 9b5cdb9 (depth 8),"signoff run -D variant=reduced -j 8 --record alone on make-signoff-8's reduced final database, at 5b30a7e: SIGNOFF PASS, 30 passed",40608,,,+0.065,,+0.028 (fast),,0,make_signoff_8.rst
signoff-13,RTL of 9b5cdb9 (depth 8),"signoff run -D variant=base -j 8 --record alone on make-signoff-8's base final database, at 5b30a7e (pending die row removed): SIGNOFF PASS, 29 passed",40608,,,+0.139,,+0.004 (fast),,0,make_signoff_8.rst
ci-84b1182,RTL of 9b5cdb9 (depth 8),.ci/run on a clean clone of 84b1182 with an empty HOME (13 of 13 passed in 9.9 min),,,,,,,,,
release-reduced-4,RTL of 9b5cdb9 (depth 8),"signoff run -D variant=reduced -j 8 --release on make-signoff-8's reduced final database, at 84b1182: SIGNOFF PASS, 31 passed (record check included)",40608,,,+0.065,,+0.028 (fast),,0,release.rst
release-base-3,RTL of 9b5cdb9 (depth 8),"signoff run -D variant=base -j 8 --release on make-signoff-8's base final database, at 84b1182: SIGNOFF PASS, 30 passed (record check included)",40608,,,+0.139,,+0.004 (fast),,0,release.rst
ci-7fdf438,RTL of 9b5cdb9 (depth 8),.ci/run on a clean clone of 7fdf438 with an empty HOME (13 of 13 passed in 9.3 min),,,,,,,,,
build-diodes-1,RTL of 9b5cdb9 (depth 8),"make VARIANT=base final and make VARIANT=reduced final at 87dca61 from synthesis on an empty build folder: 1,744 diodes at the SRAM pins and gates on each outline before global routing, 0 overflow, 0 detailed-route violations; the ECO passes added diodes again for the same crowded pins",40608,,47.31 (base) / 53.79 (reduced),+0.102 (base) / +0.067 (reduced; last-fix stage),,+0.033 (base) / +0.029 (reduced; fast),0,0,macro_diodes.rst
signoff-14,RTL of 9b5cdb9 (depth 8),"signoff run -D variant=base -j 6 --record on build-diodes-1's base: SIGNOFF FAIL, 28 passed, electrical failed (4 SRAM input pins over the slew limit, worst A_ADDR[3] of the Cb even upper bank 0.677 ns against 0.5952 ns at slow, six diodes on its net)",40608,,,+0.102,,+0.033 (fast),,0,macro_diodes.rst
antenna-strict-1,RTL of 9b5cdb9 (depth 8),"strict antenna check of build-diodes-1's GDS: base 38 markers on four standard-cell nets at 200.8 to 202.0; reduced 10 markers on one standard-cell net at 200.3 (report parsed after the script was edited during the run); no SRAM net on either",,,,,,,,,macro_diodes.rst
build-diodes-2,RTL of 9b5cdb9 (depth 8),"make VARIANT=base final and make VARIANT=reduced final at 8ed5dbd from the route stage (one diode for each anchor): 0 overflow, 0 detailed-route violations in the logs; the ECO and last-fix passes added 50 (base) and 61 (reduced) diodes for new nets",40608,,47.31 (base) / 53.79 (reduced),+0.127 (base) / +0.053 (reduced),,+0.033 (base) / +0.034 (reduced; fast),0,0,macro_diodes.rst
signoff-15,RTL of 9b5cdb9 (depth 8),"signoff run -D variant=base -j 8 --record on build-diodes-2's base final database: SIGNOFF PASS, 29 passed",40608,,,+0.127,,+0.033 (fast),,0,macro_diodes.rst
signoff-reduced-9,RTL of 9b5cdb9 (depth 8),"signoff run -D variant=reduced -j 8 --record on build-diodes-2's reduced final database: SIGNOFF FAIL, 29 passed, routing failed on one Metal2 Min Area marker (net _03992_)",40608,,,+0.053,,+0.034 (fast),,0,macro_diodes.rst
antenna-strict-2,RTL of 9b5cdb9 (depth 8),"make antenna-strict at 0e02093 on build-diodes-2's final GDS: base 38 markers, 0 over 220, four standard-cell nets at 200.8 to 202.0; reduced 10 markers, 0 over 220, one standard-cell net at 200.3; no SRAM net on either",,,,,,,,,macro_diodes.rst
views-7,RTL of 9b5cdb9 (depth 8),make VARIANT=base views and make VARIANT=reduced views on build-diodes-2's final databases (VIEWS PASS on both),,,,,,,,,macro_diodes.rst
route-check-1,RTL of 9b5cdb9 (depth 8),"make VARIANT=reduced final at 0e6f961 on build-diodes-2's reduced layout: the route check stage found 1 router marker (Metal2 Min Area on _03992_), routed that net again, 0 after; final report and GDS",40608,,53.79,+0.053,,+0.034 (fast),0,0,macro_diodes.rst
signoff-reduced-10,RTL of 9b5cdb9 (depth 8),"signoff run -D variant=reduced -j 8 --record on route-check-1's reduced final database: SIGNOFF PASS, 30 passed",40608,,,+0.053,,+0.034 (fast),,0,macro_diodes.rst
ci-0e6f961,RTL of 9b5cdb9 (depth 8),.ci/run on a clean clone of 0e6f961 with an empty HOME (14 of 14 passed in 9.8 min),,,,,,,,,
antenna-strict-3,RTL of 9b5cdb9 (depth 8),"make VARIANT=reduced antenna-strict at 0e6f961 on route-check-1's final GDS: 10 markers, 0 over 220, one standard-cell net at 200.3; no SRAM net",,,,,,,,,macro_diodes.rst
ci-759813c,RTL of 9b5cdb9 (depth 8),.ci/run on a clean clone of 759813c with an empty HOME (14 of 14 passed in 9.1 min),,,,,,,,,
bench-order-1,RTL of 9badbee (depth 8),"signoff run --only bench with the testbench of 82cf176 on the RTL before fc321fa: FAIL, 14 of 16 items; both chroma420 runs fail at chroma_ahead_units (Cb and Cr wrong, luma right)",,,,,,,,,chroma_order.rst
bench-order-2,RTL of fc321fa (depth 8),"signoff run --only lock,design,bench,mutants,coverage with the new testbench: PASS; bench 16 of 16, mutants 30 of 30 and 18 of 20, workload 1,316 cycles per CTU",,,,,,,,,chroma_order.rst
chroma-ages-1,RTL of fc321fa (depth 8),"make chroma-ages: front_age at most 17, candidate_age at most 17 in chroma420 (steady and random), walk and workload; make chroma-ages-bad fails at front_age 24 as it must",,,,,,,,,chroma_order.rst
build-order-1,RTL of fc321fa (depth 8),"make VARIANT=base final and make VARIANT=reduced final at fc321fa from synthesis on an empty build folder: 0 overflow, 0 detailed-route violations; base last-fix passes met, reduced left setup -0.003 ns at slow; route check 2 markers (base) left at tile edges, 0 (reduced)",40733,,47.33 (base) / 53.81 (reduced),+0.145 (base) / -0.002 (reduced),,+0.014 (base) / +0.031 (reduced; fast),0,0,chroma_order.rst
signoff-16,RTL of fc321fa (depth 8),"signoff run -D variant=base -j 8 --record on build-order-1's base final database: SIGNOFF PASS, 29 passed",40733,1429426,,+0.145,,+0.014 (fast),,0,chroma_order.rst
antenna-strict-4,RTL of fc321fa (depth 8),"make VARIANT=base antenna-strict on build-order-1's base GDS: 20 markers, 0 over 220, two standard-cell nets at 201.0 and 201.1 (hold cells); no SRAM net",,,,,,,,,chroma_order.rst
signoff-reduced-11,RTL of fc321fa (depth 8),"signoff run -D variant=reduced -j 8 --record on build-order-1's first reduced final database: SIGNOFF FAIL, 29 passed, slack failed (setup -0.002 ns at slow into u_far.g_queue[0].chroma_entry[46])",40733,1469630,,-0.002,,+0.031 (fast),,0,chroma_order.rst
last-fix-order-1,RTL of fc321fa (depth 8),"make VARIANT=reduced final at 6a701c6 from the last-fix stage: the third pass buffered two slow stages, setup +0.056 ns at slow in the stage's reading; route check 0 markers; final database 542035f5",40733,,53.81,+0.032,,+0.031 (fast),0,0,chroma_order.rst
last-fix-repeat-1,RTL of fc321fa (depth 8),"make VARIANT=base final at 6a701c6 from the last-fix stage: the same last-fix and final databases byte for byte (59871b4d, 296104f0); GDS equal in KLayout's layout comparison",40733,,47.33,+0.145,,+0.014 (fast),0,0,chroma_order.rst
signoff-reduced-12,RTL of fc321fa (depth 8),"signoff run -D variant=reduced -j 8 --record on last-fix-order-1's final database: SIGNOFF PASS, 30 passed (frozen included)",40733,1469677,,+0.032,,+0.031 (fast),,0,chroma_order.rst
views-8,RTL of fc321fa (depth 8),"make VARIANT=base views and make VARIANT=reduced views on build-order-1's final databases (VIEWS PASS on both); scan shift, floorplan check and pin comparison pass; clock tree targets missed",,,,,,,,,chroma_order.rst
antenna-strict-5,RTL of fc321fa (depth 8),"make VARIANT=reduced antenna-strict on last-fix-order-1's reduced GDS: 0 markers",,,,,,,,,chroma_order.rst
ci-7d18ce5,RTL of fc321fa (depth 8),.ci/run on a clean clone of 7d18ce5 with an empty HOME (16 of 16 passed in 10.0 min),,,,,,,,,
