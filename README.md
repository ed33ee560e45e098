# Lubeck-IBC

Lubeck-IBC is the intra-block-copy compensator with adaptive colour transform of
an HEVC screen-content decoder. It predicts every IBC prediction unit from the
window of the current and left CTU or from a far buffer filled by the reference
fetch block, filters 4:2:0 half-sample chroma with the HEVC 4-tap filter,
inverts the YCgCo and YCgCo-R colour transforms, adds and clips, and sends
every reconstructed step to the picture stream and the in-loop filter. It is
one flat block in IHP SG13G2 for 118 MHz, with 12 two-port window banks and 4
single-port far-buffer macros. One netlist is laid out in two outlines: the
base outline, and the reduced outline that tapes out, whose north strip goes
to the in-loop filter.

<img src="runs/reduced_layout.png" alt="routed reduced layout" width="600">

The picture shows the routed reduced layout of run build-order-1 (the
candidate tape-out layout), the final database that run signoff-reduced-12
signed off.
Macros are grey and standard cells coloured by unit (command unit red,
window registers blue, far buffer purple, alignment orange, reconstruction
green, residual FIFO brown, pass-through pink, registers olive, port skids,
clock tree, antenna diodes and other top-level cells grey). Fill cells are
left out. The base layout of the same run is drawn the same way in
`runs/route_layout.png`. Both pictures are written by
`scripts/layout_picture.py`.

## Status

The figures below come from the RTL of fc321fa and the flow of 6a701c6,
built in run build-order-1 and signed off in runs signoff-16 (base) and
signoff-reduced-12 (reduced) (`runs/chroma_order.rst`).

Release 1.2 is commit 84b1182 (RTL of 9b5cdb9, flow of bdf374c), at which
the release bars passed on the layouts of run make-signoff-8. Those layouts
and the later ones of build-diodes-2 carry the RTL before fc321fa, whose
chroma reader can read a 4:2:0 IBC unit's reference before it is
reconstructed (below). Release 1.2's layouts also carry an antenna fault
that sign-off does not show: read with the SRAMs' own metal by the kit's
antenna deck, changed so that a driver or diode counts only from the metal
that joins it, the net into an SRAM address input of the reduced outline
reaches 233 on Metal3 against 200 (a reading reported against 1ef6e57;
that database was not rebuilt and read again here). None of these layouts
is to be taped out.

Closed since Release 1.2:

* The chroma reader's order in 4:2:0. It compared its unit with the luma
  front as a five-bit difference of wrapping unit pointers, so a unit 16
  ahead read as behind, and the chroma of an IBC unit was read before the
  units it references were reconstructed. Since fc321fa both are compared
  by their ages from the unit queue's write pointer (specification, Chroma
  reader). The testbench's chroma420 test runs two such cases with residual
  words in bursts (`chroma_ahead_units`, `chroma_ahead_ctu`): sign-off's
  bench fails both runs of the test on the RTL before fc321fa and passes
  them on it. `make chroma-ages` (in CI) asserts both ages below 24 in
  every cycle; the workload and far-rate figures are unchanged to the
  cycle.
* Antenna faults at the SRAM pins. Since 8ed5dbd the flow puts an antenna
  diode beside every SRAM input that logic drives and beside every gate
  that an SRAM output drives, before global routing and again for each net
  that an ECO buffer makes (`flow/macro_diodes.tcl`; specification,
  Antenna diodes at the macros). `make antenna-strict` reads the final GDS
  with the changed deck; on build-order-1 it finds no marker on a net of an
  SRAM and no ratio over 220 on either outline (figures in the table
  below).
* Sign-off of both outlines at the RTL of fc321fa: `SIGNOFF PASS` in
  signoff-16 (base, 29 passed) and signoff-reduced-12 (reduced, 30 passed,
  the frozen check included). The reduced outline passed after 6a701c6: on
  its first layout, signoff-reduced-11 missed setup at slow by 0.002 ns at
  one far-buffer queue register behind a mux that drove 273 fF at 0.87 ns
  of slew, and the last-fix stage's third pass now buffers such a stage.
  Run again at 6a701c6, the base's last-fix stage gave the same database
  byte for byte. The project's own checks pass on both except the clock
  tree targets.

Open:

* The release bars (`signoff run --release`) were not run on
  build-order-1's databases, so no release holds them. Its reduced database
  (SHA-1 542035f5...) is the candidate tape-out layout.
* build-order-1 is not a clean-clone `make signoff`: the stages were built
  by `make VARIANT=... final` in the checkout of main, from synthesis on an
  empty build folder at fc321fa and again from the last-fix stage at
  6a701c6, and the sign-off steps were run one by one
  (`runs/chroma_order.rst`).
