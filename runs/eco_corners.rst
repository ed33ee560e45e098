ECO at sign-off's parasitics
============================

Run signoff-2 found -0.410 ns of setup at the slow corner where the ECO had
seen -0.091 ns, and hold, slew and capacitance misses that the ECO had not
seen at all. Three differences between the two readings of the same layout
explain it:

* Sign-off reads one extraction at 1.12 times its capacitance at the slow
  corner and 0.88 times at the fast corner (the ``*C_UNIT`` line of its
  SPEF files). The ECO read the nominal extraction at both.
* The platform's RC settings leave 2 ohm on every Via1 to Via4 cut in the
  database, and the ECO extracted with those. Sign-off and the kit's tech LEF
  give 20 ohm (22 ohm for a contact).
* The ECO ran at the slow and fast corners only. Sign-off also times hold at
  the typical corner.

The ECO now sets every cut layer's resistance from the tech LEF
(``flow/cut_resistance.tcl``, shared with the hand-off views), writes one
SPEF per corner with the capacitance scaled as sign-off scales it, runs at
slow, typical and fast, and scales the layer and wire capacitance of the
placement and global-route estimates alike for the nets that it changes.

Trial on the layout of signoff-2
--------------------------------

The new script, cut off before detailed routing, ran on the routed database
of route-6 (the layout that eco-1 repaired for signoff-2), on three threads
(run eco-trial-1). Before any change it read:

.. code-block:: text

   eco: slow setup -3.545 ns, hold -0.918 ns
   eco: typ setup -0.432 ns, hold -0.607 ns
   eco: fast setup 1.245 ns, hold -0.432 ns
   eco: as routed port skew slow +1.365 ns at u_fill_skid.spare_data[25]$_DFF_P_, 217 of 1212 port registers beyond 0.5 ns
   eco: as routed port skew typ +0.908 ns at u_fill_skid.spare_data[25]$_DFF_P_, 96 of 1212 port registers beyond 0.5 ns
   eco: as routed port skew fast +0.623 ns at u_fill_skid.spare_data[25]$_DFF_P_, 12 of 1212 port registers beyond 0.5 ns

The port skew counts are sign-off's own (217, 96 and 12 registers in
signoff-2), so the ECO's list of port registers and its reading of the clock
arrivals agree with sign-off's. Its list is traced from the ports through
logic to the scan flops, and matches the 1,263 port registers of sign-off's
list other than its 11 clock gates.

Port register clocks
--------------------

