Sixth sign-off run: SIGNOFF PASS on the base outline at the current flow
========================================================================

Run signoff-6 is ``signoff run signoff/lubeck_ibc.toml -D variant=base -j 7
--record`` on the final database that ``make VARIANT=base final`` built at
commit e9efb8c (run eco-fix-9, ``runs/eco_fix.rst``): the stages up to
eco_finish unchanged since eco-fix-4, then eco_fix in its two passes,
eco_fix_finish and final, every stage at eight threads, RTL of a0753a3. It
ran every check to its end in 45 minutes and wrote the base's rows of
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS lubeck_ibc-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against signoff-5 (flow of 9486f5a) and signoff-base-head-1 (flow of
a814ade):

================================== ================= ================= =================
figure                             signoff-5         signoff-base-     signoff-6
                                                     head-1
================================== ================= ================= =================
setup, slow                        +0.104 ns         +0.042 ns         +0.093 ns
hold, worst of all corners         +0.004 ns (fast)  -0.008 ns (fast)  +0.002 ns (fast)
port skew                          0.412 ns          0.385 ns          0.415 ns
IR drop (VSS / VDD)                0.146% / 0.143%   -                 0.146% / 0.143%
power on the workload, typical     88.77 mW          -                 88.75 mW
cell area                          1,388,390 um2     -                 1,388,740 um2
wire length                        6,564,389 um      -                 6,563,629 um
verdict                            PASS              FAIL (slack)      PASS
================================== ================= ================= =================

The stage's own reading of the same layout after eco_fix_finish agreed with
sign-off to the picosecond: setup +0.093 ns at slow, hold +0.002 ns at fast
(``u_far.write_address[6]`` to the address pin of ``u_far.u_far_p1_high``).
The hold margin is thin: the eco_fix hold repair works to 0.03 ns on its
estimate, and the second pass acts only on a miss.

``runs/signoff_6_paths.txt`` lists the worst path of every mode, corner and
check (written by ``scripts/worst_paths.py``).

The project's own checks on the same database: the floorplan and scan check
passed (47.01% at floorplan, eight chains of 1,544 to 1,545 flops), the scan
shift simulation of the final netlist passed all eight chains (12,358
flops, 1,865 shift cycles), and the clock tree check failed its own targets
with the figures of the pending row clock_tree (insertion 3.142 ns, skew
1.082 ns, two clock pins of ``u_window.u_bank_y_even_upper`` 0.340 ns before
the mean; it reads placement parasitics).
