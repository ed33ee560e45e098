Fifth sign-off run: SIGNOFF PASS on the base outline
====================================================

Run signoff-5 is ``signoff run signoff/lubeck_ibc.toml --record`` on the final
database that ``make final`` built after the eco_fix and eco_fix_finish stages
of run eco-fix-4 (``runs/eco_fix.rst``), on the layout of run eco-2 (clock
tree of run cts-gates, routing of run route-7), every stage at eight threads,
flow of commit 9486f5a, RTL of a0753a3. It read the functional and the shift
mode at the slow, typical and fast corners, ran every check to its end in 56
minutes and wrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS lubeck_ibc-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Before it, the pending list lost its rows for hold, slew, capacitance and port
skew, so that only the project's own rows (clock_tree, review_collision)
remain. Run signoff-4, the same command on the layout of run eco-fix-1, was
stopped after its timing checks: hold and slew passed there, one window bank
output was over its capacitance limit (A_DOUT[7], 64.95 fF against 64 fF), and
the rows that no longer matched a miss failed, as they must. Its findings went
into eco-fix-4.

Against signoff-3:

================================== ================= =================
figure                             signoff-3         signoff-5
================================== ================= =================
setup, slow / typical / fast       +0.109 / +1.800 / +0.104 / +1.800 /
                                   +2.450 ns         +2.450 ns
hold, slow / typical / fast        +0.001 / +0.006 / +0.048 / +0.054 /
                                   -0.012 ns         +0.004 ns
port skew, slow (clk)              0.598 ns, 12 over 0.412 ns, 0 over
slew pins over, slow               8                 0
capacitance pins over, slow        10                0
routing markers, DRC markers       0, 0              0, 0
LVS                                pass              pass
IR drop (VSS / VDD)                0.146%            0.146% / 0.143%
power on the workload, typical     88.79 mW          88.77 mW
cell area                          1,387,816 um2     1,388,390 um2
wire length                        6,566,120 um      6,564,389 um
verdict                            OPEN              PASS
================================== ================= =================

The ECO stage's own reading after routing agreed with sign-off to the
picosecond: setup +0.104 ns at slow, hold +0.048, +0.054 and +0.004 ns, port
skew 0.412 ns at ``u_fill_skid.spare_data[30]``.

``runs/signoff_5_paths.txt`` lists the worst path of every mode, corner and
check (written by ``scripts/worst_paths.py``). The worst setup path is the
plan unit's head gate enable, the worst hold paths run from far-buffer write
registers to a far-buffer macro.

The project's own checks on the same database: the floorplan and scan check
passed (47.01% at floorplan, eight chains of 1,544 to 1,545 flops traced
through the hold cells), the scan shift simulation of the final netlist
passed all eight chains (12,358 flops, 1,865 shift cycles), and the clock tree
check failed its own targets with the same figures as on eco-2 (insertion
3.142 ns, skew 1.082 ns, one window bank 0.340 ns before the mean; it reads
placement parasitics, where the eco_fix changes do not reach the worst
pins). That miss and the design review's collision stay in
``signoff/pending`` as the project's own rows.

CI (``.ci/run`` on a clean clone of d3acff8 with an empty HOME) passed 10 of
10 in 22 minutes, beside this run.
