# Beppu-HTE slice

`hte_slice` is one slice of a broadcast contribution encoder: a High-Throughput
JPEG 2000 (HTJ2K) encoder for one 256-column tile component, hardened as a
flat block on IHP SG13G2 at 115 MHz. Samples enter two a cycle, a reversible
5/3 transform with three levels feeds a ping-pong coefficient store, two HT
block-coder lanes code every band of 16 rows at two neighbouring bit-planes,
and rate control sends the deepest result that fits the band's byte budget on
a 64-bit stream. A 272-bit pass-through bus crosses the block with one
register stage.

<img src="doc/layout.png" alt="hte_slice layout, cells coloured by unit" width="800">

This line is version 2.0, the area-recovered slice: the function of
release 1.1 bit for bit, but for one erratum of 1.1 that it fixes (see
Status), with the same ports, pin edges and order, memories,
clocks, modes and targets, in 24.3% less cell area and a smaller outline
(2,797.92 x 2,150.82 um). **Release 2.0 is commit b47c041.** Its release run,
run 52 from a clean clone, gave **SIGNOFF PASS with the release bars**, with
the project's own checks passing (`runs/52_release_2_0.rst`). Its
configuration is `signoff/hte_slice_2.toml` (`hte_slice-2.0`).

## Releases

Every release is signed off and handed over, and each is rebuilt and signed
off from its own commit, in a clone under `build/`:

| Release | Commit | Command | Record |
|---|---|---|---|
| 1.0 | 4435315 | `make release-1.0` | `runs/26_release.rst` (run 26) |
| 1.1 | bd71cf7 | `make release-1.1` | `runs/32_release_1_1.rst` (run 32) |
| 2.0 | b47c041 | `make release-2.0`, or `make signoff` on main | `runs/52_release_2_0.rst` (run 52) |

`RELEASE_FLAGS=--release` applies the release bars. Release 1.1 is a
functional ECO on the 1.0 layout, so its target builds the 1.0 database first.
Releases 1.0 and 1.1 have an erratum in the lane writer that 2.0 fixes (see
Status).

## Targets and results

The 2.0 column is the release run 52 at b47c041; the 1.1 column is its
release run 32 at bd71cf7.

| Target | Limit | 2.0 | 1.1 |
|---|---|---|---|
| Standard-cell area (`cell_area_um2`) | 2,147,384 um2 (20% under 1.1) | 2,031,257 um2 (24.3% under 1.1) | 2,684,230 um2 |
| Die area (`die_area_um2`) | 6,017,700 to 6,017,950 um2 (the frozen outline) | 2,797.92 x 2,150.82 um, 6,017,822 um2 | 3,088.32 x 2,373.84 um, 7,331,180 um2 |
| Utilization at 1.3:1 | 53% | 53.7% | 53.2% |
| Setup, `clk` at 8.695 ns, slow corner with OCV | 0 ns | +1.134 ns (func), +2.118 ns (shift) | +0.535 ns, +1.49 ns |
| Hold, fast corner | 0 ns | +0.073 ns | +0.096 ns |
| Ring clock, 25 ns | met | met | met |
| Sustained input | 2,048 cycles a band | 2,048 | 2,048 |
| Input stall in the workload | 0 cycles | 0 | 0 |
| Workload bands, 16 at 1,536 bytes (3 bits a sample) | none empty | 16 coded, 0 empty, 0 overruns | 16 coded, 0 empty |
| Bands sent empty, bench run `estimate` | 0 | 0 | 0 |
| Packer loop in one cycle, no exception | single cycle | +1.206 ns | +1.274 ns |
| Memory-input hold | 0.22 ns margin (0.18 in 1.1) | +0.257 ns at the fast corner | +0.220 ns |
| Output bit-exact against the model | every word | every word of the twelve bench runs, RTL and netlists | same |
| Static IR drop | 3% a rail | 0.51% (6.1 mV) | 0.61% |
| Cells | 220,000 | 116,940 synthesized, 130,121 placed | 149,714 synthesized |
| Registers | | 16,210 | 21,763 |
| Mutants caught | 85% of all, 70% of control | 26 of 30, 18 of 20 control | 27 of 30, 19 of 20 |
| Line and branch coverage | 90% | 98.8% of lines, 98.0% of branches | 98.9%, 97.9% |
| DRC, LVS, antennas, routing | none | none | none |
| Power on the workload | | 97.6 mW (typical corner, estimate) | 128.1 mW |

