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

The picture shows the routed reduced (tape-out) layout of run reduced-fix-8,
the database that run signoff-reduced-1 judged: macros grey, standard cells
coloured by unit (command unit red, window registers blue, far buffer purple,
alignment orange, reconstruction green, residual FIFO brown, pass-through
pink, registers olive, port skids, clock tree and other top-level cells
grey). Fill cells are left out. The signed-off base layout is drawn the same
way in `runs/route_layout.png`.

## Status

This README's figures come from the runs it names, with the RTL of a0753a3;
each names its flow commit.

* The base outline's last whole sign-off run passed: `signoff run --record`
  of the final database that `make final` built at e9efb8c (runs eco-fix-9
  and signoff-6) printed `SIGNOFF PASS lubeck_ibc-base` with 29 checks
  passed. That database is gone: the build cache did not survive a change of
  machine, and the flow has changed since (b692eaa takes tree buffers out by
  hand). At the current flow the base's eco_fix stage stops with EST-0104
  (run eco-fix-10), so the current commit does not rebuild a base that can
  be signed off. The figures below are signoff-6's, at e9efb8c.
* The reduced outline, the one that tapes out, passed 29 of the 30 checks of
  its first whole sign-off run (run signoff-reduced-1, flow of a814ade,
  `SIGNOFF FAIL`, failed: frozen, because its flow had stitched the scan
  chains in its own order). Since 3e8d96b the reduced flow stitches the
  base's order before its one global placement (`runs/scan_order.rst`); that
  layout routed with no violation, but its last fixes (run reduced-fix-11)
  left setup at -0.111 ns and port skew at 0.727 ns, and it has not been
  signed off.
* Release 1.0 is not made (see below).

## Targets and results

Base figures come from run signoff-6 (flow e9efb8c, RTL a0753a3) and reduced
figures from run signoff-reduced-1 (flow a814ade, RTL a0753a3), unless a
cell names another run. `runs/signoff.csv` holds the recorded figures of
both, `runs/runs.csv` every run and `runs/*.rst` the records.