* Thin margins: setup +0.032 ns at slow on the reduced outline and hold
  +0.014 ns at fast on the base. Nothing in the flow holds a margin above
  zero at sign-off.
* Standard-cell nets from 200 to 220 in the strict antenna check, which may
  stand (`signoff help closing`): on the base two nets at 201.0 and 201.1,
  at the inputs of the hold cells `hold29335` (on `fill_data[18]`) and
  `hold30227`; on the reduced outline none. The flow's antenna repair passes
  them; nothing in the flow holds them under 200.
* SRAM inputs tied by a tie cell (3,448 on each outline) carry no diode:
  the tie cell stands beside the pin and its output diffusion joins the net
  in Metal1. The strict check shows no marker on a tie net.
* Diodes far from their pins: the rows beside some SRAM pins are full of
  tie cells and capture registers, and the legalizer put 27 (base) and 101
  (reduced) of the 1,744 diodes more than 50 um from their pin or gate
  (worst 73.8 and 161.8 um). No such net shows a marker in the strict
  check.
* The route check stage counts the bare router check's markers at its tile
  edges, which sign-off's routing check leaves out. On the base it found
  two Metal2 spacing markers at `sg13g2_a221oi_1` inputs, routed both nets
  again to the same wires and passed the layout on; sign-off found no
  marker.
* The clock tree's own targets (pending row clock_tree): insertion 3.00 ns
  base and 3.19 ns reduced against 2.5 ns, skew 1.10 and 1.22 ns against
  0.5 ns.
* The other open items are listed under What is closed and what is open
  below.

## Targets and results

Figures come from the final databases of run build-order-1 (the RTL of
fc321fa and the flow of 6a701c6, `runs/chroma_order.rst`): the base's from
run signoff-16 and the reduced outline's from run signoff-reduced-12, each
the whole recorded sign-off on that database, unless a cell names another
run. `runs/signoff.csv` holds the
figures that those runs recorded, `runs/runs.csv` every run and `runs/*.rst`
the records. Release 1.2's figures (make-signoff-8) and earlier releases'
are in `runs/release.rst` and `runs/make_signoff_8.rst`.

