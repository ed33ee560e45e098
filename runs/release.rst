Releases
========

After Release 1.2: the chroma reader's order
--------------------------------------------

Release 1.2's RTL (9b5cdb9) and that of build-diodes-2 let the chroma
reader read a 4:2:0 IBC unit's reference before it was reconstructed, when
the reader stood 16 units ahead of luma. Commit fc321fa mends it, and run
build-order-1 built both outlines at that RTL with the flow of 6a701c6
(``runs/chroma_order.rst``): signoff-16 (base, 29 passed) and
signoff-reduced-12 (reduced, 30 passed) printed ``SIGNOFF PASS``, and the
strict antenna check finds no SRAM net and no ratio over 220. No release
was made from it: the release bars were not run.

After Release 1.2: antenna diodes at the SRAM macros
----------------------------------------------------

Release 1.2's layouts have no antenna diodes at the SRAM pins, and its
reduced GDS has an SRAM input net at a ratio of 233 on Metal3 against 200
when read with the macro's own metal (specification, Antenna diodes at the
macros). Since 8ed5dbd the flow places those diodes. Run build-diodes-2
built both outlines with it (``runs/macro_diodes.rst``): the base passed
the whole sign-off (signoff-15); the strict antenna check finds no SRAM net
and no ratio over 220 on either outline. No release was made from it: the
release bars were not run. The reduced outline, passed through the route
check stage of 0e6f961, which routed again the one net that the router's
check marked, passed the whole sign-off in signoff-reduced-10 (30 passed).

Release 1.2
-----------

Release 1.2 is commit 84b1182, made from run make-signoff-8. Its RTL is
that of 9b5cdb9:
the far read queues of 8 groups, the packed 4:2:0 luma words and the luma queue entries of 32 bits (the reason is
in the specification, section Verification status). Its flow is that of
bdf374c, which holds the core at the outline fixed at the freeze and gives
the base outline's global route the reduced outline's layer adjustments;
later commits change records, documents and ``scripts/make_signoff.sh``
(the two sign-off runs take turns), which is not a stage input.

Run make-signoff-8 (``runs/make_signoff_8.rst``) built both outlines at
bdf374c from the floorplan on, with the synthesis of make-signoff-7 kept
(inputs unchanged). It is not a clean-clone run: the base's route stage was
continued by ``make VARIANT=base final`` after its first global route
failed, and the sign-off steps of ``make signoff`` were run again alone
(signoff-13 and signoff-reduced-8), after the pending row for the base die
was removed and after the out-of-memory killer had stopped the reduced
one. Every database comes from committed flow files, stage by stage: the
base's from bdf374c from its route stage on, the reduced outline's from
b2a1589, whose stage inputs for that outline are those of bdf374c (the
Makefile's content hashes match).

* Whole recorded sign-off: ``SIGNOFF PASS`` on both final databases, base
  in run signoff-13 (29 passed) and reduced in run
  signoff-reduced-8 (30 passed, the frozen check included).
* ``signoff run --release`` on the same databases, in the same clone at
  84b1182, the commit that records the figures of signoff-13 and
  signoff-reduced-8, each alone at eight cores: release-reduced-4 printed
  ``SIGNOFF PASS lubeck_ibc-reduced: 31 passed`` and release-base-3
  ``SIGNOFF PASS lubeck_ibc-base: 30 passed``, each with the record check,
  which compares the figures with those recorded.
* Own checks (make-signoff-8): scan shift, floorplan and scan, four-state
  reset, pin comparison and hand-off views pass; the clock tree targets do
  not (pending row clock_tree).
* The reduced database of make-signoff-8 (SHA-1 8dd4723f...) is the
  tape-out layout of Release 1.2.

After Release 1.1: the RTL of 069096a
-------------------------------------

Commit 069096a changes the RTL for the design review's row A2: each window
bank is read only for a word that the step takes from the window. Both
outlines were rebuilt at it, in one clone (``/work/release2``, a ``git
clone`` of main whose ``build`` folder was a link to an empty folder), in
three steps. None of them is a release: the release bars were not run, and
Release 1.1 stays the release.

* make-signoff-3: ``make signoff`` at 069096a, started at 02:00. Synthesis
  to routing took 30 minutes for the base and 41 for the reduced outline.
  The base's last-fix stage read port skew of 0.524 to 0.525 ns at slow on
  ``u_ilf_skid.out_data[13]`` in every one of its five passes, over the
  0.5 ns limit: the clock pass found no net of the ilf skid's gated tree
  that moved its leaf (clock_leaf_61) earlier by the rule's least gain of
  0.1 ns (the best gained 0.090 ns by prediction), and the repair passes
  make no clock edit. The run was stopped at 03:44, with the
  reduced outline in its first repair pass.
* make-signoff-4: ``make signoff`` in the same clone after a fast-forward to
  7f0b60e, whose clock pass moves such a leaf for a least gain of 0.05 ns.
  Every stage through the ECO's antenna and fill kept its database (inputs
  unchanged). The base's first clock pass moved clock_leaf_61 (0.087 ns by
  prediction) and clock_leaf_60 (0.118 ns), the routed layout read port
  skew 0.454 to 0.459 ns, and the whole recorded sign-off of that base
  database printed ``SIGNOFF PASS`` (29 passed). The reduced outline's
  clock passes wrote the same databases as make-signoff-3's (SHA-1
  18bb0d69... for both, so the new least gain did not act there), and so
  did its first repair pass (3bcff096...). Its second repair pass stopped in
  ``repair_timing`` with RSZ-0074 (no global route tree for a buffer it had
  just inserted) while it mended setup at the picture skid's clock gate
  enable (-0.732 ns) and hold at the output ports (-1.064 ns at slow), the
  stage's own readings. The run's reduced steps were stopped.
