Chroma reader order and the new layout of both outlines
=======================================================

The fault
---------

In 4:2:0 the chroma reader compared its unit with the luma front as
``unit - front`` in five bits and read bit 4 as "behind". The unit queue
holds up to 15 units, and the reader passes over direct units in two cycles
each, so while luma waits for residual words the reader's candidate can
stand 16 units ahead of the front. That difference is ``5'b10000``, it read
as behind, and the reads of an IBC unit issued before the units that it
references were reconstructed. Luma stays right, because the luma walker
does not run ahead. Cb and Cr of the unit come from what the window held
before.

The change
----------

* Commit fc321fa: the reader places each unit by its age, the queue's write
  pointer minus the unit's pointer, and a unit is at or behind the front
  when its age is at least the front's. Ages stay within 0 to 23 for every
  unit that a reader holds (16 entries and the reader's stages), so no
  comparison wraps. The unit queue's own used counts (write pointer minus a
  reader's, 0 to 16) were the only other differences of unit pointers.
* Commit 82cf176: the chroma420 test also runs ``chroma_ahead_units`` (4 by 1
  CTUs, 8x8 units, an IBC copy every 16 or 17 units reading a block decoded
  a few units before it) and ``chroma_ahead_ctu`` (64 direct units, then
  copies that read the last quadrant of the CTU to the left), with residual
  words in bursts of 1 to 12 and 4 to 40 idle cycles between, commands in
  every cycle and the consumers ready. ``make chroma-ages`` builds the
  testbench with Verilator and asserts both ages below 24 in every cycle;
  ``make chroma-ages-bad`` runs it on RTL whose queue admits 30 units.

Bench runs
----------

* bench-order-1, ``signoff run --only bench`` on the RTL of 9badbee with
  the new testbench: FAIL, 14 of 16 items. Both chroma420 runs fail at
  ``chroma_ahead_units``, for example ``ilf word 784 at x 10 y 32,
  components 1 2 wrong``.
* bench-order-2, ``signoff run --only lock,design,bench,mutants,coverage``
  on fc321fa with the new testbench: PASS. Bench 16 of 16, mutants 30 of 30
  and 18 of 20 (the same two control survivors as before).
* chroma-ages-1, ``make chroma-ages`` on fc321fa: front_age at most 17 and
  candidate_age at most 17 in chroma420 (steady and random flow), walk and
  workload. ``make chroma-ages-bad`` fails at front_age 24, as it must.

The workload and far-rate figures of the bench are those of 9b5cdb9 to the
cycle: workload pictures 1,117 (4:4:4), 1,220, 1,192, 1,175 and 1,225
(4:2:0), dense 1,315, 1,316 and 1,312 cycles per CTU; far rows of 32 at
1,024, 1,152 and 1,153 against 1,156, rows of 16 at 1,282 against 1,284.

``chroma_ahead_ctu`` alone is a weak case: on the old RTL it failed in 7 of
40 flow draws of the bench's random generator (it needs the luma tail of
one unit starved at the moment the walker takes the next). In sign-off's
runs the bench stops at 20 errors in ``chroma_ahead_units``, before it.

Run build-order-1 (fc321fa)
---------------------------

Both outlines were built from synthesis on an empty build folder in the
checkout of main (``make VARIANT=base final``, then ``make VARIANT=reduced
final`` once the base was placed, side by side at eight threads a stage),
on 2026-12-26, with the flow of 0e6f961 unchanged. The earlier build folder
of build-diodes-2 was set aside whole.

====================================== ================== ==================
                                       base               reduced