| target | specification | base (measured) | reduced (measured) |
| --- | --- | --- | --- |
| sustained workload | at most 1,400 cycles per CTU | the bench's workload run, eight pictures of 8 by 8 CTUs: 4:4:4 1,117; 4:2:0 drawn by the workload generator 1,220, 1,192, 1,175 and 1,225; three dense 4:2:0 draws (half of the vector components odd, the size mix of the specification's Throughput section) 1,315, 1,316 and 1,312; sign-off's goal figure 1,316 (signoff-16) | the same RTL and bench, 1,316 (signoff-reduced-12) |
| far path rate | w/(w + 4) of the peak rate (specification, Fill and read) | the bench's far-rate run: aligned far rows of 32 above and to the left 1,024 cycles per CTU, offset rows of 32 1,152 and 1,153, offset rows of 16 1,282, against bounds of 1,156 and 1,284 (w/(w + 4) plus the allowance of 4 for unit starts) | same RTL |
| cycle model, same workload | at most 1,400 | 1,272 (4:2:0), 1,069 (4:4:4), `model/cycle_model.py`; the model reads one group a read and does not follow the packed 4:2:0 luma words | same |
| core clock, setup | 8.47 ns at the slow corner with 5% OCV | +0.145 ns at slow, +1.849 at typical, +2.543 at fast | +0.032 ns at slow, +1.502 at typical, +2.258 at fast |
| hold | met at every corner | +0.100, +0.069 and +0.014 ns at slow, typical and fast | +0.069, +0.055 and +0.031 ns at slow, typical and fast |
| scan shift mode | 40 ns, hold at every corner | setup +16.99 ns, hold as in the functional mode | setup +16.38 ns, hold as in the functional mode |
| slew and capacitance, fanout | Liberty and SDC limits | pass, no pin over (worst 58.93 fF of 64 at a window bank output and 0.574 of 0.595 ns at a window bank address input, at slow) | pass, no pin over (worst 58.86 fF of 64 at a window bank output and 0.569 of 0.595 ns at a window bank address input, at slow; fanout at most 8) |
| clock pin slew | at most 150 ps at typical | pass (99.1 ps) | pass (87.1 ps) |
| port registers near the mean clock arrival | 0.5 ns | pass, 0.343 ns at slow, 0 of 1,210 over | pass, 0.424 ns at slow, 0 of 1,210 over |
| static IR drop | at most 3% per rail, the block's share 1% | pass, 0.093% (VSS) and 0.116% (VDD) from the chip's TopMetal2 feed points every 150 um | pass, 0.174% (VSS) and 0.168% (VDD) |
| LVS | clean | pass (11 of 11 items) | pass (11 of 11 items) |
| DRC | clean, the kit's deck | pass, no marker in the main rules (the extra rules were not run, as sign-off leaves them out above 10,000 cells) | pass, no marker in the main rules (extra rules not run) |
| antennas, placement, power grid, routing | clean | pass, no router marker | pass, no router marker |
| antennas in the GDS, the SRAMs' own metal included | the kit's rule, at most 200 (up to 220 may stand) | no net of an SRAM; two standard-cell nets at 201.0 and 201.1, which may stand (`make antenna-strict`, run antenna-strict-4) | no marker at all (run antenna-strict-5) |
| power | reported on the workload | 92.22 mW at the typical corner (40.44 mW of it in the clock tree) | 96.08 mW (43.96 mW in the clock tree) |
| equivalence, gate-level runs | RTL equals the netlists, every run passes on them | pass (24 of 24 gate-level items) | pass (24 of 24) |
| crossings, structure | every crossing and port listed | pass | pass |
| one netlist for both outlines | the reduced outline keeps the base's netlist (frozen logic, ports, pin order) | - | pass: logic, ports and pin order (frozen check, 3 of 3 items; scan chains stitched in the base's order) |
| cells (planned about 30,000) | at most 60,000 logic cells (the limits) | pass, 40,733 logic cells | pass, the same 40,733 |
| outline | die at most 6,840,000 um2 | 6,835,571 um2 (3,091.2 by 2,211.3 um, the outline fixed at the freeze) | 6,017,639 um2 (3,091.2 by 1,946.7 um; core north edge 264.60 um below the base's, 12.05% of its core) |
| utilization at floorplan | 47% base, about 53% reduced | 47.33% (floorplan check on the final database) | 53.81% against 53.4% (floorplan check on the final database) |
| macros | 16, R0 and MX, none in the north 12% | pass (floorplan check) | pass, at the base's positions |
| scan | eight chains within 10% | 8 chains of 1,565 to 1,566 flops, traced through the hold cells and flushed in simulation of the final netlist | the same on the final database (floorplan check, and the scan shift simulation through all eight chains) |
| pins of the reduced outline | west, south and east unmoved, north in order and x | - | pass: zero differences on the final databases (`make check-pins PINS_ODB=6_final.odb` on build-order-1) |
| clock tree (own targets) | insertion at most 2.5 ns, skew at most 0.5 ns, SRAM clock pins within 0.30 ns | insertion 3.00 ns (clk) and 3.16 ns (reg_clk), skew 1.10 and 0.53 ns missed; SRAM clock pins within 0.224 ns (placement parasitics, final database) | insertion 3.19 and 3.48 ns, clk skew 1.22 ns missed (reg_clk 0.15 ns); SRAM clock pins within 0.257 ns (placement parasitics, final database) |
| mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 18 of 20 | 30 of 30 and 18 of 20 |
| control outputs after reset | never unknown | known for 400 cycles after release (`make reset-xcheck`, with build-order-1's checks and in CI) | same RTL |
| line and branch coverage | 90% each | pass (99.4% and 99.0%) | pass (99.4% and 99.0%) |
| hand-off views | GDS, LEF, Liberty at three corners, netlist, SPEF, standalone SDC per mode | built and checked (`make views` on build-order-1, VIEWS PASS), one corner a session | built and checked (VIEWS PASS), one corner a session |

## Release 1.1

Release 1.1 is commit a90f443 (RTL of a0753a3). The ECO takes the macro
outputs that it buffers in the order of their pin names, so that two builds
of the same inputs give the same layout. This changes both layouts from the
ECO on, and both were rebuilt and signed off again (`runs/release.rst`).

* `make signoff` from a clean clone of a90f443, with an empty build folder
  on a machine with no build cache (run make-signoff-2), rebuilt both
  outlines from synthesis at eight threads a stage in 3 h 8 min. The base's
  sign-off printed `SIGNOFF PASS` (29 passed). The reduced outline's was
  killed by the out-of-memory killer, and run signoff-reduced-4, the same
  command on the same database in the same clone, printed `SIGNOFF PASS`
  (30 passed; setup +0.111 ns, hold +0.032 ns, port skew 0.438 ns against
  0.5 ns). Every other step passed except the project's own clock tree
  targets. The reduced database of this run (SHA-1 b5ae0afe...) is the
  tape-out layout.
* `signoff run --release` printed `SIGNOFF PASS` on both databases of
  make-signoff-2 in its clone: release-base-2 (30 passed) and
  release-reduced-3 (31 passed), each with the record check, which compares
  the figures with those recorded by make-signoff-2 and signoff-reduced-4.
* Still open, and listed below with their best figures: the project's own
  clock tree targets (`signoff/pending` row clock_tree) and the window bank
  read collision (row review_collision). Neither is a sign-off check.
* Hand-off: as for Release 1.0 below, rebuilt by `make views` from the
  final databases of make-signoff-2 (VIEWS PASS for both).

## Release 1.0

Release 1.0 is commit aba48d4 (RTL of a0753a3, flow of 68301bc). Both
outlines pass sign-off from it, and the release bars pass on both
(`runs/release.rst`).

* `make signoff` from a clean clone of aba48d4, with an empty build folder
  (run make-signoff-1), rebuilt both outlines from synthesis at eight
  threads a stage, ran the whole recorded sign-off of each and the project's
  own checks and views, and ended after 5 h 51 min with `make signoff: NOT
  PASSED: clock-tree-base clock-tree-reduced`. Both sign-off runs printed
  `SIGNOFF PASS` (base 29 passed, reduced 30 passed, setup +0.129 ns and
  hold +0.034 ns, port skew 0.499 ns against 0.5 ns), and every other step
  passed. The two clock tree steps are the project's own targets in the
  pending list. The reduced database of this run (SHA-1 5757418b...) is the
  tape-out layout.
* `signoff run --release` printed `SIGNOFF PASS` on both outlines from the
  checkout of aba48d4 (runs release-reduced-1, 31 passed, and
  release-base-1, 30 passed), on the databases of signoff-reduced-3 and
  signoff-9, and on the tape-out database of make-signoff-1 (run
  release-reduced-2, 31 passed). The base database of make-signoff-1 is
  that of signoff-9.
* Still open at the release, and listed below with their best figures: the
  project's own clock tree targets (`signoff/pending` row clock_tree) and
  the window bank read collision (row review_collision). Neither is a
  sign-off check.
* Hand-off, for chip integration: the GDS, the abstract LEF with every pin,
  Liberty timing models at the slow, typical and fast corners, the final
  netlist, SPEF per corner and one standalone SDC per mode, built by
  `make views` for both outlines (the reduced one is the tape-out view), and
  the integration notes (`doc/integration.rst`). Nothing generated is
  committed; `make views` rebuilds them from the final databases.
* Commits after aba48d4 change tests, the cycle model and documents only
  (the unit bench of the far buffer's request log, the specification's
  statements of the request-log limit and of the chroma reader's late
  inputs, the cycle model that follows them, and records), except a90f443,
  which changes the ECO's order and is Release 1.1 (above).

## What is closed and what is open

Closed:

* The specification (`doc/specification.rst`, `doc/interface.rst`,
  `doc/integration.rst`) and the review table (`doc/design_review.rst`),
  including the review of the as-built departures from the plan (rows A1 to
  A11), whose document fixes are in, and the review of the far buffer change
  (rows B1 to B5; B5 stays open).
* The reference model, the workload generator, the cycle model, the full RTL
  and the self-checking testbench. The RTL was frozen at a0753a3 and changed
  since at 069096a, for review row A2, and at c241246, 31ce07a and
  9b5cdb9 for the far path rate and the 4:2:0 workload, and at fc321fa for
  the chroma reader's order in 4:2:0, each change with a test that fails
  before it (the collision test; the far-rate run and the dense workload
  pictures; `make far-log-mutant`'s copy that reads an unwritten half of a
  packed word; the chroma420 test's cases with residual bursts).
* The base outline at the RTL of 069096a: `SIGNOFF PASS` on the database
  that the flow of b228dd4 rebuilds byte for byte (make-signoff-4), with
  its own checks except the clock tree targets.
* The base outline, signed off on a database rebuilt from synthesis on an
  empty build folder at 3dca567 and again, byte for byte equal, from the
  routing stage at bbde3b0 and from the last-fix stage at 68301bc (runs
  signoff-7, signoff-8 and signoff-9, earlier signoff-6 at e9efb8c): DRC, LVS, routing, antennas, IR drop, setup and hold at every
  corner in both modes, slew, capacitance, fanout and port skew; the
  floorplan and scan check and the scan shift simulation pass on it, and
  its hand-off views are rebuilt (run views-5). `make signoff` from a
  clean clone of aba48d4 rebuilt the same database byte for byte and signed
  it off again (run make-signoff-1). Release 1.1's ECO order changed the
  base layout from the ECO on, and make-signoff-2 signed that database off
  (29 passed, setup +0.075 ns, hold +0.004 ns at fast).
* Release 1.0 (aba48d4): `make signoff` from a clean clone (run
  make-signoff-1) and `signoff run --release` on both outlines
  (`runs/release.rst`).
* Release 1.1 (a90f443): `make signoff` from a clean clone (run
  make-signoff-2, with the reduced sign-off run again as signoff-reduced-4)
  and `signoff run --release` on both outlines (`runs/release.rst`).
* Release 1.2 (RTL of 9b5cdb9, flow of bdf374c): both outlines at the
  outline fixed at the freeze, built in make-signoff-8 and signed off
  (signoff-13, signoff-reduced-8; `runs/make_signoff_8.rst`,
  `runs/release.rst`).
* The ECO's order of the macro outputs that it buffers. It took them in the
  order of their database handles, whose text holds a memory address, so
  make-signoff-1 buffered four reduced pins in another order than the
  signed-off build and routed another layout. Since a90f443 it takes them
  in the order of their pin names, and second runs of both outlines from
  the routed database to the final one gave the same databases byte for
  byte (runs eco-repeat-1 and eco-repeat-2).
* The reduced (tape-out) outline, signed off from the checkout of 23b724f
  on the database of run reduced-fix-15 (run signoff-reduced-3, 30 checks
  passed), and again on the database that make-signoff-1 rebuilt from a
  clean clone of aba48d4 (30 checks passed), and on Release 1.1's
  database of make-signoff-2 (run signoff-reduced-4, 30 checks passed): it keeps the base's netlist (frozen check of logic, ports and pin
  order, scan chains stitched in the base's order), and DRC, LVS, routing,
  antennas, IR drop, setup and hold at every corner in both modes, slew,
  capacitance, fanout and port skew pass; the pin comparison, the floorplan
  and scan check (53.45%) and the scan shift simulation pass on it, and its
  hand-off views are rebuilt and checked (run views-6).
* The reduced outline's port skew: 18 of the fill skid's output registers
  came 0.62 ns late at slow below the skid's head gate (run reduced-fix-14),
  behind leaf buffers that the leaf split left 300 um from their tree
  buffers. Since 68301bc the clock passes move such a leaf to an earlier net
  of its own gated tree and take the hold delay cells that its lateness had
  called for out of the registers' setup paths, as far as hold allows at
  every corner (probes probe-leaf-1 to -6, `runs/eco_fix.rst`);
  reduced-fix-15 read 0.429 ns, and so did sign-off.
* The reduced outline's setup (-0.071 ns in signoff-reduced-2), output port
  buffer capacitance and clock net fanout misses, and the repair passes'
  stop with EST-0104 after an output port buffer's resize (port buffers are
  resized last since 39b6dfc; reduced-fix-15 ran through).
* The last-fix stage's stop with EST-0104 (run eco-fix-10) is cured: the
  hand edits of the clock tree run in passes of their own, and a session
  that loads the edited database takes `insert_buffer` again (runs
  est-probe-2, eco-fix-11).
* The window banks' late clock (the Y odd lower bank's clock pins 0.61 ns
  after the register mean, its capture registers -0.085 ns at the tree
  stage): the clock passes move an SRAM's own clock buffer up its path and
  take out the delay buffers left driving nothing (runs reduced-skew-1,
  reduced-fix-12). Since 27ae537 they move an SRAM's clock pins themselves
  where they share a leaf net with other sinks (the Cr even upper bank of
  reduced-fix-13, 0.61 ns late, setup -0.525 ns; run probe-clock-sram-1).
* Mutants 90 and 106 of the chroma scoreboard compares are caught by new
  walk cases held to the cycle model, whose chroma reader now follows the
  specification (run mutants-h3: 30 of 30 and 18 of 20).
* The specification states the chroma reader's two late inputs (it sees luma
  enter a unit two cycles late and a result taken one cycle late), and the
  cycle model follows them. The model then matches the RTL on every 4:2:0
  picture of the bench without far groups, and the walk run holds the column
  and halves pairs exactly instead of as differences (`runs/mutants.rst`,
  Cycle model in 4:2:0).
