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

Version 2.0 is under way on this line: the function of release 1.1 bit for
bit, with the same ports, pin order, memories, clocks, modes and targets,
in fewer cells and a smaller outline (the specification's Size section).
Its sign-off configuration is `signoff/hte_slice_2.toml` (`hte_slice-2.0`).

## Releases

Releases 1.0 and 1.1 are signed off and handed over. Each is rebuilt and
signed off from its own commit, in a clone under `build/`:

| Release | Commit | Command | Record |
|---|---|---|---|
| 1.0 | 4435315 | `make release-1.0` | `runs/26_release.rst` (run 26) |
| 1.1 | bd71cf7 | `make release-1.1` | `runs/32_release_1_1.rst` (run 32) |

`RELEASE_FLAGS=--release` applies the release bars. Release 1.1 is a
functional ECO on the 1.0 layout, so its target builds the 1.0 database first.
The figures below are those of the 1.x releases until version 2.0 has its
own sign-off run.

## Targets and results

Figures of release 1.1 are from the release run 32 at commit bd71cf7, equal
to run 31's, unless a row names another source. The 1.0 column is the
release run 26.

| Target | Limit | 1.1 | 1.0 |
|---|---|---|---|
| Setup, `clk` at 8.695 ns, slow corner with OCV | 0 ns | +0.535 ns (func), +1.49 ns (shift, the ECO stage's extraction) | +1.038 ns, +1.587 ns |
| Hold, fast corner | 0 ns | +0.096 ns | +0.095 ns |
| Ring clock, 25 ns | met | met | met |
| Sustained input | 2,048 cycles a band | 2,048 | 2,048 |
| Input stall in the workload | 0 cycles | 0 | 0 |
| Workload bands, 16 at 1,536 bytes (3 bits a sample) | none empty | 16 coded, 0 empty, 22,657 bytes | 16 coded, 0 empty, 22,657 bytes |
| Bands sent empty, bench run `estimate` | 0 | 0 | fails the run (`make estimate-on-1.0`) |
| Bands sent empty, model sweep of 504 bands at 1,024 to 2,048 bytes (`eco/rate_sweep.py` at 26a6865, `runs/29_estimate.rst`) | none that fits | 0 | 79 |
| Packer loop in one cycle, no exception | single cycle | +1.274 ns (`make check-route`) | +1.274 ns |
| Memory-input hold | 0.18 ns margin | +0.220 ns at the fast corner | +0.219 ns |
| Output bit-exact against the model | every word | every word of the twelve bench runs, RTL and netlists | eleven runs |
| Static IR drop | 3% a rail | 0.61% (7.3 mV) | 0.61% |
| Outline | 7,331,000 to 7,331,400 um2 | 3,088.32 x 2,373.84 um, 53.2% used | same outline, 53.1% |
| Cells | 276,000 | 137,554 (buffers and ties aside) | 137,687 |
| ECO size (frozen check) | 600 added, 100 removed, 0 moved, 1,000 nets | 493, 60, 0, 789 | |
| Mutants caught | 85% of all, 70% of control | 27 of 30, 19 of 20 control | 26 of 30 |
| Line and branch coverage | 90% | 98.9% of lines, 97.9% of branches | 98.9%, 98.0% |
| DRC, LVS, antennas, routing | none | none | none |
| Power on the workload | | 128.1 mW (typical corner, estimate) | 128.1 mW |

The slice is one level, so the sign-off's timing is already flat. The worst
setup path of 1.1 is the new estimate walk in rate control, so the block's
shortest period at the slow corner rose from 7.68 ns to 8.30 ns. The
sign-off commands and figures of each run are in `runs/`, and the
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

It runs three branches side by side: the sign-off's lock, design, bench,
coverage and mutant checks of release 1.0 and the lock, design and bench
checks of release 1.1; the unit testbenches and the model's tests of both
releases, with the bench run `estimate` shown to fail on the 1.0 RTL; and the
flow through placement, the equivalence of the placed netlist with the RTL,
the sign-off's early check on the placed design and the floorplan check.
`.ci/run` installs what it needs and calls it.

The targets below that read the final layout take `RELEASE=1.1` (the
default, the ECO layout in `build/eco`) or `RELEASE=1.0` (the 1.0 layout in
`build/flow`).

Other targets of the Makefile, each stage redone only when the content of
what it reads changes:

| Target | Result |
|---|---|
| `synth` | the synthesized netlist |
| `unit-sizes` | `doc/unit_sizes.rst`, cells, registers and area of each unit |
| `floorplan` | die, memories, pins, scan flops and power grid |
| `place` | spare cells and the placed design, its DEF and netlist |
| `cts`, `route` | clock trees and repair, then the routed and filled design |
| `eco` | the 1.0 post-route ECO on extracted wires, with each mode's timing before and after |
| `eco-sources` | the 1.0 RTL and tests with the patches of `eco/`, in `build/eco/src` |
| `eco-synth`, `eco-layout` | the patched RTL's synthesis, and the 1.1 ECO on the 1.0 final database (`eco/README.rst`) |
| `eco-units`, `eco-bench` | the 1.1 rate unit testbench and model tests, and the twelve 1.1 bench runs |
| `estimate-on-1.0` | the bench run `estimate` on the 1.0 RTL, which must fail |
| `finish` | every hand-off view of the release's final database, and the picture |
| `handoff` | the views and the sign-off report in `build/handoff/` (1.0: `build/handoff-1.0/`), with a manifest |
| `picture` | `doc/layout.png` |
| `equiv` | equivalence of the placed netlist with the RTL |
| `early` | the sign-off's constraint checks on the placed DEF |
| `check-floorplan` | the placed design against the floorplan targets |
| `check-route` | the final layout against the floorplan targets, the packer loop and memory-input hold |
| `scan-check` | a shift through every scan chain of the final netlist |
| `xcheck` | four-state simulation from reset, no control output unknown |
| `signoff` | the ECO, the views, the own checks above and the whole sign-off (`SIGNOFF_FLAGS=--record` or `--release`) |
| `bench` | the top-level testbench runs |
| `units` | the unit testbenches, with a test of two slices on one ring |
| `mutant-checks` | the proof for mutant 24 and the bound and cone for mutant 10 (outside CI) |

## Hand-off

`make finish` writes, from the release's final database (the 1.1 ECO's in
`build/eco/final`), the GDS merged with the
memories' layouts, the abstract LEF, Liberty and SPEF at the slow and fast
corners (each corner in a session of its own), the routed netlist, the SDC of
the `func` and `shift` modes, the scan chain order and the pass-through pin
order (`doc/pass_through_pins.csv`). `make handoff` gathers them with the
sign-off report of the same run into `build/handoff/`, whose `MANIFEST.csv`
gives each file's size, SHA-256 and the target that built it. The
integration notes (`doc/integration.rst`) say how the chip uses them.

## Status

Closed: specification, model and decoder conformance, the whole RTL (frozen
at 1260039 and changed since for the review cases that the specification's
RTL freeze section lists, and for release 1.1 by the patch in `eco/`), the
testbench with mutants and coverage, constraints for both modes, scan, spare
cells, clock trees, routing, the post-route ECO, the 1.1 ECO, the hand-off
views and every sign-off check of both releases.

Known weaknesses:

* The 1.1 estimate still cannot see a band's own level-3 coefficients, so a
  band that they carry, after a grey or dark band, can go out empty, and so
  can sparse detail of small amplitude at budgets under about 300 bytes
  (design review findings 41 and 42). Two model tests of 1.1 hold these
  cases as expected failures. No band of the sweep at 1,024 to 2,048 bytes
  goes out empty.
* The margin of the 1.1 estimate costs bytes where the plain estimate was
  already right: the checkerboard at 2,048 bytes sends about half of 1.0's
  bytes, sparse bursts 20% less, fine textures up to 14% less (finding 43,
  `runs/29_estimate.rst`). The workload is unchanged.
* At p = 15 lane 1 codes plane 0 and its bytes are never sent (finding 44),
  as in 1.0.
* The margin for packer stalls at the next band's word 256 is 625 cycles on
  the workload and 376 on the noise run (run 20), one budget shared with
  `cod_ready` holds.
* Mutants 5, 10, 24 and 111 survive the bench. Mutant 24 is proved
  unobservable on the RTL with two stated assumptions
  (`tests/formal/mutant24_ring_queue.py`). Mutant 10 reaches only the
  bin-14 counters in the sign-off's mutated netlist, and no subband of
  10-bit samples reaches bin 14 (`tests/mutant10_cone.py`,
  `tests/mutant10_magnitude.py`). On the project's synthesized netlist the
  cone check fails, because that netlist keeps the half flops apart: the 1.0
  closure record's "synthesis merged the two half flops" is wrong there, and
  the check stays as a listed miss. Mutants 5 and 111 are argued in the run
  records.
* The project's own equivalence run of the 1.1 ECO netlist gave no answer
  within its budget, as on the 1.0 final netlist. The sign-off's equiv and
  rtl checks passed.
* The corner SPEF views scale the kit's one nominal rule set, as the
  sign-off does, and power and the static drop rest on the memories'
  typical and abstract views, so both are estimates.
* The DRC ran the kit's main rules without the extra and density rules, as a
  release of this size does.
* The 1.0 post-route ECO stage removes the wires of the signal nets of every
  added, resized or moved cell, but not of their clock nets, and it repeats
  the SDC's 0.05 ns hold uncertainty. The 1.1 ECO adds and moves no flop, so
  no clock net changed there.