The slice is one level, so the sign-off's timing is already flat. The
worst functional path is the output unit's running sum of segment lengths;
in the shift mode the reset from its port binds (`runs/52_release_2_0.rst`).
The sign-off commands and figures of each run are in `runs/`, and the
specification gives the cells of each unit.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; `hte_slice.sv` is the top |
| `tb/` | self-checking top-level testbench, its vectors, unit testbenches |
| `model/` | Python model: block coder, transform, slice, timeline, vector generator |
| `tests/` | model and conformance tests, unit test drivers, test inputs |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, memories, pins, power grid, scan, spare cells, placement, clock tree, routing, ECO and view stages |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names a tool, with their versions (see `tools/README.rst`) |

## Building and testing

The project needs the installed synthesis, place-and-route, simulation and
equivalence tools (see `tools/README.rst`), OpenROAD, KLayout, Verilator,
Python 3 with NumPy and pytest, Debian's `libopenjp2-tools` (its
`opj_decompress` is the independent HTJ2K decoder of the conformance test),
and the `signoff` command, which is the project's sign-off.

The test command is:

    make ci

It runs four branches side by side: the sign-off's lock, design, bench,
coverage and mutant checks; the unit testbenches with the elaboration at one
and three lanes; the model's tests with the queue proofs; and the flow
through placement, the equivalence of the placed netlist with the RTL, the
sign-off's early check on the placed design and the floorplan check.
`.ci/run` installs what it needs and calls it (run 55: 11 minutes 11
seconds from a clean clone of 61540ac).

Other targets of the Makefile, each stage redone only when the content of
what it reads changes:

| Target | Result |
|---|---|
| `synth` | the synthesized netlist |
| `unit-sizes` | `doc/unit_sizes.rst`, cells, registers and area of each unit |
| `area-breakdown` | `doc/area_breakdown.rst`, area by structure and kind of cell, and what the layout adds |
| `floorplan` | die, memories, pins, scan flops and power grid |
| `place` | spare cells and the placed design, its DEF and netlist |
| `cts`, `route` | clock trees and repair, then the routed and filled design |
| `eco` | the post-route ECO on extracted wires, with each mode's timing before and after |
| `finish` | every hand-off view of the final database, and the picture |
| `handoff` | the views and the sign-off report in `build/handoff/`, with a manifest |
| `picture` | `doc/layout.png` |
| `equiv` | equivalence of the placed netlist with the RTL |
| `equiv-final` | the same for the final netlist (outside CI; no answer within an hour on one thread, nor in 50 minutes on eight) |
| `early` | the sign-off's constraint checks on the placed DEF |
| `check-floorplan` | the placed design against the floorplan targets |
| `check-route` | the final layout against the floorplan targets, with the outline that its area needs, the packer loop and memory-input hold |
| `scan-check` | a shift through every scan chain of the final netlist |
| `xcheck` | four-state simulation from reset, no control output unknown |
| `signoff` | the ECO, the views, the own checks above and the whole sign-off (`SIGNOFF_FLAGS=--record` or `--release`) |
| `release-1.0`, `release-1.1`, `release-2.0` | a release rebuilt and signed off from its own commit |
| `integration-figures` | `doc/integration_figures.rst`, the pins, straps, keep-outs and chains of the final layout, against release 1.1's |
| `formal` | the proofs of mutants 5 and 108 (about 11 minutes, outside CI) |
| `bench` | the top-level testbench runs |
| `units` | the unit testbenches, with a test of two slices on one ring |
| `elaborate-lanes` | the slice elaborated with one and three lanes, with no warning that two lanes lack |
| `magnitude-bound` | the transform's bound on coefficient magnitudes, on which the store's widths rest (outside CI) |

## Hand-off

