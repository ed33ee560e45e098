Third sign-off run of the reduced outline: SIGNOFF PASS at 23b724f
===================================================================

Run signoff-reduced-3 is ``signoff run signoff/lubeck_ibc.toml -D
variant=reduced -j 7 --record`` from the checkout of commit 23b724f, on the
final database that ``make VARIANT=reduced final`` rebuilt at 68301bc from
the last-fix stage on (run reduced-fix-15, ``runs/eco_fix.rst``). Its
earlier stages are those of reduced-fix-13 and reduced-fix-14 (tree stage of
549a2c9, routing, ECO and antenna/fill stages of bbde3b0). The final
database's SHA-1 is 4ff670909cf9.... The run took 36 minutes, beside the
base's sign-off run signoff-9.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 563 s
   PASS  slack        36 of 36 items passed, 503 s
   PASS  electrical   19 of 19 items passed, 491 s
   PASS  clocks       16 of 16 items passed, 1009 s
   PASS  lvs          11 of 11 items passed, 2009 s
   PASS  drc          3 of 3 items passed, 2137 s
   figures: bench_ctu_cycles=1337 synth_cells=50089 die_area_um2=6.0176e+06 ... power_mw=92.01 period_ns=8.47 setup_slack_ns=0.10655 hold_slack_ns=0.034255 ...
   SIGNOFF PASS lubeck_ibc-reduced: 30 passed; not applicable: rebuilt, levels, faults, record

Against the last whole sign-off run of this outline:

====================================== ========================== ==========================
figure                                 signoff-reduced-2 (3dca567) signoff-reduced-3 (68301bc)
====================================== ========================== ==========================
setup, slow                            -0.071 ns (2 endpoints)    +0.107 ns
setup, typical / fast                  +1.551 / +2.330 ns         +1.590 / +2.333 ns
hold, slow / typical / fast            +0.060 / +0.051 / +0.020   +0.068 / +0.056 / +0.034 ns
capacitance                            9 output port buffers over 0 pins over (worst 60.5 fF of 64
                                       (worst 355.6 fF)           at a window bank output, slow)
fanout                                 3 clock nets over 8        0 over (worst 7)
port skew, clk at slow                 0.437 ns                   0.429 ns, 0 of 1,212 over
port skew, reg_clk at slow             -                          0.045 ns
clock pin slew, typical                95 ps                      142.7 ps (limit 150)
IR drop VSS / VDD                      0.201% / 0.185%            0.196% / 0.177%
power, typical                         91.78 mW                   92.01 mW
scan shift setup, slow                 +16.08 ns                  +16.16 ns
verdict                                FAIL (27 passed)           PASS (30 passed)
====================================== ========================== ==========================

The worst path of each mode, corner and check is in
``runs/signoff_reduced_3_paths.txt``. The worst setup path at slow runs
from the Cr even upper window bank to its capture register
(``u_window.cr_even_upper_capture[7]``), the bank whose clock pins the
clock pass moved up the tree (27ae537).

The project's own checks, through ``make`` on the same databases (every
stage up to date):

.. code-block:: text

   make VARIANT=reduced check-floorplan-final
     PASS utilization at floorplan: 53.45% of the core, target 53.4% within one point
     floorplan and scan targets met
   make check-pins PINS_ODB=6_final.odb
     pins compared: 299 west, 273 south, 246 east, 391 north; supply pins follow the core and are not compared
     every west, south and east pin is in place, and the north pins keep their order and x positions
   make VARIANT=reduced scan-shift-final
     PASS scan_shift: 8 chains, 12358 flops, 1865 shift cycles
   make VARIANT=reduced check-clock CLOCK_ODB=6_final.odb
     CLOCK TREE FAIL: clk insertion delay 3.276 ns above 2.5 ns; clk skew 1.438 ns above 0.5 ns;
     clk SRAM clock pins more than 0.30 ns from the register mean (7): u_window.u_bank_cr_even_upper.sram/A_CLK -0.649, ...;
     reg_clk insertion delay 3.457 ns above 2.5 ns
   make VARIANT=base check-floorplan-final      (utilization 47.01%, targets met)
   make VARIANT=base scan-shift-final           (8 chains, 12358 flops, passed)
   make VARIANT=base check-clock CLOCK_ODB=6_final.odb
     CLOCK TREE FAIL: the figures of signoff-8 (insertion 3.141 ns, skew 1.082 ns, y_even_upper pins -0.339 ns)

The clock tree check reads placement parasitics (pending row clock_tree).
On the reduced layout it puts three clock pins of the Cr banks and two of
the Y odd upper bank 0.53 to 0.65 ns before the register mean, the banks
whose clock the last-fix stage moved up the tree by routed arrivals; the
routed and extracted sign-off timing passes on their paths (worst setup
+0.107 ns, above). The check's figures are left as they stand in the
pending row.

The hand-off views of this database were built and checked by run views-6
(``runs/views.rst``).
