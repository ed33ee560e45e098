Metal2 width marker of run signoff-2
====================================

Run signoff-2 found two M2.a markers (Metal2 narrower than 0.2 um) in the
final layout, and its routing check found an NS_Metal marker at the same
point:

.. code-block:: text

   rule/M2.a: 2 of '5.17. M2.a: Min. Metal2 width: 0.2 um.' at (770.45, 367.15) in lubeck_ibc
   NS Metal/Metal2: net2169 at 770.450 367.150 um

The point lies in the channel between the top cell row of the window banks
(which ends at y 362.88) and the bank ``u_window.u_bank_cr_odd_upper.sram``
(which starts at y 370.44). No cell, cell pin, obstruction, special wire or
patch lies in a 6 um window around it. Net ``net2169`` ties the bank's pin
``B_BIST_BM[15]`` low from the tie cell ``u_window.u_bank_cr_odd_upper.sram_2170``
and runs north on Metal2 at x 770.40, jogs east to x 770.88 at y 367.20 and
back west at y 370.02 to reach the pin.

|picture|

.. |picture| image:: drc_m2a.png

Cause
-----

The narrow piece is the corner of two router segments of ``net2169``. The
vertical segment ends at y 367.20 with no extension. In ``5_route.odb`` the
horizontal segment is a path of its own with the usual half-width extension,
so it covers the corner. In ``6_final.odb`` both segments are one path, and
the zero extension of the corner point applies to the start of the horizontal
segment as well:

.. code-block:: text

   - net2169 + ROUTED Metal1 ( 771360 362040 ) Via1_XY
   NEW Metal2 ( 770400 362040 ) ( 770400 367200 0 )
   NEW Metal2 ( 770400 367200 0 ) ( 770880 367200 )

================================ ==================== ====================
Metal2 of net2169                5_route.odb          6_final.odb
================================ ==================== ====================
vertical, x 770.30 to 770.50     y 361.94 to 367.20   y 361.94 to 367.20
horizontal, y 367.10 to 367.30   x 770.30 to 770.98   x 770.40 to 770.98
================================ ==================== ====================

The square from (770.30, 367.20) to (770.40, 367.30) is missing, and the two
segments meet only across a diagonal of 0.141 um. The kit's deck reports this
as M2.a and the detailed router as NS_Metal.

The ECO stage of run eco-1 (``flow/eco.tcl`` at commit 09adab7) ran
``extract_parasitics`` before it wrote ``6_1_fill.odb`` (the stage wrote
``6_1_fill.spef`` 30 s before ``6_1_fill.odb``). Extraction rewrites the wire
of every net as ordered paths from its driver. The rewrite changed the
extension at this corner, and it also dropped every minimum-area patch, which
accounts for the Min_Area markers of the same run. The router had finished
with no violation (``Number of violations = 0``, and the ECO's own DRC report
is empty).

Checks
------

The database of the routing stage was extracted in memory with the ECO's
commands (``define_process_corner``, ``extract_parasitics`` with the kit's
rules) and checked without being written. The kit's deck (main rule set, no
density) ran on 6 x 6 um clips centred on the marker. The clip of
``6_final.gds`` was cut from the GDS itself, and the two clips of the routing
stage were drawn by KLayout from the DEF wires with the platform's layer map,
which gives the same Metal2 as the GDS on ``6_final.def``. The router's
``drt::check_drc`` ran on a 21 x 21 um box. It reads ordered wires with
shorts that are not in the layout, so each wire of the extracted databases
was first written back shape by shape.

================================= =========== ======================= ===========
window at (770.45, 367.15)        5_route     5_route after           6_final
                                              extract_parasitics
================================= =========== ======================= ===========
M2.a of the kit's deck            0           2                       2
NS_Metal of the router            0           1                       1
patches in the whole design       121,063     0                       0
Metal2 XOR against 6_final.gds    0.01 um2    0                       0
================================= =========== ======================= ===========

The one Metal2 difference between ``5_route.odb`` and ``6_final.gds`` in the
window is the missing 0.1 x 0.1 um square. ``extract_parasitics`` on
``5_route.odb`` gives the wire of ``6_final.odb`` exactly, shape for shape.
``check_antennas`` leaves the wires as the router wrote them.

Fix
---

Write the database before extraction. Commit 6b9bfa9 made exactly this
change to ``flow/eco.tcl``, so the current script already holds the fix:

.. code-block:: diff

    global_connect
    check_placement -verbose

   +# Extraction drops the router's minimum-area patches from the wires, so the
   +# database is written first.
   +orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
   +orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
   +
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/6_1_fill.spef
    read_spef $::env(RESULTS_DIR)/6_1_fill.spef
   @@
    report_check_types -max_slew -max_capacitance -violators
   -
   -orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
   -orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

The final report writes ``6_final.odb`` and ``6_final.def`` before its own
extraction, so the router's paths then reach the GDS unchanged. The same
order holds for any later script that extracts and then writes a database.

Not checked
-----------

The ECO has not been run again with the new order, so the clean result rests
on ``5_route.odb``, which carries the same route at this point. The deck and
the router's check ran on small windows only, and the clip edges gave their
own width markers (M5.a, Via1 and Via2 on the clip border), which were set
aside. The extraction at the top of the script also orders the wires of
``5_route.odb``. The ECO stage clears every signal wire after it, so nothing
of that reaches ``6_1_fill.odb``.
