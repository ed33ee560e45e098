Last fixes on the finished layout
=================================

The stages eco_fix (``flow/eco_fix.tcl``) and eco_fix_finish (the antenna
repair and fill of ``flow/eco_finish.tcl`` once more) follow eco_finish. They
read the finished layout with its extracted wires at the three corners of
sign-off, fix each miss of run signoff-3 where it lies, route only the nets
that change, and write ``6_1_fill.odb`` for the final stage. Every stage ran
at eight threads on the finished layout of run eco-2, the one that run
signoff-3 judged.

The eco_finish stage now writes ``5_5_eco_finish.odb`` where it wrote
``6_1_fill.odb``, and takes both names from the Makefile. Its script changed
in those names only, so its database was not made again: the ``6_1_fill``
files of run eco-2 were copied to ``5_5_eco_finish`` and the stage's stamp was
written from the new hash (``make eco_finish ORFS=true``). A clean build makes
the stage again from the committed script.

Runs
----

================ ======= ===============================================================
run              commit  outcome
================ ======= ===============================================================
eco-fix-trial-1  04d23cf stopped at the first ``insert_buffer`` with EST-0104 after the
                         split buffer's loads were moved by hand and the buffer deleted
eco-fix-trial-2  04d23cf stopped at ``remove_buffers`` with EST-0104, with the fillers
                         removed and the rows read after the incremental global route
                         had started; a trial on the same database in the order of
                         ``flow/eco.tcl`` then ran every step, and the script follows it
eco-fix-1        04d23cf routed: hold, slew and capacitance fixed at the ECO's reading,
                         port skew 0.588 ns once routed (0.407 ns estimated); judged in
                         part by run signoff-4
eco-fix-2        575f37e stopped in routing, to add the macro output margin below
eco-fix-3        f5de503 stopped on the stage's own error FLW-0932 (the net report
                         printed nothing into a variable)
eco-fix-4        9486f5a routed, antennas and fill, final database; judged by run
                         signoff-5
eco-fix-5        01446f9 ``make final`` again: a ``6_final.odb`` byte for byte equal to
                         eco-fix-4's (SHA-1 bb6c731de650...)
