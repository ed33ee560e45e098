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

The picture shows the routed design after the ECO (run eco-1 on the layout of
run route-6): macros grey, standard cells coloured by unit (command unit red,
window registers blue, far buffer purple, alignment orange, reconstruction
green, residual FIFO brown, pass-through pink, registers olive, port skids,
clock tree and other top-level cells grey). Fill cells are left out.

The block is not signed off. The whole sign-off run of this layout (run
signoff-2) ended with SIGNOFF FAIL. It left small setup, hold, slew and
capacitance misses, a port skew miss that the clock leaf buffers brought in,
minimum-area markers from a fault of the ECO script (since fixed, not yet run)
and one DRC marker. It failed also because it read the pending list of run
signoff-1, which had no row for the port skew and two rows that no longer
failed. Every miss now stands in `signoff/pending`.

## Targets and results

Layout figures come from run signoff-2, the whole `signoff run --record` of
the final database that `make final` built from the ECO of run eco-1, on the
flow and RTL of commit 09adab7 (RTL frozen at a0753a3). `runs/signoff.csv`
holds the run's recorded figures, `runs/runs.csv` every run and `runs/*.rst`
the records.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| sustained workload | at most 1,400 cycles per CTU | 1,337 (4:2:0), 1,201 (4:4:4) | testbench `+test=workload`, signoff-2 |
| cycle model, same workload | at most 1,400 | 1,216 (4:2:0), 1,069 (4:4:4) | `python3 model/cycle_model.py`, c237efd |
| core clock, setup | 8.47 ns at the slow corner with 5% OCV | -0.410 ns on 36 of 26,041 endpoints (a far-buffer register to the fill skid's clock-gate enable); +1.327 ns at typical, +2.134 ns at fast | signoff-2 |
| hold | met at slow, typical and fast | -0.053, -0.045 and -0.057 ns on 2, 3 and 4 endpoints (one command-unit register to the fill request skid) | signoff-2 |
| scan shift mode | 40 ns, hold at every corner | setup met (+17.0 ns), hold as in the functional mode | signoff-2 |
| slew and capacitance | Liberty and SDC limits | 10 slew and 24 capacitance misses at the slow corner, 8 and 1 capacitance misses at typical and fast | signoff-2 |
| clock pin slew | at most 150 ps at typical | pass | signoff-2 |
| port registers near the mean clock arrival | 0.5 ns with macros | 1.474 ns at the slow corner, 217 of 1,212 port registers over | signoff-2 |
| static IR drop | at most 3% per rail, fed where the chip's TopMetal2 crosses TopMetal1 every 150 um | pass, 0.149% on VDD and 0.146% on VSS from 600 VDD and 615 VSS feed points | signoff-2 |
| LVS | clean | pass (11 of 11 items) | signoff-2 |
| DRC | clean, the kit's deck without its extra rules | 2 M2.a markers at one place (770.45, 367.15); the front-end and well parts find nothing | signoff-2 |
| antennas, placement, power grid, routing | clean | antennas, placement and the grid pass; the routing check finds 18,847 minimum-area markers, because the ECO extracted its parasitics before writing its database, and one NS_Metal marker | signoff-2 |
| power | reported on the workload | 88.91 mW at the typical corner on the workload run, 37.7 mW of it in the clock tree | signoff-2 |
| equivalence, gate-level runs | RTL equals the netlists, every run passes on them | pass (22 of 22 gate-level items) | signoff-2 |
| crossings, structure | every crossing and port listed | pass | signoff-2 |
| cells (planned about 30,000) | at most 60,000 logic cells (the limits) | pass | signoff-2 |
| utilization at floorplan | 47% within a point | 47.01% | floorplan check, CI and eco-1's final database |
| outline | about 1.4:1, long edges north and south | core 3,075.84 x 2,196.18 um, 1.401:1 | floorplan check |
| macros | 16, R0 and MX, none in the north 12% | 16, R0 and MX, north strip free | floorplan check on eco-1's final database |
| scan | eight chains within 10% | 8 chains of 1,544 to 1,545 flops, each flushed in simulation of the final netlist | `scan_shift_sim.sh` on eco-1's final database |
| clock tree (own targets) | one root a clock, 8 loads a net, insertion at most 2.5 ns, skew at most 0.5 ns, SRAM clock pins within 0.30 ns | one root and at most 8 loads met; insertion 3.14 ns, skew 1.08 ns, SRAM offset up to 0.33 ns missed | `make check-clock` on eco-1's final database, placement parasitics |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 14 of 20 | signoff-2 |
| control outputs after reset | never unknown | known for 400 cycles after release | `make reset-xcheck`, CI |
| line and branch coverage | 90% each | pass | signoff-2 |

## What is closed and what is open

Closed:

* The specification (`doc/specification.rst`, `doc/interface.rst`,
  `doc/integration.rst`) and the review table (`doc/design_review.rst`),
  including the review of the east-zone change (rows F1 to F5).
* The reference model, the workload generator, the cycle model, the full RTL
  and the self-checking testbench. The RTL is frozen at a0753a3: a later change
  needs a reason from a report, a review or a failing test, and CI runs
  coverage.
* The flow from RTL to GDS: floorplan with the east corridor and the register
  strips of the bank channels, scan, the clock tree with its root buffers, leaf
  buffers and the `reg_clk` balance, global routing with no overflow,
  detailed routing with no violation and antenna repair, and the ECO stage
  that repairs the routed design against its extracted wires (runs
  east-corridor, route-2 to route-6, cts-100 to cts-leaves, eco-1).
* A whole sign-off run of the routed layout in both modes at the slow,
  typical and fast corners, recorded in `runs/signoff.csv` (run signoff-2).
* The project's own checks, each seen to fail on its bad input: floorplan and
  scan targets, the four-state reset simulation, the scan shift simulation
  through every chain, the clock tree check and the IR feed point generator.

Open (`signoff/pending`):

* Setup at the slow corner misses by 0.410 ns on 36 endpoints, led by the
  fill skid's clock-gate enable, and hold by up to 0.057 ns on four endpoints.
  10 pins miss the slew limit and 24 the capacitance limit at the slow
  corner. The ECO judged its repair at nominal extraction (-0.091 ns setup,
  -0.060 ns hold), while sign-off reads the slow corner at 1.12 times the
  capacitance (`runs/eco.rst`).
* 217 of 1,212 port registers are clocked more than 0.5 ns from the mean, up
  to 1.474 ns late at the slow corner. The leaf buffers that brought every
  clock pin under 150 ps were added after the tree builder had balanced the
  tree (`runs/signoff_2.rst`).
* The clock tree misses the project's own targets for insertion delay, skew
  and SRAM clock offset.
* The routing check finds 18,847 minimum-area markers, because the ECO
  extracted its parasitics before writing its database, which drops the
  router's patches. The script now writes first, and that order has not been
  run yet. DRC finds two M2.a markers at one place, where the routing check
  also marks one net.
* The reduced outline variant is not built.
* The chroma scoreboard compares, one luma scoreboard row bit, the request-log
  merge limit and two enables keep surviving mutants (`runs/mutants.rst`).
* The power grid departs from the plan: Metal5 straps run only over the SRAMs
  (`runs/pdn_channels.rst`).
* The floorplan check traces the scan chains of the placed database. On the
  final database it loses them at the hold buffers of the routed design, so
  the chains there are judged by the scan shift simulation alone.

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
