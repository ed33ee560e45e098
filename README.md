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

![routed base layout](runs/route_layout.png)

The picture shows the signed-off base layout (run eco-fix-4, judged by run
signoff-5): macros grey, standard cells coloured by unit (command unit red,
window registers blue, far buffer purple, alignment orange, reconstruction
green, residual FIFO brown, pass-through pink, registers olive, port skids,
clock tree and other top-level cells grey). Fill cells are left out. The
reduced (tape-out) layout is routed (run reduced-route-3) but not yet
finished, so it has no picture of its own here; its placement is drawn beside
the base's in `runs/reduced_place.rst`.

## Status

The base outline is signed off: the whole `signoff run --record` of its
final database (run signoff-5, on the flow of commit 9486f5a with the RTL of
a0753a3, every stage at eight threads) printed `SIGNOFF PASS lubeck_ibc-base`
with 29 checks passed, in both modes at the slow, typical and fast corners.

The reduced outline, the one that tapes out, is not signed off. It is placed,
its clock tree is built and it is routed with no overflow and no router
violation (run reduced-route-3), and the ECO and antenna stages ran on it
(run reduced-eco-1). The eco_fix stage stopped on it with EST-0104 until its
setup repair became the stage's first resizer step (commit 6862d7a); a copy
of that script then ran every step (run reduced-fix-5: setup +0.062 ns and
hold +0.030 ns before routing), whose routing had not ended when this was
written. One port register stays 0.62 ns after the mean clock arrival. Its
final database, views, pin comparison on final databases and whole sign-off
run do not exist yet.

## Targets and results

Base figures come from run signoff-5 (flow 9486f5a, RTL a0753a3); reduced
figures name their own run. `runs/signoff.csv` holds the recorded figures of
signoff-5, `runs/runs.csv` every run and `runs/*.rst` the records.