eco-fix-6        da8a453 with the 3% slew and capacitance margin: hold -0.008 ns at the
                         fast corner once routed (ECO's reading)
eco-fix-7        a814ade with the hold margin behind the stage's own cells: hold
                         -0.008 ns at fast on the same endpoint (ECO's reading)
eco-fix-8        3e8d96b two passes and a 0.10 ns margin (base): the second pass
                         repaired the first's routed setup miss; stopped in
                         eco_fix_finish once the margin's fault below was found
eco-fix-9        e9efb8c two passes, added cells by name (base): no miss after the
                         first pass; final database judged by run signoff-6
================ ======= ===============================================================

What eco-fix-4 did
------------------

Read at sign-off's parasitics of the finished layout (the readings of
signoff-3 to the picosecond):

.. code-block:: text

   eco: as finished
   eco: slow setup 0.109 ns, hold 0.001 ns
   eco: typ setup 1.855 ns, hold 0.006 ns
   eco: fast setup 2.482 ns, hold -0.012 ns
   eco: as finished port skew slow +0.598 ns at u_fill_skid.spare_data[25]$_DFF_P_, 12 of 1212 port registers beyond 0.5 ns

Port skew. Below the fill skid's spare gate, the clock ran through the
buffer at the gate's output, the gated tree's root, a split buffer
(``clock_leaf_9``, buf_8) with two tree buffers as loads, and one of those
(``clkbuf_4_0__f``) driving a single leaf buffer 250 fF away. Tree buffers on
the clock path of a port register later than 0.45 ns, below its gate, whose
loads are all tree buffers, come out one a round where their driver keeps at
most eight loads. In run eco-fix-1 that alone left the buf_8 ahead driving
the removed buffer's wire (294 fF, 0.232 ns slew), and the entries stayed
0.588 ns late once routed. Every buf_8 of the tree on the clock path of a
port register later than 0.35 ns now becomes a buf_16 as well:

.. code-block:: text

   eco_fix: clkbuf_4_0__f_u_fill_skid.spare_clk taken out of the clock path of u_fill_skid.spare_data[11]$_DFF_P_, 0.597 ns late
   eco_fix: clkbuf_4_1__f_u_fill_skid.spare_clk taken out of the clock path of u_fill_skid.spare_data[13]$_DFF_P_, 0.538 ns late
   eco_fix: clock_leaf_9_026497 made a buf_16 on the clock path of u_fill_skid.spare_data[0]$_DFF_P_, 0.377 ns late
   eco_fix: clock_leaf_8_026496 made a buf_16 on the clock path of u_fill_skid.spare_data[11]$_DFF_P_, 0.363 ns late
   eco_fix: clock_leaf_9_226499 made a buf_16 on the clock path of u_fill_skid.spare_data[11]$_DFF_P_, 0.363 ns late
   eco_fix: clock_leaf_7_026495 made a buf_16 on the clock path of u_fill_skid.spare_data[13]$_DFF_P_, 0.407 ns late
   eco_fix: clock_leaf_9_326500 made a buf_16 on the clock path of u_fill_skid.spare_data[13]$_DFF_P_, 0.407 ns late
   eco: after upsizing port skew slow +0.348 ns at u_fill_skid.spare_data[26]$_DFF_P_, 0 of 1212 port registers beyond 0.5 ns

Slew and capacitance. Every pin over its limit at any corner got a buf_8:
beside the driver for a driver over its capacitance limit or a slow cell
input (12 nets: the window bank address bit behind the o21ai_1, far-buffer
and alignment register outputs, two mux outputs and two placement buffers),
at the macro pin for the slow B_WEN and B_MEN of one Cr bank (1 mm of wire
from their buf_8) and B_DIN[29] of two Y banks (behind a delay cell), and at
the macro output for the two window bank outputs within 5% of 64 fF:

.. code-block:: text

   eco_fix: u_window.u_bank_y_even_lower.sram/A_DOUT[15] drives 61.9 fF at slow, within 5% of its limit of 64.0 fF
   eco_fix: u_window.u_bank_y_odd_lower.sram/A_DOUT[7] drives 65.0 fF at slow, within 5% of its limit of 64.0 fF
   eco_fix: 16 buffers for slew and capacitance

A_DOUT[7] at 65.0 fF is over the limit, yet ``report_check_types
-max_capacitance -violators`` did not list it in this session or in the
ECO's, while sign-off did (run signoff-4, 64.95 fF). The margin over the
macro's Liberty limit, read by the script, covers it. Why OpenSTA leaves that
pin out was not looked into.

Hold. ``repair_timing -hold -hold_margin 0.03`` inserted one buffer and left
``u_fillreq_skid.spare_data[11]`` (RSZ-0064), which got a dlygate4sd1_1
before its D pin (7.47 ns of setup slack).

.. code-block:: text

   eco_fix: 54 nets to route again
   eco: before routing
   eco: slow setup 0.109 ns, hold 0.048 ns
   eco: typ setup 1.807 ns, hold 0.078 ns
   eco: fast setup 2.447 ns, hold 0.030 ns
   eco: before routing port skew slow +0.334 ns at u_fill_skid.spare_data[30]$_DFF_P_, 0 of 1212 port registers beyond 0.5 ns

The detailed router routed the 54 nets with no marker left. The
eco_fix_finish stage then ran two antenna rounds (4 nets, then 1) and ended
with no antenna violation, placed the fill, and read the extracted layout:

.. code-block:: text

   eco: after repair and routing
   eco: slow setup 0.104 ns, hold 0.048 ns
   eco: typ setup 1.856 ns, hold 0.054 ns
   eco: fast setup 2.483 ns, hold 0.004 ns
   eco: after repair and routing port skew slow +0.412 ns at u_fill_skid.spare_data[30]$_DFF_P_, 0 of 1212 port registers beyond 0.5 ns

No slew or capacitance violator was listed. The routed port skew came out
0.078 ns above the estimate before routing (0.334 ns); in eco-fix-1 the gap
was 0.181 ns, from the estimate of the long clock wire of a removed buffer.

The reduced layout
------------------

Runs reduced-eco-1 are ``make eco_finish VARIANT=reduced`` on the routed
reduced layout of run reduced-route-3: the ECO read -3.708 ns of setup at the
slow corner as routed, repaired it to +0.118 ns with its margin, routed 2,594
changed nets, and eco_finish ended after two antenna rounds with no antenna
violation:

.. code-block:: text

   eco: as finished
   eco: slow setup -0.046 ns, hold 0.056 ns
   eco: typ setup 1.823 ns, hold 0.065 ns
   eco: fast setup 2.551 ns, hold 0.007 ns
   eco: as finished port skew slow +0.619 ns at u_cmd.u_plan.spare_request[27]$_DFF_PN0_, 1 of 1210 port registers beyond 0.5 ns

The eco_fix stage on that layout:

* reduced-fix-1 took out ``clkbuf_0_u_cmd.u_plan.spare_clk``, the root of the
  plan unit's spare tree, which its clock gate drives directly, and the ECO
  read the spare entry 1.786 ns late. It was stopped, and since d719a7c a
  buffer comes out only where another buffer drives it. On the base, both
  buffers that came out have buffers as drivers; ``make views`` reran the
  base's eco_fix, eco_fix_finish and final stages at d719a7c, which printed
  the same steps and readings as eco-fix-4 line for line and wrote a
  ``6_final.odb`` byte for byte equal to the one that run signoff-5 judged
  (SHA-1 bb6c731de650...).
* reduced-fix-2 took nothing out, made four buf_8 of the tree buf_16, and its
  first ``insert_buffer`` of the slew and capacitance fixes stopped with
  EST-0104 (inconsistent parasitics state). Estimating the resized buffers'
  nets (reduced-fix-3) and removing the fillers after the resizer's steps
  (reduced-fix-4) stopped at the same step. The cause was not found; on the
  base, where ``remove_buffers`` was the first resizer step, every later step
  passed. Both trials were taken out of the script again (c1779c1).
* reduced-fix-5 ran a copy of the script with the setup repair moved to the
  start of the first incremental route, so that it is the stage's first
  resizer step, as ``remove_buffers`` was on the base. It repaired the one
  setup endpoint and ran every later step; the committed script has the same
  code since 6862d7a:

  .. code-block:: text

     eco_fix: 12 buffers for slew and capacitance
     eco_fix: 1 cells on endpoints that the hold repair left
     eco_fix: 55 nets to route again
     eco: before routing
     eco: slow setup 0.062 ns, hold 0.056 ns
     eco: typ setup 1.802 ns, hold 0.065 ns
     eco: fast setup 2.559 ns, hold 0.030 ns
     eco: before routing port skew slow +0.620 ns at u_cmd.u_plan.spare_request[27]$_DFF_PN0_, 1 of 1210 port registers beyond 0.5 ns

  Its routing was still running when this record was written; the reduced
  layout has no eco_fix_finish or final database yet.

The late register is the plan unit's spare entry, whose gate hangs below 11
balancing delay buffers of the clk tree (``delaybuf_*``, 1.2 ns): the tree
builder balanced the gate's clock pin as a sink, and the gate and its own
tree add 0.65 ns below it. No buffer below that gate qualifies.

The late clock gate (reduced-fix-6)
-----------------------------------

A probe of the reduced layout after eco_finish (its extracted wires, slow
corner) read the spare gate's path: ``clkbuf_leaf_17_clk`` at (1973, 1440) um
feeds the leaf buffer ``clock_leaf_58_126997`` at (1608, 1383) um, which alone
drives the gate, and the gate's 56 cells hold one port register. Above the
leaf buffer the path runs ``delaybuf_19`` (arrival 2.123 ns), ``delaybuf_12``
(2.339), ``_13`` (2.447), ``_14`` (2.572), ``_15`` (2.815) and
``clkbuf_leaf_17`` (3.086). The worst setup slack into the gate's cells is
1.621 ns, and the worst hold slack from them 0.092 ns at the fast corner.

Since 01446f9, for a port register still later than 0.45 ns, the buffer that
alone feeds its clock gate is connected to the net further up the same path
whose arrival brings the register nearest to 0.2 ns after the mean, where
every port register below stays within 0.45 ns and the setup slack below
exceeds the gain by 0.3 ns. Hold from the moved cells is left to the stage's
hold repair. Run reduced-fix-6 is ``make final VARIANT=reduced`` at 01446f9:

.. code-block:: text

   eco_fix: clock_leaf_58_126997, which feeds u_cmd.u_plan.u_spare_gate.gate_cell, moves from clknet_leaf_17_clk to delaynet_14_clk: u_cmd.u_plan.spare_request[27]$_DFF_PN0_ 0.619 ns late, 0.508 ns earlier by arrival, setup slack below 1.621 ns
   eco: after moving clock gate entries port skew slow +0.442 ns at u_far.write_data[2]$_DFF_PN0_, 0 of 1210 port registers beyond 0.5 ns
   eco_fix: 12 buffers for slew and capacitance
   eco_fix: 136 nets to route again
   eco: after repair and routing
   eco: slow setup 0.058 ns, hold 0.045 ns
   eco: typ setup 1.817 ns, hold 0.058 ns
   eco: fast setup 2.521 ns, hold 0.024 ns
   eco: after repair and routing port skew slow +0.440 ns at u_far.write_data[2]$_DFF_PN0_, 0 of 1210 port registers beyond 0.5 ns

The base's eco_fix, eco_fix_finish and final stages ran again at 01446f9 by
make (run eco-fix-5). No port register was past 0.45 ns at the new step, so
nothing moved, and the setup repair that runs first since 6862d7a changed
nothing: the ``6_final.odb`` is byte for byte the one that run signoff-5
judged (SHA-1 bb6c731de650...).

The margin on slew and capacitance (reduced-fix-7, eco-fix-6)
-------------------------------------------------------------

Run reduced-pre-1 is ``signoff run signoff/lubeck_ibc.toml -D variant=reduced
--only timing,layout,decks -j 6`` on the final database of reduced-fix-6. All
16 checks that it ran passed but one (SIGNOFF FAIL, as a partial run):
placement, antenna, grid, parasitics, slack (setup +0.058 ns, hold +0.029
ns), corners, power (90.92 mW), macros, exceptions, constrained, clocks,
sdc, routing, LVS, IR and DRC passed, and electrical failed on two pins at
the slow corner in both modes:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_far.u_far_p1_high.sram/A_REN 0.5995 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_cmd.u_walk.unit_step_bv_y[13]$_DFF_PN0_/Q 300.1 fF (at most 300)

Neither pin was over its limit at eco_fix's reading of the layout before its
changes. OpenSTA, reading the final database at the same parasitics, gave
the same two figures (0.5995 ns, 0.3001 pF), so the pins went over in the
routing of the changed nets and the antenna repair of eco_fix_finish (three
diodes). Since da8a453 eco_fix reads the 1,000 worst slew and capacitance
pins (``report_check_types -max_count 1000``) and mends every pin above 97%
of its limit, with the same buffers as before; the stage's log still words
each such pin as "over its limit". On the final database of reduced-fix-6
that rule picks six pins, the two over among them.


Both layouts rebuilt with the margin (reduced-fix-7, eco-fix-6)
---------------------------------------------------------------

``make final`` at da8a453 on both outlines, side by side at eight threads a
stage. On the reduced layout 22 pins were within 3% of their limit, 19
buffers went in (12 before) and 178 nets were routed again; on the base 32
pins, 28 buffers and 78 nets. The ECO's readings of the finished layouts:

======================= ======================= =======================
figure                  reduced-fix-7           eco-fix-6 (base)
======================= ======================= =======================
setup, slow             +0.058 ns               +0.091 ns
hold, slow / typ / fast +0.045 / +0.058 /       +0.027 / +0.015 /
                        +0.024 ns               -0.008 ns
port skew, slow         0.442 ns, 0 over        0.415 ns, 0 over
slew or capacitance     none over               none over
======================= ======================= =======================

The base's miss is one endpoint, ``u_window.y_lower_write_data[0]`` (D), whose
shortest path runs from ``u_recon.write_data[0]`` through the new buffer
beside that register's output (``eco_fix_electrical_*``, a buf_8 driving
191 fF and four loads) and a buf_1. The stage's estimate before routing had
read +0.030 ns as the worst hold slack of the whole design.

