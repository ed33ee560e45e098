Third sign-off run
==================

Run signoff-3 is ``signoff run signoff/lubeck_ibc.toml --record`` on the final
database that ``make final`` built from the eco_finish stage of run eco-2
(clock tree of run cts-gates, routing of run route-7, every stage at eight
threads, flow of commit 7fe83b0, RTL of a0753a3), in the functional and the
shift mode at the slow, typical and fast corners. It ran every check to its
end in 60 minutes and wrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF OPEN lubeck_ibc-base (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, size, bench (15 of 15), coverage, structure,
equivalence, gate-level runs (22 of 22), mutants, antenna, placement,
crossings, grid, power, parasitics, corners, macros, rtl, exceptions,
constrained, sdc, routing (no router marker), IR drop, LVS (11 of 11), DRC
(the front-end, back-end and well parts find nothing) and goals.

Open, each under its row of ``signoff/pending``:

.. code-block:: text

   OPEN  slack        34 of 36 items passed
     hold/func/fast_1p32V_m40C: -0.011674 ns, u_cmd.u_plan.head_request[32]$_DFF_PN0_/Q to u_fillreq_skid.spare_data[11]$_DFF_P_/D; 2 of 26037 endpoints miss
     hold/shift/fast_1p32V_m40C: -0.011691 ns, same path
   OPEN  clocks       15 of 16 items passed
     port_skew/func/slow_1p08V_125C/clk: 0.59798 ns (at most 0.5), u_fill_skid.spare_data[25]$_DFF_P_/CLK at 3.552, mean 2.954; 12 of 1212 port registers over
   OPEN  electrical   9 of 19 items passed
     slew/func/slow_1p08V_125C: 8 pins over; worst place19385/A 2.933 ns (at most 2.507)
     capacitance/func/slow_1p08V_125C: 10 pins over; worst u_far.chroma_b_group[8]$_DFF_PN0_/Q 343.8 fF (at most 300)
     slew/func/typ_1p20V_25C: 2 pins over; worst u_window.u_bank_cr_odd_lower.sram/B_WEN 0.5598 ns (at most 0.476)
     slew/func/fast_1p32V_m40C: 2 pins over; same pins

The shift mode repeats the slew, capacitance and hold items.
``runs/signoff_3_paths.txt`` lists the worst path of every mode, corner and
check (written by ``scripts/worst_paths.py``).

Against signoff-2:

================================== ============== ==============
figure                             signoff-2      signoff-3
================================== ============== ==============
setup WNS, slow                    -0.410 ns      +0.109 ns
setup endpoints missing (slow)     36             0
hold WNS, slow                     -0.053 ns      +0.001 ns
hold WNS, typical                  -0.045 ns      +0.006 ns
hold WNS, fast                     -0.057 ns      -0.012 ns
hold endpoints missing (fast)      4              2
slew misses, slow                  10             8
capacitance misses, slow           24             10
port skew, slow                    1.474 ns       0.598 ns
port registers over 0.5 ns (slow)  217            12
routing markers                    18,848         0
DRC markers                        2 (M2.a)       0
IR drop, VDD                       0.149%         0.146%
power, typical                     88.91 mW       88.79 mW
mutants, all modules               29 of 30       30 of 30
mutants, control                   14 of 20       16 of 20
verdict                            FAIL           OPEN
================================== ============== ==============

The ECO read its layout at sign-off's parasitics after routing, and agreed
with sign-off to the picosecond where both report:

=============================== ============== ==============
figure                          ECO (eco-2)    signoff-3
=============================== ============== ==============
setup, slow                     +0.109 ns      +0.109 ns
hold, slow                      +0.001 ns      +0.001 ns
hold, typical                   +0.006 ns      +0.006 ns
hold, fast                      -0.012 ns      -0.012 ns
port skew, slow                 0.598 ns       0.598 ns
port registers over 0.5 ns      12             12
=============================== ============== ==============

Causes of what stays open:

* Hold: the two endpoints of the fill request skid are the ones that missed
  in signoff-2. The ECO's delay cells for hold leftovers go only where setup
  has 0.8 ns to spare, and the routing of the repaired nets spent the
  0.05 ns hold margin at the fast corner.
* Port skew: the fill skid's spare gate drives a subtree of five levels over
  about 600 um, whose entries come 0.598 ns after the mean at the slow
  corner with the buffer beside the gate (1.474 ns without it in
  signoff-2). Delay cells can only help early registers.
* Slew and capacitance: nets with extracted parasitics that ``repair_design``
  left as they were, an ``o21ai_1`` on 660 um of window bank address wire,
  window bank inputs beyond the SRAM's 0.6 ns limit and register outputs of
  the far buffer above 300 fF.

The project's own checks on the same database: the floorplan and scan check
passed (47.01% at floorplan, eight chains of 1,544 to 1,545 flops traced
through the hold cells of the routed design), and failed on the copy with a
cut chain. The scan shift simulation of the final netlist passed all eight
chains. The clock tree check failed its own targets (insertion 3.142 ns,
skew 1.082 ns, one window bank 0.340 ns before the mean).

The pending rows were rewritten with signoff-3's figures after the run, with
the same keys. ``signoff run --only clocks,slack,electrical`` on the same
database (its own ``--out``) then ended with those three checks OPEN, so each
miss still matches a row. The other checks were not run again against the
list.

CI (``.ci/run`` on a clean clone of aed2d21 with an empty HOME) passed 10 of
10 in 21 minutes, with its checks side by side; placement took 15.5 minutes
of it beside that partial sign-off run.
