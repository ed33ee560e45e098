Clock tree and global route of the final RTL
============================================

The placed database of place-final (commit f804e7e) was taken on through the
clock tree and into global routing, outside CI, to see what the next stage
needs.

The clock tree and the repair after it took 3.4 minutes on 6 threads. After
the SDC was read again on the built tree, one setup endpoint was left, and
hold was met with 3,106 buffers at the fast corner:

.. code-block:: text

   final |  0 |    5 |  0 | 0 | 1 | +0.0% |  -0.053 | -332.7 | -0.1 | 1 | u_reg_reset.second_stage$_DFF_P_/SCD
   [INFO RSZ-0032] Inserted 3106 hold buffers.

The one endpoint is the scan data input of the register-domain reset
synchronizer, a shift path that the flow times at 8.47 ns because scan_en is
free in the flow's SDC session. The functional paths met.

Global routing did not converge again, although the overflow is less than a
third of the first attempt's:

=============================== ===================== =====================
figure                          route-0 (first RTL)   route-1 (final RTL)
=============================== ===================== =====================
overflow, 5th extra iteration   16,526 (11,090 tiles)  9,476 (6,573 tiles)
overflow, 20th extra iteration  not read               8,177 (5,864 tiles)
tiles with no capacity          about 97%              about 85%
=============================== ===================== =====================

The overflow sits in two places, in 200 um bins of the core:

.. code-block:: text

          x  1600  1800  2000  2200  2400  2600  2800  3000
   y  800     312   237    94   126  1212   920  1232   409
   y  600      30    69    62   112   709   315   504   233

          x   400   600   800  1000  1200
   y 1400     181   167    48   219   141
   y 1200     120   116    10   197   301

The larger one is the east zone, where the four far-buffer macros are stacked
with the same 80 um and 20 um spacing as the window pairs but carry 48-bit
data, mask and BIST pins on their pin edges, and the right bank column next to
it. The smaller one is the top of the left column, under the command unit.
Nearly every overflowed tile has no capacity in the congested direction: it
lies over a macro, which blocks Metal1 to Metal4, or at its pin edge.
scan_en still drives 12,542 pins with no buffer tree.

For the next floorplan: spread the far pairs (wider channels, or the pairs
side by side), buffer scan_en, and widen the pair channels where the map shows
overflow at their mouths, which the reduced outline leaves room for. The run
was left in global routing; there is no detailed route.