The hold margin behind the stage's own cells (reduced-fix-8, eco-fix-7)
-----------------------------------------------------------------------

Since a814ade an endpoint whose shortest path runs through a cell that
eco_fix added gets a delay cell until its hold slack reads 0.07 ns, within
the same setup bounds as the hold repair's leftovers. ``make final`` at
a814ade on both outlines:

======================= ======================= =======================
figure                  reduced-fix-8           eco-fix-7 (base)
======================= ======================= =======================
delay cells, that rule  11                      56
nets routed again       319                     376
setup, slow             +0.059 ns               +0.042 ns
hold, slow / typ / fast +0.045 / +0.058 /       +0.015 / +0.012 /
                        +0.024 ns               -0.008 ns
port skew, slow         0.438 ns, 0 over        0.385 ns, 0 over
======================= ======================= =======================

The new cells went almost all before SRAM data and address pins, behind the
hold repair's own buffers. The base's endpoint of eco-fix-6 got none: its
estimate before routing was at least 0.07 ns, and it came out at -0.008 ns
once routed, as before (a probe of the finished layout at sign-off's
parasitics read the same path, buf_8 at 191 fF). The estimate of a net that
this stage changes can thus be more than 0.07 ns off in hold. The cure that
follows from it, a second pass over the routed and extracted layout that
mends what the first left, is not written; the base at a814ade stands with
that one miss, and the base that is signed off is eco-fix-4's (run
signoff-5, made again by make at 01446f9 as eco-fix-5).