* The cause of those readings: the port budgets' reference register
  (``at_mean_arrival`` of the SDC) was picked when the stage read the SDC,
  before the extracted wires were loaded. On the reduced layout after the
  clock passes, that register (``u_recon.residual[130]``) reaches its
  clock at 4.025 ns at slow with the wires, 1.19 ns after their mean of
  2.836 ns (scratch OpenSTA sessions at slow), so every output port read
  its hold against a clock that late. The database after the first repair
  pass, read with the wires loaded first as sign-off reads it, gives hold
  +0.082 ns and setup -0.179 ns at slow. Since b228dd4 the last-fix stage
  reads the SDC again once the wires are loaded. (The comment in
  ``flow/eco_fix.tcl`` and the commit message give the offset as 0.7 ns;
  the measured figure is 1.19 ns.)
* At b228dd4, in the same clone: ``make VARIANT=reduced final`` (run
  reduced-fix-16) rebuilt the reduced outline's last-fix stage and the
  stages after it, and make-signoff-4's own check steps rebuilt the base's
  (the base's final database came out byte-equal to that of 7f0b60e,
  287fbdae...). The
  reduced last-fix stage now read hold +0.091 ns and setup -0.176 ns at
  slow, and no repair pass met that setup miss: 29 capture registers of the
  Cr odd upper window bank (``u_window.cr_odd_upper_capture[*]``), worst
  -0.183 ns.

The setup miss on the reduced outline lies in the clock: the bank's clock
pins arrive at 3.152 ns at slow, through a chain of six delay buffers below
``clkbuf_3_0_0_clk`` (delaybuf_194, 193, 188 to 192; delaybuf_192 drives six
loads and the pin sees a slew of 0.405 ns), while its capture registers'
gated tree reaches them at 2.240 ns. The first clock pass had moved both
clock pins of this bank and of the Cr even upper bank onto delaybuf_192's
net, from a leaf 0.673 ns later than the register mean, by the rule that
aims an SRAM's clock at the mean; that rule does not look at the capture
registers' own arrival, which lies about 0.6 ns before the mean here.

Results at the RTL of 069096a. Run signoff-10 repeated the base's whole
recorded sign-off from the checkout of b228dd4 on the same database and
gave the same figures (SIGNOFF PASS, 29 passed); ``runs/signoff.csv`` holds
the figures that signoff-10 and signoff-reduced-5 recorded.

================================== ========================= =========================
figure                             base (make-signoff-4,     reduced
                                   database 287fbdae...)     (signoff-reduced-5)
================================== ========================= =========================
verdict                            SIGNOFF PASS, 29 passed   SIGNOFF FAIL, 29 passed,
                                                             slack failed
setup, slow / typical / fast (ns)  +0.177 / +1.843 / +2.487  -0.183 / +1.723 / +2.385
hold, slow / typical / fast (ns)   +0.103 / +0.075 / +0.029  +0.091 / +0.060 / +0.015
port skew clk, slow (limit 0.5 ns) 0.459 ns                  0.421 ns
clock pin slew, typical            78.5 ps                   99.7 ps
IR drop VSS / VDD                  0.154 / 0.161 %           0.177 / 0.173 %
power, workload at typical         86.86 mW                  89.80 mW
bench cycles per CTU               1,337                     1,337
own checks                         scan shift, floorplan     scan shift, floorplan
                                   (47.01%), views, reset    (53.45%) pass; pin
                                   check, pin comparison     comparison passes
                                   pass; clock tree misses   (make-signoff-4); clock
                                                             tree misses; views
                                                             pass (VIEWS PASS)