* The two signal nets over eight loads on the reduced layout
  (`_54410_/Y`, `wire35663/X`) carry eight antenna diodes each from the
  antenna repair; sign-off counts diodes as capacitance and not as fanout,
  and its fanout item of signoff-reduced-2 listed only the three clock nets
  (signoff-reduced-3: none).
* The flow from RTL to GDS at eight threads a stage for both outlines, and
  the project's own checks, each seen to fail on its bad input: floorplan and
  scan targets (on the placed and the final database), the four-state reset
  simulation, the scan shift simulation through every chain, the clock tree
  check, the IR feed point generator, the pin comparison of the two outlines,
  the hand-off view check and the strict antenna check of the GDS.
* CI: a clean clone of 7d18ce5 (build-order-1 records; the chroma age
  check and its bad case added to `make ci`) with an empty HOME passed 16
  of 16 in 10.0 minutes. Before: 759813c (build-diodes-2 records)
  passed 14 of 14 in 9.1 minutes, and 0e6f961 (the route check stage; the
  strict antenna check's cases added to `make ci`) in 9.8 minutes. Before: 7fdf438 (Release 1.2 records) passed
  13 of 13 in 9.3 minutes, and 84b1182 (the release commit) in 9.9 minutes.
  Before: a clean clone of 2f73165 (RTL of 9b5cdb9) with an empty HOME passed
  13 of 13 in 12.5 minutes (`.ci/run`, the test command `make ci`); the
  later commit changes records only. Before: 17c3ac5 (RTL of 31ce07a) in
  10.9 minutes beside make-signoff-5. Earlier: 70a1403 in 8.1 minutes, 49baa20 in 10.0
  minutes, f79eedf in 9.8 minutes.

Open:

* The last-fix stage's own hold reading of a routed layout is pessimistic at
  fast: -0.083 ns in an earlier run (sign-off +0.020 ns), and -0.024 ns in
  the second and third repair passes of reduced-fix-15, where the same
  session's hold repair then found no violation and sign-off read
  +0.034 ns. The passes routed again where nothing needed it. The cause is
  the input delays' reference register, which the port budgets pick as the
  one nearest the clock's mean arrival at every corner of the session: with
  the three corners read together it lies 0.050 ns before the fast mean
  (run probe-hold-1, `runs/eco_fix.rst`). Setting the port delays per
  corner changes the stage, and was not taken into Release 1.1, whose
  rebuild was kept to the ECO order alone.
* Weaknesses of the clock passes' leaf rule (68301bc), listed: the new
  wire's delay is predicted by a distance rule read off one tree, and
  nothing reads the second clock pass's own moves routed before the repair
  passes, which make no clock edit. On reduced-fix-15 the estimate and the
  routed reading agreed within 0.01 ns, and the moved subtree's clock pin
  slew reached 142.7 ps at typical against 150 ps (145.9 ps in
  make-signoff-1, 142.8 ps in signoff-reduced-4).
* The base's fast hold margin was thin in the releases: +0.0036 ns in
  signoff-13 (Release 1.2), +0.004 ns in make-signoff-2 and +0.002 ns in
  signoff-9. build-diodes-2 read +0.033 ns (signoff-15) and build-order-1
  reads +0.014 ns (signoff-16); nothing in the flow holds that margin.
* The clock tree misses the project's own targets for insertion delay, skew
  and SRAM clock offset on both outlines (`signoff/pending`, row
  clock_tree).
* make-signoff-8 is not a clean-clone run of the release commit: it
  continued make-signoff-7's build cache (synthesis kept, inputs
  unchanged), its base route stage was continued after a failed global
  route, and its sign-off steps were run again alone
  (`runs/make_signoff_8.rst`). A clean `make signoff` of Release 1.2 was
  not run.
