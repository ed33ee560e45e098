Placement density
=================

Standard cells fill only 15% of the free core area, so a global placement
density of 0.60 packs them into a quarter of it. The placer's routability
pass could not bring its congestion estimate under 1.0 at that density, so a
spread placement at 0.35 was tried against it on the stand-in netlist, with
the same floorplan.

.. code-block:: text

   density 0.60: [INFO GPL-1005] Routability final weighted congestion: 1.1691
   density 0.35: [INFO GPL-1005] Routability final weighted congestion: 1.1501

About a third of the tiles read as overflowed in both runs (34,107 and
34,096), which is mostly the capacity that the macros take from Metal1 to
Metal4, so the estimate separates the two runs only in its top tiles.
Spreading the cells lengthened every net and lost timing.

============================ ============== ==============
figure                       0.60           0.35
============================ ============== ==============
top 0.5% congestion          1.19           1.17
HPWL after improvement (um)  2,990,000      3,246,000
WNS, slow (ns)               -14.25         -15.95
TNS, slow (ns)               -1,206         -3,123
worst hold, fast (ns)        -0.61          -0.62
============================ ============== ==============

The density stays at 0.60. The stand-in's timing says little about the
design, since its alignment and reconstruction logic is one unpipelined cone,
and hold is judged before the clock tree. The decision is to be checked again
on the real netlist and at the first global route.
