Placement of the final RTL
==========================

The CI run on a clean clone of commit f804e7e (timing-driven placement on,
the pass-through stages locked in the west zone, 4 threads) placed the final
RTL in 24 minutes including the testbench, the mutants and the checks, and
passed every CI target:

.. code-block:: text

   PASS utilization at floorplan: 47.01% of the core, target 47% within one point
   PASS outline: core 3075.84 x 2196.18 um, ratio 1.401
   PASS north strip: no macro above y = 1932.64 um
   PASS scan chains: lengths [1544, 1545, 1545, 1545, 1544, 1545, 1545, 1545], 12358 of 12358 flops stitched
   6 passed, 0 failed

Synthesis gave 50,105 cells, of which 10,585 are buffers, so 39,520 logic
cells, with 12,358 flip-flops. Placed timing was read on the placed database
at the slow corner with ideal clocks, scan flops, clock gates, 5% derates and
0.25 ns uncertainty, before and after repair_timing:

.. code-block:: text

   worst slack max 0.137   tns max 0.000   (both before and after repair)

   scan_out[7] (output)                                  0.14 (MET)
   u_far.log_select[43]$_DFFE_PN0P_/D                    0.69 (MET)
   u_far.fill_luma[8]$_DFFE_PN0P_/D                      0.72 (MET)
   reg_clk group, worst                                  2.50 (MET)
   recovery, worst                                       2.50 (MET)

=============================== ===================
figure                          value
=============================== ===================
logic cells (synthesis)         39,520
core                            3,075.84 x 2,196.18 um
utilization at floorplan        47.01%
WNS / TNS, slow, placed         +0.137 / 0.000 ns
scan chains                     8, 1,544 to 1,545 flops
=============================== ===================

The layout picture is runs/place_layout.png. Not judged at this stage: hold
(ideal clocks), the fast corner, the clock tree and routing. The early
sign-off run on this database passed its sdc, constrained and exceptions
checks.