* The ECO stages' incremental global routes use the adjustments of
  `flow/global_route.tcl` (0.65, 0.50, 0.15, 0.15) on both outlines, while
  the route stage uses the lighter ones; left as it is, since both
  outlines closed with it.
* The last-fix stage's setup repair only resizes cells, because
  `repair_timing` stopped with RSZ-0074 when it buffered (a tool fault seen
  twice on one net); slow stages of setup misses are buffered by the
  stage's own rule instead (commit 57831bc).
* At the RTL of 069096a the reduced outline missed setup at slow by
  0.183 ns on 22 capture registers of the Cr odd upper window bank (run
  signoff-reduced-5). The last-fix stage's SRAM rule
  moved the Cr upper pair's clock pins onto a net at the end of six delay
  buffers, to bring them to the register mean, and does not look at the
  capture registers' own gated tree, about 0.6 ns before the mean there;
  the repair passes cannot mend a clock. In a scratch timing session
  (probe-sram-move-1, nominal wires, no wire for the moved pins), that
  bank's clock pins moved two buffers up, to delaybuf_193's net, gave its
  capture paths +0.767 ns, and the Cr even upper bank then led at
  -0.017 ns; both banks of the pair need the move, as a scripted ECO.
* Release 1.1's layouts carry the RTL of a0753a3, in which a window read of
  the unused word of a bank pair can fall on the edge that writes it (row
  A2 of the review); Release 1.2's RTL does not.
