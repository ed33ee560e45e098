# Lubeck-IBC

Lubeck-IBC is the intra-block-copy compensator with adaptive colour transform of
an HEVC screen-content decoder. It predicts every IBC prediction unit from the
window of the current and left CTU or from a far buffer filled by the reference
fetch block, filters 4:2:0 half-sample chroma with the HEVC 4-tap filter,
inverts the YCgCo and YCgCo-R colour transforms, adds and clips, and sends
every reconstructed step to the picture stream and the in-loop filter. It is
one flat block in IHP SG13G2 for 118 MHz, with 12 two-port window banks and 4
single-port far-buffer macros.

![routed layout](runs/route_layout.png)

The picture shows the routed design after the ECO (run eco-2 on the layout
of run route-7): macros grey, standard cells coloured by unit (command unit
red, window registers blue, far buffer purple, alignment orange,
reconstruction green, residual FIFO brown, pass-through pink, registers olive,
port skids, clock tree and other top-level cells grey). Fill cells are left
out.

The block is not signed off. The whole sign-off run of this layout (run
signoff-3) ended with SIGNOFF OPEN: 26 checks passed, DRC, LVS, routing and
setup among them, and every miss stands in `signoff/pending`. What is open is
hold at the fast corner by 0.012 ns on two endpoints, port skew of 0.598 ns
against 0.5 ns on 12 port registers at the slow corner, and 8 slew and 10
capacitance pins.

## Targets and results

