Seventh sign-off run: SIGNOFF PASS on the base outline, rebuilt from clean
==========================================================================

Run signoff-7 is ``signoff run signoff/lubeck_ibc.toml -D variant=base -j 7
--record`` on the final database that ``make VARIANT=base final`` built at
commit 3dca567 (run eco-fix-11, ``runs/eco_fix.rst``): every stage from
synthesis on, rebuilt on an empty build folder on a new machine, at eight
threads a stage, RTL of a0753a3. The base ran beside the reduced outline's
build. It ran every check to its end in 45 minutes and wrote the base's rows
of ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS lubeck_ibc-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against signoff-6 (flow of e9efb8c, the database that was lost):

================================== ================= =================
figure                             signoff-6         signoff-7
================================== ================= =================
setup, slow                        +0.093 ns         +0.092 ns
hold, worst of all corners         +0.002 ns (fast)  +0.002 ns (fast)
port skew, slow (clk)              0.415 ns          0.431 ns
IR drop (VSS / VDD)                0.146% / 0.143%   0.146% / 0.143%
power on the workload, typical     88.75 mW          88.75 mW (37.6 mW clock)
cell area                          1,388,740 um2     1,388,800 um2
wire length                        6,563,629 um      6,563,390 um
verdict                            PASS              PASS
================================== ================= =================

The last-fix stage ran in its four passes (``flow/eco_fix.tcl``): the first
clock pass took two tree buffers of the fill skid's spare tree out by hand
and made two leaf buffers buf_16 (port skew at slow 0.598 ns as finished,
0.303 ns before routing, 0.429 ns routed and extracted); the second clock
pass found nothing to fix and kept the layout; the first repair pass added
28 buffers for slew and capacitance and three delay cells for hold; the
second found no miss and kept the layout. No SRAM clock buffer moved on the
base: none of its SRAM clock pins is later than 0.30 ns after the register
mean.

``runs/signoff_7_paths.txt`` lists the worst path of every mode, corner and
check (written by ``scripts/worst_paths.py``).

The project's own checks on the same database: the floorplan and scan check
passed (``make VARIANT=base check-floorplan-final``), the scan shift
simulation of the final netlist passed all eight chains (12,358 flops,
1,865 shift cycles, ``make VARIANT=base scan-shift-final``), and the clock
tree check (``make VARIANT=base check-clock CLOCK_ODB=6_final.odb``) failed
its own targets with the figures of the pending row clock_tree (insertion
3.141 ns, skew 1.082 ns, two clock pins of ``u_window.u_bank_y_even_upper``
0.339 ns before the mean; it reads placement parasitics).
