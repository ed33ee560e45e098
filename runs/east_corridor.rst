East corridor and far stacking
==============================

Global routing of the final RTL did not converge (run route-1): 8,177
overflow at the 20th extra iteration, 85% of it in tiles with no capacity.
A global route of the same clock-tree database with only three extra
iterations showed where the demand sat:

.. code-block:: text

   Metal2   1211755   265780   21.93%   1 /  4 / 1636
   Metal4   1223060    76464    6.25%   1 /  4 / 2256
   Total    5547766   863889   15.57%  11 / 10 / 4134

Metal4 and Metal5 were almost unused, yet 3,522 of the 4,134 overflow were
vertical and lay over the four far macros (x 2,300 to 3,000 um, y 700 to
1,000 um). The nets there were the fill data into both pairs, the read data
of the low macros and the buffers that repair_design had put in the far
channels. The far stack was 596 um wide, and it and the right bank column
left 20 to 25 um on each side, so every wire between the two far channels had
to cross a macro, where Metal1 to Metal4 are blocked. A few address nets of
the Cr banks also crossed the Y banks straight, one overflow per tile.

Two changes followed, judged by global routing of the placed design with 20
extra iterations. That probe set the routing layers but not the flow's layer
adjustments, so its figures compare floorplans with each other and not with
the flow's own global route:

* The east zone puts the far macros against the east edge, with a 160 um
  corridor for the far, fill and picture-stream logic on their west side.
* The far macros pair up by half, so that the two low macros face one channel
  and the two high macros the other. Both macros of a channel share the fill
  data and the read select, so those wires cross the channel and not the
  stack. The far channels widen from 80 to 100 um, and the mirrored far macros
  are raised 0.21 um so that their pins lie on a Metal3 track (the router had
  reported 240 of them off the grid).

=================================== =========== ================ =============
placed design                       overflow    extra iterations wire (um)
=================================== =========== ================ =============
old floorplan (place-final)         1,138       20, not done     7,112,167
corridor, pairs stacked by pair     0           12               7,082,978
corridor, 220 um, 120 um channels   3,294       3, stopped       not read
corridor, pairs stacked by half     0           12               6,960,960
=================================== =========== ================ =============

The old floorplan's placed design still had scan_en unbuffered, and the new
ones have it buffered (the flow now reads flow/lubeck_ibc_flow.sdc, which
leaves scan_en free with a 24 ns bound). The wider corridor and channels gave
nothing at three iterations, so the 160 um corridor and 100 um channels stand.
The new east zone takes 120 um from the west zone and the spine together,
which leaves the spine's cells at 41% of its area.

The placed design with the corridor and the stacking by half was taken
through the clock tree and into the flow's global route in run route-2
(runs/route_channels.rst), which did not converge with the flow's layer
adjustments.