Layout figures come from run signoff-3, the whole `signoff run --record` of
the final database that `make final` built from the ECO of run eco-2, with
every stage at eight threads, on the flow of commit 7fe83b0 (RTL frozen at
a0753a3). `runs/signoff.csv` holds the run's recorded figures, `runs/runs.csv`
every run and `runs/*.rst` the records. The reduced outline has no routed
layout yet (runs reduced-route-1 and reduced-route-2).

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| sustained workload | at most 1,400 cycles per CTU | 1,337 (4:2:0, signoff-3), 1,201 (4:4:4, signoff-2) | testbench `+test=workload` |
| cycle model, same workload | at most 1,400 | 1,216 (4:2:0), 1,069 (4:4:4) | `python3 model/cycle_model.py`, c237efd |
| core clock, setup | 8.47 ns at the slow corner with 5% OCV | +0.109 ns at slow, +1.800 ns at typical, +2.450 ns at fast | signoff-3, 7fe83b0 |
| hold | met at slow, typical and fast | +0.001 and +0.006 ns at slow and typical; -0.012 ns on 2 endpoints at fast (a command-unit register to the fill request skid) | signoff-3, 7fe83b0 |
| scan shift mode | 40 ns, hold at every corner | setup met (+17.0 ns), hold as in the functional mode | signoff-3, 7fe83b0 |
| slew and capacitance | Liberty and SDC limits | 8 slew and 10 capacitance pins over at the slow corner, 2 and 1 at typical, 2 slew pins at fast | signoff-3, 7fe83b0 |
| clock pin slew | at most 150 ps at typical | pass (90 ps) | signoff-3, 7fe83b0 |
| port registers near the mean clock arrival | 0.5 ns with macros | 0.598 ns at the slow corner, 12 of 1,212 port registers over (the fill skid's spare entries); typical, fast and shift pass | signoff-3, 7fe83b0 |
| static IR drop | at most 3% per rail, the block's share 1% | pass, 0.146% from the feed points where the chip's TopMetal2 crosses TopMetal1 every 150 um | signoff-3, 7fe83b0 |
| LVS | clean | pass (11 of 11 items) | signoff-3, 7fe83b0 |
| DRC | clean, the kit's deck without its extra rules | pass, no marker | signoff-3, 7fe83b0 |
| antennas, placement, power grid, routing | clean | pass, no router marker | signoff-3, 7fe83b0 |
| power | reported on the workload | 88.79 mW at the typical corner on the workload run, 37.6 mW of it in the clock tree | signoff-3, 7fe83b0 |
| equivalence, gate-level runs | RTL equals the netlists, every run passes on them | pass (22 of 22 gate-level items) | signoff-3 |
| crossings, structure | every crossing and port listed | pass | signoff-3 |
| cells (planned about 30,000) | at most 60,000 logic cells (the limits) | pass | signoff-3 |
| outline | die at most 6,840,000 um2 | 6,835,571 um2 | signoff-3 |
| utilization at floorplan | 47% within a point | 47.01% | floorplan check on the final database of eco-2 |
| macros | 16, R0 and MX, none in the north 12% | 16, R0 and MX, north strip free | floorplan check on the final database of eco-2 |
| scan | eight chains within 10% | 8 chains of 1,544 to 1,545 flops, traced through the hold cells by the floorplan check and flushed in simulation of the final netlist | `make check-floorplan-final`, `scan_shift_sim.sh` on eco-2's final database |
| clock tree (own targets) | one root a clock, 8 loads a net, insertion at most 2.5 ns, skew at most 0.5 ns, SRAM clock pins within 0.30 ns | one root and at most 8 loads met; insertion 3.14 ns, skew 1.08 ns, SRAM offset up to 0.34 ns missed | `make check-clock CLOCK_ODB=6_final.odb` on eco-2, placement parasitics |
| mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 16 of 20 | signoff-3 |
| control outputs after reset | never unknown | known for 400 cycles after release | `make reset-xcheck`, CI |
| line and branch coverage | 90% each | pass (99.3% and 98.8%) | signoff-3 |
| hand-off views | GDS, LEF, Liberty at three corners, netlist, SPEF, standalone SDC per mode | built and read against the database | `make views views-check` on eco-2 (run views-2) |

## What is closed and what is open

Closed:

* The specification (`doc/specification.rst`, `doc/interface.rst`,
  `doc/integration.rst`) and the review table (`doc/design_review.rst`),
  including the review of the as-built departures from the plan (rows A1 to
  A11), whose document fixes are in.
* The reference model, the workload generator, the cycle model, the full RTL
  and the self-checking testbench. The RTL is frozen at a0753a3: a later change
  needs a reason from a report, a review or a failing test, and CI runs
  coverage.
* The flow from RTL to GDS at eight threads a stage: floorplan, scan, the
  clock tree with its root, leaf and gate buffers and the `reg_clk` balance,
  global and detailed routing with no violation, the ECO stage that repairs
  the routed design at sign-off's parasitics at three corners and balances
  early port registers, and the eco_finish stage for antennas and fill.
* DRC, LVS, routing, antennas, IR drop and setup at every corner (run
  signoff-3). The ECO's own reading agreed with sign-off's to the picosecond
  (`runs/signoff_3.rst`).
* The project's own checks, each seen to fail on its bad input: floorplan and
  scan targets (on the placed and the final database), the four-state reset
  simulation, the scan shift simulation through every chain, the clock tree
  check, the IR feed point generator, the pin comparison of the two outlines
  and the hand-off view check.
* The hand-off views of the base layout (run views-2) and the integration
  notes.

Open (`signoff/pending`):

* Hold misses by 0.012 ns on two endpoints of the fill request skid at the
  fast corner.
* The fill skid's 12 spare entries are clocked 0.598 ns after the mean at the
  slow corner, against 0.5 ns. A buffer beside each long clock gate took them
  from 1.474 ns to there, and delay cells ahead of early port groups brought
  those in.
* 8 slew and 10 capacitance pins at the slow corner, on extracted nets that
  the ECO's `repair_design` left as they were.
* The clock tree misses the project's own targets for insertion delay, skew
  and SRAM clock offset.
* A window read of the unused word of a bank pair can fall on the edge that
  writes it (`make review-collision`, row A2 of the review). The read data is
  discarded, but the macro has no conflict handling, and the fix, gating each
  bank's enable by the use of its word, is an RTL change.
* The reduced outline variant fails global routing after the clock tree
  (run reduced-route-1). Moving the clock cells out of the bank columns
  clears it (run reduced-route-2) at 0.5 ns more skew, not yet routed.
* Three mutants of the chroma scoreboard compares and the request-log merge
  limit survive, and one (the alignment's f1_shift) is proved equal
  (`runs/mutants.rst`). The cycle model and the RTL differ by about a cycle a
  unit in 4:2:0 pictures with block-vector prediction.
* The power grid departs from the plan: Metal5 straps run only over the SRAMs
  (`runs/pdn_channels.rst`). The review found the drop well within the
  block's 1%.

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `lubeck_ibc` |
| `tb/` | self-checking testbench `lubeck_ibc_tb`, the reset and scan shift benches, and `tb/gen_cases.py`, which writes `tests/cases/` from the reference model |
| `model/` | bit-accurate reference model, workload generator and cycle model |
| `flow/` | constraints by mode (`lubeck_ibc_func.sdc`, `lubeck_ibc_shift.sdc`) and the flow's own (`lubeck_ibc_flow.sdc`), ORFS settings, the floorplan, macro, pin, power-grid, scan, clock-tree, routing, ECO and hand-off view scripts |
| `signoff/` | sign-off configuration, the specification's limits, the generated IR feed points and the pending list |
| `scripts/` | floorplan check, layout picture, IR feed point generator, reset and scan shift checks, check runner |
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
`make route`, `make eco`, `make eco_finish`, `make final`, each under
`build/base/` and redone only when the content of its inputs changes. Every
stage runs at eight threads, fixed in the Makefile, because the placer, the
tree builder and the routers give results that depend on the thread count.
`make eco` repairs the routed design against sign-off's parasitics at the
slow, typical and fast corners, balances the clocks of early port registers
and routes the changed nets again. `make eco_finish` repairs antennas, places
the fill and writes `6_1_fill.odb`, and `make final` writes the final
database and the GDS from it. `VARIANT=reduced` builds the reduced outline
from the base's synthesis under `build/reduced/`.

Other targets: `make route-probe` routes the placed design globally,
`make place-timing` reports placed timing, `make check-clock` runs the clock
tree check (`CLOCK_ODB=6_final.odb` on the final database),
`make check-floorplan-final` runs the floorplan and scan check on the final
database and `make check-floorplan-final-bad` shows it failing on a cut chain,
`make check-pins` compares the pins of the base and the reduced databases and
`make check-pins-bad` shows it failing on a moved pin, `make review` runs the
design review's cases, `make power-sources` writes the IR feed points, and
`make views` writes the hand-off views (GDS, abstract LEF, netlist, SPEF per
corner, one standalone SDC per mode and Liberty at the slow, typical and fast
corners), which `make views-check` reads against the database. The whole
sign-off run is `signoff run signoff/lubeck_ibc.toml`. `build/` may be a link
to a cache folder.