====================================== ================== ==================
logic cells (sign-off's count)         40,733             40,733
route stage: diodes placed; more than  1,744; 23           1,744; 57
50 um from the pin or gate
global route overflow                  0                  0
detailed route violations (log)        0                  0
last-fix stage's own reading after     setup met, no      setup -0.003 ns at
the passes                             pass acted after   slow (one endpoint)
                                       the first
route check stage markers              2 before, 2 after  0
final database (SHA-1, first digits)   296104f0           6cae8384
====================================== ================== ==================

* signoff-16, base (``signoff run -D variant=base -j 8 --record``):
  ``SIGNOFF PASS lubeck_ibc-base: 29 passed``. Setup +0.145 ns at slow,
  +1.849 at typical, +2.543 at fast; hold +0.100, +0.069 and +0.014 ns
  (fast: ``u_window.cr_upper_write_data[2]`` into the Cr even upper bank);
  port skew 0.343 ns; worst slew 0.574 ns against 0.5952 ns; worst macro
  output load 58.93 fF of 64; clock pin slew 99.1 ps; 92.22 mW (40.44 mW in
  the clock tree); IR drop 0.093% (VSS) and 0.116% (VDD); LVS 11 of 11; DRC
  clean in the main rules; routing 6 of 6.
* The route check stage found two Metal2 spacing markers on the base, each
  at the A2 input of an ``sg13g2_a221oi_1`` (nets ``u_align.delay[697]``
  and ``u_recon.g_buffer[7].entry[19]``), routed both nets again to the
  same wires and passed the layout on with them. Sign-off's routing check,
  which leaves out the bare check's markers at its tile edges, found none.
* signoff-reduced-11, reduced (``-j 8 --record``): ``SIGNOFF FAIL
  lubeck_ibc-reduced (not signed off): 29 passed; failed: slack``. One
  endpoint missed setup at slow by 0.002 ns::

    u_far.u_far_p0_high.sram/A_DOUT[30] (RM_IHPSG13_1P_256x48_c2_bm_bist)   5.5709    8.9345
    _57176_/X (sg13g2_mux2_2)                   273.17 fF   0.8709   0.7037    9.6382
    place28068/X (sg13g2_buf_16)                            0.0972   0.5652   10.2034
    u_far.g_queue[0].chroma_entry[46]$_DFF_PN0_/D                               10.4221
                                                                     slack     -0.0024

  The last-fix stage's three repair passes read the same miss
  (-0.003 ns). Its setup repair resizes only and found no larger mux, and
  its rule for slow stages took only load pins over 1.0 ns of slew.

Last-fix stage again (6a701c6)
------------------------------

Commit 6a701c6 has the third repair pass, which runs only when the second
leaves a miss, take load pins from 0.6 ns of slew. ``make VARIANT=reduced
final`` at 6a701c6 ran the last-fix stage and the stages after it again:
the third pass buffered two slow stages beside their drivers
(``place28068/A`` at 0.93 ns, ``place28057/A`` at 0.85 ns) and read setup
+0.056 ns at slow; the route check found no marker; final database
542035f5.... ``make VARIANT=base final`` at 6a701c6 ran the base's
last-fix stage again, whose third pass acts only on a miss: the stage's
database and the final database are the same byte for byte as before
(59871b4d... and 296104f0...), and the new GDS file equals the old one in
KLayout's layout comparison (the files differ in their write dates).

* signoff-reduced-12, reduced, on that database (``-j 8 --record``):
  ``SIGNOFF PASS lubeck_ibc-reduced: 30 passed``, the frozen check (logic,
  ports, pin order, 0 changes against the base's final database) included.
  Setup +0.032 ns at slow (the same far-buffer queue,
  ``u_far.g_queue[0].chroma_entry[38]``), +1.502 at typical, +2.258 at
  fast; hold +0.069, +0.055 and +0.031 ns; port skew 0.424 ns; worst slew
  0.569 ns against 0.5952 ns; worst macro output load 58.86 fF; clock pin
  slew 87.1 ps; 96.08 mW (43.96 mW in the clock tree); IR drop 0.174% (VSS)
  and 0.168% (VDD); LVS 11 of 11; DRC clean in the main rules.

Strict antenna check
~~~~~~~~~~~~~~~~~~~~

``make antenna-strict`` on each final GDS, eight threads:

* base (antenna-strict-4, on the GDS written before 6a701c6, the same
  layout): 20 markers, 0 over 220, all on two standard-cell nets at the
  inputs of the hold cells ``hold29335`` (on ``fill_data[18]``, 201.0) and
  ``hold30227`` (on ``u_cmd.u_queue.g_entry[14].entry[1]``, 201.1). None on
  a net of an SRAM.
* reduced (antenna-strict-5, 1,517 s): no marker at all.

Own checks
~~~~~~~~~~

On both final databases the scan shift simulation (8 chains, 12,526 flops),
the floorplan and scan check (47.33% and 53.81% at floorplan), the hand-off
views (VIEWS PASS on both) and the pin comparison (no difference) pass, and
``make reset-xcheck`` passes on the RTL. The clock tree check misses its
targets: base insertion 3.001 ns (clk) and 3.164 ns (reg_clk), skew 1.104
and 0.530 ns, SRAM clock pins within 0.224 ns of the register mean; reduced
insertion 3.185 and 3.476 ns, skew 1.224 and 0.151 ns, SRAM clock pins
within 0.257 ns.

Not done
~~~~~~~~

The release bars were not run, and the build is not a clean-clone ``make
signoff``. The own checks, the views and the strict antenna check of the
reduced outline ran on its final database of 6a701c6 (542035f5...).

After the last-fix passes 27 (base) and 101 (reduced) of the 1,744 diode
anchors have their diode more than 50 um away (worst 73.8 and 161.8 um);
the reduced outline's ECO alone added 71 diodes for nets of new buffers,
many of them far from crowded SRAM pin rows.
