Hand-off views
==============

Run views-1 is ``make views views-check-bad`` on a copy of the final database
of run eco-1, the layout that run signoff-2 judged, in a build folder of its
own with the ``final`` stage taken as done (``make -o final``). It ran two
sessions at a time on two CPUs and took 9.5 minutes.

``make views`` had not run on a routed database before. It wrote one SPEF for
every corner with the database's via resistances, read that SPEF for the
slow, typical and fast Liberty, and copied the project SDCs into the views.
Those source ``/opt/signoff/sdc.tcl`` and compute the register port's budget
and the reference pin of every port delay in Tcl, so the chip could not read
them. Four changes followed:

* The cut layers take their resistance from the kit's tech LEF before
  extraction. The platform's RC settings leave a tenth of the LEF's value on
  every via layer from Via1 to TopVia2 in the database (2 ohm for a Via1 cut
  against 20). The typical SPEF is written
  as extracted, and the slow and the fast SPEF scale its capacitance by 1.12
  and 0.88 (``adjust_rc``, which scales the extracted values each time).
* Each Liberty reads the SPEF of its own corner. ``write_timing_model`` gives
  ``VDD`` and ``VSS`` as signal inputs, so they are rewritten as ``pg_pin``
  groups with a ``voltage_map`` at the corner's voltage.
* ``flow/write_constraint_view.tcl`` reads each mode's SDC on the final
  database with the three corners and their SPEFs, and writes it out with
  ``write_sdc``. The sign-off helper picks the reference pin while the SDC is
  read, and the file that is written has numbers and that pin only.
* ``make views`` ends with ``views-check``. ``scripts/check_views.py`` reads
  the LEF and the three Liberty files against the database,
  ``scripts/read_timing_views.tcl`` reads each Liberty in ``sta``, and
  ``scripts/check_sdc_view.tcl`` reads each SDC alone in a fresh ``sta``
  session that has only the kit's slow Liberty and the hand-off netlist. A
  warning after the SDC is read fails the check.

Results
-------

.. code-block:: text

   PASS lef pins: 1211 in the LEF, 1211 in the database
   PASS lef directions and layers: 0 pins differ
   PASS lef supply pins: VDD VSS on TopMetal1
   PASS lef obstructions: Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
   PASS liberty slow pins: 1209 in the model, 1209 signal pins in the database
   PASS liberty slow arcs: 12 of 12 present
   VIEWS PASS
   views: lubeck_ibc_func.sdc reads alone, clocks clk reg_clk, 2408 port delays
   views: lubeck_ibc_shift.sdc reads alone, clocks clk reg_clk, 2406 port delays

The typical and fast Liberty files gave the same lines. The SDCs name
``u_cmd.u_walk.unit_vectors[20]$_DFF_PN0_/CLK`` as the reference of the
``clk`` ports and ``u_regs.s_axi_rdata[6]$_DFFE_PN0P_/CLK`` of the ``reg_clk``
ports.

The typical SPEF is identical to the typical SPEF of run signoff-2 below its
date line. Each written SDC was then read by hand in a fresh ``sta`` session
with the netlist, the kit's slow Liberty and the slow SPEF, against the session
that wrote it from the project SDC:

========================= ================== ==================
worst slack at slow       project SDC        written SDC
========================= ================== ==================
func setup                -0.410 ns          -0.410 ns
func hold                 -0.053 ns          -0.053 ns
shift setup               17.029 ns          17.029 ns
shift hold                -0.053 ns          -0.053 ns
========================= ================== ==================

These are the slow-corner figures of run signoff-2. The views carry that
run's open misses, which ``signoff/pending`` lists.

The bad cases failed as they must. An abstract without ``ilf_valid`` gave
``FAIL lef pins: 1210 in the LEF, 1211 in the database, missing ilf_valid``,
and the project's functional SDC in place of the written one gave
``Error: views: lubeck_ibc_func.sdc reads another file: source
/opt/signoff/sdc.tcl``.

Not checked: the GDS is the final stage's and was not compared with the
database here. The Liberty models were not compared with a flat timing run
of the block inside a top, and they model the functional mode only. The
reduced outline has no views yet, because its layout is still being built.

Views of eco-2's layout
-----------------------

