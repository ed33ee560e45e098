Far read queue placement in the reduced outline
===============================================

RTL of 9b5cdb9. Figures are from OpenROAD sessions on the databases named,
at the slow corner unless stated.

The reduced layout of make-signoff-6
------------------------------------

make-signoff-6 routed the reduced outline with no global-route overflow and
no detailed-route violation, but global routing needed 26 of its 30 extra
iterations (the base needed fewer), and the ECO stage read the routed layout,
extracted, at -8.733 ns setup and -2.750 ns hold, with 544 pins over the slew
limit, the worst at 8.16 ns on the D pins of ``u_far.g_queue[*].chroma_entry[2]``:

.. code-block:: text

   eco: as routed
   eco: slow setup -8.733 ns, hold -2.750 ns
   u_far.g_queue[2].chroma_entry[2]$_DFF_PN0_/D    2.51    8.16   -5.65 (VIOLATED)

That net, ``u_far.read_data[34]``, has a half-perimeter of about 650 um (a
``mux2_1`` at (2,913, 739) in the lower far channel, eight queue flops at
y = 1,026 to 1,052 in the upper one) and 0.996 pF of extracted capacitance.
Its global route leaves the upper channel westward, runs north to
y = 1,750 um, west to x = 1,548 um past the right bank column, and back:
the far macros block Metal1 to Metal4, no signal layer runs north and south
over them, and the corridor west of the stack was full. 220 nets of the
reduced layout had more than 0.3 pF (102 in the base), 57 more than 0.5 pF
(4 in the base); the largest are the far queue data nets and the buffers that
placement put on them (``net28025`` to ``net28039``, 0.77 to 1.01 pF), and
gated clocks of the far buffer.

The cause is in placement. The global placer counts a wire by its
straight length, as if it could cross the stack. It put the queue flops
fed from the high macros (chroma entry bits 16 to 63, read bits 48 to 95)
partly south of the stack (83 flops), and flops fed from the low macros in
or next to the upper channel (56):

=========================== ======== ======== ======== ======= ========
queue flops (3_place.odb)   lower    upper    corridor south   west
                            channel  channel
=========================== ======== ======== ======== ======= ========
chroma, from high macros    1        0        300      83      0
chroma, from low macros     0        56       72       0       0
luma (either half)          93       0        162      0       1
=========================== ======== ======== ======== ======= ========

(The base placed them alike: 54 south, 28 low-fed flops in the upper
channel.)

``runs/far_queue_place.png`` (``scripts/far_queue_picture.py``, x from
2,200 um to the core edge, y 350 to 1,400 um) shows the queue flops of the
placement of make-signoff-6 (left), probe-far-queue-1 (middle) and
probe-far-queue-3 (right): chroma bits from the high macros red, from the
low macros blue, luma green.

Probe probe-far-queue-1: every queue flop in its channel
--------------------------------------------------------

``flow/far_queue_place.tcl`` in its first form laid out all 768 queue flops
before global placement, in the channel of the macros that feed them, in
every other row, ordered by the x of their data pin, and locked them during
global placement: chroma bits from the high macros in the upper channel, the
others and every luma bit (whose select also takes the high macros' bit) in
the lower channel. Placement reached worst slack +0.382 ns with ideal clocks
(+0.351 before), but 248 luma flop outputs now left the lower channel for
the head select, which the placer put in the corridor, and the channels'
mouths took 795 and 799 nets against 476 and 458. Global routing after the
tree had 6,645 overflowing GCells in the report after 15 of its extra
iterations (62 in make-signoff-6), all over the far stack, and was
stopped there.

Probes probe-far-queue-2 to -4
------------------------------

Each of these ran the reduced placement with a form of the script and then
the flow's global route alone (``make VARIANT=reduced route-probe``: no
clock tree, the flow's layer adjustments, 30 extra iterations). The same
probe on the placement of make-signoff-6 converged after 12 extra
iterations, 6,972,652 um of wire.

================= ================================================ ========== ============
probe             queue flops laid out before global placement     overflow   wire (um)
================= ================================================ ========== ============
make-signoff-6    none (the placement that the flow made)          0          6,972,652
probe-far-queue-2 the 512 chroma flops in their channels, each     3,299      8,046,093
                  group centred on its pins (128 at the east end
                  of the lower channel, 384 across the upper);
                  luma left to the placer
probe-far-queue-3 the 512 chroma flops in the corridor, level with 67         7,698,938
                  the mouth of the channel that feeds them (16 and
                  48 of every other row); luma left to the placer
probe-far-queue-4 as probe-far-queue-3, with the 256 luma flops in  628        7,957,692
                  32 rows between the two groups
================= ================================================ ========== ============

In probe-far-queue-2, 139 chroma flop outputs left the upper channel for
head-select logic that the placer put in the corridor, and the overflow lay
over the stack (the queue entries' outputs named in 1,258 reports,
``far_chroma_b`` in 246). Laid out in the corridor, the flops displace the
rest of the far, fill and picture-stream logic, and the wire grows by 10 to
14%. None of the layouts routes as well as the placer's own, so none was
taken into the flow. The script of probes 3 and 4 stays in the tree as
``flow/probes/far_queue_place.tcl`` (with ``place_luma`` 0 for probe 3, 1
for probe 4), hooked in by ``flow/probes/reduced_pre_place.tcl`` and
``flow/probes/reduced_post_place.tcl`` as PRE_ and POST_GLOBAL_PLACE_TCL of
the reduced outline; the flow does not use them.

The clock tree, and the global route's layer adjustments
--------------------------------------------------------

A probe script (global route with the flow's settings, then
``estimate_parasitics -global_routing`` and the worst slack with ideal
clocks at slow, in one OpenROAD session at four threads) compared the
placement before and after the clock tree stage of make-signoff-6, with the
base's adjustments (0.65, 0.50, 0.15 and 0.15 on Metal2 to Metal5) and with
lighter ones (0.45, 0.40, 0.10 and 0.10):

==================== ============== =========== ======== ============ ======= ======== ===========
probe                database       adjustments extra    overflow     worst   slew     wire (um)
                                                iter.                 slack   misses
==================== ============== =========== ======== ============ ======= ======== ===========
probe-route-adj-0    3_place.odb    base        12       0            +0.009  64       6,975,576
probe-route-adj-0b   3_place.odb    lighter     8        0            +0.126  62       6,859,483
probe-far-queue-3t   probe 3's      base        30       70           -6.253  328      7,711,718
                     3_place.odb
probe-route-adj-1    4_cts.odb      base        30       1            -4.404  349      8,416,584
probe-route-adj-2    4_cts.odb      lighter     15       0            -0.003  67       7,768,598
==================== ============== =========== ======== ============ ======= ======== ===========

The placement alone routes without detours; after the clock tree, the
base's adjustments leave too little room round the far stack, the router
spends all its iterations and sends the far queue nets round (probe-route-adj-1
has the same nets over their slew limit as the routed layout: the buffers
``place28076`` to ``place28130`` and their loads, 6.2 to 6.8 ns). With the
lighter adjustments the same database converges in 15 iterations and
estimates -0.003 ns. The reduced outline therefore routes with them
(``flow/reduced_global_route.tcl``); the base keeps its own.