================================== ========================= =========================

The reduced miss is 22 endpoints, 1.584 ns in all, every one a capture
register of the Cr odd upper bank; the last-fix stage read the same
-0.183 ns in its third pass. It stands in ``signoff/pending``. Power fell
from Release 1.1's 88.75 and 92.02 mW, as the banks read only the words
used. The clock tree check (placement parasitics) gives base insertion
3.005 ns and skew 1.334 ns, reduced 2.974 ns and 1.600 ns (pending row
clock_tree).

Probe probe-sram-move-1 read reduced-fix-16's final database in a scratch
OpenSTA session at slow with the flow's nominal SPEF, in which the worst
setup is -0.073 ns (sign-off reads the wires at 1.12 times the
capacitance, -0.183 ns). With the Cr odd upper bank's two clock pins
reconnected to delaybuf_193's net (and no wire drawn for them), its
capture paths read +0.767 ns, and the Cr even upper bank's capture paths
then lead at -0.017 ns: both banks of the pair need the move. Nothing was
written back.

Database SHA-1s (first digits) of these builds: base placement e6f9ab86,
clock tree bc56be42, route b9f9c0f0, ECO routed b57deba2, antenna and fill
1a1648ca, final 287fbdae; reduced placement a4a058ea, clock tree ec6a3e4d,
route 91f968fe, ECO routed 820b6e58, antenna and fill cbc0b627, final
0c1f396e.


Release 1.1
-----------

Release 1.1 is commit a90f443. Its RTL is that of a0753a3, and its flow
differs from that of Release 1.0 in one place: the ECO takes the macro
outputs that it buffers in the order of their pin names, where it took them
in the order of their database handles. From a clean clone of a90f443,
``make signoff`` (run make-signoff-2) rebuilt both outlines, and its
reduced database is the tape-out layout of the release.

make signoff from a clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run make-signoff-2 is ``make signoff`` in a clone of a90f443 made with
``git clone``, on a machine with an empty build cache, whose ``build`` folder
was a link to an empty folder. It started at 20:41 and ended after 3 h 8 min
with::

    make signoff: NOT PASSED: clock-tree-base signoff-reduced clock-tree-reduced

Synthesis and the base's placement took 10 minutes, and the two outlines
then ran side by side at eight threads a stage. The base's final database
was written after 1 h 54 min and the reduced one's after 2 h 32 min, with
nothing else on the machine (make-signoff-1 took 3 h 54 min and 4 h 51 min
beside two release runs and a CI run).

Both builds, the base's sign-off run, the scan shift, floorplan and view
steps of both outlines, the four-state reset check and the pin comparison
passed. The two clock tree steps are the project's own targets that stand in
``signoff/pending`` (row clock_tree), with the same figures as before. The
reduced sign-off step did not run to its end: the kernel's out-of-memory
killer stopped it after its routing check (``Killed``, 11.4 GB resident),
while the base's sign-off and a repeat of the reduced ECO stage (eco-repeat-1,
below) ran beside it. Run signoff-reduced-4 is the same command, ``signoff
run signoff/lubeck_ibc.toml -D variant=reduced -j 7 --record``, in the same
clone on the same database, started once the repeat had ended. It took
27 minutes beside the base's views and release run.

.. code-block:: text

   SIGNOFF PASS lubeck_ibc-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lubeck_ibc-reduced: 30 passed; not applicable: rebuilt, levels, faults, record

Every stage up to routing rebuilt the databases of make-signoff-1 and of the
signed-off builds byte for byte, on another machine. From the ECO on both
outlines differ, because the macro outputs are now buffered in name order:

================================ ============ ============== ==============
database (SHA-1, first digits)   signed off   make-signoff-1 make-signoff-2
                                 (1.0)
