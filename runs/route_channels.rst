Channel strips and clock rules
==============================

Run route-2 took the floorplan of runs/east_corridor.rst through the clock
tree (2,779 hold buffers, one scan-path endpoint at -0.200 ns) into the flow's
global route. With the flow's layer adjustments (0.65 on Metal2, 0.50 on
Metal3, 0.15 above) it did not converge:

================== =========== ============
extra iteration    overflow    tiles with no capacity
================== =========== ============
5                  4,359       3,162
10                 2,980       2,091
15                 3,480       2,823
================== =========== ============

The far stack was clear. The overflow sat at the top of the left column: 64
nets crossed the upper Cb odd bank from top to bottom, in tiles with no
capacity, and the mouths of the upper Cb channel overflowed horizontally.
Nearly all were clock nets of the command unit's gated trees (the queue
entries, the plan, walk and chroma units) and a few of its data nets. The
command unit sat above the field, but 8,560 um2 of it had spilled into the
upper Cb channel below the bank, so its trees spanned the bank.

.. code-block:: text

   30 clknet_4_11_0_u_cmd.u_queue.g_entry\[7\].entry_clk
   30 clknet_4_15_0_u_cmd.u_plan.u_unit_gate.gated_clk
   30 u_cmd.u_queue.walk_word\[16\]

The same database routed with no overflow after 12 extra iterations when the
layer adjustments were left out, and still failed after 30 iterations with
0.50 and 0.35 or 0.40 and 0.25 on Metal2 and Metal3. With the adjustments,
the router also began to drop the double-spacing rule of the clock root nets
one net at a time, starting over after each (GRT-0273), on 573 nets in all.

Two changes followed:

* In every bank channel, the middle is blocked for placement and only a strip
  of 20 um of rows beside each halo stays open for the capture and write
  registers. The cells of other units leave the channels: the upper Cb
  channel keeps 1,080 um2 of the command unit instead of 8,560, and the Y
  channels lose the alignment and reconstruction logic that had spilled
  there. All blockages are now taken from the placed macros.
* The double-spacing rule is taken off the clock nets before global routing.

Run route-3 with both changes stopped in the clock-tree stage, when the
detailed placer found no site for two cells within its default search of 100
rows after the hold repair (DPL-0036 on delaybuf_42_clk and delaybuf_44_clk,
pushed by the tree builder into the register strips of a Y channel). The
placer after the repair now searches up to 400 rows, and the repair at global
route, which would run the placer with the default search again, is left to
the ECO step.

Route-3 also showed the hold repair failing at the crossings between the two
clocks (-0.778 ns left at u_core_reset.first_stage from the scan lockup
latch), because the reg_clk tree came out 2.9 ns earlier than the clk
registers at the slow corner. Five delay cells at the reg_clk root now close
that gap, measured with the same mean arrival that the port budgets use:

.. code-block:: text

   post_cts: reg_clk 0 delay cells, clk later by 2.881 ns (slow) and 1.512 ns (fast)
   post_cts: reg_clk 5 delay cells, clk later by -0.023 ns (slow) and 0.265 ns (fast)

=========================== ======================= =======================
after the tree (route-4)    before the balance      after it
=========================== ======================= =======================
setup, flow SDC             -0.364 ns (scan input)  +0.221 ns
hold buffers                2,779 (route-2)         897, hold met
=========================== ======================= =======================

Route-4 also placed at a density of 0.50 and moved the east ports off the
far stack, the fill ports below it and the others above. Its global route
left 1,291 overflow after 30 iterations, all of it over the two low far
macros: the fill data now entered below the stack and climbed over the low
macros to the write register and the macro inputs in the channels. The left
column was clear.

.. code-block:: text

   Metal2   398906   137832   34.55%   1 / 2 / 372
   Metal4   980806   223808   22.82%   1 / 2 / 780
   Total   3408272   929665   27.28%   8 / 5 / 1291

Run route-5 brought each half of the fill beat in at the height of its far
channel (fill_data[47:0] with fill_valid and fill_ready across the lower
channel, fill_data[95:48] across the upper one), so that the fill data runs
straight along the channel to the write register and the macro inputs. It
also put one root buffer on each clock port. After the tree, setup met at
+0.052 ns in the flow's constraints and hold met with 1,785 buffers, and
global routing converged with no overflow after 15 extra iterations in
3.2 minutes:

.. code-block:: text

   Metal2   398906   145748   36.54%   0 / 0 / 0
   Metal3   733513   304798   41.55%   0 / 0 / 0
   Metal4   980806   212260   21.64%   0 / 0 / 0
   Metal5  1295047   244251   18.86%   0 / 0 / 0
   Total   3408272   907057   26.61%   0 / 0 / 0
