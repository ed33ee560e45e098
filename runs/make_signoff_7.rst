make-signoff-7: both outlines at the RTL of 9b5cdb9
===================================================

Run make-signoff-7 continued make-signoff-6's build (a clone of main at
9b5cdb9 and later, with its content-hashed stages) on 2026-12-24 and 25,
stage by stage by ``make VARIANT=... final`` at eight threads, while the
flow was mended between stages. Every stage that the changes below did not
touch kept its database (its inputs unchanged). The stages that ran again
are named.

Base outline
------------

The ECO and its antenna and fill stage of make-signoff-6 stood (setup
-1.035 ns at slow). The last-fix stage ran three times:

1. Flow of ab237ad: the first repair pass stopped in ``repair_timing``:

   .. code-block:: text

      [ERROR RSZ-0074] Failed to build tree from global routes for pin '_39057_/Y' and net '_04556_' at grid (2754000, 1321200): found route to 1 pins, expected 2

   ``_04556_`` is the output of a ``nand4_1`` on the worst path, which then
   had two loads (an ``a21oi_2`` and a buffer); the repair had reached
   -0.079 ns. The same stop came with ``-skip_pin_swap`` (second run, at
   -0.475 ns), after buffers had been inserted on that net.
2. Commit a8040c2: the setup repairs of the stage only resize cells. The
   first repair pass ran through, but the setup stayed at -0.320 ns on seven
   far-buffer endpoints, each behind a gate with no larger size, for
   example a ``nand3_1`` driving 0.172 pF of wire into
   ``u_far.write_address[3]`` (2.31 ns of slew, 1.85 ns of delay). This run
   was stopped in its third repair pass.
3. Commit 57831bc: a load pin with more than 1.0 ns of slew on the worst
   path to a setup endpoint below the margin has its net buffered beside
   the driver. The first repair pass buffered nine such stages (and 33 pins
   near their slew or capacitance limits):

   ============================ ================ ===================
   pass                         as read (slow)   before its routing
   ============================ ================ ===================
   first repair                 -1.039 ns        -0.054 ns
   second repair                +0.033 ns        +0.049 ns
   third repair                 +0.049 ns        (nothing to change)
   antenna and fill             +0.061 ns        hold +0.024 ns fast
   ============================ ================ ===================

The whole recorded sign-off of the base's final database (run signoff-11), in the clone,
ended:

.. code-block:: text

   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 6.8802e+06 (at most 6.84e+06)
   SIGNOFF FAIL lubeck_ibc-base (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: setup +0.061 ns at slow, hold +0.024 ns at fast,
port skew 0.389 ns (0 of 1,209 port registers over), clock pin slew
77.8 ps, no pin over its slew or capacitance limit, IR drop 0.111% (VSS)
and 0.156% (VDD), 91.87 mW on the workload at typical, DRC and LVS clean,
40,608 cells without buffers and ties, bench 1,316 cycles per CTU.

The die goal fails because the floorplan script sizes the core from the
synthesized netlist at 47% (section Core size of the specification): the
RTL of 9b5cdb9 has more cells than the RTL of the freeze, and its core came
out 3,085.44 by 2,203.74 um, a die of 3,100.80 by 2,218.86 um (6,880,241 um2) against Release 1.1's
6,835,571 um2 and the goal's 6,840,000. The outline should stay the one
fixed at the freeze, with utilization rising within the floorplan check's
one point. That needs both outlines rebuilt from the floorplan and was not
done in this run (pending row ``lubeck_ibc-base:goals:die_area_um2``).

Reduced outline
---------------

Placement and the clock tree of make-signoff-6 were rebuilt byte for byte
(SHA-1 b90e677c... and c1093d7a...), after scratch probes had overwritten
them (``runs/far_queue_place.rst``). Global routing then ran with the
reduced outline's own layer adjustments (commit 98e3e60): it converged
after 15 extra iterations (26 in make-signoff-6), 7,772,745 um. Detailed
routing needed more passes than before (28,588 and 9,095 violations after
its first two iterations, against 23,989 and 4,477) and ended with none.
In the routed layout's extraction 52 nets have more than 0.3 pF and none
more than 0.5 pF (largest 0.490 pF), against 220, 57 and 1.005 pF in
make-signoff-6 (the base: 102, 4 and 0.766 pF).

The ECO read the routed layout, extracted, at -1.378 ns setup and
-0.345 ns hold at slow and port skew 0.744 ns (226 port registers over
0.5 ns, the fill skid's spare entries), against -8.733 ns, -2.750 ns and
3.317 ns in make-signoff-6. After the ECO and its antenna and fill stage:
setup -0.272 ns at slow, hold -0.008 ns at fast, port skew 0.702 ns (72
over).

The last-fix stage then took the fill skid's spare entries' split clock
buffer out and moved two window banks' clock buffers up the tree; its
first repair pass read +0.030 ns before its routing, and after its antenna
and fill stage the layout read setup +0.020 ns at slow, hold +0.027 ns at
fast and port skew 0.305 ns (0 over).

The whole recorded sign-off of the reduced final database (run signoff-reduced-6), in the clone:

.. code-block:: text

   SIGNOFF PASS lubeck_ibc-reduced: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.020 ns at slow (a Cr odd upper bank output into its capture
register), hold +0.027 ns at fast, port skew 0.305 ns, clock pin slew
122.4 ps at typical, no pin over its slew or capacitance limit (worst
60.45 fF of 64), IR drop 0.162% (VSS) and 0.161% (VDD), 94.67 mW on the
workload at typical, DRC (590 rules) and LVS clean, the frozen check (one
netlist with the base) passed, die 6,059,769 um2, bench 1,316 cycles per
CTU.

Own checks on the final databases
---------------------------------

================================== ================= ==================
check                              base              reduced
================================== ================= ==================
scan shift simulation              passed            passed
floorplan and scan                 passed (47.00%)   passed (53.41%)
clock tree (own targets)           not passed        not passed
pin comparison                     -                 passed
hand-off views                     passed            passed
================================== ================= ==================

The clock tree misses its own targets as before: base insertion 2.984 ns,
skew 1.098 ns, four SRAM clock pins up to 0.484 ns early; reduced 3.217 ns,
1.377 ns, three up to 0.457 ns early (pending row clock_tree).
``signoff run --release`` was not run at this RTL.