================================ ============ ============== ==============
base placement                   1ccf17eb     1ccf17eb       1ccf17eb
base clock tree                  1dbba910     1dbba910       1dbba910
base route                       cb42ea86     cb42ea86       cb42ea86
base ECO, routed                 746ada9b     746ada9b       5a604376
base antenna and fill            2f0029c0     2f0029c0       fa49c0cf
base final                       4e564ad4     4e564ad4       5af69f8e
reduced placement                c2334168     c2334168       c2334168
reduced clock tree               0fee00ea     0fee00ea       0fee00ea
reduced route                    3683c246     3683c246       3683c246
reduced ECO, routed              c0ef0809     54fe9df9       d4d5d8aa
reduced antenna and fill         3ce69e0f     e0e327ba       e14960dc
reduced final                    4ff67090     5757418b       b5ae0afe
================================ ============ ============== ==============

The ECO buffered 11 window bank outputs of the base and 20 of the reduced
outline, in name order. Run eco-repeat-1 ran the reduced ECO stage again,
with the flow's own command at eight threads, from a copy of make-signoff-2's
routed database in another folder. Its routed ECO database has the same
SHA-1 (d4d5d8aa...), so the stage now rebuilds its result exactly.

Run eco-repeat-2 carried that copy on through the later stages, with the
commands that ``make -n VARIANT=reduced final`` prints in the clone and the
build folder replaced by the copy's, and ran the base the same way from a
copy of its routed database, beside it at eight threads each and beside a CI
run. Every database that the two chains wrote equals make-signoff-2's byte
for byte:

============================== ============ ============
database (SHA-1, first digits) base         reduced
============================== ============ ============
ECO, routed                    5a604376     d4d5d8aa
antenna and fill               fa49c0cf     e14960dc
first clock pass               36f76436     8fe635a0
second clock pass              36f76436     e4884e93
first repair pass              4b9c15e9     842aab7a
second repair pass             4b9c15e9     1372d88e
last-fix routed                4b9c15e9     e43c8bfc
final                          5af69f8e     b5ae0afe
============================== ============ ============

So the flow now rebuilds both signed-off databases from the routed database
on, and make-signoff-1 and -2 rebuilt every stage up to routing byte for
byte on two machines. The two GDS files of each outline differ in 2,752
bytes, all in the stream's date records, which hold the time of writing.
KLayout's ``strmcmp`` finds no difference between them (exit code 0 for
both outlines), and it does report one between the base and the reduced GDS
(exit code 1, ``Instances differ in cell lubeck_ibc``).

The figures of the two whole sign-off runs, against the signed-off
databases of Release 1.0:

====================================== ================ ================ ================ ================
figure                                 base, 1.0        base,            reduced, 1.0     reduced,
                                       (signoff-9)      make-signoff-2   (make-signoff-1) signoff-reduced-4
====================================== ================ ================ ================ ================
setup, slow / typical / fast (ns)      +0.092 / +1.798  +0.075 / +1.815  +0.129 / +1.576  +0.111 / +1.593
                                       / +2.450         / +2.459         / +2.326         / +2.335
hold, slow / typical / fast (ns)       +0.047 / +0.052  +0.046 / +0.055  +0.060 / +0.051  +0.056 / +0.047
                                       / +0.002         / +0.004         / +0.034         / +0.032
port skew clk, slow (limit 0.5 ns)     0.431 ns         0.425 ns         0.499 ns         0.438 ns
clock pin slew, typical (limit 150 ps) 90 ps            90.4 ps          145.9 ps         142.8 ps
capacitance, slow (limit 64 fF)        no pin over      58.8 fF          60.8 fF          60.7 fF
IR drop VSS / VDD                      0.146 / 0.143 %  0.146 / 0.143 %  0.196 / 0.177 %  0.196 / 0.177 %
power, workload at typical             88.75 mW         88.75 mW         92.04 mW         92.02 mW
bench cycles per CTU                   1,337            1,337            1,337            1,337
====================================== ================ ================ ================ ================

The reduced outline's port skew margin is back to 62 ps from the 1 ps of
make-signoff-1, and its clock pin slew to 7.2 ps under the limit. The base's
fast hold margin stays thin at 3.9 ps, on the far buffer's write address to
its macro. Worst paths of each mode and corner are in
``runs/make_signoff_2_paths.txt``.

The project's own checks on both final databases: the scan shift
simulation through all eight chains (12,358 flops) and the floorplan and
scan check (utilization 47.01% and 53.45%) passed on both, and so did the
four-state reset check and the pin comparison (zero differences: 299 west,
273 south and 246 east pins in place, 391 north pins in order and x). The
clock tree check failed on both, as its pending row states, with the same
figures as before. ``make views`` built and checked the views of both
outlines, each corner's timing model in a session of its own.

Release bars
~~~~~~~~~~~~