* Commit 7203256 has the ECO and its antenna and fill stage read the SDC
  again on the extracted wires, and the SRAM clock rule hold the setup slack
  from the macro; make-signoff-7 reached final databases with them. The message of b228dd4 gives
  the reference register's offset as 0.7 ns; the measured figure is
  1.19 ns (run probe-ref-1), which the comment in `flow/eco_fix.tcl` now
  gives.
* A far CTU whose fill cannot lead its reads, behind a CTU of small units at
  a fill latency of 256, takes 1,459 cycles (review row B1; far-rate case
  `far_rate_catch_up`). The specification states the wait.
* The interface gives `fillreq_count` as 1 to 17, while the planner sends at
  most 9 groups (review row B5).
* OpenSTA's `report_check_types -max_capacitance -violators` leaves out a
  pin whose capacitance slack lies within 1 fF of zero (run probe-cap-1:
  two window bank outputs at -0.96 and -0.03 fF listed as violated without
  `-violators` and missing with it, in sessions of one and of three
  corners). The ECO reads its macro outputs from that list, so it buffers
  such a pin only if it is at least 1 fF over. The last-fix stage reads the
  limits without `-violators`, buffers every macro output within 5% of its
  limit and took both in make-signoff-2's base build
  (`runs/eco_fix.rst`). The ECO's list is left as it is.