| target | specification | base (measured) | reduced (measured) |
| --- | --- | --- | --- |
| sustained workload | at most 1,400 cycles per CTU | 1,337 (4:2:0, signoff-5), 1,201 (4:4:4, signoff-2) | same netlist; not run on its layout |
| cycle model, same workload | at most 1,400 | 1,216 (4:2:0), 1,069 (4:4:4), `model/cycle_model.py` | same |
| core clock, setup | 8.47 ns at the slow corner with 5% OCV | +0.104 ns at slow, +1.800 at typical, +2.450 at fast | -0.046 ns at slow at the ECO's reading after eco_finish (reduced-eco-1) |
| hold | met at every corner | +0.048, +0.054 and +0.004 ns at slow, typical and fast | +0.056, +0.065, +0.007 ns (reduced-eco-1, ECO's reading) |
| scan shift mode | 40 ns, hold at every corner | setup +17.02 ns, hold as in the functional mode | not judged |
| slew and capacitance | Liberty and SDC limits | pass, no pin over | not judged |
| clock pin slew | at most 150 ps at typical | pass (90 ps) | not judged |
| port registers near the mean clock arrival | 0.5 ns | pass, 0.412 ns at slow, 0 of 1,212 over | 0.619 ns at slow on 1 of 1,210 (reduced-eco-1, ECO's reading) |
| static IR drop | at most 3% per rail, the block's share 1% | pass, 0.146% (VSS) and 0.143% (VDD) from the chip's TopMetal2 feed points every 150 um | not judged |
| LVS | clean | pass (11 of 11 items) | not judged |
| DRC | clean, the kit's deck | pass, no marker | not judged |
| antennas, placement, power grid, routing | clean | pass, no router marker | router clean after reduced-route-3 and reduced-eco-1; not judged |
| power | reported on the workload | 88.77 mW at the typical corner, 37.6 mW of it in the clock tree | not judged |
| equivalence, gate-level runs | RTL equals the netlists, every run passes on them | pass (22 of 22 gate-level items) | not judged |
| crossings, structure | every crossing and port listed | pass | not judged |
| cells (planned about 30,000) | at most 60,000 logic cells (the limits) | pass, 39,501 logic cells | same netlist |
| outline | die at most 6,840,000 um2 | 6,835,571 um2 | 6,017,639 um2 (3,091.2 by 1,946.7 um; core north edge 264.60 um below the base's, 12.05% of its core) |
| utilization at floorplan | 47% base, about 53% reduced | 47.01% (floorplan check on the final database) | 53.45% (run outline-reduced) |
| macros | 16, R0 and MX, none in the north 12% | pass (floorplan check) | at the base's positions |
| scan | eight chains within 10% | 8 chains of 1,544 to 1,545 flops, traced through the hold cells and flushed in simulation of the final netlist | not run on a final database |
| pins of the reduced outline | west, south and east unmoved, north in order and x | - | zero differences on the placed and on the routed databases (`make check-pins`, `PINS_ODB=5_route.odb`, reduced-route-3 against route-7); not yet on final databases |
| clock tree (own targets) | insertion at most 2.5 ns, skew at most 0.5 ns, SRAM clock pins within 0.30 ns | insertion 3.14 ns, skew 1.08 ns, SRAM offset 0.34 ns missed (placement parasitics) | insertion 3.26 ns, skew 1.43 ns, 7 SRAM pins beyond 0.30 ns, on the tree database (reduced-route-3) |
| mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 16 of 20 | same RTL |
| control outputs after reset | never unknown | known for 400 cycles after release (`make reset-xcheck`, CI) | same RTL |
| line and branch coverage | 90% each | pass (99.3% and 98.8%) | same RTL |
| hand-off views | GDS, LEF, Liberty at three corners, netlist, SPEF, standalone SDC per mode | built and checked on the signed-off layout (run views-3) | not built |

## Release 1.0

Release 1.0 is not made. What it needs and where it stands:

* `make signoff` exists: it rebuilds both outlines to GDS at eight threads a
  stage, runs the whole sign-off of each, the own checks and the views, and
  ends with one line naming every step that did not pass. It has not been
  run from a clean clone: the rebuild alone takes about five hours a layout
  on this machine, and the reduced layout does not yet get through eco_fix.
* `signoff run --release` has not been run on either outline. The base's
  plain run passes (signoff-5); the reduced outline has no final database.
* The base's hand-off views of the signed-off layout are built and checked
  (run views-3, `runs/views.rst`): GDS, abstract LEF with all 1,211 pins,
  Liberty at the slow, typical and fast corners, each written in a session of
  its own, the final netlist, SPEF per corner and a standalone SDC per mode.
  The reduced outline's views are not built.
* The integration notes (`doc/integration.rst`) give the pin table by edge,
  the clocks and the skew between `clk` and `reg_clk`, reset sequencing,
  port budgets, power and the block's IR share, the in-loop filter strip and
  the reduced outline, and the hand-off views.

## What is closed and what is open

Closed:

* The specification (`doc/specification.rst`, `doc/interface.rst`,
  `doc/integration.rst`) and the review table (`doc/design_review.rst`),
  including the review of the as-built departures from the plan (rows A1 to
  A11), whose document fixes are in.
* The reference model, the workload generator, the cycle model, the full RTL
  and the self-checking testbench. The RTL is frozen at a0753a3.
* The base outline, signed off (run signoff-5): DRC, LVS, routing, antennas,
  IR drop, setup and hold at every corner in both modes, slew, capacitance
  and port skew. The flow from RTL to GDS at eight threads a stage:
  floorplan, scan, the clock tree with its root, leaf and gate buffers and
  the `reg_clk` balance, global and detailed routing, the ECO at sign-off's
  parasitics, eco_finish, and eco_fix with its second antenna and fill
  stage. The ECO stages' readings agreed with sign-off to the picosecond.
* The project's own checks, each seen to fail on its bad input: floorplan and
  scan targets (on the placed and the final database), the four-state reset
  simulation, the scan shift simulation through every chain, the clock tree
  check, the IR feed point generator, the pin comparison of the two outlines
  and the hand-off view check.
* CI: a clean clone of d3acff8 with an empty HOME passed 10 of 10 in 22
  minutes.

Open:

* The reduced outline: eco_fix stopped with EST-0104 on its layout (runs
  reduced-fix-2 to reduced-fix-4, `runs/eco_fix.rst`) until the setup repair
  became its first resizer step (run reduced-fix-5, not yet routed to the
  end). One port register is 0.62 ns after the mean (the plan unit's spare
  gate hangs below 11 balancing delay buffers of the clk tree). Its final
  database, pin comparison on final databases, views and whole sign-off run
  are still to come.
* The base was signed off on the flow of 9486f5a. eco_fix changed since in
  two places that the base's steps do not reach: a buffer comes out only
  where a buffer drives it (d719a7c; the base's eco_fix, eco_fix_finish and
  final stages rerun at that commit wrote a final database byte for byte
  equal to the signed-off one), and the setup
  repair runs first (6862d7a; the base has no endpoint below its margin
  there). The base has not been rebuilt at 6862d7a.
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
  layouts through that stage again.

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
`build/reduced/`.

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