The 217 late and early port registers fell into two groups. The residual
FIFO's entries came up to 0.665 ns early, and the fill skid's spare entries
up to 1.365 ns late behind its gate (run signoff-2's worst path). The ECO now
puts delay cells ahead of the clock gate of each group of port registers
that is more than 0.35 ns early, or ahead of their clock pins where no gate
leads to them, in rounds until the group comes within 0.25 ns. On the trial
that took eight cells (``sg13g2_dlygate4sd1_1`` and ``sg13g2_buf_2``) ahead
of the residual FIFO's port gate, two of its entry gates and the fill skid's
head gate, and left only the fill skid's 96 spare entries beyond 0.5 ns.
Late registers cannot be helped by a delay, so the clock tree stage now
gives each clock gate whose output net spans more than 100 um a
``sg13g2_buf_16`` beside it. The fill skid's gate drove 145 fF over 279 um
with a 0.913 ns slew there.

A second trial (run eco-trial-2) also gave a late gate its clock from a
branch higher up the tree, through a new buffer. It chose a branch from the
arrival at the branch alone, without the wire from the branch to the gate,
and each round moved the fill skid's spare entries later, to 3.084 ns after
the mean. That step was dropped, and late port registers are left to the
gate buffers of the clock tree stage.

Repair
------

After the port clocks and the moves of clock-gate enable cells, the trial's
repair read -2.374 ns of setup and ended at -0.019 ns at the slow corner, and
its hold leftovers took seven delay cells:

.. code-block:: text

   [INFO RSZ-0034] Found 66 slew violations.
   [INFO RSZ-0036] Found 88 capacitance violations.
   [INFO RSZ-0038] Inserted 82 buffers in 158 nets.
   eco: 7 delay cells on endpoints that the hold repair left
   eco: slow setup -0.019 ns, hold 0.063 ns
   eco: typ setup 1.418 ns, hold 0.036 ns
   eco: fast setup 2.192 ns, hold 0.004 ns

One window bank's ``A_DOUT[10]`` kept 70 fF against the SRAM's 64 fF, since
the resizer leaves a macro's own output alone. The ECO now buffers each macro
output whose loads lie more than 200 um from the pin, before the repair.

Extraction and the routed wires
-------------------------------

``extract_parasitics`` reorders the wires that it reads and drops the end
extension at a corner point. In eco-1 that cut a corner of net2169's Metal2
(the M2.a marker of signoff-2, ``runs/drc_m2a.rst``) and dropped every
minimum-area patch, and it is the likely cause of the DRT-1010 stops that
made eco-1 route the whole design again. The ECO now extracts the routed
database in a session of its own, keeps the routed wires of the nets it does
not change, and routes the whole design again only if the detailed router
still stops.

The trial did not route. Its figures are those of global-route estimates for
the changed nets; the routed result is recorded with the next sign-off run.

ECO on route-7
--------------

The clock tree with the gate buffers (run cts-gates) was routed at eight
threads (run route-7, 73 minutes of detailed routing, no violation and no
antenna net left). The ECO read, as routed:

.. code-block:: text

   eco: slow setup -2.741 ns, hold -0.320 ns
   eco: typ setup 0.265 ns, hold -0.244 ns
   eco: fast setup 1.605 ns, hold -0.203 ns
   eco: as routed port skew slow -0.629 ns at u_res_fifo.port_data[80]$_DFF_P_, 133 of 1212 port registers beyond 0.5 ns
   eco: balanced port skew slow +0.604 ns at u_fill_skid.spare_data[25]$_DFF_P_, 12 of 1212 port registers beyond 0.5 ns

The gate buffers took the fill skid's spare entries from 1.365 ns late on
the old tree to 0.604 ns, and six delay cells brought the residual FIFO's
port gate and two of its entry gates within the window. The repair met its
setup margin (+0.103 ns at the slow corner) and left hold to five delay
cells; eleven window bank outputs over 64 fF were buffered at the pin.

Three attempts were needed to route the repair:

* eco-2a buffered all 37 macro outputs with loads beyond 200 um, and the
  incremental global route of the changed nets stopped with GRT-0116. Only
  outputs over their limit are buffered now.
* eco-2b routed the 1,883 changed nets incrementally with no violation, the
  kept wires unharmed, but the detailed router refused the global route of
  the first antenna repair (43 diodes on 32 nets) with DRT-0352, input
  route guides congested.
* eco-2c cleared every signal wire after that refusal and was refused again
  in the same way. Its database before the antenna repair
  (``5_4_eco_routed.odb``) is the end of the eco stage now.

The new eco_finish stage loads that database in a session of its own, as
the flow's route stage does, and the router took the repair's guides there:
two rounds of antenna repair (43 diodes, then one) left no violation and no
antenna net. After fill and the write of ``6_1_fill.odb``, its extraction at
sign-off's parasitics read:

.. code-block:: text

   eco: slow setup 0.109 ns, hold 0.001 ns
   eco: typ setup 1.855 ns, hold 0.006 ns
   eco: fast setup 2.482 ns, hold -0.012 ns
   eco: after repair and routing port skew slow +0.598 ns at u_fill_skid.spare_data[25]$_DFF_P_, 12 of 1212 port registers beyond 0.5 ns

Four slew and six capacitance misses were left at the slow corner on nets
whose parasitics were extracted and which ``repair_design`` did not change:
an ``o21ai_1`` driving 197 fF of window bank address wire over 660 um
(2.93 ns against 2.51 ns), four window bank inputs at 0.73 ns against the
SRAM's 0.60 ns, and register outputs of the far buffer and alignment at up
to 0.34 pF against 0.30 pF.