* The mutant of the request-log merge limit survives the top-level bench
  that the sign-off command's draw runs. The unit bench of the far buffer
  (`make far-log`, in CI) catches it, since the specification now states the
  255-group limit of a log entry and the log's room, and `make
  far-log-mutant` shows that (`runs/mutants.rst`, Request-log limit). The
  alignment's f1_shift mutant is proved equal.
* The power grid departs from the plan: Metal5 straps run only over the SRAMs
  (`runs/pdn_channels.rst`). The review found the drop well within the
  block's 1%.
* Repeated code found by the duplicates tool and left as it is: the clock
  pass applies gate entry moves and SRAM clock moves with nearly the same
  twenty lines, and its gate entry rule and leaf rule find the clock gate
  above a net with the same eighteen lines (`flow/eco_fix_clock.tcl`), and the tree stage's second level
  of leaf buffers repeats the leaf split's ten insertion lines
  (`flow/post_cts.tcl`). Folding each into a procedure changes stage
  inputs, and Release 1.1's rebuild was kept to the ECO order alone, so
  they stay for a later rebuild.
* The eco_fix script repeats about 30 lines of the ECO's placement and
  routing steps. Sharing them changes both stages' scripts, which Release
  1.1 did not take in. eco_fix's log words every pin that its
  3% margin picks as "over its limit".

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `lubeck_ibc` |
| `tb/` | self-checking testbench `lubeck_ibc_tb`, the reset and scan shift benches, a behavioural clock gate for Verilator runs, and `tb/gen_cases.py`, which writes `tests/cases/` from the reference model |
| `model/` | bit-accurate reference model, workload generator and cycle model |
| `flow/` | constraints by mode (`lubeck_ibc_func.sdc`, `lubeck_ibc_shift.sdc`) and the flow's own (`lubeck_ibc_flow.sdc`), ORFS settings of both outlines, the floorplan, macro, pin, power-grid, scan, clock-tree, routing, ECO and hand-off view scripts; `flow/probes/` holds the far-queue placement probe scripts of `runs/far_queue_place.rst`, which neither the build nor CI uses, written for and run at commit 98e3e60 (hooked in as the reduced outline's PRE_ and POST_GLOBAL_PLACE_TCL) |
| `signoff/` | sign-off configuration of both outlines, the specification's limits, the generated IR feed points and the pending list |
| `scripts/` | floorplan check, pin comparison, layout picture, IR feed point generator, reset, scan shift and chroma age checks, check runner, `make signoff` |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | table of runs, run records, layout pictures and report excerpts |

## Tools and commands

The project needs the machine's `signoff` command (the sign-off judge), ORFS
with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, Magic, Netgen and
Python 3 with pytest. `.ci/run` installs pytest when it is missing and checks
for the rest.

The test command is `make ci`. It runs the model tests and the cycle model,
`signoff run signoff/lubeck_ibc.toml --only lock,design,bench,mutants,coverage`,
the flow through placement with its constraint, macro and supply checks,
`signoff run --early` on the placed database, the floorplan check, the
four-state reset check on the RTL, the unit bench of the far buffer's
request log and the scan shift simulation on the placed netlist, and each of
those four checks again on its bad input (a damaged database, RTL with one
reset removed, RTL without the log's group limit, a netlist with one chain
cut), where it must fail. It also runs the strict antenna check on its three
small layouts (`make antenna-strict-cases`): a gate with no diode at a ratio
of 1,540, which must fail, the same gate with a diode, which must pass, and
a gate at 210, which must pass with its marker listed as one that may
stand, and the chroma reader's age check (`make chroma-ages`, the testbench
built by Verilator with the ages below 24 asserted) with its bad case, RTL
whose unit queue admits 30 units, which must fail. The checks that need no
layout run beside the flow, and once
`make place` has passed, the checks of the placed design run side by side
(the scan shift simulation before its bad case). The output of every check
goes to its own log in `build/base/ci_logs/` and is printed in a fixed order
when all have finished, followed by a line `N passed, N failed`.

Stages: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make eco`, `make eco_finish`, `make eco_fix`,
`make eco_fix_finish`, `make route_check`, `make final`, each under
`build/base/` and redone only
when the content of its inputs changes. Every stage runs at eight threads,
fixed in the Makefile, because the placer, the tree builder and the routers
give results that depend on the thread count. `make route` first puts an
antenna diode beside every SRAM input that logic drives and beside every
gate that an SRAM output drives (`flow/macro_diodes.tcl`, specification,
Antenna diodes at the macros); the ECO passes add one wherever a new buffer
made such a net. `make eco` repairs the routed
design against sign-off's parasitics at the slow, typical and fast corners,
balances the clocks of early port registers and routes the changed nets
again; `make eco_finish` repairs antennas and places the fill. `make eco_fix`
reads that finished layout at the three corners and fixes what is left where
it lies, routing only the nets that change, in five passes, each a session
of its own that reads the pass before's layout extracted: two clock passes
(late port registers' and SRAMs' clock paths, edited by hand) and three
repair passes (setup, slew and capacitance at the driver, the macro pin or
the port buffer, hold with a margin; the second and third act only on a
miss), and
`make eco_fix_finish` repairs antennas and places the fill again.
`make route_check` runs the router's own check over the whole finished
layout and routes again each net that a marker names (`flow/route_check.tcl`),
writing `6_1_fill.odb`. `make final` writes the final database and the GDS.
`VARIANT=reduced` builds the reduced outline from the base's synthesis under
`build/reduced/`, and stitches its scan chains in the order that
`scripts/scan_order.py` reads from the base's placement (the `scan-order`
step, which places the base first).

