Reduced outline through the clock tree and global route
=======================================================

Run reduced-route-1 took the reduced placement of run outline-reduced through
``make cts VARIANT=reduced`` and ``make route VARIANT=reduced``. The clock
tree stage passed, and global routing stopped with GRT-0116 after 30 extra
iterations, where the placed design had routed with no overflow after 6:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:     (reduced-route-1)
   Metal2          329409        140581           42.68%             1 /  3 / 1011
   Metal3          605946        318204           52.51%             5 /  1 / 853
   Metal4          810027        229543           28.34%             1 /  6 / 2189
   Metal5         1078317        304431           28.23%             6 /  1 / 1716
   Total          2823699        992759           35.16%            13 / 11 / 5769
   [INFO GRT-0018] Total wirelength: 8813030 um

The route probe on the same clock tree database gave 5,612 overflow and
8,813,253 um, so the probe and the flow's global route agree closely.

Where the overflow is
---------------------

Every overflowing GCell of the congestion report lies in the upper Cb pair
of the left column, and 4,003 of the 4,268 have no capacity at all, because
they lie over a bank:

================================================ ======== ========== =====
region                                           vertical horizontal total
================================================ ======== ========== =====
over the upper Cb odd bank                       1,582    1,040      2,622
over the upper Cb even bank, with its lower edge 1,527    916        2,443
pair channel between the two banks               93       509        602
west edge of the two banks                       5        97         102
total                                            3,207    2,562      5,769
================================================ ======== ========== =====

.. image:: reduced_congestion.png
   :width: 100%

The picture shows run reduced-route-1 on the left and run reduced-route-2 on
the right, at one scale, with the macros in grey, the cells of the clock tree
(buffers, dummy loads, delay cells and clock gates) in blue, tie cells more
than 50 um from the macro pin they drive in green, and the overflow per GCell
in yellow (1), orange (2 to 3) and red (4 and more). It was drawn by
``scripts/congestion_picture.py`` from the two clock tree databases and the
congestion report of reduced-route-1 (reduced-route-2 wrote none).

The nets in the overflowing GCells, with each GCell's overflow shared among
its nets, read on the failed route's database:

========================================== ====== ==============
nets                                       count  overflow share
========================================== ====== ==============
clock, 194 of them driven from the channel 211    41%
tie cell to a macro pin                    351    32%
other signals                              271    26%
into or out of a hold buffer               61     1%
========================================== ====== ==============

The open rows of that pair channel, 35,150 um2 beside the halos, against the
base after its own clock tree stage:

========================================= ============ =============== ===============
figure                                    base         reduced-route-1 reduced-route-2
========================================= ============ =============== ===============
command unit clock gates in the channel   0            23              2
tree cells in the channel                 67           256             68
tree cell area in the channel             2,700 um2    10,701 um2      2,337 um2
tie cells in the channel (442 placed)     442          212             442
hold buffers in the channel               56           43              53
density of the open rows                  0.40         0.58            0.38
========================================= ============ =============== ===============

Every other pair channel of both outlines holds 1,700 to 4,700 um2 of tree
cells. More of the hold buffers went to the west zone and the upper spine
beside the left column (470 and 496 of 3,159, against 285 and 233 of 2,058
in the base), and their nets carry 1% of the overflow.

Cause
-----

In the reduced outline the command unit's queue no longer fits above the
field. 42% of its area lies in the west zone beside the upper Cb banks, 20%
in the upper spine and 30% above the field, where the base had 81% above the
field. The tree builder moves each clock gate to the centre of its
registers, and for the queue entries, the plan, walk and chroma units that
centre now lies over the upper Cb banks. Their 23 gates were moved 530 to
1,030 um from the spine, where the placer had put them, into the pair
channel, and the gated trees branch from there to the west zone, the spine
and the rows above the field. In the base the same gates went to the free
rows above the left column. The legalizations of the stage then found the
channel full and pushed 230 of its 442 tie cells up to 402 um away, into the
west zone and above the field. Their nets back to the macro pins, which face
the channel, run along the crowded channel or over the banks.

The other suspects do not fit the picture. The pass-through stages lie in
the west zone, which overflows only on its edge GCells next to the banks.
The layer adjustments of ``flow/global_route.tcl`` are the base's, and no
adjustment changes a GCell with no capacity. The hold buffers carry 1% of
the overflow, and the placed design routed cleanly.

Fix
---

The reduced variant now gives the clock tree stage two scripts of its own,
set in the clock tree section of ``flow/config_reduced.mk`` and hashed into
the reduced clock tree stage by the Makefile:

* ``flow/reduced_pre_cts.tcl`` marks every tie cell FIRM before the tree is
  built, so that no legalization of the stage moves it. They are placed
  again at the end of the stage.
* ``flow/reduced_post_cts.tcl`` runs before the base's ``post_cts.tcl``. A
  clock gate, buffer, delay cell or dummy load of the tree that lies in a bank
  column, with no more than half of its sinks there, is moved just outside
  the column, to the side with the least wire to its pins. The columns are
  closed by placement blockages, with their own cells held, while these cells
  are legalized, because the nearest free sites would otherwise be the
  channel rows they came from.

The base's stage hashes are unchanged (floorplan, placement, clock tree and
route, recomputed against the stamps of ``build/base``), and so are the
reduced floorplan and placement hashes. A blank line at the end of the
floorplan section of ``flow/config_reduced.mk`` would change the reduced
floorplan hash, so the clock tree section follows it directly.

