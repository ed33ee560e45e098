Second sign-off run
===================

Run signoff-2 is ``signoff run signoff/lubeck_ibc.toml --record`` on the final
database that ``make final`` built from the ECO of run eco-1 (layout of run
route-6, clock tree of run cts-leaves, flow of commit 09adab7, RTL of
a0753a3), in the functional and the shift mode at the slow, typical and fast
corners. It ran every check to its end and wrote ``runs/signoff.csv``.

Passed: lock, design, size, bench (15 of 15), structure, coverage,
equivalence (with ``scan_en`` and ``scan_mode`` at 0), placement, gate-level
runs (22 of 22), antenna, mutants, crossings, parasitics, corners, power,
macros, rtl, exceptions, constrained, sdc, IR drop and LVS (11 of 11).

Failed:

.. code-block:: text

   OPEN  electrical   11 of 19 items passed
     slew/func/slow_1p08V_125C: 10 pins over; worst place19385/A 3.028 ns (at most 2.507)
     capacitance/func/slow_1p08V_125C: 24 pins over; worst place19030/X 367.9 fF (at most 300)
     capacitance/func/fast_1p32V_m40C: 1 pins over; worst u_window.u_bank_cb_even_lower.sram/A_DOUT[13] 67.52 fF (at most 64)
   OPEN  slack        29 of 36 items passed
     setup/func/slow_1p08V_125C: -0.40992 ns, u_far.log_select[57]$_DFFE_PN0P_/Q to u_fill_skid.head_gate.gate_cell/GATE; 36 of 26041 endpoints miss, by 2.913 ns in all
     hold/func/slow_1p08V_125C: -0.053009 ns, u_cmd.u_plan.head_request[31]$_DFF_PN0_/Q to u_fillreq_skid.spare_data[10]$_DFF_P_/D; 2 of 26037 endpoints miss
     hold/func/fast_1p32V_m40C: -0.056819 ns, same path; 4 of 26037 endpoints miss
   FAIL  clocks       12 of 17 items passed
     port_skew/func/slow_1p08V_125C/clk: 1.4739 ns (at most 0.5), u_fill_skid.spare_data[25]$_DFF_P_/CLK at 4.435, mean 2.961; 217 of 1212 port registers over
     port_skew/shift/slow_1p08V_125C/clk: 1.4739 ns (at most 1.2); 12 of 1212 port registers over
     pending/slew/*: nothing fails under the pending row lubeck_ibc:clocks:slew/*: remove the row
   FAIL  routing      5 of 9 items passed
     rules/Min_Area/Metal2: 15292, rules/Min_Area/Metal3: 2148, rules/Min_Area/Metal4: 1407, rules/NS_Metal/Metal2: 1
     note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   OPEN  drc          3 of 4 items passed
     rule/M2.a: 2 of '5.17. M2.a: Min. Metal2 width: 0.2 um.' at (770.45, 367.15) in lubeck_ibc
     note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   FAIL  record       0 of 1 items passed
     pending/*: nothing fails under the pending row lubeck_ibc:record: remove the row
     note: 14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lubeck_ibc-base (not signed off): 24 passed; failed: routing, clocks, record; open: drc, slack, electrical

The kit's deck ran its front-end, back-end and well parts side by side in
30 minutes (the well part 1,771 s). LVS passed with the two SRAM views as black boxes.
The static drop was 0.149% on VDD and 0.146% on VSS, fed from the 600 and 615
points of ``signoff/lubeck_ibc_power_base.toml``, at the 88.91 mW of the
workload run at the typical corner (37.7 mW of it in the clock tree). The
whole run took 47 minutes from start to verdict.

Global routing of route-6, before the ECO routed it again:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          398906        143230           35.91%             0 /  0 /  0
   Metal3          733513        303052           41.32%             0 /  0 /  0
   Metal4          980806        211354           21.55%             0 /  0 /  0
   Metal5         1295047        242682           18.74%             0 /  0 /  0
   Total          3408272        900318           26.42%             0 /  0 /  0

The shift mode repeats the hold, slew and capacitance items. The worst path
of each mode, corner and check is in ``runs/signoff_2_paths.txt``.

Against run signoff-1 on route-5:

================================== ============== ==============
figure                             signoff-1      signoff-2
================================== ============== ==============
setup WNS, slow                    -2.105 ns      -0.410 ns
setup endpoints missing            27             36
hold WNS, slow / typical / fast    -0.205 / -0.156 / -0.181 ns   -0.053 / -0.045 / -0.057 ns
hold endpoints missing (fast)      298            4
slew misses, slow                  148            10
capacitance misses, slow           53             24
clock pins over 150 ps (typical)   40             0
port registers over 0.5 ns (slow)  0              217
routing markers                    none           18,848
================================== ============== ==============

Causes:

* Setup, hold, slew and capacitance: the ECO judged its repair at the kit's
  nominal extraction and found -0.091 ns of setup and -0.060 ns of hold.
  Sign-off reads the slow corner at 1.12 times the extracted capacitance and
  the fast corner at 0.88 times, so the margins of the ECO (0.05 ns setup,
  0.08 ns hold, 10% slew and capacitance) were too small. The worst setup path
  now enters the fill skid's gate enable through an ``nand2_1`` that drives
  153 fF of wire to the enable cell that the ECO moved next to the gate.
* Port skew: the leaf buffers of the clock tree were added after the builder
  had balanced the tree (``runs/clock_leaves.rst``).
* Routing: the ECO extracted its parasitics before writing its database
  (``runs/eco.rst``). The script is fixed and has not been run again.

Each miss stands in ``signoff/pending``. The run used the pending list of
signoff-1, so its verdict is FAIL for the port skew and for the clock slew
row that no longer had a miss. The list now holds the misses of this run.

With the new pending list, ``signoff run --only clocks,slack,electrical``
on the same database (its own ``--out``) ended with those three checks OPEN,
so each of their misses matches a row. DRC and the routing check were not run
again against the list.
