First clock tree and global route
=================================

A first pass beyond placement was run on the RTL of commit 34c41c3 (the RTL
as first committed, RES_FIFO_DEPTH 8, timing-driven placement still off), to
find what the later stages need before the RTL iterations ended. It was
stopped in global routing after 75 minutes.

The clock tree and the repair after it finished. The tree builder saw 4,487
clock nets behind the 181 clock gates and balanced them to a path depth of 8.
After the SDC was read again on the built tree, repair_timing took 460 s:

.. code-block:: text

   final |  59 | 589 | 301 | 0 | 146 | +0.2% | -0.505 | -331.7 | -8.5 | 43 | u_pic_skid.head_gate.gate_cell/GATE
   [INFO RSZ-0032] Inserted 2305 hold buffers.

Global routing then looked for a solution for over an hour and did not find
one. The overflow grew from 16,526 in 11,090 tiles at the fifth extra
iteration to 22,141 in 14,923 tiles, after the router had dropped the clock
nets' non-default rules to free space. Of the overflowed tiles, 14,456 have
no capacity at all in the congested direction: they lie over the macros,
which block Metal1 to Metal4, or at their pin edges. The worst regions are
the upper half of the left bank column and the east half of the right
column with the far buffer, where the far buffer, command unit and window
nets cross.

.. code-block:: text

   Metal2     Vertical      1183626        391592          66.92%
   Metal3     Horizontal    1513210        724237          52.14%
   [WARNING GRT-0281] Net scan_en has a large fanout of 11565 terminals.

Two faults of the flow showed up on the way and are open:

* scan_en reaches 11,565 scan-enable pins with no buffer tree. repair_design
  left it alone, so it breaks the fanout limit of 8 and crowds the router.
* Each window bank's BIST inputs are tied through tie cells, about 146 pins a
  bank, which adds pin access at the crowded macro edges.

What the next run needs: a buffered scan_en, Metal5 kept free over the banks
except for the supply straps, a look at the pair channel mouths and the
space between the columns and the east zone in the congestion map, and, per
the plan, wider pair channels where the map shows overflow at their mouths.
The run was stopped, so there is no detailed route, DRC or sign-off figure.

========================== =====================
figure                     value
========================== =====================
WNS after tree (slow)      -0.505 ns
hold after tree            met, 2,305 buffers
global route overflow      22,141 (not converged)
detailed route             not run
========================== =====================
