make-signoff-8: both outlines at the outline fixed at the freeze
================================================================

Run make-signoff-8 rebuilt both outlines of the RTL of 9b5cdb9 from the
floorplan on, in a clone of main (``/work/rel3``) whose ``build`` folder was
a link to the cache folder of make-signoff-7, on 2026-12-25. The synthesis
stage kept its netlist (inputs unchanged, content-hashed); every later stage
ran again, since the floorplan script changed. Each stage ran at eight
threads.

Floorplan
---------

Commit b2a1589 holds the core at 6,408 sites by 581 rows (3,075.84 by
2,196.18 um), the outline of Release 1.1, where the floorplan had sized it
from the netlist (3,085.44 by 2,203.74 um at 9b5cdb9, die 6,880,241 um2).
The floorplan log::

   floorplan: cells 1104667 um2, macros 2091201 um2, core 3075.84 x 2196.18 um (6.755 mm2) at 47.31%

The reduced outline cuts 70 rows off the north (264.60 um), as before.

Base global route
-----------------

First attempt, flow of b2a1589 (``make signoff`` started 05:05): the base's
placement and clock tree ran through, and its global route after the clock
tree used all 30 extra iterations and stopped::

   Metal3          733513        299486           40.83%             1 /  0 /  1
   Metal5         1295047        265371           20.49%             1 /  0 / 10
   Total          3408272        931451           27.33%             2 /  0 / 11
   [ERROR GRT-0116] Global routing finished with congestion.

All 11 GCells are one track over, horizontal, at x = 2,476.8 to 2,520.0 um
and y = 648 to 1,101.6 um: the west edge of the far macros, where the
corridor's far queue, fill beat and far read nets cross (from the
congestion report, ``reports/congestion.rpt``). The reduced outline, with
its lighter adjustments, routed with no overflow in the same run.

Two probes globally routed the base's CTS database at four threads with
other layer adjustments (``openroad`` sessions reading the flow's
``fastroute.tcl`` and ``global_route.tcl`` and then the adjustments):

====================== ============================= ========== ======== ================
probe                  Metal2 / 3 / 4 / 5            extra      wire     estimated setup
                                                     iterations (m)      (global routes)
====================== ============================= ========== ======== ================
probe-route-base-adj-a 0.45 / 0.40 / 0.10 / 0.10     7          7.98     -0.506 ns
probe-route-base-adj-b 0.65 / 0.45 / 0.15 / 0.10     14         8.09     -0.435 ns
====================== ============================= ========== ======== ================

Both converged with no overflow. The first set, the reduced outline's, took
half the iterations and less wire, so fewer detours, and its detailed route
on the reduced outline was known to converge. Commit bdf374c gives the base
that set through ``flow/base_global_route.tcl``, which the Makefile names
for the base's route stage only, so that no stage input of the reduced
outline changed. The make run was stopped after the base's failure, the
reduced build went on in the background, and ``make VARIANT=base final``
at bdf374c continued the base from its route stage.

Routing and ECO
---------------

================================ ================== ==================
                                 base               reduced
================================ ================== ==================
global route, extra iterations   7                  12
global route wire                7.99 m             7.82 m
detailed route                   0 violations       0 violations
                                 (14 iterations,    (14 iterations,
                                 31.8 min)          36.6 min)
ECO, as routed (slow)            setup -1.383 ns,   setup -3.063 ns,
                                 hold -0.373 ns     hold -0.216 ns
after the ECO and its antennas   setup -0.966 ns    setup -0.353 ns
and fill (slow)
last-fix stage, last reading     setup +0.139 ns,   setup +0.065 ns,
(slow setup, fast hold)          hold +0.002 ns     hold +0.028 ns
================================ ================== ==================

The reduced ECO's worst endpoints as routed were far read queue entries
(``u_far.g_queue[5].chroma_entry[*]``) fed from the far macros' outputs. In
the last-fix stage the base's second and third repair passes found nothing
to mend; the reduced outline's second and third passes read setup misses
of -0.030 and -0.088 ns and repaired them. The final databases were
written at 07:25 (base) and 07:28 (reduced).

========================= ============ ============
database (SHA-1, first    base         reduced
digits)
========================= ============ ============
placement                 28109a8e     a69db0e8
route                     4e642473     5c7fe3ac
final                     a10f3224     8dd4723f
========================= ============ ============

Sign-off and own checks
-----------------------

``make signoff`` at bdf374c in the same clone (started 07:33) found every
build stage's inputs unchanged and ran the sign-off, own checks and views.
It ended with::

   make signoff: NOT PASSED: signoff-base clock-tree-base signoff-reduced clock-tree-reduced

* signoff-12, the base's sign-off step: every check passed but goals,
  whose pending row for the die no longer had anything to hold (``nothing
  fails under the pending row lubeck_ibc-base:goals:die_area_um2: remove
  the row``); die 6,835,571 um2. Commit 5b30a7e removes the row.
* signoff-reduced-7, the reduced sign-off step, ran beside signoff-12 at
  seven cores each and was stopped by the out-of-memory killer after its
  equivalence check (python3, 11.3 GB resident). Commit b1f8c05 makes the
  two runs of ``make signoff`` take turns.
* The scan shift simulation (8 chains, 12,526 flops), the floorplan and
  scan check (47.31% base, 53.79% reduced at floorplan), the four-state
  reset check, the pin comparison (no difference) and the hand-off views
  (VIEWS PASS on both) passed.
* The clock tree check (placement parasitics, slow corner): base insertion
  2.918 ns (clk) and 3.169 ns (reg_clk), skew 1.068 and 0.527 ns, SRAM
  clock pins within 0.263 ns of the register mean; reduced insertion
  3.264 and 3.479 ns, skew 1.127 ns (clk), two clock pins of the Cb even
  upper bank 0.304 and 0.303 ns before the mean. These are the project's
  own targets (pending row clock_tree).

The whole recorded sign-off then ran alone on each database in the same
clone: signoff-reduced-8 (``-j 8``, at 5b30a7e, 08:03 to 08:27) and
signoff-13 (``-j 8``, at 5b30a7e, 08:28 to 08:51).

.. code-block:: text

   SIGNOFF PASS lubeck_ibc-reduced: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS lubeck_ibc-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

========================================= ======================== ========================
figure                                    base (signoff-13)        reduced
                                                                   (signoff-reduced-8)
========================================= ======================== ========================
setup at slow, typical, fast (ns)         +0.139, +1.979, +2.514   +0.065, +1.766, +2.433
hold at slow, typical, fast (ns)          +0.078, +0.040, +0.004   +0.077, +0.080, +0.028
shift mode setup at slow (ns)             +16.311                  +16.171
port skew at slow (ns)                    0.324                    0.419
clock pin slew at typical (ps)            113.2                    89.5
worst capacitance at slow                 62.33 fF of 64           59.48 fF of 64
IR drop (VSS, VDD)                        0.166%, 0.099%           0.181%, 0.181%
power on the workload at typical          90.93 mW                 95.31 mW
die                                       6,835,571 um2            6,017,639 um2
wire                                      6.65 m                   6.43 m
workload, worst picture                   1,316 cycles per CTU     1,316 cycles per CTU
========================================= ======================== ========================