Two passes (eco-fix-8, eco-fix-9)
---------------------------------

A probe on the finished layout that eco-fix-7 started from (the base's
``5_5_eco_finish``) repeated the stage's steps up to the buffer beside
``u_recon.write_data[0]`` and read the path to
``u_window.y_lower_write_data[0]`` at the fast corner: +0.272 ns before the
buffer, +0.072 ns after it, just above the 0.07 ns margin, so no delay cell
went there. The estimate of the buffer's new 0.19 pF net gave the last cell
of the path 0.190 ns; the extracted route of eco-fix-7 gives it 0.128 ns,
and the endpoint came out at -0.008 ns.

Since 3e8d96b the eco_fix stage runs ``flow/eco_fix.tcl`` twice. The first
pass works as before on the finished layout and writes
``5_6_eco_fix_first``. The second reads that routed layout with its extracted
wires at the three corners and, if setup or hold misses at a corner, a pin
is over its slew or capacitance limit or a port register is more than 0.5 ns
from the mean clock arrival, repairs it the same way and routes what it
changed; with no miss it keeps the layout as it is. The margin behind the
stage's own cells went up to 0.10 ns.

eco-fix-8 showed a fault of that margin rule: it counted every cell that
was not placed at the stage's start as added, so the macros (firm) and the
pass-through registers (locked) counted, and every macro input below the
margin got a delay cell (148 in the first pass). Since e9efb8c a cell counts
as added when the stage's start had no instance of its name, taken afresh
each round. The base, ``make final`` at each commit:

=============================== ================== ==================
figure                          eco-fix-8          eco-fix-9
                                (3e8d96b)          (e9efb8c)
=============================== ================== ==================
first pass: buffers for slew    28                 28
and capacitance
first pass: delay cells behind  148                2
added cells
first pass: nets routed again   557                81
first pass estimate, before     +0.114 / +0.030 ns +0.109 / +0.030 ns
routing: setup slow / hold fast
first pass routed, extracted:   -0.024 / +0.018 ns +0.051 / +0.002 ns
setup slow / hold fast
second pass                     1 setup buffer,    no miss, layout
                                13 delay cells,    kept
                                31 nets routed