Trial
-----

Run reduced-route-2 ran the ORFS clock tree stage of the reduced variant on
a copy of the reduced placed database in a scratch build, because
``build/reduced`` keeps the databases of reduced-route-1, and then ran the
route probe on its result. The first start stopped within a minute, because
``MACRO_PLACE_HALO`` is not in the environment of the clock tree stage. The
columns are now taken from the bank outlines alone, and the second start is
the run recorded here.

.. code-block:: text

   reduced_pre_cts: 6111 tie cells held in place
   reduced_post_cts: tree cells moved out of the bank columns: 166 west, 160 east, 3 below, 38 above

   [INFO GRT-0096] Final congestion report:     (reduced-route-2)
   Metal2          329409        134639           40.87%             0 /  0 /  0
   Metal3          605946        304288           50.22%             0 /  0 /  0
   Metal4          810027        207485           25.61%             0 /  0 /  0
   Metal5         1078317        269399           24.98%             0 /  0 /  0
   Total          2823699        915811           32.43%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 8078234 um

Timing and the clock tree were read on the clock tree databases with
placement parasitics, at the slow corner, with the SDC as it is read after
the tree:

============================== ================== ==================
figure                         reduced-route-1    reduced-route-2
============================== ================== ==================
global route overflow          5,769 (flow)       0 (probe)
extra iterations               30                 13
global route wire              8,813,030 um       8,078,234 um
standard cells                 62,960             64,518
standard cell area             1,398,643 um2      1,423,796 um2
hold buffers                   3,159              4,766
setup WNS / TNS                -0.109 / -0.363 ns -0.004 / -0.004 ns
hold WNS / TNS                 -0.037 / -1.385 ns -0.077 / -6.325 ns
clk insertion delay (mean)     3.210 ns           3.299 ns
clk skew                       1.096 ns           1.595 ns
SRAM clock pins beyond 0.30 ns 4 (+0.387 ns)      7 (+0.621 ns)
============================== ================== ==================

Global routing now converges with no overflow, in 1.9 minutes, on 32.43% of
the routing resources. Its wire is still 13% longer than that of the placed
design (7,132,010 um).

Narrower rule and the routed reduced layout
-------------------------------------------

The rule of reduced-route-2 also moved the clock ports' delay cells and the
banks' own trees. ``flow/reduced_post_cts.tcl`` now starts from the clock
gates that lie in a column with no more than half of their sinks there, and
moves only those gates and the buffers of their own gated trees that pass
the same test; the trees of the clock ports and of the banks stay where the
tree builder put them. Run reduced-route-3 is ``make route VARIANT=reduced``
with that rule, on the reduced placement of run outline-reduced (commit
d3f4192, every stage at eight threads):

.. code-block:: text

   reduced_pre_cts: 6111 tie cells held in place
   reduced_post_cts: 24 clock gates in the bank columns, 954 cells with their trees
   reduced_post_cts: tree cells moved out of the bank columns: 78 west, 106 east, 0 below, 13 above

   [INFO GRT-0096] Final congestion report:     (reduced-route-3)
   Metal2          329409        134055           40.70%             0 /  0 /  0
   Metal3          605946        304211           50.20%             0 /  0 /  0
   Metal4          810027        206894           25.54%             0 /  0 /  0
   Metal5         1078317        267966           24.85%             0 /  0 /  0
   Total          2823699        913126           32.34%             0 /  0 /  0

Global routing converged after 16 extra iterations, and the detailed router
finished with no violation; the whole route stage took 1 h 55 min.

================================ ================ ================ ================
figure                           reduced-route-1  reduced-route-2  reduced-route-3
================================ ================ ================ ================
tree cells moved                 none             367              197
global route overflow            5,769            0 (probe)        0
hold buffers of the tree stage   3,159            4,766            3,326
setup WNS after the tree stage   -0.109 ns        -0.004 ns        +0.126 ns
clk skew (own check, 4_cts.odb)  1.096 ns         1.595 ns         1.428 ns
clk insertion delay (mean)       3.210 ns         3.299 ns         3.258 ns
SRAM clock pins beyond 0.30 ns   4                7                7
================================ ================ ================ ================

The clock tree check of reduced-route-3 (``make check-clock VARIANT=reduced``
on ``4_cts.odb``) fails as the base's does: clk insertion 3.258 ns, skew
1.428 ns, seven SRAM clock pins beyond 0.30 ns (up to +0.385 ns), reg_clk
insertion 3.175 ns and skew 0.518 ns.

Open points
-----------

For reduced-route-2, the move did not only concern the command unit. It took 367 tree cells out
of every bank column, among them delay cells of the clk tree and buffers of
the far, window and reconstruction trees, and the clk skew grew by 0.5 ns.
The hold repair then needed 1,607 more buffers, and hold TNS at placement
parasitics went from -1.385 to -6.325 ns. The narrower rule of reduced-route-3 leaves those alone. The clock check of
the project fails all three databases on insertion delay and skew, as it
fails the base (1.082 ns). Detailed routing was run for reduced-route-3 only. The log of
reduced-route-1 reports 918 hold buffers in RSZ-0032, while its database
holds 3,159 hold cells, and the cause of the difference was not looked for.
