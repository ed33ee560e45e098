First sign-off run of the reduced outline
=========================================

Run signoff-reduced-1 is ``signoff run signoff/lubeck_ibc.toml -D
variant=reduced -j 7 --record`` on the final database of run reduced-fix-8
(``runs/eco_fix.rst``): the reduced outline's placement, clock tree and
routing of run reduced-route-3, the ECO and eco_finish of run reduced-eco-1,
and eco_fix, eco_fix_finish and final made by ``make final VARIANT=reduced``
at commit a814ade, every stage at eight threads, RTL of a0753a3. It read the
functional and the shift mode at the slow, typical and fast corners, ran
every check to its end in 41 minutes and wrote the reduced outline's rows of
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL lubeck_ibc-reduced (not signed off): 29 passed; failed: frozen; not applicable: rebuilt, levels, faults, record

The one failure is the frozen check's logic item, against the base's final
database:

.. code-block:: text

   FAIL  frozen       2 of 3 items passed, 567 s
           fail logic: 11674 changes: ilf_ctu_done (its cell or an input differs), ilf_picture_done (its cell or an input differs), pic_ctu_done (its cell or an input differs), pic_picture_done (its cell or an input differs), scan_lockup_1 (its cell or an input differs) and 11669 more

The ports and the pin order passed. The netlists that the check wrote show
the cause: the reduced flow stitched its scan chains again after its own
global placement, in the order of that placement, so most flops take their
scan input from another flop than in the base (``ilf_ctu_done`` from
``u_cmd.u_queue.walk_entry[23]`` where the base has
``u_cmd.u_queue.g_entry[7].entry[32]``) and ``scan_out[0]`` is driven from
``u_cmd_skid.spare_data[25]`` where the base has
``u_res_fifo.entries[2].word[119]``. Read the same way
(``scripts/scan_order.py``), 12,325 of the 12,374 positions of the two
outlines' chain lists differ. The functional netlist is the same: equivalence
with ``scan_en`` and ``scan_mode`` at 0 passed, and so did the RTL
comparison. The row ``lubeck_ibc-reduced:frozen:logic`` was added to
``signoff/pending`` while the run went on; the run had read the list at its
start, so its verdict is FAIL and not OPEN. Run frozen-pending-1, ``signoff run signoff/lubeck_ibc.toml -D
variant=reduced --only frozen`` on the same database with the row in place,
printed the item as open with the row's reason (``OPEN frozen 2 of 3 items
passed``, ``SIGNOFF PARTIAL``), so a whole run with the row would end OPEN,
not PASS.

Everything else passed:

================================== ==============================================
check                              result (run signoff-reduced-1)
================================== ==============================================
testbench                          pass, 15 items, ``bench_ctu_cycles`` 1,337
                                   (at most 1,400)
gate-level runs                    pass, 22 items
coverage                           pass, 99.26% of lines, 98.81% of branches
mutants                            pass, 30 of 30 and 16 of 20 caught
equivalence, RTL comparison        pass, with ``scan_en`` and ``scan_mode`` at 0
structure, crossings               pass
placement, macros, grid, antennas  pass
routing check                      pass, no router violation
LVS, DRC                           pass (the kit's main rules)
IR drop                            pass, 0.166% (1.99 mV) from the chip's feed
                                   points
power on the workload, typical     90.92 mW, 39.52 mW of it in the clock tree
setup, slow / typical / fast       +0.059 / +1.800 / +2.533 ns (functional)
hold, slow / typical / fast        +0.045 / +0.058 / +0.030 ns (both modes)
slew, capacitance, fanout          pass, no pin over
port registers near the mean       pass, 0.438 ns at slow
sdc, constrained, exceptions       pass
goals                              pass: die 6,017,639 um2 (at most 6,840,000),
                                   IR 0.166% (at most 1%)
================================== ==============================================

The ECO stages' own readings agreed with it within 6 ps: setup +0.059 ns at
slow, hold +0.045, +0.058 and +0.024 ns, port skew 0.438 ns at
``u_far.write_data[2]``. ``runs/signoff_reduced_1_paths.txt`` lists the worst
path of every mode, corner and check (``scripts/worst_paths.py``).

Against the base's run signoff-5, the reduced outline has 2.7% more placed
cell area (1,426,492 against 1,388,390 um2), 1.6% more wire (6,672,435
against 6,564,389 um), 2.4% more power (90.92 against 88.77 mW) and a higher
static drop (0.166% against 0.146%), well inside the block's 1%.

The project's own checks on the same database:

* floorplan and scan check (``make check-floorplan-final VARIANT=reduced``):
  pass, 53.45% at floorplan, eight chains of 1,544 to 1,545 flops traced
  through the hold cells, no macro in the north strip;
* scan shift simulation of the final netlist (``make scan-shift-final
  VARIANT=reduced``): pass, 8 chains, 12,358 flops, 1,865 shift cycles;
* clock tree check (``make check-clock VARIANT=reduced
  CLOCK_ODB=6_final.odb``, placement parasitics): fails its own targets with
  insertion 3.262 ns (clk) and 3.175 ns (reg_clk) against 2.5 ns, skew 1.428
  ns (clk) and 0.518 ns (reg_clk) against 0.5 ns, and 7 SRAM clock pins more
  than 0.30 ns from the register mean (worst +0.384 ns); the pending row
  clock_tree;
* pin comparison with the base (``make check-pins PINS_ODB=6_final.odb``):
  pass, 299 west, 273 south, 246 east and 391 north pins, none moved;
* hand-off views (``make views VARIANT=reduced``, run views-4): pass.

The base's final database of run eco-fix-7, made by the same commit, was
judged in a run of its own without ``--record`` (run signoff-base-head-1):
``signoff run signoff/lubeck_ibc.toml -j 5 --out build/signoff_base_head``,
57 minutes.

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 760 s
           fail hold/func/fast_1p32V_m40C: -0.008024 ns (at least 0), u_recon.write_data[0]$_DFF_PN0_/Q to u_window.y_lower_write_data[0]$_DFF_PN0_/D; 1 of 26037 endpoints miss, by 0.008024 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.008016 ns (at least 0), u_recon.write_data[0]$_DFF_PN0_/Q to u_window.y_lower_write_data[0]$_DFF_PN0_/D; 1 of 26037 endpoints miss, by 0.008016 ns in all
   SIGNOFF FAIL lubeck_ibc-base (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults

Setup was +0.042 ns at slow and the power 88.77 mW; every other check,
the record against signoff-5's figures among them, passed. The miss is the
endpoint that the ECO's own reading had shown (``runs/eco_fix.rst``), to the
picosecond. The signed-off base stays the database of run signoff-5.
