# Beppu-HTE slice

`hte_slice` is one slice of a broadcast contribution encoder: a High-Throughput
JPEG 2000 (HTJ2K) encoder for one 256-column tile component, hardened as a
flat block on IHP SG13G2 at 115 MHz. Samples enter two a cycle, a reversible
5/3 transform with three levels feeds a ping-pong coefficient store, two HT
block-coder lanes code every band of 16 rows at two neighbouring bit-planes,
and rate control sends the deepest result that fits the band's byte budget on
a 64-bit stream. A 272-bit pass-through bus crosses the block with one
register stage.

<img src="doc/layout.png" alt="Routed hte_slice" width="360">

The slice is **not signed off**: the whole sign-off ends open on the cell
count alone (`signoff/pending`). Every other check passes.

## Targets and results

Figures are from the whole sign-off run 21 at commit 470fb31 (RTL of commit
2195d96, changed after the freeze at 1260039 for the review cases listed in
the specification), unless a row names another run.

| Target | Limit | Measured |
|---|---|---|
| Setup, `clk` at 8.695 ns, slow corner with OCV | 0 ns | +1.003 ns (func), +2.602 ns (shift) |
| Hold, fast corner | 0 ns | +0.028 ns |
| Ring clock, 25 ns | met | met (slack check, every mode and corner) |
| Sustained input | 2,048 cycles a band | 2,048 (`bench_band_cycles`) |
| Input stall in the workload | 0 cycles | 0 (`bench_input_stall_cycles`) |
| Packer loop in one cycle, no exception | single cycle | worst slack +1.347 ns on the routed database of run 20 (`make check-route`) |
| Output bit-exact against the model | every word | every word of the eleven bench runs, RTL and netlists |
| Static IR drop | 3% a rail | 0.61% (7.3 mV) |
| Outline | 1.3:1, 53% utilization | 3,088.32 x 2,373.84 um (1.301), 53.0% |
| Cells | 62,000 planned (93,000 allowed) | 137,690 (buffers and ties aside), **open** |
| Mutants caught | 85% of all, 70% of control | 26 of 30, 19 of 20 control |
| Line and branch coverage | 90% | 98.9% of lines, 98.0% of branches |
| DRC, LVS, antennas, routing | none | none |
| Power on the workload | | 127 mW |

The slice is one level, so the sign-off's timing is already flat. The cell
count is open at 2.2 times the ceiling. Runs 9 to 11 in `runs/` give the
counts for one to three lanes and why two lanes stay. The sign-off commands
and figures of each run are in `runs/` (run 21 in `runs/20_review_cases.rst`).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; `hte_slice.sv` is the top |
| `tb/` | self-checking top-level testbench, its vectors, unit testbenches |
| `model/` | Python model: block coder, transform, slice, timeline, vector generator |
| `tests/` | model and conformance tests, unit test drivers, test inputs |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, memories, pins, power grid, scan, placement, clock tree and routing stages |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, floorplan, design review |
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

It runs the sign-off's lock, design, bench, coverage and mutant checks, the
unit testbenches, the flow through placement, the equivalence of the placed netlist with the RTL,
the sign-off's early check on the placed design, the floorplan check and the
model's tests. `.ci/run` installs what it needs and calls it.

Other targets of the Makefile, each stage redone only when the content of
what it reads changes:

| Target | Result |
|---|---|
| `synth` | the synthesized netlist |
| `floorplan` | die, memories, pins, scan flops and power grid |
| `place` | the placed design, its DEF and netlist |
| `cts`, `route` | clock trees and repair, then the routed and filled design |
| `picture` | `doc/layout.png` |
| `equiv` | equivalence of the placed netlist with the RTL |
| `early` | the sign-off's constraint checks on the placed DEF |
| `check-floorplan` | the placed design against the floorplan targets |
| `scan-check` | a shift through every scan chain of the placed netlist |
| `xcheck` | four-state simulation from reset, no control output unknown |
| `signoff` | the views, the own checks above and the whole sign-off |
| `bench` | the top-level testbench runs |
| `units` | the unit testbenches, with a test of two slices on one ring |

## Hand-off

`make finish` writes the GDS, the abstract LEF, Liberty views at the slow and
fast corners, the routed netlist and its SDC under `build/flow/`, and the
pass-through pin order to `doc/pass_through_pins.csv`. The sign-off reports
are under `build/signoff/` after `make signoff`; short excerpts are in
`runs/`.

## Status

Closed: specification, model and decoder conformance, the whole RTL (frozen
at 1260039 and changed since for the review cases that the specification's
RTL freeze section lists), the testbench with mutants and coverage,
constraints for both modes, scan, clock trees, routing, GDS and every
sign-off check but one.

Open: the cell count. The largest parts are each lane's cleanup coder and
buffer writer, the lifting's level-2/3 engine and the store's histogram and
write queues.

Known weaknesses:

* The plane estimate takes the 256 level-3 coefficients of a band from the
  band before, and its byte formula underestimates some contents (fine
  textures, sharp steps after a dark band), so such a band can still go out
  empty; the overrun is counted.
* The margin for packer stalls at the next band's word 256 is 625 cycles on
  the workload and 376 on the noise run (run 20), one budget shared with
  `cod_ready` holds.
* Mutants 4, 5, 10, 24 and 111 survive the bench. Mutant 10 fails the
  store's unit test, 4, 5 and 111 are argued unobservable at the ports in the
  run records, and 24 rests on a probe of four runs, not a proof.
