Second sign-off run of the reduced outline: the base's netlist kept
====================================================================

Run signoff-reduced-2 is ``signoff run signoff/lubeck_ibc.toml -D
variant=reduced -j 7 --record`` on the final database of run
reduced-fix-12 (``runs/eco_fix.rst``): the reduced outline rebuilt from
synthesis at commit 3dca567 on an empty build folder, with the base's scan
order stitched before its one global placement, every stage at eight
threads, RTL of a0753a3. It ran every check to its end in 41 minutes and
wrote the reduced outline's rows of ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL lubeck_ibc-reduced (not signed off): 27 passed; failed: frozen, slack, electrical; not applicable: rebuilt, levels, faults, record

What failed:

.. code-block:: text

   FAIL  electrical   9 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 9 pins over; worst output6745/X 355.6 fF (at most 300), output6768/X 346.1 fF (at most 300)
           fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_0_u_pic_skid.spare_clk/X 11 (at most 8), clkbuf_0_u_pic_stage.spare_clk/X 10 (at most 8)
   FAIL  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.071466 ns (at least 0), u_cmd.u_decode.state[3]$_DFF_PN0_/Q to u_cmd.u_queue.g_entry[4].u_gate.gate_cell/GATE; 2 of 26041 endpoints miss, by 0.1254 ns in all
   FAIL  frozen       3 of 4 items passed
           fail pending/logic: nothing fails under the pending row lubeck_ibc-reduced:frozen:logic: remove the row

The frozen check's logic item itself passed with 0 changes, as did the
ports and the pin order: the reduced outline now keeps the base's netlist,
scan chains included. The item that failed is the pending row for the old
scan-order difference, which had nothing left to excuse; the row is
removed from ``signoff/pending`` in the commit that records this run.

Against signoff-reduced-1 (flow of a814ade, the reduced outline's own scan
order):

================================== ===================== =====================
figure                             signoff-reduced-1     signoff-reduced-2
================================== ===================== =====================
setup, slow                        +0.059 ns             -0.071 ns
hold, worst of all corners         +0.030 ns (fast)      +0.020 ns (fast)
port skew, slow (clk)              0.438 ns              0.437 ns
frozen logic against the base      11,674 changes        0 changes
capacitance / fanout               pass / pass           9 pins / 3 pins over
IR drop (VSS / VDD)                0.166%                0.201% / 0.185%
power on the workload, typical     90.92 mW              91.78 mW
cell area                          1,426,490 um2         1,433,500 um2
DRC, LVS, routing, antennas        pass                  pass
verdict                            FAIL (frozen)         FAIL
================================== ===================== =====================

The causes, read from the stage logs (``runs/eco_fix.rst``): the setup miss
is a clock gate enable that the second repair pass had brought to +0.060 ns
and its own slew and capacitance buffers then lengthened; the ten port
buffers of the ``ilf_data`` pins were left as they were because
``insert_buffer`` refuses a port as its only load (RSZ-3015); the clock
fanout comes from the tree stage's leaf split, which gave three gated trees'
roots 10 and 11 leaf buffers. Two signal nets (``_54410_/Y`` with 11 loads
and ``wire35663/X`` with 10) are over the fanout limit as well; at the tree
stage of this commit no net has more than eight loads, so they arise in a
later stage, which was not traced.

Fixes committed after this run: eaa14d2 (eco_fix: port buffers become
buf_8, setup repaired again after the slew and capacitance buffers, a third
repair pass; probe run reduced-fix-probe-1) and the tree stage's second
level of leaf buffers for a driver left with more than eight loads (run
cts-fanout-1). The reduced outline has not been rebuilt through them.

The project's own checks on the same database: the floorplan and scan check
(``scripts/check_floorplan.py`` on the reduced floorplan and final
databases) passed at 53.45% utilization with eight chains of 1,544 to 1,545
flops, the scan shift simulation of the final netlist
(``scripts/scan_shift_sim.sh``) passed all eight chains (12,358 flops,
1,865 shift cycles), and the pin comparison against the base's final
database of signoff-7 (``make check-pins PINS_ODB=6_final.odb``) found
every west, south and east pin in place and the north pins in order and x.
Both scripts were called directly rather than through their make targets,
whose ``final`` prerequisite would have rebuilt the outline through the
tree stage changed since.

``runs/signoff_reduced_2_paths.txt`` lists the worst path of every mode,
corner and check (written by ``scripts/worst_paths.py``).
