Reduced outline through placement
=================================

Run outline-reduced placed the base's netlist in the reduced outline with
``make place VARIANT=reduced`` and judged it with ``make place-timing`` and
``make route-probe``, all at eight threads on four CPUs. Run outline-base is
the base's placed database (``build/base/results/3_place.odb``, at the current
stage hashes) timed and probed again with the same scripts for the comparison.
Both use the synthesis of the frozen RTL (a0753a3, depth 8), which the reduced
variant copies from the base.

The floorplan is made at the base size, so that the base's pin script places
every pin, and ``flow/reduced_outline.tcl`` then cuts the north 12% off in
whole rows. 70 rows (264.60 um) go, which leaves the core 1,931.58 um high,
1.06 um below the line that the base keeps free of macros and of west and east
pins. Every other rule of the base floorplan is taken from the core's own
edges, so its scripts carry over unchanged: the zones and the macro rows
count from the south and west edges, the channel strips and gap blockages
from the placed macros, and the pass-through stages lie at a third and two
thirds of the new height (their rows start at y = 593.46 and 1,236.06 um on
the die).

.. code-block:: text

   reduced outline: core 3075.84 x 1931.58 um, 264.60 um cut from the north, 391 north pins moved down
   PASS utilization at floorplan: 53.45% of the core, target 53.4% within one point
   PASS north edge: core 1931.58 um high against 1933.39 um, 88% of the width over 1.4, within two rows
   every west, south and east pin is in place, and the north pins keep their order and x positions

Where the strip's logic went
----------------------------

In the base placement 73,113 um2 of standard cells, 6.4% of the total, lay in
the strip: 12.8% of the command unit, 10% of the reconstruction, 97% of the
in-loop filter skid and 14,923 um2 of unnamed logic. The netlist is flat, so a
unit's name survives only on its flops, and a fence by unit name would hold
the flops apart from their own gates. The base's fences around the
pass-through stages had already made the global placer diverge. The reduced
outline therefore adds no fence, and the timing-driven placer puts the
displaced logic back along the data flow within the base's zones. Centres are
area-weighted, in um from the core's lower left corner:

============================ ================= =================
unit                         base              reduced
============================ ================= =================
command unit with its skid   (794, 1,716)      (795, 1,437)
issue stage (``u_walk``)     (1,162, 1,549)    (1,192, 1,298)
alignment                    (1,384, 678)      (1,436, 401)
reconstruction               (1,350, 1,586)    (1,450, 1,493)
in-loop filter skid          (1,510, 2,106)    (1,445, 1,894)
far buffer                   (2,561, 1,210)    (2,547, 1,041)
============================ ================= =================

The command unit keeps its skid at the command pins (x = 60 um) and spreads
from the west zone over the top of the left column into the upper spine,
where the issue stage now sits at the height of the lower Cb banks, nearer
the Y-pair height that the specification plans than in the base, where it sat
at the upper Cb banks. The reconstruction stays in the band above the spine
and the right column, between its write registers at the channel mouths and
the ``pic_`` and ``ilf_`` skids. The far logic stays in
the corridor and above the far stack. The alignment gives way downwards, so
its centre is 277 um lower and its wires from the Cb captures are longer.
The command unit holds 826 um2 in the channel strips of the left column's Cb
pair and 762 um2 in those of the right column's, against 191 um2 in the base,
well below the 8,560 um2 that overflowed there in run route-2.

|base| |reduced|

.. |base| image:: outline_base_place.png
   :width: 49%

.. |reduced| image:: outline_reduced_place.png
   :width: 49%

Both pictures are drawn at the same scale by ``scripts/layout_picture.py``
from the two placed databases (base left, reduced right).

Figures
-------

Timing is read on the placed databases at the slow corner with ideal clocks,
and global routing is the route probe with the flow's layer adjustments and up
to 30 extra iterations.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:     (reduced)
   Metal2          329409        126895           38.52%             0 /  0 /  0
   Metal3          605946        286636           47.30%             0 /  0 /  0
   Total          2823699        811127           28.73%             0 /  0 /  0

=================================== ====================== ======================
figure                              base                   reduced
=================================== ====================== ======================
core                                3,075.84 x 2,196.18 um 3,075.84 x 1,931.58 um
utilization at floorplan            47.01%                 53.45%
cells after placement               54,475                 54,558
standard cell area                  1,151,210 um2          1,152,634 um2
setup WNS / TNS                     +0.531 / 0.000 ns      +0.417 / 0.000 ns
worst path between registers        +0.669 ns              +0.417 ns
worst path into an SRAM pin         +2.330 ns              +1.661 ns
hold, ideal clocks                  -0.615 ns              -0.678 ns
global route overflow               0 after 13 iterations  0 after 6 iterations
global route wire                   7,198,128 um           7,132,010 um
routing resource used               24.06%                 28.73%
=================================== ====================== ======================

The reduced placement routed with 1% less wire and in 6 extra iterations
against 13, on 28.73% of the routing resources against 24.06%. Setup loses
0.11 ns overall and 0.25 ns between registers. The worst reduced path is
inside the alignment, from ``u_align.c4_taps[0]`` through five
``sg13g2_buf_1`` that repair_design inserted at placement (3.2 ns) to
``u_align.c5_p[13]``. The SRAM pins lose 0.67 ns and keep 1.66 ns. Hold is
left to the repair after the clock tree, which was not run for the reduced
outline.

Checks
------

``make ci-place VARIANT=reduced`` passed (constraints, endpoints, 16 macros,
supplies, legal placement), and so did ``make check-pins`` on the two placed
databases and the floorplan check with ``flow/config_reduced.mk``, with the
eight chains of 1,544 and 1,545 flops stitched. ``make check-pins-bad``
failed as it must on the reduced database with ``res_valid`` one track higher,
on that pin alone:

.. code-block:: text

   DIFF west pin res_valid moved: west Metal5 (0.00, 244.76) to (0.80, 244.96), base west Metal5 (0.00, 244.34) to (0.80, 244.54)

The floorplan check with the reduced settings fails the base's databases on
utilization (47.01% against 53.4%), ratio (1.401 against 1.591) and north
edge (2,196.18 um against 1,933.39 um). ``signoff run --early -D
variant=reduced`` on the reduced placed database gave SIGNOFF PARTIAL with
lock, sdc, constrained and exceptions passed.

The IR feed points of the reduced variant were written by
``scripts/power_sources.py`` from the placed database. Its TopMetal1 straps
are drawn at the floorplan and routing leaves them, and the same script on
the base's placed database writes the base's committed file exactly.

Not run or not judged: the clock tree, detailed routing and any sign-off
check beyond the early run. The ``[frozen]`` table has not run, because
neither outline has a final database in this build. The reduced chains are
stitched by the reduced placement, so their order differs from the base's,
and the ``logic`` comparison may count that. The base's macro script still
checks the macro field against 88% of the core height, which in the reduced
core is 1,699.79 um against a field top of 1,691.29 um. It passes with
8.5 um to spare, and it would stop the reduced flow for a base core under
about 2,184 um high.