`make finish` writes, from the final database (the post-route ECO's), the GDS
merged with the memories' layouts, the abstract LEF, Liberty and SPEF at the
slow and fast corners (each corner in a session of its own), the routed
netlist, the SDC of the `func` and `shift` modes, the scan chain order and the
pass-through pin order (`doc/pass_through_pins.csv`). `make handoff` gathers
them with the sign-off report of the same run into `build/handoff/`, whose
`MANIFEST.csv` gives each file's size, SHA-256 and the target that built it.
The integration notes (`doc/integration.rst`) say how the chip uses them,
with what changed against release 1.1 and the errata of 1.0 and 1.1. Their
positions come from `make integration-figures` (`doc/integration_figures.rst`,
written by `flow/integration_figures.py` from the final DEF, abstract LEF and
scan chain order) on run 50's layout, which the release run repeated byte
for byte.

## Status

Closed for version 2.0: the fold of release 1.1 into the sources, the area
breakdown of 1.1 (`doc/area_breakdown_1_1.rst`) and the plan in the
specification's Size section, the design review of the plan (findings 45 to
52), the RTL of every unit, the RTL freeze and the outline, and the
post-freeze changes, each in the specification's RTL freeze table with its
test: the store's bank write queues cannot overflow (a room flag for the
lifting's port 3, proved at its limit), the ring's LAST register is sized by
`LANES` (the slice elaborates in CI with one and three lanes), the lane
writer's MEL limit is stated at 60 bytes with its 54-byte bound, and the
writer's final-flush case has a unit test. The post-freeze changes were
reviewed again (findings 53 to 56). Mutants 5 and 108 are proved to change
no output (`make formal`). Run 50 at commit 8c67ae4, the whole sign-off of
the post-freeze layout, gave SIGNOFF PASS (`runs/49_post_freeze.rst`), and
the release run 52 at b47c041 repeated it from a clean clone with the
release bars, with the hand-off measured on the same layout. Nothing of the
release is open; the weaknesses below stay listed.

Errata of releases 1.0 and 1.1 (fixed in 2.0):

* The lane writer can drop the last part word of a refinement stream. When
  a band's SigProp or MagRef stream ends and that front's write queue holds
  two words, because port A has been alternating with the other front's
  words, the writer skips the flush of the last 1 to 3 bytes instead of
  waiting. The band's last SigProp bytes, or the first MagRef bytes of the
  last coded block, then go out with old buffer contents, while lengths and
  fit flags stay right, so a two-pass or three-pass candidate is wrong and
  the cleanup pass is never affected. It needs both fronts near four bytes a
  cycle at the band's end. The writer unit bands `flush-full` reach it and
  fail on both releases' writers (`python3 tests/unit_lane.py --release
  bd71cf7`), but no lane band with real coded blocks did in about 400 tried,
  so it is not expected in use, though that is not proven.

Known weaknesses:

* The store's room flag may hold the lifting's port 3 back for up to 7
  cycles in a row and 49 in any 64 (proved, under the assumption that level
  1 writes at most three half-quads a bank in any four cycles). The lifting
  takes only about half its cycles refused in runs of seven, so the proven
  worst case would overrun its LL1 ring and corrupt a band (unit case
  `room_worst`, a listed miss). The bench refuses at most two cycles in a
  row, and a search of over 620 input gap patterns at most three, far from
  that, but no proof covers every legal input (design review findings 53
  and 54). A simulation assertion (`ring_row_read`) stops any run that
  reaches such an overrun.
* The lane writer's MEL staging holds 60 bytes a block, and a block with
  more would stop the lane or overwrite its own bytes. The most a 128x8
  block can code is 54 bytes (a search over every symbol sequence), and in
  its worst case the store ends exactly full with no byte lost, so the stop
  has no margin (finding 56; unit cases `mel-limit` and `mel-stop`).
* The lane writer (1,444 flops a lane), the lane coder (17% smaller) and the
  store with the lanes' queue missed their planned targets; the slice as a
  whole came in 5.4% under the cell-area goal.
* The store and the lifting hold coefficients at the widths that the
  transform's bound allows for 10-bit samples (`make magnitude-bound`), and
  simulation assertions check it. A wider sample would need wider registers.
* Six mutants survive the locked bench (5, 7, 14, 22, 108 and 110). Each
  stands in `signoff/pending`: 7, 14, 22 and 110 are caught by unit
  testbenches, and 5 and 108 are proved to change no output (mutant 5's
  proof assumes that an insignificant sample has exponent 0, which the
  decode is proved to give, and mutant 108's starts from zeros).
* The 1.1 estimate's weaknesses stay, because 2.0 keeps its function:
  findings 41 to 44 of the design review, two of them model tests marked as
  expected failures.
* The comparison of the final netlist with the RTL leaves 13 of 51,295
  points (the output unit's byte counts, a refinement count and two of rate
  control's) to random runs. The equivalence checker proved the output unit
  and rate control equal register by register from a synthesis that keeps
  their borders, but gave no answer on the flat netlist, within an hour on
  one thread or in 50 minutes on eight (run 53).
* Power and the static drop rest on the memories' typical and abstract
  views, so both are estimates, and the DRC ran without the kit's extra and
  density rules.
* The reset and `scan_en` trees grow partly as chains in repair (the reset's
  worst recovery path passes about 30 buffers and still meets with over 2 ns
  to spare).
* Nothing checks that `LANES` stays within one to three; at four the lane
  field of LAST still fits, beyond that it would overflow silently.
