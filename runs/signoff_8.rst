Eighth sign-off run: SIGNOFF PASS on the base outline at 8c63931
================================================================

Run signoff-8 is ``signoff run signoff/lubeck_ibc.toml -D variant=base -j 7
--record`` from a checkout of commit 8c63931, on the final database that
``make VARIANT=base final`` rebuilt at bbde3b0 from the routing stage on
(run eco-fix-12, ``runs/eco_fix.rst``). The flow files of bbde3b0 and
8c63931 are the same; 8c63931 adds the testbench cases of run mutants-h3
(``runs/mutants.rst``). The run took 55 minutes beside the reduced
outline's build and wrote the same figures to ``runs/signoff.csv`` as
signoff-7.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 805 s
   PASS  drc          3 of 3 items passed, 3035 s
   SIGNOFF PASS lubeck_ibc-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The final database is byte for byte equal to that of signoff-7 (SHA-1
4e564ad46c64...), built at 3dca567: the last-fix steps of eaa14d2 and the
tree stage's second leaf level have nothing to act on in the base. Every
layout figure is therefore that of signoff-7, and the worst paths in
``runs/signoff_8_paths.txt`` equal those of ``runs/signoff_7_paths.txt``.

================================== ================= =================
figure                             signoff-7         signoff-8
================================== ================= =================
setup, slow                        +0.092 ns         +0.092 ns
hold, worst of all corners         +0.002 ns (fast)  +0.002 ns (fast)
mutants, all / control             30 of 30, 16 of 20 30 of 30, 18 of 20
bench                              15 of 15          15 of 15
verdict                            PASS              PASS
================================== ================= =================

The project's own checks on the same database, run by their scripts, since
``make`` at the current commit would rebuild the last-fix stage first: the
floorplan and scan check (``scripts/check_floorplan.py``) passed, the scan
shift simulation (``scripts/scan_shift_sim.sh``) passed all eight chains
(12,358 flops, 1,865 shift cycles), and the clock tree check
(``make VARIANT=base check-clock CLOCK_ODB=6_final.odb``) failed its own
targets with the figures of the pending row clock_tree (insertion 3.141 ns,
skew 1.082 ns, the two clock pins of ``u_window.u_bank_y_even_upper``
0.339 ns before the mean). The hand-off views of run views-5 were built
from the same database and were not built again.

Commit 27ae537 changes the clock pass of the last-fix stage (late SRAM clock
pins on a shared leaf net). The base has not been rebuilt through it.