| target | specification | base (measured) | reduced (measured) |
| --- | --- | --- | --- |
| sustained workload | at most 1,400 cycles per CTU | 1,337 (4:2:0), 1,201 (4:4:4, signoff-2) | 1,337 (4:2:0) |
| cycle model, same workload | at most 1,400 | 1,216 (4:2:0), 1,069 (4:4:4), `model/cycle_model.py` | same |
| core clock, setup | 8.47 ns at the slow corner with 5% OCV | +0.093 ns at slow, +1.798 at typical, +2.448 at fast | +0.059 ns at slow, +1.800 at typical, +2.533 at fast |
| hold | met at every corner | +0.046, +0.052 and +0.002 ns at slow, typical and fast | +0.045, +0.058 and +0.030 ns |
| scan shift mode | 40 ns, hold at every corner | setup +17.02 ns, hold as in the functional mode | setup +16.68 ns, hold as in the functional mode |
| slew and capacitance | Liberty and SDC limits | pass, no pin over | pass, no pin over |
| clock pin slew | at most 150 ps at typical | pass (90 ps) | pass (98 ps) |
| port registers near the mean clock arrival | 0.5 ns | pass, 0.415 ns at slow, 0 of 1,212 over | pass, 0.438 ns at slow, 0 of 1,210 over |
| static IR drop | at most 3% per rail, the block's share 1% | pass, 0.146% (VSS) and 0.143% (VDD) from the chip's TopMetal2 feed points every 150 um | pass, 0.166% |
| LVS | clean | pass (11 of 11 items) | pass (11 of 11 items) |
| DRC | clean, the kit's deck | pass, no marker | pass, no marker |
| antennas, placement, power grid, routing | clean | pass, no router marker | pass, no router marker |
| power | reported on the workload | 88.75 mW at the typical corner (37.6 mW of it in the clock tree in signoff-5) | 90.92 mW, 39.5 mW of it in the clock tree |
| equivalence, gate-level runs | RTL equals the netlists, every run passes on them | pass (22 of 22 gate-level items) | pass (22 of 22) |
| crossings, structure | every crossing and port listed | pass | pass |
| one netlist for both outlines | the reduced outline keeps the base's netlist (frozen logic, ports, pin order) | - | ports and pin order pass; logic fails, 11,674 cells with another scan input (scan chains stitched in the reduced placement's order); pending |
| cells (planned about 30,000) | at most 60,000 logic cells (the limits) | pass, 39,501 logic cells | pass, the same 39,501 |
| outline | die at most 6,840,000 um2 | 6,835,571 um2 | 6,017,639 um2 (3,091.2 by 1,946.7 um; core north edge 264.60 um below the base's, 12.05% of its core) |
| utilization at floorplan | 47% base, about 53% reduced | 47.01% (floorplan check on the final database) | 53.45% (floorplan check on the final database) |
| macros | 16, R0 and MX, none in the north 12% | pass (floorplan check) | pass, at the base's positions |
| scan | eight chains within 10% | 8 chains of 1,544 to 1,545 flops, traced through the hold cells and flushed in simulation of the final netlist | the same on the reduced final netlist |
| pins of the reduced outline | west, south and east unmoved, north in order and x | - | pass: zero differences on the final databases (`make check-pins PINS_ODB=6_final.odb`, reduced-fix-8 against eco-fix-7) |
| clock tree (own targets) | insertion at most 2.5 ns, skew at most 0.5 ns, SRAM clock pins within 0.30 ns | insertion 3.14 ns, skew 1.08 ns, SRAM offset 0.34 ns missed (placement parasitics) | insertion 3.26 ns, skew 1.43 ns, 7 SRAM pins beyond 0.30 ns (worst 0.384 ns) missed |
| mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 16 of 20 | same RTL, 30 of 30 and 16 of 20 |
| control outputs after reset | never unknown | known for 400 cycles after release (`make reset-xcheck`, CI) | same RTL |
| line and branch coverage | 90% each | pass (99.3% and 98.8%) | pass (99.3% and 98.8%) |
| hand-off views | GDS, LEF, Liberty at three corners, netlist, SPEF, standalone SDC per mode | built and checked on the layout of signoff-5 (run views-3); not yet on that of signoff-6 | built and checked (run views-4) |

## Release 1.0

Release 1.0 is not made. What it needs and where it stands:

* Neither outline has `SIGNOFF PASS` from one commit: the base's pass is from
  the flow of e9efb8c, the current flow stops the base in eco_fix with
  EST-0104 (run eco-fix-10, reproduced on a small design in run est-probe-1,
  `runs/eco_fix.rst`), and the reduced outline with the base's scan order
  still misses setup and port skew after eco_fix (run reduced-fix-11).
* `make signoff` rebuilds both outlines to GDS at eight threads a stage, runs
  the whole sign-off of both side by side, the own checks and the views, and
  ends with one line naming every step that did not pass. It has not been
  run from a clean clone: the rebuild of one outline takes about five hours
  on this machine (the reduced outline's detailed route alone took 1 h 55
  min), and the sign-off another 45 minutes.
* `signoff run --release` has not been run on either outline.
* The hand-off views of both outlines are built and checked: the base's on
  the signed-off layout (run views-3) and the reduced outline's on the layout
  of reduced-fix-8 (run views-4), `runs/views.rst`.
* The integration notes (`doc/integration.rst`) give the pin table by edge,
  the clocks and the skew between `clk` and `reg_clk`, reset sequencing,
  port budgets, power and the block's IR share, the in-loop filter strip and
  the reduced outline with its pin comparison on the final databases, and
  the hand-off views.

## What is closed and what is open

Closed:

* The specification (`doc/specification.rst`, `doc/interface.rst`,
  `doc/integration.rst`) and the review table (`doc/design_review.rst`),
  including the review of the as-built departures from the plan (rows A1 to
  A11), whose document fixes are in.
* The reference model, the workload generator, the cycle model, the full RTL
  and the self-checking testbench. The RTL is frozen at a0753a3.
* The base outline, signed off at e9efb8c (run signoff-6, earlier signoff-5):
  DRC, LVS, routing, antennas, IR drop, setup and hold at every corner in
  both modes, slew, capacitance and port skew. Its database is not kept, and
  the current flow does not rebuild it (Open, below).
* The reduced outline's layout of run reduced-fix-8 passes every sign-off
  check but the frozen logic (run signoff-reduced-1): timing at every corner
  in both modes, slew, capacitance, port skew, LVS, DRC, routing, antennas,
  IR, the bench and the logic checks; its pins match the base's; its views
  are built and checked.
* The flow from RTL to GDS at eight threads a stage for both outlines:
  floorplan, scan, the clock tree with its root, leaf and gate buffers and
  the `reg_clk` balance, global and detailed routing, the ECO at sign-off's
  parasitics, eco_finish, and eco_fix with its second antenna and fill
  stage. eco_fix moves a late port register's clock gate entry up the tree
  (01446f9), mends slew and capacitance within 3% of the limit (da8a453) and
  holds the endpoints behind its own cells to 0.07 ns (a814ade).
* The project's own checks, each seen to fail on its bad input: floorplan and
  scan targets (on the placed and the final database), the four-state reset
  simulation, the scan shift simulation through every chain, the clock tree
  check, the IR feed point generator, the pin comparison of the two outlines
  and the hand-off view check.
* CI: a clean clone of 63bd0e6 with an empty HOME passed 10 of 10 in 20.5
  minutes, beside two layout builds (`.ci/run`, the test command `make ci`).

Open:

* The reduced outline's signed-off netlist differs from the base's in scan
  order (`signoff/pending` row `lubeck_ibc-reduced:frozen:logic`). Since
  3e8d96b the flow stitches the base's order before the reduced outline's
  one global placement; that placement (run reduced-order-3) has exactly the
  base's chains and routed with no violation, but eco_fix left setup at
  -0.111 ns on window bank output capture registers and port skew at
  0.727 ns (run reduced-fix-11, `runs/eco_fix.rst`).
* The base's eco_fix at the current flow stops with EST-0104 (inconsistent
  parasitics state) at its first `insert_buffer` after tree buffers were
  taken out by hand (run eco-fix-10). A probe on the flow's small example
  design (`tests/cases/est0104/probe.tcl`, run est-probe-1) shows that any
  reconnection of an instance's pins made through the database or through
  OpenSTA's network edits, even without deleting the buffer and even after a
  full new estimate of parasitics, makes the next `insert_buffer` stop the
  same way, while the same script without the edit passes. The cure is not
  found; the removal worked at e9efb8c through `remove_buffers`, which the
  reduced layout could not use (GRT-0013).