``make views`` ran on the final database that ``make final`` built from the
ECO of route-7 (run views-2, on three CPUs at the Makefile's eight threads).
Every view was written and ``make views-check`` passed:

.. code-block:: text

   PASS lef pins: 1211 in the LEF, 1211 in the database
   PASS liberty slow pins: 1209 in the model, 1209 signal pins in the database
   PASS liberty slow arcs: 12 of 12 present
   VIEWS PASS
   views: func at slow, worst setup slack 0.109 ns, worst hold slack 0.001 ns
   views: func at fast, worst setup slack 2.444 ns, worst hold slack -0.012 ns
   views: lubeck_ibc_func.sdc reads alone, clocks clk reg_clk, 2408 port delays
   views: lubeck_ibc_shift.sdc reads alone, clocks clk reg_clk, 2406 port delays

The slow-corner slack of the views equals the ECO's own reading after
routing (runs/eco_corners.rst). The reduced outline still has no views, since
its layout did not get past global routing after the clock tree
(runs/reduced_route.rst).

Views of the signed-off base layout
-----------------------------------

Run views-3 is ``make views`` on the base at commit d719a7c. Its ``final``
prerequisite first reran the base's eco_fix, eco_fix_finish and final stages,
since eco_fix's script had changed, and wrote a ``6_final.odb`` byte for byte
equal to the one that run signoff-5 judged (SHA-1 bb6c731de650...). The views
were then written, each Liberty in a session of its own corner, and checked:

.. code-block:: text

   PASS lef pins: 1211 in the LEF, 1211 in the database
   PASS liberty fast pins: 1209 in the model, 1209 signal pins in the database
   PASS liberty fast arcs: 12 of 12 present
   VIEWS PASS
   views: lubeck_ibc_func.sdc reads alone, clocks clk reg_clk, 2408 port delays
   views: lubeck_ibc_shift.sdc reads alone, clocks clk reg_clk, 2406 port delays

The slow and typical Liberty gave the same lines as the fast one.

Views of the reduced (tape-out) layout
--------------------------------------

Run views-4 is ``make views VARIANT=reduced`` at commit a814ade on the final
database of run reduced-fix-8, the one that run signoff-reduced-1 judged. It
wrote the GDS, the abstract LEF, the netlist, the SPEF of each corner, the
three Liberty files (each in a session of its own corner) and both SDCs,
and checked them:

.. code-block:: text

   views: func at slow, worst setup slack 0.059 ns, worst hold slack 0.045 ns
   views: func at typ, worst setup slack 1.801 ns, worst hold slack 0.058 ns
   views: func at fast, worst setup slack 2.529 ns, worst hold slack 0.030 ns
   PASS lef pins: 1211 in the LEF, 1211 in the database
   PASS lef directions and layers: 0 pins differ
   PASS lef supply pins: VDD VSS on TopMetal1
   PASS lef outline: (3091.2, 1946.7) against the die (3091.2, 1946.7)
   PASS liberty slow pins: 1209 in the model, 1209 signal pins in the database
   PASS liberty slow arcs: 12 of 12 present
   VIEWS PASS
   views: lubeck_ibc_func.sdc reads alone, clocks clk reg_clk, 2408 port delays
   views: lubeck_ibc_shift.sdc reads alone, clocks clk reg_clk, 2406 port delays

The typical and fast Liberty gave the same lines as the slow one. The views'
fast-corner hold slack (+0.030 ns) is 6 ps above the ECO's and sign-off's
reading (+0.024 ns): the views' SPEF takes the via resistance from the kit's
tech LEF (see above), which the ECO's extraction does not.

Views of the base layout of signoff-7
-------------------------------------

Run views-5 is ``make VARIANT=base views`` at commit 65df427 (flow of
3dca567) on the final database that run signoff-7 judged. Each Liberty was
written in a session that read only its own corner's Liberty files
(``flow/write_timing_view.tcl``), as the current text of the sign-off
command's closing notes asks for a block's timing views, and the checks
passed:

.. code-block:: text

   PASS lef pins: 1211 in the LEF, 1211 in the database
   PASS liberty slow pins: 1209 in the model, 1209 signal pins in the database
   PASS liberty slow arcs: 12 of 12 present
   VIEWS PASS
   views: func at slow, worst setup slack 0.092 ns, worst hold slack 0.047 ns
   views: func at typ, worst setup slack 1.807 ns, worst hold slack 0.052 ns
   views: func at fast, worst setup slack 2.449 ns, worst hold slack 0.002 ns
   views: lubeck_ibc_func.sdc reads alone, clocks clk reg_clk, 2408 port delays
   views: lubeck_ibc_shift.sdc reads alone, clocks clk reg_clk, 2406 port delays

The typical and fast Liberty gave the same pin and arc lines as the slow
one. The slack of each corner's view equals sign-off's for that corner
(signoff-7: setup +0.092 ns at slow, hold +0.002 ns at fast), so the fast
view carries the fast corner's delays. The reduced outline's views were not
rebuilt in this session, since its layout of the same commit did not pass
sign-off (run signoff-reduced-2).

Views of the signed-off reduced layout
--------------------------------------

Run views-6 is ``make VARIANT=reduced views`` at commit 23b724f on the
final database that run signoff-reduced-3 judged (reduced-fix-15). Every
view was written and checked:

.. code-block:: text

   views: func at slow, worst setup slack 0.107 ns, worst hold slack 0.068 ns
   views: func at typ, worst setup slack 1.591 ns, worst hold slack 0.056 ns
   views: func at fast, worst setup slack 2.330 ns, worst hold slack 0.032 ns
   PASS lef pins: 1211 in the LEF, 1211 in the database
   PASS lef directions and layers: 0 pins differ
   PASS lef supply pins: VDD VSS on TopMetal1
   PASS lef outline: (3091.2, 1946.7) against the die (3091.2, 1946.7)
   PASS lef obstructions: Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
   PASS liberty slow pins: 1209 in the model, 1209 signal pins in the database
   PASS liberty slow directions: 0 pins differ
   PASS liberty slow arcs: 12 of 12 present
   VIEWS PASS
   views: lubeck_ibc_func.sdc reads alone, clocks clk reg_clk, 2408 port delays
   views: lubeck_ibc_shift.sdc reads alone, clocks clk reg_clk, 2406 port delays

The typical and fast Liberty gave the same supply pin, pin, direction and
arc lines as the slow one. Each corner's view gives sign-off's setup slack
of that corner within 3 ps (signoff-reduced-3: +0.107, +1.590 and +2.333
ns) and its hold slack at fast 2 ps below sign-off's +0.034 ns. The views
took 9 minutes.