after eco_fix_finish: setup     -                  +0.093 / +0.002 ns
slow / hold fast (stage's read)
=============================== ================== ==================

In eco-fix-9 the two delay cells went before ``u_fillreq_skid.spare_data[11]``
(behind the hold repair's own delay cell) and before
``u_window.y_lower_write_data[0]``, the endpoint of eco-fix-6 and -7, which
the estimate now read at +0.171 ns. The estimate before routing and the
extracted routed layout differ by 58 ps in setup at slow and by 28 ps in hold
at fast.

The reduced outline with the base's chains (reduced-fix-9 to -11)
-----------------------------------------------------------------

On the reduced layout of run reduced-order-3, routed with no violation and
finished by the ECO and eco_finish, the finished layout read at slow: setup
-0.117 ns, hold -0.155 ns at fast, and 92 of 1,212 port registers more than
0.5 ns after the mean clock arrival, led by the fill skid's
``out_data[58]`` at +0.760 ns (48 of ``u_fill_skid.out_data``, 42 of its
spare entries, two command queue entries). The fill skid's head gate hangs
below a chain of tree buffers that reaches it at 2.43 ns, and five buffer
stages follow the gate.

==================== ======= ========================================================
run                  commit  outcome
==================== ======= ========================================================
reduced-fix-9        e9efb8c the first tree buffer to come out had a name with
                             escaped brackets (``clkbuf_3_1_0_u_cmd.u_queue.g_entry\[0\]
                             .entry_clk``); remove_buffers quoted it once more, found no
                             instance, worked on every buffer of the design and
                             crashed the session (segmentation fault)
reduced-fix-10       92e241d the buffer handed over as an instance: three tree buffers of
                             the command queue entries came out, then the global
                             router refused the merge of the nets of entry 4's tree
                             (GRT-0013, its root net not in its structures) and the
                             stage stopped
reduced-fix-11       this    tree buffers taken out by hand: the loads move to the
                             upstream net, the buffer is deleted, and the empty net
reduced-fix-11       this    tree buffers taken out by hand: the loads move to the
                             upstream net, the buffer is deleted, and the empty net
                             after routing; six came out (four of the command queue
                             entries, two below the fill skid's head gate)
eco-fix-10           this    the base at the same flow: after its two tree buffers came
                             out by hand, the first insert_buffer of the slew step
                             stopped with EST-0104 (inconsistent parasitics state);
                             the base's signed-off database stays eco-fix-9's
==================== ======= ========================================================

reduced-fix-11 (commit b692eaa, ``make VARIANT=reduced final`` from the
reduced-order-3 placement) was stopped in the second pass's detailed route,
because its layout could not pass sign-off and the session had no time for
another round. What the two passes read, at sign-off's parasitics for the
extracted rows and on the stage's estimate for the others:

==================================== =============== ================ ===============
reading                              setup, slow     hold, worst      port skew, slow
==================================== =============== ================ ===============
finished layout (before eco_fix)     -0.117 ns       -0.155 ns (fast) 0.760 ns, 92 over
first pass, estimate before routing  -0.117 ns       -0.053 ns (fast) 0.509 ns, 12 over
first pass routed, extracted         -0.111 ns       -0.083 ns (fast) 0.543 ns, 24 over
second pass, estimate before routing -0.111 ns       +0.030 ns (fast) 0.727 ns, 29 over
==================================== =============== ================ ===============

The first pass also left 2 pins over their slew limit and 10 over their
capacitance limit once routed. Three causes were read from the logs and
are not fixed:

* Setup: the worst endpoints are window bank output capture registers
  (``u_window.y_odd_lower_capture[8]`` and ``[9]``, -0.111 ns, 22 endpoints
  at the second pass), which the resizer cannot improve; the clock tree
  stage had already left ``y_odd_lower_capture[9]`` at -0.079 ns. The path
  runs from the bank's clock pin through its output, so the bank's clock
  arrival against its capture registers decides it (the project's own SRAM
  clock pin target, row clock_tree).
* Port skew: the fill skid's head gate hangs 2.43 ns into the ``clk`` tree
  at slow, with five buffer stages below it. Taking tree buffers out, moving
  the gate's entry and upsizing brought the fill skid to 0.509 ns on the
  estimate and 0.543 ns routed.
* The second pass made port skew worse: it took out
  ``clkbuf_6_15__f_clk_regs`` for ``u_passthru.out_data[107]`` (0.454 ns late),
  and the pass-through registers that stay on the upstream net, now loaded by
  that buffer's sinks as well, came out 0.727 ns late
  (``u_passthru.south_stage[99]``). The rule checks the register that it
  serves and the driver's load count, not the other port registers below the
  upstream net, as the gate entry move does.

est-probe-1: EST-0104 on a small design
---------------------------------------

Run est-probe-1 (flow of dbff404) reproduced the stop of run eco-fix-10 on
the flow's own small example design for this kit, routed by the installed
flow at one thread, with the script ``tests/cases/est0104/probe.tcl`` and its
``MODE`` setting. The script loads the routed database, routes it globally,
estimates parasitics from the global route, runs ``repair_timing -setup``,
takes one buffer out that another buffer drives, estimates the joined net,
and calls ``insert_buffer`` on it. What each mode printed:

=================== ============================================================ ===========
mode                edit                                                         insert_buffer
=================== ============================================================ ===========
control             none                                                         passed
none                loads moved to the upstream net, buffer deleted              EST-0104
destroy_now         the same, and the empty net deleted at once                  EST-0104
estimate_empty      the same, the empty net estimated as well                    EST-0104
reest               the same, then ``estimate_parasitics -global_routing``       EST-0104
outside_grt         the edit made outside the incremental global route           EST-0104
no_repair_first     no ``repair_timing`` before the edit                         EST-0104
sta_edit            the edit through OpenSTA's disconnect_pin, connect_pin,      EST-0104
                    delete_instance and delete_net
late_destroy        loads moved only; the buffer kept until after insert_buffer  EST-0104
late_both           as late_destroy, both nets estimated                         EST-0104
=================== ============================================================ ===========

So a reconnection of load pins by hand, in the database or through OpenSTA,
leaves the estimator in a state that the resizer's next step refuses, and
neither a new estimate of every net nor the order of the steps clears it.
The modes reest and late_destroy were read from the failing line only;
the cause inside the estimator was not found (the installed build carries
no source). On the base the removal worked through ``remove_buffers`` up to
e9efb8c. Not tried: making the removal the stage's last edit, after every
resizer step, or making it a stage of its own before the layout is loaded
and extracted.

The same commit changes the removal rule for the cause of reduced-fix-11's
port skew: a tree buffer comes out only where the upstream net drives tree
buffers alone and every other port register below the upstream net is at
most 0.30 ns late at slow. The rule has not been run on either layout.

est-probe-2: a new session after the hand edit
----------------------------------------------

Run est-probe-2 (this commit's ``tests/cases/est0104/probe.tcl``, the same
example design routed by the installed flow at two threads, probe sessions at
one thread) tried the two ways out that est-probe-1 left untried:

=============== ================================================================ ============
mode            what the session does                                            result
=============== ================================================================ ============
control         no edit, then ``insert_buffer`` on the upstream net              passed
none            loads moved to the upstream net, buffer deleted, then            EST-0104
                ``insert_buffer`` on the upstream net (as in est-probe-1)
replace_after   the same edit, then ``replace_cell`` on the upstream net's       passed
                driver
edit_write      the same edit, routed globally and written to a database         passed
fresh           a new session loads that database and calls ``insert_buffer``    passed
                on the joined net
=============== ================================================================ ============

So the state that the resizer refuses lives in the session that made the
edit, and a session that loads the edited database does not carry it;
resizing a cell after the edit is accepted. The last-fix stage therefore
runs in three passes: a clock pass (``flow/eco_fix_clock.tcl``) that takes
the tree buffers out and moves clock gate entries by hand, upsizes tree
buffers with ``replace_cell``, and routes what it changed, with no
``insert_buffer`` after the edits; then the first and second passes
(``flow/eco_fix_repair.tcl``), which load that layout, extract it, and
repair slew, capacitance and hold without any hand edit.

reduced-skew-1: the window bank's clock against its capture registers
---------------------------------------------------------------------

Run reduced-skew-1 read the reduced outline's clock tree database (this
session's rebuild from 6bdc744 through the tree stage) with placement
estimates at the three corners. The worst setup endpoint was
``u_window.y_odd_lower_capture[9]`` at -0.085 ns (slow), on a path from the
Y odd lower bank's A_CLK through A_DOUT[9]: the bank's clock pin arrived at
4.057 ns, behind six balancing delay buffers (``delaybuf_23_clk`` to
``delaybuf_28_clk``) and a leaf buffer, its clock-to-output took 6.993 ns,
and the capture register's clock, below its own clock gate, arrived at
3.049 ns. Against the mean register arrival of 3.256 ns, the bank's clock
pins were 0.61 ns late, those of one far buffer 0.58 ns, and those of two
more window banks 0.37 ns; 24 capture endpoints of that bank were below
0.05 ns.

The late SRAM clock rule of the clock passes (``flow/eco_fix_clock.tcl``)
was run on the same database with its global routing calls left out: it
moved five buffers that drive one macro's clock pins alone up their own
path (to ``delaynet_23_clk``, ``delaynet_184_clk`` and
``delaynet_193_clk``), and took out the thirteen delay buffers that then
drove nothing. Read again on placement estimates:

=============================== ============== ==============
figure (slow)                    before         after
=============================== ============== ==============
worst SRAM clock pin offset      +0.609 ns      +0.152 ns
earliest SRAM clock pin offset   -0.176 ns      -0.176 ns
worst setup slack                -0.085 ns      +0.009 ns
worst hold slack                 +0.025 ns      +0.025 ns
=============================== ============== ==============

The worst setup endpoint after it is the fill skid's spare gate enable
(``fill_valid`` to ``u_fill_skid.spare_gate.gate_cell/GATE``). The rule has
not yet run on a routed layout.

Four passes at 3dca567: eco-fix-11 (base) and reduced-fix-12 (reduced)
-----------------------------------------------------------------------

Both outlines were rebuilt from synthesis on an empty build folder at commit
3dca567, every stage at eight threads, the two side by side, and ran the
last-fix stage in its four passes (two clock passes, two repair passes).

========================================= ======================= =======================
reading (the stage's own, extracted)      eco-fix-11 (base)       reduced-fix-12
========================================= ======================= =======================
as finished: setup slow / hold fast       +0.109 / -0.012 ns      -0.119 / -0.067 ns
as finished: port skew slow               0.598 ns, 12 over       0.767 ns, 116 over
first clock pass: tree buffers out        2 (fill skid spare)     6 (command queue
                                                                  entries, fill skid head)
first clock pass: SRAM clock buffers      0                       5 moved, 17 delay
moved up the tree                                                 buffers taken out
first clock pass routed: port skew slow   0.429 ns, 0 over        0.513 ns, 6 over
second clock pass                         nothing to fix, kept    2 tree buffers out, 2
                                                                  leaf buffers buf_16;
                                                                  0.426 ns before routing
first repair pass: slew/cap buffers       28                      22 (10 port buffers
                                                                  skipped, RSZ-3015)
second repair pass                        no miss, kept           setup -0.037, hold and
                                                                  cap misses; repaired
sign-off of the final database            signoff-7: PASS         signoff-reduced-2: FAIL
========================================= ======================= =======================

On the reduced layout the late SRAM clock rule worked as on the tree
database of reduced-skew-1: the Y odd lower bank's capture registers, which
had missed setup in every earlier reduced run with the base's scan order, no
longer appear among the worst paths. What the reduced layout still missed
(run signoff-reduced-2, ``runs/signoff_reduced_2.rst``):

* Setup -0.071 ns at slow on the enable of the command queue entry 4 clock
  gate (``u_cmd.u_decode.state[3]`` to ``u_cmd.u_queue.g_entry[4].u_gate``).
  The second repair pass brought setup to +0.060 ns, and its own buffers for
  slew and capacitance (one beside ``u_far.luma_a_group[30]``, one at
  ``A_ADDR[4]`` of two Cb banks) took it to -0.048 ns before routing.
* Ten output port buffers of the ``ilf_data`` pins on the north edge drive
  up to 0.356 pF against their 0.30 pF limit. The stage's slew and
  capacitance step called ``insert_buffer`` with the port as the only load,
  which the resizer refuses (RSZ-3015, no loads specified), so nothing was
  done.
* Fanout over 8 on three clock nets: the tree stage's leaf split gave
  ``clknet_0_u_pic_skid.spare_clk`` (32 loads over 559 um) 11 leaf
  buffers, and ``u_pic_stage.spare_clk`` and ``u_recon.residual_clk`` 10;
  and on two signal nets (``_54410_/Y`` 11, ``wire35663/X`` 10).

reduced-fix-probe-1: a third repair pass on reduced-fix-12
----------------------------------------------------------

Run reduced-fix-probe-1 ran the stage's script once more as a repair pass
on reduced-fix-12's routed layout (``5_6_eco_fix_routed``), with two steps
that commit eaa14d2 then added to ``flow/eco_fix_repair.tcl``: an output
port's buffer over its limit becomes a buf_8 (``replace_cell``), and setup
is repaired once more after the slew and capacitance buffers. It made the
ten port buffers buf_8, and setup stayed at +0.060 ns before routing. Its
routed layout, extracted and read by the same script once more, gave setup
+0.060 ns at slow and no pin over its slew or capacitance limit. That
reading showed hold at -0.083 ns at fast, but the hold repair that followed
found three endpoints and ended at +0.030 ns with no cell added, as the
stage's reading of reduced-fix-12's second pass had done while sign-off
read +0.020 ns at fast on its final database; the cause of that first
hold reading was not looked into. The probe's databases are not
part of any signed-off result. eaa14d2 also adds a third repair pass to the
stage, since the second pass's own routing left misses on the reduced
layout. Neither change has been run through ``make`` on either outline.

Five passes at bbde3b0: eco-fix-12 (base), reduced-fix-13 and -14
-----------------------------------------------------------------

Run eco-fix-12 is ``make VARIANT=base final`` at bbde3b0, from the routing
stage on (the tree database was unchanged, ``runs/clock_leaves.rst``), at
eight threads a stage, beside the reduced runs. Of the last-fix stage's five
passes, the second clock pass found nothing to fix, the first repair pass
added 28 slew and capacitance buffers and one hold cell, and the second and
third repair passes found no miss and kept the layout. Its final database
is byte for byte equal to that of eco-fix-11 (SHA-1 4e564ad4...), so the
steps added since 3dca567 have nothing to act on in the base.

Run reduced-fix-13 is ``make VARIANT=reduced final`` at the same commit,
started beside it. Its finished layout read setup -0.525 ns at slow and
port skew 0.884 ns with 144 port registers over 0.5 ns. The worst path is
a window bank read into its capture register, whose clock comes 1.29 ns
before the bank's:

.. code-block:: text

   3.922    3.922   clock network delay (propagated)
   0.000    3.922 ^ u_window.u_bank_cr_even_upper.sram/A_CLK
   7.041   10.963 ^ u_window.u_bank_cr_even_upper.sram/A_DOUT[7]
   0.211   11.174 ^ wire31196/X (sg13g2_buf_8)
   2.636   11.106   clock network delay (propagated)
  -0.525            slack (VIOLATED)
   eco_fix: u_window.u_bank_cr_even_upper.sram/A_CLK is 0.608 ns late and has no buffer of its own

With the tree stage's second level of leaf buffers, the bank's two clock
pins share a leaf net with other sinks, so the late SRAM rule, which moves
only a buffer that drives one macro alone, left them. The first clock pass
took the port skew to 0.427 ns; setup stayed at -0.525 ns, which no repair
pass can shorten, and the run was stopped in the second clock pass.

Since 27ae537 the clock pass moves such a macro's clock pins themselves up
their path, by the same bounds (nearest to the register mean, not more
than 0.30 ns before it, at most eight loads on the new net, and the macro's
own setup and hold slack). Probe run probe-clock-sram-1 ran the changed
clock pass on reduced-fix-13's finished layout: it moved seven SRAM clock
buffers or pin groups, the Cr even upper bank's pins 0.587 ns earlier, and
read setup -0.272 ns before routing. Its routed layout, extracted with the
kit's rules by a scratch script and read at slow, put the bank's capture
register at +0.08 ns and left four logic endpoints of the command unit
below zero (``u_cmd.u_queue.walk_pointer[4]`` -0.27 ns), which are the
repair passes' work.

Run reduced-fix-14 is ``make VARIANT=reduced final`` at 27ae537 from the
last-fix stage on. Its first clock pass gave the probe's moves and
readings, the second read setup -0.274 ns and moved nothing more, and the
first repair pass read setup +0.088 ns and hold +0.033 ns before routing.
The second repair pass read the first one's routed layout, extracted, at
setup +0.123 ns at slow and hold -0.024 ns at fast, and port skew 0.621 ns
at slow with 18 of the fill skid's output registers over 0.5 ns, below the
skid's head clock gate. The second clock pass had read 0.572 ns there on
the first clock pass's routed layout, against 0.427 ns estimated before
routing, and found no move within its bounds: the gate entry rule found no
net up the tree that keeps every port register below the gate within
0.45 ns, and the tree buffer rule kept the leaf buffers, since registers
below their upstream nets were as late. The subtree's buffers are those of
reduced-fix-12, whose finished layout started at 0.767 ns with 116
registers over, against 0.884 ns with 144 here; the cause of that
difference was not traced. The repair passes make no clock edit, so the
reduced layout of this run would miss port skew at sign-off.

The second repair pass then stopped, and with it the stage:

.. code-block:: text

   eco_fix: output6732/X near or over its limit on ilf_data[17], a port's net: output6732 made a buf_8
   eco_fix: 0 buffers for slew and capacitance
   [INFO RSZ-0098] No setup violations found
   [ERROR EST-0104] inconsistent parasitics state
   Error: eco_fix.tcl, 239 EST-0104

The first repair pass had resized ten output port buffers and then inserted
35 buffers for slew and capacitance before the same ``repair_timing``, and
ran through; here the one ``replace_cell`` was the last edit before it.
The run reached no sign-off.

Probe run probe-port-last-1 ran the second repair pass again on
reduced-fix-14's first-pass layout (``5_6_eco_fix_first``) from a scratch
copy of the flow scripts, in which the output port buffers are resized
after every other repair of the pass. It ran through the repairs without
EST-0104 and read, before routing:

.. code-block:: text

   eco_fix: output6732/X near or over its limit on ilf_data[17], a port's net: output6732 becomes a buf_8
   eco_fix: 1 output port buffers made buf_8
   eco: slow setup 0.089 ns, hold 0.060 ns
   eco: fast setup 2.367 ns, hold 0.032 ns

It was stopped during routing. The change is in ``flow/eco_fix_repair.tcl``
since 39b6dfc; no ``make`` run has used it, and
the port skew of the fill skid's registers is left as it was.


Late leaves of a gated tree (68301bc)
-------------------------------------

A scratch script read reduced-fix-14's clock-pass layout
(``5_6_eco_fix_clock``, with the extraction its first repair pass made, at
slow) from the fill skid's head gate down. The late registers hang below
four leaf buffers that the post-tree leaf split put beside them, north of
the gate, while the tree buffers that drive those leaves sit 300 to 360 um
south, where the split grouped the skid's other registers:

.. code-block:: text

   gate u_fill_skid.head_gate.gate_cell loc 2851200 1013040 CLK -0.488 GCLK -0.285
     clock_gate_buffer_831244 sg13g2_buf_16 at (2851 1017) in -0.285 out -0.120 fanout 5
       clock_leaf_194_231548 sg13g2_buf_16 at (2815 730) in 0.006 out 0.208 fanout 2
         clkbuf_4_2_0_u_fill_skid.head_clk sg13g2_buf_16 at (2798 730) in 0.210 out 0.335 fanout 1
           clock_leaf_196_031552 sg13g2_buf_16 at (2834 1055) in 0.433 out 0.616 fanout 6
             6 sinks 0.618 .. 0.619

(arrivals in ns from the mean register arrival.) The gate's own buffer
drives a net 40 to 140 um from those leaves 0.42 to 0.55 ns earlier. The
clock passes now move such a leaf: for a port register later than 0.45 ns
at slow below a clock gate, the leaf that drives it (and only registers)
is connected to another net of the same gated tree with fewer than eight
loads, the one whose predicted arrival brings the latest port register
below it nearest to 0.2 ns, where every port register below stays within
0.45 ns and the gain is at least 0.1 ns (``flow/eco_fix_clock.tcl``, late
leaves of a gated tree). The arrival on the new net is predicted from its
driver's arrival and 0.4 ps per um of distance.

The registers' setup slack limits the move. Their data comes from the fill
port through hold delay cells that the hold repair added while their clock
came later still: ``fill_data[62]`` to ``out_data[62]`` had 0.474 ns of
setup at slow through four ``dlygate4sd3_1`` of 0.7 ns each, and 0.509 ns
of hold slack at fast. Where the setup slack is short of the gain and
0.1 ns, the rule takes those cells out of the short setup paths as far as
hold allows: at every corner the worst hold path through each cell keeps
0.1 ns after the fast delays of all cells taken from it.

Probe runs, each from a scratch copy of the flow scripts:

.. list-table::
   :header-rows: 1

   * - run
     - pass and input
     - result
   * - probe-leaf-1
     - first clock pass on reduced-fix-14's ``5_5_eco_finish``, setup margin
       0.3 ns and no hold cell removal
     - clock_leaf_192 moved (0.172 ns predicted); clock_leaf_196's
       registers stayed at 0.551 ns, held by setup; stopped
   * - probe-leaf-2
     - the same with a setup margin of 0.1 ns
     - the same moves; stopped in routing
   * - probe-leaf-3
     - second clock pass on reduced-fix-14's ``5_6_eco_fix_clock_first``
     - clock_leaf_192 and clock_leaf_193 moved to the gate's buffer net;
       0.545 ns at slow before routing, 6 over. Ran through; a scratch
       extraction of its routed layout read their registers at +0.07 ns
       (predicted +0.08 ns), clock_leaf_196's at 0.616 ns and
       clock_leaf_195's at 0.497 ns
   * - probe-leaf-4
     - as probe-leaf-3, reporting the limit
     - clock_leaf_196: setup slack below 0.196 ns, largest gain 0.480 ns;
       clock_leaf_195: 0.015 ns and 0.361 ns; stopped
   * - probe-leaf-5
     - with the hold cell removal
     - segmentation fault: the removal's hold path search freed the path
       ends of the setup search it was called from
   * - probe-leaf-6
     - as probe-leaf-5, the setup paths read out before the hold search
     - four leaves moved, nine hold cells (0.61 to 0.68 ns at slow) and
       three tree buffers out; before routing: port skew 0.427 ns at slow
       with none over 0.5 ns, setup -0.274 ns at slow (the command unit's
       endpoints that the repair passes mend), hold +0.006 ns at fast;
       stopped in routing

.. code-block:: text

   eco_fix: clock_leaf_196_031552, the leaf of u_fill_skid.out_data[49]$_DFF_P_, moves from clknet_4_2_0_u_fill_skid.head_clk to clock_gate_buffer_8_net31238: latest port register below 0.572 ns late, 0.480 ns earlier by prediction, setup slack below 0.196 ns
   eco_fix: hold delay cell hold36461 (0.632 ns at slow) is taken out of the setup paths into the registers of clock_leaf_196_031552
   eco: after moving late leaves port skew slow +0.427 ns at u_cmd.u_queue.g_entry[0].entry[40]$_DFF_PN0_, 0 of 1212 port registers beyond 0.5 ns

Weakness, listed: the prediction of the new wire is a distance rule read
off one tree; the probe-leaf-3 routing agreed within 0.01 ns for two leaves
on the gate's buffer net, and the routed readings of reduced-fix-14 came
0.15 ns later than the estimate before routing elsewhere in the same
subtree. The second clock pass reads the first one's routed layout and
applies the rule again; nothing reads the second pass's own moves before
the repair passes, which make no clock edit.

Runs reduced-fix-15 and eco-fix-13 (68301bc)
--------------------------------------------

Run reduced-fix-15 is ``make VARIANT=reduced final`` at 68301bc, from the
last-fix stage on (earlier stages those of reduced-fix-14); run eco-fix-13
is ``make VARIANT=base final`` at the same commit beside it, also from the
last-fix stage on. Each took about two hours, eight threads a stage.

Reduced, port skew at slow by pass (``eco:`` lines of the stage's logs):

.. code-block:: text

   5_6_eco_fix_clock_first  as finished        +0.884 ns, 144 of 1212 over
                            tree buffer rule   +0.551 ns, 6 over
                            leaf rule          clock_leaf_192 and clock_leaf_196 moved, five hold cells out: +0.438 ns
                            before routing     +0.428 ns, 0 over
   5_6_eco_fix_clock        as finished        +0.517 ns, 6 over (routed and extracted)
                            leaf rule          clock_leaf_193 and clock_leaf_195 moved, six hold cells out: +0.427 ns
   5_6_eco_fix (first repair)  as finished     +0.426 ns, 0 over; setup -0.274 ns, before routing +0.096 ns
   5_6_eco_fix_second       as finished        +0.428 ns; setup +0.107 ns; hold -0.024 ns at fast, "repaired again"
   5_6_eco_fix_third        as finished        +0.429 ns; setup +0.107 ns; hold -0.024 ns at fast, "repaired again"
   5_7_eco_fix_finish       after routing      +0.429 ns at slow, +0.301 typical, +0.242 fast

Sign-off then read port skew 0.429 ns at slow and passed (signoff-reduced-3).
The before-routing estimate and the routed reading agree within 0.01 ns
here, where they differed by 0.15 ns in reduced-fix-14: the moved leaves
hang on short nets beside them.

The hold reading at the top of the second and third repair passes was
-0.024 ns at fast, and each pass's hold repair, a few steps later in the
same session, then found no hold violation (``RSZ-0033``) with its margin
of 0.03 ns, and read +0.032 ns before routing with no hold change. A
scratch script that extracted the final database and read it with the fast
corner alone found +0.034 ns, and sign-off read +0.034 ns. The first
reading of each pass is therefore pessimistic by about 0.06 ns at fast; it
made the second and third passes route again where nothing needed it. The
cause (the three corners read together, or the global-routing estimates the
session sets before reading the extraction) was not traced; it is the
same kind as the -0.083 ns reading of an earlier run.

The base: the clock passes took out the same two split buffers as before
and found no late leaf (0.382 ns after the tree buffer rule) and no late
SRAM clock; the repair passes found nothing to repair. Its final database
is byte for byte equal to that of eco-fix-11 and eco-fix-12 (SHA-1
4e564ad46c64...), and run signoff-9 passed on it.