Runs release-base-2 and release-reduced-3 are ``signoff run
signoff/lubeck_ibc.toml -D variant=VARIANT --release --out
build/release_VARIANT`` in make-signoff-2's clone of a90f443, on its two final
databases. The base run used five cores and took 23 minutes beside
signoff-reduced-4, and the reduced run seven cores and 17 minutes. Neither
was recorded. The kit's extra DRC rules are left out at a release of over
10,000 cells.

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1091 s
   PASS  drc          3 of 3 items passed, 1389 s
   PASS  mutants      2 of 2 items passed, 1390 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_ctu_cycles=1337 ... power_mw=88.752 period_ns=8.47 setup_slack_ns=0.07541 hold_slack_ns=0.003913 ...
   SIGNOFF PASS lubeck_ibc-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 1016 s
   PASS  lvs          11 of 11 items passed, 1046 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_ctu_cycles=1337 ... power_mw=92.017 period_ns=8.47 setup_slack_ns=0.11119 hold_slack_ns=0.031678 ...
   SIGNOFF PASS lubeck_ibc-reduced: 31 passed; not applicable: rebuilt, levels, faults

Both reports give ``"release": true`` and nothing not run. The record check
compares each run's figures with those that make-signoff-2 (base) and
signoff-reduced-4 (reduced) recorded in ``runs/signoff.csv``, and passes on
both. Nothing in ``signoff/pending`` names a sign-off check.

Release 1.0
-----------

Release 1.0 is commit aba48d4. Its RTL is that of a0753a3 and its flow that
of 68301bc, and its RTL, flow, constraints and sign-off configuration are
those of 23b724f, from which both outlines were signed off before. From a
clean clone of aba48d4, ``make signoff`` (run make-signoff-1) rebuilt both
outlines and signed off both, and its reduced database is the tape-out
layout of the release.

Release bars
~~~~~~~~~~~~

Runs release-reduced-1 and release-base-1 are ``signoff run
signoff/lubeck_ibc.toml -D variant=VARIANT --release`` from the checkout of
aba48d4, on the final databases that ``make`` built at the flow of 68301bc
(reduced-fix-15, SHA-1 4ff670909cf9..., and eco-fix-13, SHA-1
4e564ad46c64...), the ones that signoff-reduced-3 and signoff-9 signed off.
The reduced run used seven cores and took 37 minutes, the base run four
cores and 66 minutes, beside the ``make signoff`` run below. Neither was
recorded. The kit's extra DRC rules are left out at a release of over 10,000
cells, as they are in every run of this project.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 529 s
   PASS  mutants      2 of 2 items passed, 1035 s
   PASS  drc          3 of 3 items passed, 2142 s
   PASS  lvs          11 of 11 items passed, 2192 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_ctu_cycles=1337 ... power_mw=92.01 period_ns=8.47 setup_slack_ns=0.10655 hold_slack_ns=0.034255 ...
   SIGNOFF PASS lubeck_ibc-reduced: 31 passed; not applicable: rebuilt, levels, faults

   PASS  lvs          11 of 11 items passed, 2498 s
   PASS  mutants      2 of 2 items passed, 3232 s
   PASS  drc          3 of 3 items passed, 3945 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_ctu_cycles=1337 ... power_mw=88.752 period_ns=8.47 setup_slack_ns=0.092134 hold_slack_ns=0.002141 ...
   SIGNOFF PASS lubeck_ibc-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both reports give ``"release": true`` and nothing not run. The figures equal
those of signoff-reduced-3 and signoff-9, and the record check, which the
recorded runs left out, passes on both. Nothing in ``signoff/pending`` names
a sign-off check. Its two rows, clock_tree and review_collision, are the
project's own and stay open (see below).

make signoff from a clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run make-signoff-1 is ``make signoff`` in a clone of aba48d4 made with
``git clone``, whose ``build`` folder was a link to an empty folder. It
started at 13:20 and ended after 5 h 51 min with::

    make signoff: NOT PASSED: clock-tree-base clock-tree-reduced

Every other step passed: both builds, both sign-off runs, the scan shift,
floorplan and view steps of each outline, the four-state reset check and the
pin comparison. The two clock tree steps are the project's own targets that
stand in ``signoff/pending`` (row clock_tree). Synthesis and the base's placement ran first,
then the two outlines side by side at eight threads a stage, beside the two
release runs above and one CI run. The base's final database was written
after 3 h 54 min, the reduced outline's after 4 h 51 min.

