Pair channel blockages
======================

The 80 um channel of each bank pair was first held to 50% density by a
partial placement blockage, and the 20 um gaps between pairs were fully
blocked. On the stand-in netlist global placement and repair_design finished,
but detailed placement had not ended after more than 8 minutes on one core,
against a few seconds expected. The run was stopped.

.. code-block:: text

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.

With the partial blockages deleted from the same resized database, detailed
placement took 2 s and left no violation. The detailed placer treats a
partial blockage as a full one, so the cells that global placement had put in
the channels (4,620 cells, 65,700 um2) had no legal site within reach. The
channels are now open, and only the gaps between pairs stay blocked.

============================ ====================== ==================
figure                       partial blockages      gaps only
============================ ====================== ==================
detailed placement           over 8 min, stopped    2 s (19 s with improvement)
cells in the pair channels   4,620                  kept in place
max displacement             not reached            238 um
============================ ====================== ==================

Whether the open channels overflow at their mouths is not known until the
first global route, which has not been run.
