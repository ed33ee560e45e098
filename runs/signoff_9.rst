Ninth sign-off run: SIGNOFF PASS on the base outline at 23b724f
================================================================

Run signoff-9 is ``signoff run signoff/lubeck_ibc.toml -D variant=base -j 7
--record`` from the checkout of commit 23b724f, on the final database that
``make VARIANT=base final`` rebuilt at 68301bc from the last-fix stage on
(run eco-fix-13). Commit 23b724f changes only records after 68301bc. The
clock passes of 27ae537 and 68301bc found nothing to do in the base (0 SRAM
clock moves, 0 leaf moves; the latest port register after the tree buffer
rule was 0.382 ns late, below the leaf rule's 0.45 ns), the second and
third repair passes found no miss and kept the layout, and the final
database is byte for byte equal to that of signoff-7 and signoff-8 (SHA-1
4e564ad46c64...). The run took 41 minutes beside the reduced outline's
build.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 608 s
   PASS  clocks       16 of 16 items passed, 1079 s
   PASS  lvs          11 of 11 items passed, 2053 s
   PASS  drc          3 of 3 items passed, 2458 s
   figures: bench_ctu_cycles=1337 ... setup_slack_ns=0.092134 hold_slack_ns=0.002141 ...
   SIGNOFF PASS lubeck_ibc-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures equal those of signoff-8; the worst path of each mode, corner
and check is in ``runs/signoff_9_paths.txt`` (written by
``scripts/worst_paths.py``). Port skew at slow 0.431 ns (clk, 0 of 1,212
port registers over 0.5 ns) and 0.023 ns (reg_clk).

The project's own checks were run again through ``make`` on this database
(all stages up to date): ``make VARIANT=base check-floorplan-final``,
``make VARIANT=base scan-shift-final`` and
``make VARIANT=base check-clock CLOCK_ODB=6_final.odb``; their results are
in the record of signoff-reduced-3 (``runs/signoff_reduced_3.rst``). The
hand-off views of run views-5 were built from the same database and were
not built again.
