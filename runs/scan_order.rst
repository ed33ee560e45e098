Scan order of the reduced outline
=================================

The sign-off's frozen check holds the reduced outline to the base's netlist:
only sizes, buffers, inverter pairs, clones and swaps of like pins may
differ. Run signoff-reduced-1 failed it on 11,674 cells, because
``flow/scan_stitch.tcl`` stitches the chains after global placement in the
order of the placement it runs in, and the reduced outline's placement is
its own (``runs/signoff_reduced_1.rst``).

Since b64a08c the reduced flow keeps the base's chains:

* ``scripts/scan_order.py`` reads the chains of a database, from each
  ``scan_in`` port to its ``scan_out`` port, through buffers, delay cells,
  inverters and lockup latches as the floorplan check traces them, and
  writes one line per chain with the flops in order.
* The reduced outline's ``place`` stage first runs ``make VARIANT=base
  place`` and the ``scan-order`` step, which writes that file from the base's
  placement into the reduced build, and its hash covers the base's place
  stamp.
* ``flow/scan_stitch.tcl`` takes its order from the file named by
  ``SCAN_ORDER_FILE`` (set in ``flow/config_reduced.mk``) and stops with
  FLW-0912 or FLW-0913 on a flop that the file names twice, that the design
  lacks, or that the file leaves out. Without the file, as on the base, the
  order is the placement's, as before.
* ``make signoff`` places the base before it builds the two outlines side by
  side, so that the two builds do not both place the base.

What was run:

* The base's place stage ran again with the changed script (its hash
  changed): its ``3_place.odb`` is byte for byte the one before (SHA-1
  1ccf17eb1fc6...). The base's later stages were therefore stamped with
  their new hashes without being run (``make final ORFS=true``).
* The base's chains read from its placed database and from its final
  database are the same list.
* ``make place VARIANT=reduced`` printed "scan chains in the order of
  .../base_scan_order.txt", and the chains read back from the placed reduced
  database equal the base's file line for line. In the reduced layout that
  was signed off (reduced-fix-8), 12,325 of the 12,374 positions differ.

The cost is wire. Half-perimeter wire of all signal nets, and of the nets
that reach a scan input:

=============================== ============= ==================
database                        all nets      nets with a scan
                                              input
=============================== ============= ==================
base, placed                    5.278 m       2.371 m
reduced, placed, base order     6.298 m       3.405 m
reduced, clock tree of          5.946 m       2.181 m
reduced-route-3 (own order)
=============================== ============= ==================

The flops stay where the reduced placement put them, and the chains then run
between the places the base gave them. The placer does not see the scan
nets, which are stitched after global placement.

Global placement again with the chains
--------------------------------------

Run reduced-order-1 is that placement (b64a08c). Its route probe (``make
route-probe VARIANT=reduced``, up to 30 extra iterations) ended with 18
overflow, 9,457,704 um of global route wire and 38.51% of the routing
resources, against no overflow after 6 iterations, 7,132,010 um and 28.73%
for the reduced placement with its own order (``runs/reduced_place.rst``).

Since then the reduced outline's step after global placement is
``flow/reduced_scan_stitch.tcl``: it stitches the chains in the base's order
and runs global placement once more from the placed positions
(``global_placement -skip_initial_place -routability_driven``), so that the
placer sees the chains. An incremental run (``-incremental``) does nothing
here, since every instance is already placed (GPL-0156). Run
reduced-order-2 is that placement:

=============================== ================ ================ ================
figure                          own order        base order       base order,
                                (reduced-place)  (reduced-order-1) placed again
                                                                  (reduced-order-2)
=============================== ================ ================ ================
half-perimeter wire             -                6.298 m          5.235 m
nets with a scan input          -                3.405 m          1.888 m
route probe overflow            0 (6 iter.)      18 (30 iter.)    0
global route wire               7,132,010 um     9,457,704 um     7,314,141 um
routing resources used          28.73%           38.51%           29.32%
placed setup WNS, ideal clocks  +0.417 ns        -                -0.767 ns
=============================== ================ ================ ================

The chains read back from the placed database of reduced-order-2 are the
base's, line for line. The second placement is routable like the first, but
it is not timing-driven, and the placed setup slack dropped to -0.767 ns
(``u_cmd.u_plan.unit_geometry[11]`` to ``u_cmd.u_plan.item_skip``; five
other endpoints between -0.090 and -0.012 ns), where the reduced placement
with its own order had +0.417 ns. The clock tree and routing stages repair
setup, but they have not been run on this placement.

