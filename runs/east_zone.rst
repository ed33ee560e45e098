East zone width
===============

The zone edges were first scaled from the planned widths (430, 400 and 650 um
for the west zone, the spine and the east zone) over the width left after
the two bank columns. The stand-in netlist gave a core of 2,699 um, and the
floorplan stopped:

.. code-block:: text

   Error: floorplan.tcl, 117 FLW-0901

The east zone came out at 574 um, narrower than a far bank with its halo
(606.5 um). The east zone is now derived from the far bank: its LEF width, a
5 um halo on both sides and a 40 um strip along the edge, 646.5 um in all.
The west zone and the spine share what is left as 430 : 400. At the planned
core width of 2,870 um this gives the planned zones within a micron.

The two columns below come from two runs, because the core grew to 2,722 um
once the sizing counted a tie cell for every load.

==================== ========================= ==========================
zone (um)            scaled, core 2,699 um     derived, core 2,722 um
==================== ========================= ==========================
west                 380                       354
spine                353                       330
east                 574                       646.5
==================== ========================= ==========================
