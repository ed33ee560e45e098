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

The picture shows the routed design of run route-5: macros grey, standard
cells coloured by unit (command unit red, window registers blue, far buffer
purple, alignment orange, reconstruction green, residual FIFO brown,
pass-through pink, registers olive, port skids, clock tree and other
top-level cells grey). Fill cells are left out.

The block is not signed off. The first sign-off run of the routed layout (run
signoff-1) leaves setup, hold, slew, capacitance and clock-pin slew misses,
listed in `signoff/pending`, and was stopped before DRC, power and the routing
check had finished.

## Targets and results

Layout figures come from run signoff-1, the `signoff run` on the routed
layout of run route-5, which the flow of commit 90d416a built from the RTL of
a0753a3 (its GDS streamed with the ORFS `do-gds` target that the final stage
now calls). `runs/runs.csv` holds every run and `runs/*.rst` the records.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| sustained workload | at most 1,400 cycles per CTU | 1,337 (4:2:0), 1,201 (4:4:4) | testbench `+test=workload`, signoff-1 |
| cycle model, same workload | at most 1,400 | 1,216 (4:2:0), 1,069 (4:4:4) | `python3 model/cycle_model.py`, c237efd |
| core clock, setup | 8.47 ns at the slow corner with 5% OCV | -2.105 ns on 27 of 26,041 endpoints (`fill_valid` to the fill skid's clock gate) | signoff-1 |
| hold | met at slow, typical and fast | -0.205, -0.156 and -0.181 ns on 80, 141 and 298 endpoints (scan data inputs) | signoff-1 |
| scan shift mode | 40 ns, hold at every corner | setup met, hold as in the functional mode | signoff-1 |
| slew and capacitance | Liberty and SDC limits | 148 slew and 53 capacitance misses at the slow corner | signoff-1 |
| clock pin slew | at most 150 ps at typical | 293 ps on 40 of 12,359 clock pins | signoff-1 |
| static IR drop | at most 3% per rail, fed where the chip's TopMetal2 crosses TopMetal1 every 150 um | pass, from 600 VDD and 615 VSS feed points | signoff-1 |
| LVS | clean | pass | signoff-1 |
| DRC | clean, the kit's deck | not judged: run signoff-1 was stopped in DRC; the drc check run alone found no marker in the front-end and back-end parts of the main deck, and its well part had not finished | signoff-1, drc alone |
| antennas, placement, power grid | clean | pass | signoff-1 |
| equivalence, gate-level runs | RTL equals the netlists, every run passes on them | pass (22 of 22 gate-level items) | signoff-1 |
| crossings, structure | every crossing and port listed | pass after the allow entries, on the same layout | structure and crossings run alone |
| cells (planned about 30,000) | at most 60,000 logic cells (the limits) | pass | signoff-1 |
| utilization at floorplan | 47% within a point | 47.01% | route-5 floorplan |
| outline | about 1.4:1, long edges north and south | core 3,075.84 x 2,196.18 um, 1.401:1 | route-5 floorplan |
| macros | 16, R0 and MX, none in the north 12% | 16, R0 and MX, north strip free | floorplan check on route-5 |
| scan | eight chains within 10% | 8 chains of 1,544 to 1,545 flops, each flushed in simulation of the final netlist | `scan_shift_sim.sh` on route-5's final database |
| clock tree (own targets) | one root a clock, 8 loads a net, insertion at most 2.5 ns, skew at most 0.5 ns, SRAM clock pins within 0.30 ns | one root and at most 8 loads met; insertion 4.10 ns, skew 1.18 ns, SRAM offset up to 0.37 ns missed | `make check-clock` on route-5's final database |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 14 of 20 | signoff-1 |
| control outputs after reset | never unknown | known for 400 cycles after release | `make reset-xcheck`, CI |
| line and branch coverage | 90% each | pass | signoff-1 |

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
  strips of the bank channels, scan, the clock tree with its root buffers and
  the `reg_clk` balance, global routing with no overflow, detailed routing
  with no violation and antenna repair (runs east-corridor, route-2 to
  route-5).
* A sign-off run of the routed layout in both modes at the slow, typical and
  fast corners (run signoff-1), with LVS, IR drop, antennas, the grid,
  placement, equivalence and the gate-level runs passing. The run was stopped
  before its end (DRC, power, routing and the record had not finished), so it
  is not yet a whole run and `runs/signoff.csv` does not exist.
* The project's own checks, each seen to fail on its bad input: floorplan and
  scan targets, the four-state reset simulation, the scan shift simulation
  through every chain, the clock tree check and the IR feed point generator.

Open (`signoff/pending`):

* Setup at the slow corner misses by 2.105 ns on 27 endpoints, led by the path
  from `fill_valid` to the fill skid's clock gate through an unbuffered 223 fF
  wire. Hold misses by up to 0.205 ns on 80 to 298 scan data inputs. 148 pins
  miss the slew limit and 53 the capacitance limit at the slow corner. The
  flow repaired timing with placement estimates after the clock tree and not
  again after routing. `make eco` repairs the routed design against global
  routing estimates of its real wires, but its result has not been signed off
  and it is not yet part of the final stage.
* 40 clock pins see 293 ps of slew at typical, against 150 ps.
* The clock tree misses the project's own targets for insertion delay, skew
  and SRAM clock offset.
* DRC, power, the routing check and the record of the whole run have not
  finished on this layout (`runs/signoff_1.rst`).
* The reduced outline variant is not built.
* The chroma scoreboard compares, one luma scoreboard row bit, the request-log
  merge limit and two enables keep surviving mutants (`runs/mutants.rst`).
* The power grid departs from the plan: Metal5 straps run only over the SRAMs
  (`runs/pdn_channels.rst`).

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
must fail. It ends with a line `N passed, N failed`.

Stages: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make eco`, `make final`, each under `build/base/` and redone
only when the content of its inputs changes. `make eco` repairs the routed
design against its extracted wires and routes it again, and `make final`
writes the final database and the GDS from it. The layout of the current
figures was built with `NUM_CORES=7` from the clock tree on (the detailed
router's result depends on the thread count). `make route-probe` routes the
placed design globally, `make place-timing` reports placed timing,
`make check-clock` runs the clock tree check, `make power-sources` writes the
IR feed points and `make views` writes the hand-off views (GDS, abstract LEF,
netlist, SPEF, both SDCs and Liberty at the slow, typical and fast corners). The whole sign-off
run is `signoff run signoff/lubeck_ibc.toml`, about an hour. `build/` may be a
link to a cache folder.