A timing-driven second placement (``-timing_driven`` added to the same
command) stopped at its first timing-driven iteration with EST-0104
(inconsistent parasitics state), the error that eco_fix met in its own
session. A trial with ``estimate_parasitics -placement`` between the
stitching and that placement (not committed) ran through: its chains are the
base's, but its half-perimeter wire is 5.515 m, its placed setup slack with
ideal clocks -1.560 ns (``u_align.chroma_prediction[41]`` to
``u_recon.write_data[79]``), and its route probe was still at its 16th extra
iteration when the probe had to be left, where reduced-order-2 converged
without any. The committed step stays routability-driven only.

Global route of the second placement
====================================

Run reduced-grt-order-2 took the placement of reduced-order-2 through the
clock tree stage (setup repaired to +0.019 ns, 3,354 endpoints with hold
repaired) and into global routing (flow of 5a2be3c, ``make VARIANT=reduced
final``). Global routing stopped with GRT-0116:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:     (reduced-grt-order-2)
   Metal2          329409        139473           42.34%             0 /  1 /  5
   Metal3          605946        301279           49.72%             1 /  0 /  8
   Metal4          810027        234584           28.96%             0 /  0 /  0
   Metal5         1078317        255016           23.65%             1 /  0 /  9
   Total          2823699        930352           32.95%             2 /  1 / 22
   [INFO GRT-0018] Total wirelength: 8249256 um

The overflow had stayed between 12 and 22 GCells from the 15th extra
iteration to the 30th, so more iterations would not have cleared it. Every
overflowing GCell lies at the west mouth of the channel between the two
lower far-buffer macros (``u_far.u_far_p0_low`` and ``u_far.u_far_p1_low``,
x 2477 to 2520 um, y 627 to 763 um), one track over, on the far queue's
nets, buffer nets and a few far clock nets. That channel is closed to the
north and south by the macros and to the east by the core edge, so every
net between its cells and the rest of the block runs through the 100 um
mouth. Nets with cells on both sides of the mouth, read from the tree
stage's databases (5_1_grt):

========================================= ======== =====================
placement                                 nets     global route
========================================= ======== =====================
base (eco-fix-7's)                        260      converged
reduced, own order (reduced-fix-8's)      249      converged
reduced-order-2 (second placement)        285      22 overflow
========================================= ======== =====================

The increase is in the placement stage's buffers (92 buffer nets across
against 53 and 60) and the far trees' buffers: the second placement, which
is not timing driven, spread the far queue's nets over the mouth. Letting
the detailed router take the residual overflow (``-allow_congestion`` in
the reduced settings, a trial that was not committed) does not run: the
flow's global route stage routes again incrementally after its power
recovery step without that option, and stopped with GRT-0116 a second time.

Chains stitched before the one placement
========================================

The base's order names the flops and needs no placement, so since 3e8d96b
the reduced flow stitches it before global placement
(``PRE_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl``), and the one
timing-driven and routability-driven placement of the flow places the
chains with every other net. The second placement is gone. Run
reduced-order-3 is that placement, taken on through the clock tree and
global routing:

=============================== ================ ================ ================
figure                          own order        reduced-order-2  reduced-order-3
                                (reduced-fix-8)
=============================== ================ ================ ================
chains as the base's            no               yes              yes
placed setup WNS, ideal clocks  +0.417 ns        -0.767 ns        +0.431 ns
nets across the channel mouth   -                -                147 (placed)
setup after the tree stage      +0.126 ns        +0.019 ns        -0.079 ns
global route overflow           0                22 (stopped)     0 (18 extra
                                                                  iterations)
global route wire               -                8,249,256 um     7,954,113 um
routing resources used          32.34%           32.95%           31.42%
=============================== ================ ================ ================

The chains read back from the placed database of reduced-order-3 by
scripts/scan_order.py are the base's, byte for byte. The tree stage left 12
endpoints below zero at slow, led by ``u_window.y_odd_lower_capture[9]``
(-0.079 ns), a window bank output's capture register, which the resizer
could not improve with ideal wires; the ECO on the routed design repairs
setup to 0.10 ns. The 147 nets across the mouth on the placed database
compare with 219 on the base's placed database.

The order file is checked
=========================

``make VARIANT=reduced scan-order-bad`` stitches the reduced floorplan
database with two damaged copies of the base's order file and expects the
stitch to stop: one with the first flop of chain 0 named twice, and one
with the last chain left out. Run scan-order-bad-1 (this commit's flow, on
the reduced floorplan database):

::

  [ERROR FLW-0912] u_reg_reset.second_stage$_DFF_P_ of .../twice.txt is no scan flop of this design, or is listed twice
  the stitch refused twice.txt with FLW-0912, as it must
  [ERROR FLW-0913] 1545 scan flops are missing from .../short.txt
  the stitch refused short.txt with FLW-0913, as it must

The guard of scripts/scan_order.py against a chain that forks, loops or
misses its scan_out port has not been seen to fail; no damaged database was
made for it.
