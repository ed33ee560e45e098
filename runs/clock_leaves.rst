Clock trunk and leaf nets
=========================

Run signoff-1 found 40 register clock pins with a slew of up to 293 ps at the
typical corner, against 150 ps, and the project's clock check read 4.10 ns of
insertion delay at the slow corner, against 2.5 ns. The machine that held
route-5 was replaced, so the flow was run again from synthesis on the same
commit. It reproduced route-5's tree exactly (run cts-100: 262 delay buffers,
1,785 hold buffers, the same insertion delay and skew).

A report of every register clock pin above 120 ps at the typical corner, with
the driver, the load count and the box of its net, read on cts-100's database
with placement parasitics:

.. code-block:: text

   0.487 scan_lockup_1/GATE_N                    clkbuf_4_1__f_reg_clk          5 loads 1359 um
   0.363 u_window.y_odd_upper_read_q/CLK          clkbuf_6_3_0_clk_regs          6 loads 1374 um
   0.355 u_recon.write_data[33]/CLK               clkbuf_5_14_0_u_recon.result_clk 4 loads 1086 um
   0.231 u_recon.chroma_keep[5]/CLK               clkbuf_5_29_0_u_recon.transform_clk 5 loads 1041 um
   0.204 u_cmd.u_plan.head_request[27]/CLK        clkbuf_3_1_0_u_cmd.u_plan.head_clk 7 loads 1054 um

Every driver is the tree's ``sg13g2_buf_16``, so the slew comes from the
wire. The tree builder divides a branch only until it holds eight sinks, and
the gated trees whose registers sit beside each bank (the reconstruction's
write data, the skid buffers' entries) end in leaf nets that cross the bank
field. Nets of the ungated tree mix leaf buffers with one or two registers
placed far from the branch point.

Two changes, both in the clock tree stage:

* ``CTS_BUF_DISTANCE`` from 100 to 300 um (run cts-300). The core is 3.1 mm
  wide, and repeaters every 100 um put about 25 buffers between the port and
  the far corners.
* After the tree is built, every net with more than eight loads is split by
  halves of its box into groups of at most eight within 150 um, and on every
  tree net longer than 250 um the register, latch and macro clock pins are
  grouped the same way. Each group more than 150 um from the driver gets an
  ``sg13g2_buf_8`` at its centre (run cts-leaves). Dummy loads of the tree
  builder are left alone. This replaces the split of nets above the fanout
  limit, which took loads in netlist order.

Results on the placed design, at the slow corner unless stated:

=============================== =========== =========== ============
figure                          cts-100     cts-300     cts-leaves
=============================== =========== =========== ============
clk insertion delay (mean)      4.099 ns    3.100 ns    3.136 ns
clk skew over all sinks         1.175 ns    1.082 ns    1.082 ns
reg_clk skew                    0.468 ns    0.389 ns    0.664 ns
worst SRAM clock offset         -0.371 ns   -0.298 ns   -0.333 ns
tree nets                       4,923       3,880       4,283
delay buffers of the builder    262         213         213
leaf buffers added              0           0           440 on 284 nets
hold buffers                    1,785       2,032       2,065
clock pins above 150 ps (typ)   31          not read    0
worst clock pin slew (typ)      487 ps      not read    121 ps
=============================== =========== =========== ============

The insertion delay still misses the project's 2.5 ns and the skew its
0.5 ns. The arrivals spread over the gated trees by unit (mean 7.22 ns in the
residual FIFO, 7.85 ns in the pass-through stages, on one time base), so the
skew comes from the builder's balance between gated subtrees, not from one
branch. Both stay open in signoff/pending.

Cts-leaves is the tree that was routed for the second sign-off run. That run
found every clock pin under 150 ps at the typical corner, but it also found
217 of 1,212 port registers more than 0.5 ns from the mean arrival at the slow
corner, where signoff-1 had found none. The fill skid's entries came latest,
at 4.435 ns against a mean of 2.961 ns:

.. code-block:: text

   0.234    2.236 ^ clkbuf_leaf_41_clk/X (sg13g2_buf_16)            0.351 pF
   0.486    2.722 ^ clock_leaf_76_026598/X (sg13g2_buf_8)           ahead of the gate
   0.775    3.497 ^ u_fill_skid.spare_gate.gate_cell/GCLK (sg13g2_slgcp_1)
   0.434    3.931 ^ clkbuf_0_u_fill_skid.spare_clk/X (sg13g2_buf_16)
   0.194    4.125 ^ clock_leaf_9_226494/X (sg13g2_buf_8)
   0.148    4.273 ^ clkbuf_4_0__f_u_fill_skid.spare_clk/X (sg13g2_buf_16)
   0.381    4.655 ^ clock_leaf_8_026491/X (sg13g2_buf_8)

The leaf buffers were added after the tree builder had balanced the tree, and
a buffer at the end of a long wire is slow (0.38 to 0.49 ns here). One of them
sits ahead of a clock gate, so it delays the whole gated tree. The leaves need
to be split before the builder balances the tree, or the gates left out of
the grouping, and the branches balanced again.

cts-fanout-1: a second level of leaf buffers
--------------------------------------------

Run signoff-reduced-2 found three clock nets of the reduced outline over
the fanout limit of 8: the tree stage's leaf split had given
``clknet_0_u_pic_skid.spare_clk`` (32 loads over 559 um) 11 leaf buffers,
and ``clknet_0_u_recon.residual_clk`` and ``clknet_0_u_pic_stage.spare_clk``
10 each, since the split makes groups of at most eight within 150 um and
the loads lay wider than eight such groups. The tree stage
(``flow/post_cts.tcl``) now groups the loads of a driver left with more than
eight again, by halves of their box, each group behind one more buffer,
until it drives eight at most.

Run cts-fanout-1 ran the tree stage alone at this commit on both outlines
(``make VARIANT=reduced cts`` and ``make VARIANT=base cts``, eight threads,
from the placements of 3dca567):

* reduced: the three nets got one more level of two buffers each, and no
  net of the tree database has more than eight loads (counted with an odb
  script over every signal and clock net);
* base: no net needed a second level, and the tree database came out byte
  for byte equal to the one of 3dca567 that led to signoff-7 (SHA-1
  1dbba9106d23...).

The reduced outline has not been routed from the new tree database.
