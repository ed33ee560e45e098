First sign-off run
==================

Run signoff-1 is ``signoff run signoff/lubeck_ibc.toml --record`` on the
routed layout of run route-5 (flow of commit 90d416a, RTL of a0753a3), in the
functional and the shift mode at the slow, typical and fast corners. The
layout has 62,771 nets, no router violation after 20.5 minutes of detailed
routing on 14 threads, and no antenna violation after five rounds of diodes.

Passed (of the checks that finished): lock, design, size, bench (15 of 15 items), coverage, equivalence (with
``scan_en`` and ``scan_mode`` at 0), gate-level runs (22 of 22), placement,
antenna, mutants, grid, parasitics, sdc, IR drop and LVS (11 of 11 items). The
IR drop was judged from the 600 VDD and 615 VSS feed points of
``signoff/lubeck_ibc_power_base.toml``, where the chip's TopMetal2 straps
cross the block's TopMetal1 straps every 150 um.

Failed and fixed in the configuration:

* structure, on 13 constant outputs and 43 unread inputs, all of which the
  interface defines (OKAY responses, register bits with no field, reserved
  command bits, ignored address bits). They are now listed under
  ``[[allow]]`` with their reasons.
* crossings, on the reset entry for the shift mode, which sign-off does not
  search because that mode only shifts the chains. The entry is gone.

Both checks then passed on the same layout (``--only structure,crossings``).

Failed and listed in ``signoff/pending``:

.. code-block:: text

   FAIL  slack        29 of 36 items passed
     setup/func/slow_1p08V_125C: -2.1048 ns, fill_valid to u_fill_skid.head_gate.gate_cell/GATE; 27 of 26041 endpoints miss
     hold/func/slow_1p08V_125C: -0.20539 ns; 80 of 26037 endpoints miss
     hold/func/typ_1p20V_25C: -0.15578 ns; 141 of 26037 endpoints miss
     hold/func/fast_1p32V_m40C: -0.18079 ns; 298 of 26037 endpoints miss
   FAIL  electrical   7 of 19 items passed
     slew/func/slow_1p08V_125C: 148 pins over; worst u_window.u_cr_lower_write_gate.gate_cell/GATE 4.691 ns (at most 2.507)
     capacitance/func/slow_1p08V_125C: 53 pins over; worst u_recon.write_data[20]$_DFF_PN0_/Q 466.4 fF (at most 300)
   FAIL  clocks       14 of 16 items passed
     slew/func/typ_1p20V_25C: 293.41 ps (at most 150), u_window.y_odd_upper_read_q$_DFF_PN0_/CLK; 40 of 12359 pins over

The shift mode repeats the same hold, slew and capacitance items. The worst
path of each mode, corner and check is in ``runs/signoff_1_paths.txt``.

The setup miss comes from a clock-gate enable: ``fill_valid`` passes a NAND
and an ``o21ai_1`` that drives 223 fF of wire to the fill skid's clock gate,
with a slew of 3.3 ns. The flow repaired timing after the clock tree with
placement estimates, and global routing later took that wire around the far
macros. No repair ran after routing, because the repair at global route ran
the detailed placer with its default search, which the crowded register
strips defeat (run route-3). The slew and capacitance misses have the same
cause. The hold misses are scan data inputs, repaired after the tree with a
0.05 ns margin that the routed wires and a clock skew of 1.18 ns took.

``make eco`` repairs the routed design against a fresh global route of its
wires: before its repair that route showed -1.103 ns of setup, -0.308 ns of
hold and the 3.45 ns slew at the write-gate enables. Its first attempt stopped
at the final placement check, because resized cells had been locked in place
with their neighbours. The script now locks only cells that kept their
master. A second attempt was stopped in detailed routing to free the machine for the
sign-off checks. Its result has not been signed off, and it is not yet part
of the final stage.

The run did not reach its end. The kit's DRC deck, with its extra rules, had
run for over an hour (two of its six extra-rule parts had finished, with no
marker) when the run was stopped, and power, routing, the timing constraint
checks and the record were still to come, so ``runs/signoff.csv`` was not
written. The routing check's violation list was empty when it was stopped. A
run of the drc check alone, with the extra rules left out as at a release,
finished the front-end and back-end parts of the main deck with no marker
(the back-end part in 1,051 s), while its well part was still running at
landing. DRC is therefore not judged.
