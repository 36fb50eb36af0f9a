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

The slice is **signed off** and released. **Release 1.0 is commit 4435315**:
from a clean checkout of it, `make signoff SIGNOFF_FLAGS=--release` gives
SIGNOFF PASS under the release bars with the project's own checks passing
(run 26, `runs/26_release.rst`), on the layout that the closure run 25 at
commit 1d2074e signed off with the same figures. The pending list is empty.

## Targets and results

Figures are from the closure run 25 at commit 1d2074e (RTL of commit
2195d96, changed after the freeze at 1260039 for the review cases listed in
the specification), unless a row names another source.

| Target | Limit | Measured |
|---|---|---|
| Setup, `clk` at 8.695 ns, slow corner with OCV | 0 ns | +1.038 ns (func), +1.587 ns (shift) |
| Hold, fast corner | 0 ns | +0.095 ns |
| Ring clock, 25 ns | met | met (slack check, every mode and corner) |
| Sustained input | 2,048 cycles a band | 2,048 (`bench_band_cycles`) |
| Input stall in the workload | 0 cycles | 0 (`bench_input_stall_cycles`) |
| Workload bands, 16 at 1,536 bytes (3 bits a sample) | none empty | 16 coded, 0 empty, OVERRUNS 0 |
| Packer loop in one cycle, no exception | single cycle | +1.274 ns, `u_magsgn.bits[3]` to `bits[6]` of lane 1 (`make check-route`) |
| Memory-input hold after the ECO | 0.18 ns margin | +0.219 ns at the fast corner (`make check-route`) |
| Output bit-exact against the model | every word | every word of the eleven bench runs, RTL and netlists |
| Static IR drop | 3% a rail | 0.61% (7.3 mV) |
| Outline | 7,331,000 to 7,331,400 um2 | 3,088.32 x 2,373.84 um, 7,331,178 um2, 53.1% used |
| Cells | 276,000 | 137,687 (buffers and ties aside) |
| Mutants caught | 85% of all, 70% of control | 26 of 30, 19 of 20 control |
| Line and branch coverage | 90% | 98.9% of lines, 98.0% of branches |
| DRC, LVS, antennas, routing | none | none |
| Power on the workload | | 128.1 mW (typical corner, estimate) |

The slice is one level, so the sign-off's timing is already flat. The
sign-off commands and figures of each run are in `runs/` (run 25 in
`runs/22_closure.rst`), and the specification gives the cells of each unit.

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
coverage and mutant checks; the unit testbenches and the model's tests; and
the flow through placement, the equivalence of the placed netlist with the
RTL, the sign-off's early check on the placed design and the floorplan check.
`.ci/run` installs what it needs and calls it.

Other targets of the Makefile, each stage redone only when the content of
what it reads changes:

| Target | Result |
|---|---|
| `synth` | the synthesized netlist |
| `unit-sizes` | `doc/unit_sizes.rst`, cells, registers and area of each unit |
| `floorplan` | die, memories, pins, scan flops and power grid |
| `place` | spare cells and the placed design, its DEF and netlist |
| `cts`, `route` | clock trees and repair, then the routed and filled design |
| `eco` | the post-route ECO on extracted wires, with each mode's timing before and after |
| `finish` | every hand-off view from the ECO database, and the picture |
| `handoff` | the views and the sign-off report in `build/handoff/`, with a manifest |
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

## Hand-off

`make finish` writes, from the ECO stage's database, the GDS merged with the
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
RTL freeze section lists), the testbench with mutants and coverage,
constraints for both modes, scan, spare cells, clock trees, routing, the
post-route ECO, the hand-off views and every sign-off check.

Known weaknesses:

* The plane estimate takes the 256 level-3 coefficients of a band from the
  band before, and its byte formula underestimates some contents (fine
  textures, sharp steps after a dark band), so such a band can still go out
  empty. The overrun is counted.
* The margin for packer stalls at the next band's word 256 is 625 cycles on
  the workload and 376 on the noise run (run 20), one budget shared with
  `cod_ready` holds.
* Mutants 4, 5, 10, 24 and 111 survive the bench, and the mutant check
  passes with none to spare. Mutants 4, 5, 10 and 111 are argued
  unobservable at the ports in the run records (10 needs a coefficient
  magnitude that 10-bit samples never reach). Mutant 24 needs two entries in
  a lifting ring-write queue, which an enumeration of the schedule and a
  probe of 750 runs never found, but this is not a proof.
* The corner SPEF views scale the kit's one nominal rule set, as the
  sign-off does, and power and the static drop rest on the memories'
  typical and abstract views, so both are estimates.
* The DRC ran the kit's main rules without the extra and density rules, as a
  release of this size does.
* The ECO stage removes the wires of the signal nets of every added, resized
  or moved cell, but not of their clock nets, so a moved flop's clock pin
  relies on the router's incremental pass. The sign-off found no open in
  runs 25 and 26. The stage also repeats the SDC's 0.05 ns hold uncertainty
  when it adds the margin at the memories' clock pins.
