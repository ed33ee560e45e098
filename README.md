# Lubeck-IBC

Lubeck-IBC is the intra-block-copy compensator with adaptive colour transform of
an HEVC screen-content decoder. It predicts every IBC prediction unit from the
window of the current and left CTU or from a far buffer filled by the reference
fetch block, filters 4:2:0 half-sample chroma with the HEVC 4-tap filter,
inverts the YCgCo and YCgCo-R colour transforms, adds and clips, and sends
every reconstructed step to the picture stream and the in-loop filter. It is
one flat block in IHP SG13G2 for 118 MHz, with 12 two-port window banks and 4
single-port far-buffer macros.

![placed floorplan](runs/place_layout.png)

The picture shows the placed design of run place-final (CI on a clean clone of f804e7e): macros grey, standard cells coloured by unit (command unit
red, window registers blue, far buffer purple, alignment orange,
reconstruction green, residual FIFO brown, pass-through pink, registers olive,
port skids and other top-level cells grey).

## Targets and results

Figures come from the runs named, on the commit given (f804e7e unless the
table says otherwise). `runs/runs.csv`
holds every run and `runs/*.rst` the records.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| sustained workload | at most 1,400 cycles per CTU | 1,337 (4:2:0), 1,201 (4:4:4) | testbench `+test=workload`, CI at f804e7e |
| cycle model, same workload | at most 1,400 | 1,216 (4:2:0), 1,069 (4:4:4) | `python3 model/cycle_model.py`, c237efd |
| core clock | 8.47 ns at the slow corner with OCV | +0.137 ns placed, ideal clocks (not yet after the clock tree or routing) | place-final (CI on a clean clone of f804e7e) |
| placed timing after the RTL iterations, placer not timing-driven | within 5% (-0.42 ns) | -0.28 ns after repair | rtl-7, RTL of a0753a3 |
| cells (planned about 30,000) | RES_FIFO_DEPTH 8 to 16, nearest 30,000 | 39,520 logic cells at depth 8 | place-final (CI on a clean clone of f804e7e) |
| utilization at floorplan | 47% | 47.01% | place-final (CI on a clean clone of f804e7e) |
| outline | about 1.4:1, long edges north and south | core 3,075.84 x 2,196.18 um, 1.401:1 | place-final (CI on a clean clone of f804e7e) |
| macros | 16, R0 and MX, none in the north 12% | 16, R0 and MX, north strip free | place-final (CI on a clean clone of f804e7e) |
| scan | eight chains within 10% | 8 chains of 1,544 to 1,545 flops | place-final (CI on a clean clone of f804e7e) |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 14 of 20 | place-final (CI on a clean clone of f804e7e) |
| control outputs after reset | never unknown | known for 400 cycles after release | `make reset-xcheck`, a311f80 |
| scan shift through every chain | every chain flushes | 8 chains of 1,544 to 1,545 flops measured | `make scan-shift` on place-final's database |
| line and branch coverage | 90% each (from RTL freeze) | 99.3% and 98.8% | `signoff --only coverage`, f804e7e |
| clock tree, routing, hold, IR drop, DRC, LVS, power | per the limits | tree and hold repair done, global route not converged, the rest not run | route-1 on f804e7e |

## What is closed and what is open

Closed:

* The specification (`doc/specification.rst`, `doc/interface.rst`,
  `doc/integration.rst`) and the review table (`doc/design_review.rst`), with
  every finding of the plan's review and of the second review settled in the
  documents. Review rows that a passing test covers are closed.
* The reference model, the workload generator and the cycle model, which
  meets the cycle budget before the RTL.
* The full RTL, every unit and macro at full size, and the self-checking
  testbench written from the specification: eleven runs pass, including each
  reset alone, random backpressure, errors, 4:2:0 vectors and the walk cases.
* Mutants pass the sign-off bars in CI. Seven survivors remain; each is
  explained in `runs/mutants.rst` and none was seen to change a port value
  that the specification defines.
* Constraints by mode, the floorplan, macro and pin placement, the power grid,
  scan replacement and stitching, and placement, with the checks that CI runs.
* Placed timing at 8.47 ns within 5% of the period at the slow corner.
* The project's own checks in CI, each seen to fail on its bad input: the
  floorplan and scan targets on the placed database, a four-state Icarus
  simulation in which no control output is unknown after reset, and a scan
  shift simulation through all eight chains of the placed netlist.

Open:

* Nothing beyond placement is signed off. On the final RTL the clock tree and
  its repair leave one shift-path endpoint at -0.053 ns and meet hold with
  3,106 buffers, but global routing does not converge (8,177 overflow at the
  20th extra iteration, mostly at the stacked far-buffer macros;
  `runs/route_final_rtl.rst`). scan_en has no buffer tree yet, and the far
  pairs and the pair channels need more room. Routing, GDS, DRC, LVS, power
  and IR drop have not run, so no whole `signoff run` has been made and
  `signoff/pending` does not exist yet.
* Hold is repaired by the flow after the tree but not judged by sign-off.
* The reduced outline variant is not built.
* The chroma scoreboard compares, one luma scoreboard row bit, the request-log
  merge limit and two enables keep surviving mutants (`runs/mutants.rst`).
* The power grid departs from the plan: Metal5 straps run only over the SRAMs,
  because horizontal Metal5 straps parallel to the Metal1 rails stopped the
  grid generator (`runs/pdn_channels.rst`).

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `lubeck_ibc` |
| `tb/` | self-checking testbench `lubeck_ibc_tb` and `tb/gen_cases.py`, which writes `tests/cases/` from the reference model |
| `model/` | bit-accurate reference model, workload generator and cycle model |
| `flow/` | constraints by mode (`lubeck_ibc_func.sdc`, `lubeck_ibc_shift.sdc`), ORFS settings and the floorplan, macro, pin, power-grid, scan and placement scripts |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `scripts/` | floorplan check, layout picture, check runner |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | table of runs, run records, layout picture and report excerpts |

## Tools and commands

The project needs the machine's `signoff` command (the sign-off judge), ORFS
with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with
pytest. `.ci/run` installs pytest when it is missing and checks for the rest.

The test command is `make ci`. It runs the model tests and the cycle model, `signoff run
signoff/lubeck_ibc.toml --only lock,design,bench,mutants`, the flow through
placement with its constraint, macro and supply checks, `signoff run --early`
on the placed database, the floorplan check, the four-state reset check on
the RTL and the scan shift simulation on the placed netlist, and each of those
three checks again on its bad input (a damaged database, RTL with one reset
removed, a netlist with one chain cut), where it must fail. It ends with a
line `N passed, N failed`.

Stages: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, each under `build/base/` and redone only when the
content of its inputs changes. `make place-timing` reports placed timing.
`build/` may be a link to a cache folder.