`make signoff` rebuilds both outlines to GDS (side by side, each stage at
eight threads), runs the whole `signoff run --record` of each, one after the
other, the project's
own checks on the final databases (scan shift, four-state reset, floorplan
and scan with utilization, clock tree, pin comparison, strict antenna check
of the GDS) and the hand-off views,
and ends with a line that says whether everything passed or names each step
that did not.

Other targets: `make antenna-strict` reads an outline's final GDS, with the
SRAMs' own metal, by the kit's antenna deck changed so that a driver or
diode counts only from the metal that joins it (`scripts/antenna_strict.sh`,
about 26 minutes at eight threads); it lists every marker with its place and
ratio, and fails on a ratio over 220 (a ratio up to 220 against the rule's
200 may stand, `signoff help closing`). `make route-probe` routes the placed design globally,
`make place-timing` reports placed timing, `make check-clock` runs the clock
tree check (`CLOCK_ODB=6_final.odb` on the final database),
`make check-floorplan-final` runs the floorplan and scan check on the final
database and `make check-floorplan-final-bad` shows it failing on a cut chain,
`make scan-shift-final` flushes the chains of the final netlist,
`make check-pins` compares the pins of the base and the reduced databases
(`PINS_ODB=6_final.odb` on the final ones) and `make check-pins-bad` shows it
failing on a moved pin, `make review` runs the design review's cases,
`make power-sources` writes the IR feed points, and `make views` writes the
hand-off views (GDS, abstract LEF, netlist, SPEF per corner, one standalone
SDC per mode and Liberty at the slow, typical and fast corners, each written
in a session of its own), which `make views-check` reads against the database.
The whole sign-off run is `signoff run signoff/lubeck_ibc.toml`, with
`-D variant=reduced` for the reduced outline. `build/` may be a link to a
cache folder.