The base rebuilt byte for byte the database that signoff-7, -8 and -9 signed
off. The reduced outline rebuilt every stage up to routing byte for byte
equal, and departed at the ECO:

================================ ============ ==============
database (SHA-1, first digits)   signed off   make-signoff-1
================================ ============ ==============
synthesis netlist (both)         0dd3c9da     0dd3c9da
base placement                   1ccf17eb     1ccf17eb
base clock tree                  1dbba910     1dbba910
base route                       cb42ea86     cb42ea86
base ECO, routed                 746ada9b     746ada9b
base antenna and fill            2f0029c0     2f0029c0
base final                       4e564ad4     4e564ad4
reduced placement                c2334168     c2334168
reduced clock tree               0fee00ea     0fee00ea
reduced route                    3683c246     3683c246
reduced ECO, routed              c0ef0809     54fe9df9
reduced antenna and fill         3ce69e0f     e0e327ba
reduced final                    4ff67090     5757418b
================================ ============ ==============

The ECO (``flow/eco.tcl``) buffers each macro output over its capacitance
limit, and orders those pins with ``lsort -unique`` on the database handles.
A handle's text holds a memory address, so the order, and with it the names
``eco_pin_0`` to ``eco_pin_19`` given to the buffers, can differ between two
builds of the same inputs. In the reduced rebuild the same 20 pins were
buffered, four of them in another order, and the routed layout differed
from there on (the router's violation counts already differ in its first
iterations). The base's
12 pins came in the same order. Sorting the pins by name fixes it, but
changes the ECO stage, so both outlines would be rebuilt and signed off
again. It is left for that rebuild and listed in the README.

Both whole sign-off runs of make-signoff-1 passed, with ``--record``, so
``runs/signoff.csv`` now holds the reduced figures of the rebuilt database
(the base's are unchanged):

.. code-block:: text

   SIGNOFF PASS lubeck_ibc-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lubeck_ibc-reduced: 30 passed; not applicable: rebuilt, levels, faults, record

====================================== ======================= =======================
reduced figure                         signoff-reduced-3       make-signoff-1
                                       (4ff67090)              (5757418b)
====================================== ======================= =======================
setup, slow / typical / fast           +0.107 / +1.590 /       +0.129 / +1.576 /
                                       +2.333 ns               +2.326 ns
hold, slow / typical / fast            +0.068 / +0.056 /       +0.060 / +0.051 /
                                       +0.034 ns               +0.034 ns
port skew clk, slow (limit 0.5 ns)     0.429 ns                0.499 ns
clock pin slew, typical (limit 150 ps) 142.7 ps                145.9 ps
capacitance, slow (limit 64 fF)        no pin over             no pin over (60.8 fF)  
IR drop VSS / VDD                      0.196 / 0.177 %         0.196 / 0.177 %
power, workload at typical             92.01 mW                92.04 mW
bench cycles per CTU                   1,337                   1,337
====================================== ======================= =======================

The rebuilt reduced layout passes with a thinner port skew margin: 0.499 ns
at ``u_fill_skid.spare_data[2]`` against 0.5 ns, where reduced-fix-15 had
0.429 ns. Worst paths of each mode and corner are in
``runs/make_signoff_1_reduced_paths.txt``; the base's equal those of
signoff-9.

The project's own checks on both final databases: the scan shift
simulation through all eight chains and the floorplan and scan check
(utilization 47.01% and 53.45%) passed on both, and so did the four-state
reset check and the pin comparison (zero differences: 299 west, 273 south
and 246 east pins in place, 391 north pins in order and x). The clock tree check failed on both, as
its pending row states, with the same figures as before (base insertion
3.141 ns and skew 1.082 ns, reduced insertion 3.276 ns and skew 1.438 ns,
seven Cr and Y odd upper SRAM clock pins 0.55 to 0.65 ns before the mean).
``make views`` built and checked the views of both outlines (VIEWS PASS).

Release bars on the rebuilt reduced database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run release-reduced-2 is ``signoff run signoff/lubeck_ibc.toml -D
variant=reduced -j 7 --release`` in the clone of make-signoff-1, on its
rebuilt reduced database (SHA-1 5757418b...), after ``make signoff`` had
ended. It took 37 minutes and passed, the record check held against the
figures that make-signoff-1 recorded:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 2102 s
   PASS  drc          3 of 3 items passed, 2197 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lubeck_ibc-reduced: 31 passed; not applicable: rebuilt, levels, faults

The base's release run release-base-1 judged the same database as
make-signoff-1, byte for byte.
