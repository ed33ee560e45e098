Antenna diodes at the SRAM macros
=================================

The fault
---------

The kit's antenna rule deck, changed so that a driver or diode counts only
from the metal that joins it, reads one net of Release 1.2's reduced GDS
(commit 1ef6e57's flow, make-signoff-8) over the limit: the net into
``u_window.u_bank_y_odd_lower.sram/A_ADDR[0]`` at a ratio of 233 on Metal3
against 200, with the metal and gates inside the macro. That reading was
reported against 1ef6e57; the database was not rebuilt here, so it was not
read again. ``check_antennas`` and sign-off's antenna check both pass that
layout: neither counts the SRAM's own wiring, which takes up to 41% of the
limit on an SRAM input.

The change
----------

* ``scripts/antenna_strict.sh`` and ``make antenna-strict`` (6fc633f,
  0e02093): the changed deck is written into the build folder at run time
  from the kit's own, and run on an outline's ``6_final.gds``. The check
  lists every marker with the gate's place and its cumulative ratio, and
  fails on a ratio over 220 (a ratio up to 220 may stand, ``signoff help
  closing``), on a marker without a ratio, on a missing report and on a
  deck that no longer takes the change. Its cases (``make
  antenna-strict-cases``, in CI): a gate on 100 um2 of Metal2 with no
  diode fails at a ratio of 1,540; the same gate with a diode joined in
  Metal1 passes; a gate at 210 passes, its marker listed as one that may
  stand.
* ``flow/macro_diodes.tcl`` (87dca61, 8ed5dbd): an ``sg13g2_antennanp``
  beside every SRAM input that a logic cell drives and beside every cell
  input that an SRAM output drives; inputs tied by a tie cell are left out.
  The diodes are placed at the start of the route stage, before global
  routing, legalized with every other cell held, and again after each ECO
  edit for the nets that a new buffer made. Each diode names its pin or
  gate in the property ``macro_diode_anchor``.

Run build-diodes-1 (87dca61)
----------------------------

Both outlines were built from synthesis on an empty build folder in the
checkout of main (``make VARIANT=base final`` and ``make VARIANT=reduced
final`` after the base's placement, each stage at eight threads), on
2026-12-26.

====================================== ================== ==================
                                       base               reduced
====================================== ================== ==================
route stage: pins and gates (anchors)  1,744              1,744
tied SRAM inputs left out              3,448              3,448
anchors whose nearest diode lay 25 to  141                134
50 um away
anchors with no diode within 50 um     35                 60
diodes added by the ECO                56                 97
diodes added by each last-fix pass     45, 42, 41, 41     73, 68, 68, ...
global route overflow                  0                  0
====================================== ================== ==================

The rows beside some SRAM pins are full (tie cells and capture registers),
and the legalizer put those diodes up to 81 um away. That version added a
diode wherever no diode of the net lay within 50 um, so each ECO pass added
another for the same pins, each again far away.

* Sign-off of the base (run signoff-14): ``SIGNOFF FAIL`` on electrical
  alone (28 passed), four SRAM input pins over the slew limit of
  0.5952 ns at slow, worst ``u_window.u_bank_cb_even_upper.sram/A_ADDR[3]``
  at 0.677 ns and ``B_DIN[16]`` of the same bank at 0.647 ns. Those nets
  carried six diodes each, spread over 130 um, and the last pass's diodes
  came after its repair. Setup +0.102 ns at slow, hold +0.033 ns at fast.
* Strict antenna check of the base GDS (1,541 s at eight threads): 38
  markers, all on four standard-cell nets at ratios 200.8 to 202.0 (a flop's
  scan input, a mux input, a clock gate's enable, a hold cell's input on
  ``pt_in_data[3]``), none on a net of an SRAM.
* Strict antenna check of the reduced GDS: 10 markers on one
  standard-cell net at 200.3, none on a net of an SRAM. The script was
  edited while it ran and stopped after KLayout had written its report;
  that report was parsed by the script's current reader.
* Own checks: scan shift and the floorplan check pass on both; the clock
  tree targets are missed as before (base insertion 2.919 ns, skew
  1.062 ns; reduced 3.261 ns, skew 1.124 ns); the pin comparison passes.

Commit 8ed5dbd adds a diode only where the anchor's net lacks its own
diode, so that the ECO passes add diodes only for nets that a new buffer
made.

Run build-diodes-2 (8ed5dbd)
----------------------------

The same checkout, at 8ed5dbd, from the route stage on (``make VARIANT=base
final`` and ``make VARIANT=reduced final`` side by side; synthesis,
floorplan, placement and clock tree kept, their inputs unchanged since
87dca61). The route stages placed the same diodes at the same sites as in
build-diodes-1 and routed the same wires (base: 6,642,494 um, 0 violations).

====================================== ================== ==================
                                       base               reduced
====================================== ================== ==================
route stage: diodes placed             1,744              1,744
diode 25 to 50 um from its pin or gate 144                145
diode more than 50 um away (worst)     38 (82.1 um)       64 (79.4 um)
diodes added by the ECO                32                 43
diodes added by the last-fix passes    8, 2, 8 (clock,    9, 7, 2, 0
                                       clock_second,
                                       first pass)
after the last pass: 25 to 50 um,      149, 38 (94.4 um)  153, 67 (96.8 um)
more than 50 um (worst)
global route overflow                  0                  0
final database (SHA-1, first digits)   4962a877           f6fac33b
====================================== ================== ==================

Sign-off
~~~~~~~~

* signoff-15, base (``signoff run -D variant=base -j 8 --record``):
  ``SIGNOFF PASS lubeck_ibc-base: 29 passed``. Setup +0.127 ns at slow,
  +1.898 at typical, +2.460 at fast; hold +0.119, +0.059 and +0.033 ns;
  port skew 0.439 ns; worst slew 0.574 ns against 0.5952 ns
  (``u_window.u_bank_y_even_lower.sram/B_ADDR[7]``, slow); worst macro
  output load 58.01 fF of 64; clock pin slew 117.9 ps; 91.26 mW
  (39.41 mW in the clock tree); IR drop 0.167% (VSS) and 0.086% (VDD); LVS
  11 of 11; DRC clean in the main rules; 0 router markers.
* signoff-reduced-9, reduced, alone after signoff-15 (``-j 8
  --record``): ``SIGNOFF FAIL lubeck_ibc-reduced (not signed off): 29
  passed; failed: routing``. The one failed item is
  ``rules/Min_Area/Metal2``: net ``_03992_`` (an xor2 output into an
  xnor2 input) at 1,277.760, 1,223.693 um, a Metal2 shape of 0.21 by
  0.665 um at the xor2's output pin. Every other check passed, the frozen
  check included: setup +0.053 ns at slow, +1.760 at typical, +2.433 at
  fast; hold +0.104, +0.081 and +0.034 ns; port skew 0.368 ns; worst slew
  0.569 ns against 0.5952 ns; worst macro output load 58.71 fF; clock pin
  slew 98.8 ps; 95.60 mW (43.54 mW in the clock tree); IR drop 0.179%
  (VSS) and 0.179% (VDD).
* The router's own check (``drt::check_drc`` in a box of 40 um round the
  marker) finds the same Min Area marker on the reduced outline's
  databases of every stage from the route stage's ``5_route.odb`` to
  ``6_final.odb``, although each detailed route of those stages ended
  with 0 violations in its log.

Route check (0e6f961)
~~~~~~~~~~~~~~~~~~~~~

Commit 0e6f961 adds the route check stage (``flow/route_check.tcl``)
between the last finish stage and the final one: ``drt::check_drc`` over
the whole die (under a minute), then the nets that its markers name are
taken off and routed again from an incremental global route, and the
layout is checked again. ``make VARIANT=reduced final`` at 0e6f961, with
the last finish stage's database copied to its new name
(``5_8_eco_fix_finish.odb``, the same content), ran it on the reduced
layout: 1 marker before (``_03992_``), 0 after, the detailed route ending
with 0 violations; then the final report and GDS (final database
ad2d8efa...). The base was not passed through the stage; the same check
on its ``6_1_fill.odb`` finds no marker, so the stage would copy it as it
is.

* signoff-reduced-10, reduced, on that final database (``-j 8
  --record``): ``SIGNOFF PASS lubeck_ibc-reduced: 30 passed``, the routing
  check and the frozen check included. Its figures equal signoff-reduced-9's
  to the digits above (setup +0.053 ns at slow, hold +0.034 ns at fast, port
  skew 0.368 ns, 95.60 mW); the wire is 0.6 um shorter.
* On that database the scan shift simulation, the floorplan and scan check
  and the pin comparison pass again; the hand-off views were built on the
  database before the route check and not again.

Strict antenna check
~~~~~~~~~~~~~~~~~~~~

``make antenna-strict`` at 0e02093 on each final GDS, eight threads:

* base (1,610 s): 38 markers, 0 over 220. All lie on the four
  standard-cell nets of build-diodes-1, at the gates of
  ``u_align.chroma_prediction[12]`` (202.0), the mux ``_55809_``
  (201.5), the hold cell ``hold29433`` on ``pt_in_data[3]`` (201.9) and
  the clock gate ``u_align.u_luma_f2_gate`` (200.8). None on a net of an
  SRAM.
* reduced (1,548 s): 10 markers, 0 over 220, all on one net at the gates
  of ``u_recon.g_buffer[2].entry[42]`` (200.3). None on a net of an SRAM.
* reduced after the route check (run antenna-strict-3, 1,463 s, on
  route-check-1's GDS): the same 10 markers on the same net, 0 over 220.

Own checks
~~~~~~~~~~

On both final databases: the scan shift simulation (8 chains, 12,526
flops), the floorplan and scan check (47.31% and 53.79% at floorplan), the
four-state reset check, the pin comparison (no difference) and the hand-off
views (``make views``, VIEWS PASS on both)
pass. The clock tree check misses its targets: base insertion 2.919 ns
(clk) and 3.169 ns (reg_clk), skew 1.062 and 0.527 ns, SRAM clock pins
within 0.260 ns of the register mean; reduced insertion 3.261 and
3.479 ns, skew 1.124 ns, SRAM clock pins within 0.283 ns, which now meets
the 0.30 ns target.