* Since this commit, a tree buffer comes out only where its upstream net
  drives tree buffers alone and every other port register below that net
  is at most 0.30 ns late, against the 0.727 ns that the old rule made on
  the reduced layout. This rule has not been run on either layout yet.
* Release 1.0: `make signoff` from a clean clone and `signoff run --release`
  on both outlines have not been run.
* The clock tree misses the project's own targets for insertion delay, skew
  and SRAM clock offset on both outlines (`signoff/pending`, row
  clock_tree).
* A window read of the unused word of a bank pair can fall on the edge that
  writes it (`make review-collision`, row A2 of the review,
  `signoff/pending` row review_collision). The read data is discarded, but
  the macro has no conflict handling; the fix, gating each bank's enable by
  the use of its word, is an RTL change and needs both layouts rebuilt.
* OpenSTA's `report_check_types -max_capacitance` did not list a window bank
  output at 65.0 fF against its 64 fF limit, which sign-off did; eco_fix
  buffers macro outputs within 5% of the Liberty limit that it reads itself
  (`runs/eco_fix.rst`). Why OpenSTA leaves the pin out was not looked into.
* Three mutants of the chroma scoreboard compares and the request-log merge
  limit survive, and one (the alignment's f1_shift) is proved equal
  (`runs/mutants.rst`). The cycle model and the RTL differ by about a cycle a
  unit in 4:2:0 pictures with block-vector prediction.
* The power grid departs from the plan: Metal5 straps run only over the SRAMs
  (`runs/pdn_channels.rst`). The review found the drop well within the
  block's 1%.
* The eco_fix script repeats about 30 lines of the ECO's placement and
  routing steps; sharing them would change the ECO's script and send both
  layouts through that stage again. eco_fix's log words every pin that its
  3% margin picks as "over its limit".

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `lubeck_ibc` |
| `tb/` | self-checking testbench `lubeck_ibc_tb`, the reset and scan shift benches, and `tb/gen_cases.py`, which writes `tests/cases/` from the reference model |
| `model/` | bit-accurate reference model, workload generator and cycle model |
| `flow/` | constraints by mode (`lubeck_ibc_func.sdc`, `lubeck_ibc_shift.sdc`) and the flow's own (`lubeck_ibc_flow.sdc`), ORFS settings of both outlines, the floorplan, macro, pin, power-grid, scan, clock-tree, routing, ECO and hand-off view scripts |
| `signoff/` | sign-off configuration of both outlines, the specification's limits, the generated IR feed points and the pending list |
| `scripts/` | floorplan check, pin comparison, layout picture, IR feed point generator, reset and scan shift checks, check runner, `make signoff` |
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
four-state reset check on the RTL and the scan shift simulation on the placed
netlist, and each of those three checks again on its bad input (a damaged
database, RTL with one reset removed, a netlist with one chain cut), where it
must fail. The checks that need no layout run beside the flow, and once
`make place` has passed, the checks of the placed design run side by side
(the scan shift simulation before its bad case). The output of every check
goes to its own log in `build/base/ci_logs/` and is printed in a fixed order
when all have finished, followed by a line `N passed, N failed`.

Stages: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make eco`, `make eco_finish`, `make eco_fix`,
`make eco_fix_finish`, `make final`, each under `build/base/` and redone only
when the content of its inputs changes. Every stage runs at eight threads,
fixed in the Makefile, because the placer, the tree builder and the routers
give results that depend on the thread count. `make eco` repairs the routed
design against sign-off's parasitics at the slow, typical and fast corners,
balances the clocks of early port registers and routes the changed nets
again; `make eco_finish` repairs antennas and places the fill. `make eco_fix`
reads that finished layout at the three corners and fixes what is left where
it lies (late port registers' clock paths, slew and capacitance at the driver
or the macro pin, hold with a margin), routing only the nets that change, and
`make eco_fix_finish` repairs antennas and places the fill again, writing
`6_1_fill.odb`. `make final` writes the final database and the GDS.
`VARIANT=reduced` builds the reduced outline from the base's synthesis under
`build/reduced/`, and stitches its scan chains in the order that
`scripts/scan_order.py` reads from the base's placement (the `scan-order`
step, which places the base first).

`make signoff` rebuilds both outlines to GDS (side by side, each stage at
eight threads), runs the whole `signoff run --record` of each, the project's
own checks on the final databases (scan shift, four-state reset, floorplan
and scan with utilization, clock tree, pin comparison) and the hand-off views,
and ends with a line that says whether everything passed or names each step
that did not.

Other targets: `make route-probe` routes the placed design globally,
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
