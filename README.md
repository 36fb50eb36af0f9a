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

This line is version 2.x, the area-recovered slice: the function of
release 1.1 bit for bit, but for one erratum of 1.1 that 2.0 fixes, with the
same ports, pin edges and order, memories, clocks, modes and targets, in
24.3% less cell area and a smaller outline (2,797.92 x 2,150.82 um).
Release 2.1 is a functional ECO on the 2.0 layout: the sample input waits
before the lifting could overwrite an LL1 row that a level-2 job has not
read, so no input timing and no refusal of the store can corrupt a band.
Release 2.2 is a functional ECO on the 2.1 layout: after `rst_n` the slice
starts on the configuration committed while its reset was held, where 2.1
could start on an older one (the errata, see Status). Its configuration is
`signoff/hte_slice_2_2.toml` (`hte_slice-2.2`), and its ECO is described in
`eco/README.rst`.

**Release 2.2 is commit f27b36d, and the slice is not signed off.** Under
the specification's limits it has over three times the cells that the
requirements plan, so the sign-off's size check fails. Every other check of
release 2.2 passed in its release run 79 from a clean clone (`SIGNOFF
OPEN`, `runs/79_release_2_2.rst`), with the project's own checks passing.

## Releases

Every release is handed over, and each is rebuilt and signed off from its
own commit, in a clone under `build/`:

| Release | Commit | Command | Record |
|---|---|---|---|
| 1.0 | 4435315 | `make release-1.0` | `runs/26_release.rst` (run 26) |
| 1.1 | bd71cf7 | `make release-1.1` | `runs/32_release_1_1.rst` (run 32) |
| 2.0 | b47c041 | `make release-2.0`, or `make signoff RELEASE=2.0` on main | `runs/52_release_2_0.rst` (run 52) |
| 2.1 | c8b9337 | `make release-2.1`, or `make signoff RELEASE=2.1` on main | `runs/68_release_2_1.rst` (run 68) |
| 2.2 | f27b36d | `make release-2.2`, or `make signoff` on main | `runs/79_release_2_2.rst` (run 79), `runs/74_release_2_2_eco.rst` |

Releases 2.0 and 2.1 gave SIGNOFF PASS with the release bars under the
limits of their time, which planned 220,000 cells; under the present limits
their size check fails as 2.2's does (run 73). Their commits hold the limits
file of their time, so a rebuild from them builds the same databases but its
lock check will differ from the present lock (not run since the change).
`RELEASE_FLAGS=--release` applies the release bars, which no run can pass
while the size check's row of `signoff/pending` stands. Releases 1.1, 2.1 and 2.2 are
functional ECOs on the 1.0, 2.0 and 2.1 layouts, so their targets build those
databases first. On main, `RELEASE=2.0`, `RELEASE=2.1` or `RELEASE=2.2` (the
default) picks the sources, views and sign-off of the targets below.
Releases 1.0 and 1.1 have an erratum in the lane writer that 2.0 fixes, 2.0
one in the lifting that 2.1 fixes, and 2.1 one in the ring interface that
2.2 fixes (see Status).

## Targets and results

The 2.2 column is the release run 79 at f27b36d, whose figures equal those
of the sign-off run 76; the 2.1 column is the release run 68 at c8b9337.

| Target | Limit | 2.2 | 2.1 |
|---|---|---|---|
| Standard-cell area (`cell_area_um2`) | 2,147,384 um2 (20% under 1.1) | 2,032,101 um2 (24.3% under 1.1) | 2,032,045 um2 (24.3% under 1.1) |
| Die area (`die_area_um2`) | 6,017,700 to 6,017,950 um2 (the frozen outline) | 2,797.92 x 2,150.82 um, 6,017,822 um2 | the same |
| Utilization at 1.3:1 | 53% | 53.7% | 53.7% |
| Setup, `clk` at 8.695 ns, slow corner with OCV | 0 ns | +1.006 ns (func), +2.116 ns (shift) | +1.006 ns, +2.116 ns |
| Hold, fast corner | 0 ns | +0.073 ns | +0.073 ns |
| Ring clock, 25 ns | met | met | met |
| Sustained input | 2,048 cycles a band | 2,048 | 2,048 |
| Input stall in the workload | 0 cycles | 0 | 0 |
| Workload bands, 16 at 1,536 bytes (3 bits a sample) | none empty | 16 coded, 0 empty, 0 overruns | the same |
| Bands sent empty, bench run `estimate` | 0 | 0 | 0 |
| Packer loop in one cycle, no exception | single cycle | +1.206 ns | +1.206 ns |
| Memory-input hold | 0.22 ns margin | +0.272 ns at the fast corner | +0.272 ns |
| Output bit-exact against the model | every word | every word of the twelve bench runs, RTL and netlists, with the figures of 2.0 | the same |
| No LL1 row overwritten before its job reads it | any input timing and refusal | the input is held instead (unit cases at 37% to 75% refused, slice case at the worst gaps known) | the same |
| First set after `rst_n` | the last committed, with every commit during `rst_n` | the last committed (ring unit cases, slice cases `commit_in_reset`, run 80) | an older set when a transfer had started during `rst_n` (the same cases, run 82) |
| ECO size (`[frozen]` of the release) | none moved | 9 cells added, 3 removed, 0 resized, 0 moved, 21 nets routed again | 117 added, 13 removed, 0, 0, 243 nets |
| Static IR drop | 3% a rail | 0.51% (6.1 mV) | 0.51% (6.1 mV) |
| Cells | about 31,000 (the requirements); the size check allows 46,500 synthesized, buffers and ties aside | **missed**: 116,699 synthesized, 108,204 without buffers and ties; 130,231 placed | **missed**: 116,973 synthesized, 108,297 without buffers and ties; 130,225 placed |
| Registers | | 16,210 | 16,210 |
| Mutants caught | 85% of all, 70% of control | 26 of 30, 18 of 20 control | 26 of 30, 18 of 20 |
| Line and branch coverage | 90% | 98.8% of lines, 98.0% of branches | the same |
| DRC, LVS, antennas, routing | none | none | none |
| Power on the workload | | 97.6 mW (typical corner, estimate) | 97.6 mW |

The slice is one level, so the sign-off's timing is already flat. The
worst functional path of 2.1 and 2.2 is the sample input's gate, from
`smp_valid` to `u_smp.smp_ready` (+1.006 ns, where 2.0's worst, the output
unit's running sum of segment lengths, had +1.134 ns and still has); in the
shift mode the reset from its port binds, as in 2.0
(`runs/68_release_2_1.rst`).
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
| `eco/` | releases 2.1 and 2.2 (in `eco/2.2`): the RTL and test patches on the release before, the design file and the ECO script of each (see `eco/README.rst`) |
| `signoff/` | sign-off configurations by release, the specification's limits and the pending list |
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

It runs four branches side by side, on the sources of release 2.2 (a copy of
the 2.0 sources with `eco/rtl.patch` and `eco/test.patch` applied, in
`build/eco/src`, and a copy of that with `eco/2.2/rtl.patch` and
`eco/2.2/test.patch` applied, in `build/eco-2.2/src`): the sign-off's lock,
design, bench, coverage and mutant checks of 2.2, and the lock, design and
bench checks of 2.0 on its own RTL; the unit testbenches with the lane
elaboration and the comparison of the twelve bench runs' figures with
2.0's; the model's tests with the queue proofs; and the 2.0 flow through
placement, the equivalence of the placed netlist with the 2.0 RTL, the
sign-off's early check on the placed design, the floorplan check, and the
equivalence of the 2.2 RTL's synthesis with that RTL. The ECOs start from
routed databases, which take longer than CI allows, so they run in `make
signoff`. `.ci/run` installs what
it needs and calls `make ci` (run 91: 8 minutes 59 seconds from a clean
clone of 289b41c; run 80 at the release commit f27b36d took 9 minutes 17
seconds).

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
| `equiv-final` | the same for the 2.0 final netlist (outside CI; no answer within an hour on one thread, nor in 50 minutes on eight) |
| `equiv-units` | the units of the release's final netlist that hold the sign-off's random-cycle points, each cut at its registers and proved apart (about a minute, outside CI) |
| `eco-sources` | the 2.1 sources: the 2.0 sources with both patches of `eco/` applied, in `build/eco/src` |
| `eco-synth`, `eco-layout` | the synthesis of the patched RTL, and the ECO on the 2.0 final database with each mode's timing |
| `eco-synth-equiv` | equivalence of the patched RTL's synthesis with that RTL |
| `eco22-sources` | the 2.2 sources: the 2.1 sources with both patches of `eco/2.2` applied, in `build/eco-2.2/src` |
| `eco22-synth`, `eco22-layout` | the synthesis of the 2.2 RTL, and the ECO on the 2.1 final database with each mode's timing |
| `eco22-synth-equiv`, `eco22-equiv` | equivalence of the 2.2 RTL's synthesis with that RTL (in CI), and of the 2.2 ECO's netlist with it (outside CI) |
| `eco-equiv` | equivalence of the ECO's netlist with the patched RTL (outside CI) |
| `bench-figures` | the twelve locked bench runs on 2.0's RTL and the release's, which must give the same figures |
| `layer-changes` | the GDS layers of the release that differ from the release before (2.1's for 2.2, 2.0's for 2.1) |
| `ring-wait` | the proof of the lifting's ring wait on the release's RTL, with its failing copies (outside CI; the whole claim is open, see Status) |
| `early` | the sign-off's constraint checks on the placed DEF |
| `check-floorplan` | the placed design against the floorplan targets |
| `check-route` | the final layout against the floorplan targets, with the outline that its area needs, the packer loop and memory-input hold |
| `scan-check` | a shift through every scan chain of the final netlist |
| `xcheck` | four-state simulation from reset, no control output unknown |
| `signoff` | the ECO, the views, the own checks above and the whole sign-off (`SIGNOFF_FLAGS=--record` or `--release`) |
| `release-1.0`, `release-1.1`, `release-2.0`, `release-2.1`, `release-2.2` | a release rebuilt and signed off from its own commit |
| `integration-figures` | `doc/integration_figures.rst`, the pins, straps, keep-outs and chains of the final layout, against the release before (2.1's for 2.2, 2.0's for 2.1) |
| `formal` | the proofs of mutants 5 and 108 (about 11 minutes, outside CI) |
| `bench` | the top-level testbench runs |
| `units` | the unit testbenches, with a test of two slices on one ring and, from 2.1 on, the slice at the worst input gaps known and, from 2.2 on, the slice configured during `rst_n` |
| `elaborate-lanes` | the slice elaborated with one and three lanes, with no warning that two lanes lack, and from 2.1 on stopped with its error at zero and four |
| `magnitude-bound` | the transform's bound on coefficient magnitudes, on which the store's widths rest (outside CI) |

## Hand-off

`make finish` writes, from the final database (for 2.2 and 2.1 the ECO's,
for 2.0 the post-route ECO stage's), the GDS merged with the memories' layouts, the
abstract LEF, Liberty and SPEF at the slow and fast corners (each corner in a
session of its own), the routed netlist, the SDC of the `func` and `shift`
modes, the scan chain order and the pass-through pin order
(`doc/pass_through_pins.csv`). `make handoff` gathers them with the sign-off
report of the same run into `build/handoff/`, whose `MANIFEST.csv` gives each
file's size, SHA-256 and the target that built it. The integration notes
(`doc/integration.rst`) say how the chip uses them, with what changed
against releases 2.1, 2.0 and 1.1 and the errata of 1.0, 1.1, 2.0 and 2.1.
The abstract LEF and the scan chain order of 2.2 are byte for byte those of
2.1 and 2.0, and so is the pass-through pin order. The SDC views keep 2.1's
constraints and budgets, and only the reference register of the `ring_clk`
ports' delays changed (the register nearest the mean clock arrival). The
positions of
`make integration-figures` (`doc/integration_figures.rst`, written by
`flow/integration_figures.py` from the final DEF, abstract LEF and scan
chain order) still hold.

## Status

**The slice is not signed off.** The specification's limits give it about
31,000 cells, so the sign-off's size check allows 46,500 synthesized cells
without buffers and ties, and releases 2.0, 2.1 and 2.2 have over 108,000.
The miss stands in `signoff/pending` for each sign-off configuration
(`hte_slice-2.0:size`, `hte_slice-2.1:size`, `hte_slice-2.2:size`), and
while it stands no run of them can give SIGNOFF PASS. Coming near 31,000
cells would take a new architecture (the specification's Size section). The
release runs 52 and 68 gave SIGNOFF PASS under the limits of their time,
which allowed 330,000 cells, and every other check of theirs still holds.

Closed for release 2.2: the change (the specification's Resets section and
its RTL freeze table), a patch in `eco/2.2` on the 2.1 sources, which stay
as they were, so `make release-2.1` and the 2.1 database rebuild as before;
the ring unit cases with one, two and random commits while `rst_n` is held
and `rst_n` across a commit's transfer, and the slice cases
`commit_in_reset` and `commit_in_reset_same_tile`, each seen to fail on the
2.1 RTL; the ECO on the 2.1 database with its own sign-off configuration and
`[frozen]` table (9 cells added, 3 removed, 21 nets routed again); the 2.2
RTL's synthesis proved equal to it (`make eco22-synth-equiv`, in CI), the
ECO's netlist proved equal to that synthesis by the sign-off's equiv check,
and the 12 compare points left to random cycles decided unit by unit
(`make equiv-units`, run 77); the whole sign-off of the ECO layout, in
which every check but size passed (run 76), and the release run from a
clean clone (run 79 at f27b36d), which rebuilt the final DEFs of 2.0, 2.1
and 2.2 with the SHA-256 of runs 50, 64 and 75. The twelve locked bench
runs give the same figures and output words as 2.0.

Closed for release 2.1: the change (the specification's Lifting section and
its RTL freeze table), a patch in `eco/` on the 2.0 sources, which stay as
they were, so `make release-2.0` and the 2.0 database rebuild as before; its
review (design review findings 57 to 62, each with its test or run, and the
refinement at a tile's turn that finding 59 led to); the lifting's unit
cases `room_worst`, `room_58`, `room_58_random` and `room_tile_turn` with the
ring slack of every case and its floor; the sample input's unit testbench on
both flags; the slice case `row_gaps` at the worst input gaps known, in CI;
the `LANES` range check, seen to stop elaboration at zero and four lanes with
the netlist at two lanes byte for byte 2.0's; the ECO on the 2.0 database
with its own sign-off configuration and `[frozen]` table; the patched RTL's
synthesis proved equal to it (`make eco-synth-equiv`, in CI) and the ECO's
netlist proved equal to that synthesis by the sign-off's equiv check (run
65); the 13 compare points that the sign-off's rtl check leaves to random
cycles decided unit by unit on both 2.0's and 2.1's final netlists
(`make equiv-units`, run 66); the whole sign-off of the ECO layout (run 65,
SIGNOFF PASS at 8e66ec2) and the release run from a clean clone (run
68 at c8b9337), which on its way rebuilt 2.0's final DEF with run 50's
SHA-256 and the ECO's with run 64's. The twelve locked bench runs give the
same figures and output words as 2.0 (`make bench-figures`).

Open for releases 2.1 and 2.2:

* The proof of the ring wait over every refusal pattern is not closed
  (`make ring-wait`, signoff/pending row `ring_wait_proof`). Its induction
  proves that the level-2 job queue never overflows, given the group queue's
  own assertion, but the whole claim, that no level-2 or level-3 read finds
  an overwritten row, stays undecided, and so does the LL1 ring's claim
  alone, which stops at one of its helper invariants (run 71). The copy without the wait and the copy
  that waits one row late fail its bounded run with a ring overrun. The
  property rests on the unit cases, the slice case and the reasoning of the
  specification.
* The ECO's netlist was not proved equal to the patched RTL in one run:
  `make eco-equiv`, like `equiv-final` on 2.0, gave no answer in its budget
  of 1,800 s on four threads (run 67), nor did `make eco22-equiv` on 2.2
  (run 81). The chain of the two decided proofs above and the units' proofs
  stand in for it.

Erratum of releases 2.0 and 2.1 (fixed in 2.2):

* After `rst_n` the slice can start on a configuration older than the last
  one committed. The ring side keeps running during `rst_n`, and once a set
  is committed it starts a transfer for the clk side's fetch while the reset
  is still held. A COMMIT written later in the same reset waits for that
  transfer, so the clk side takes the older set after the release and codes
  the first tile with it, with nothing flagged. The newer set follows in the
  next transfer and applies from the next tile. A transfer in flight when
  `rst_n` asserts does the same. The ring unit cases and the slice cases
  above fail on the 2.1 RTL (run 82), whose ring interface is 2.0's.

Erratum of release 2.0 (fixed in 2.1):

* The lifting can lift a wrong LL1 row into its level-2 and level-3
  subbands when the store holds its write port 3 back for long: once a
  level-2 job is a whole row pair behind, level 1 writes the next row into
  the ring slot that the job still has to read. The band goes out coded from
  the wrong coefficients, with nothing flagged. The lifting's unit
  testbench shows it with every bank refusing port 3 in about 45% of the
  cycles or more in runs of several cycles. The refusals come from level
  1's own writes meeting port 3 in a bank, so they depend on the input's
  timing alone, and the store's flag is proved to refuse at most 7 cycles in
  a row and 49 in any 64, more than 2.0 takes. The worst input gaps known
  (116 cycles after every even input row) give 138 refused cycles in six
  bands, three in a row, with over 300 words of ring slack left, so the case
  is not expected in use, but it is not proven. Release 2.1 holds the input
  instead (`doc/integration.rst`, Erratum of release 2.0).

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

* After `rst_n` the clk side drops a transfer whose request is already up
  in the last cycle of its settle, even one that carries the right set, and
  waits for a fresh one. `smp_ready` then rises up to 22 `ring_clk` cycles
  after the release at the rated clocks, against 13 in 2.1, and up to 57
  against 45 with `clk` at 31 ns (the ring unit test in runs 80 and 82). The rule rests on the clock range of
  the integration notes' Clocks section: a transfer loaded before the release
  must reach the clk side within its settle. The ring unit test runs at three
  clock ratios inside that range and none outside it.

* The store's room flag may hold the lifting's port 3 back for up to 7
  cycles in a row and 49 in any 64 (proved, under the assumption that level
  1 writes at most three half-quads a bank in any four cycles). Release 2.1
  then holds the sample input at the rows that would overwrite an unread
  LL1 row, so heavy refusals cost input cycles: in the lifting's unit
  testbench 308 to 3,548 cycles over six bands at 58% to 75% refused (the
  specification's refusal table), where 2.0 overran its ring. The bench and
  the slice case at the worst input gaps known hold the input for no cycle.
  Whether any legal input makes the store refuse that often is not proven
  (design review findings 53 and 54). The assertion `ring_row_read` stays in
  simulation.
* The proof of the wait is open (see Open above), and `ring_row_read` and
  the formal harness compare rows within a tile, so a stale word of the tile
  before with the same row number would not be seen.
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
* Six mutants survive the locked bench in 2.1 and 2.2, the same under the
  same numbers (5, 7, 14, 18, 107 and 110, run 78; in 2.0 5, 7, 14, 22, 108
  and 110, 107 of 2.1 being 108 of 2.0). Each
  stands in `signoff/pending`: 7, 14, 18 and 110 are caught by unit
  testbenches, and 5 and 107 are proved to change no output (mutant 5's
  proof assumes that an insignificant sample has exponent 0, which the
  decode is proved to give, and mutant 107's starts from zeros). Survivor 18
  is new: with the tile's first wait made the full one, the locked bench,
  whose input the wait never holds, sees no difference.
* The 1.1 estimate's weaknesses stay, because 2.0 to 2.2 keep its function:
  findings 41 to 44 of the design review, two of them model tests marked as
  expected failures.
* The sign-off's comparison of the final netlist with the RTL leaves 12 of
  51,295 points in 2.2 (the output unit's byte counts and one of rate
  control's) and 13 in 2.1 (with a refinement count) to random runs. `make
  equiv-units` decides them unit by unit, each unit cut at its registers
  (runs 66 and 77), and eleven of them only under the
  bound `length_block` of at most 9, which a separate proof shows of the
  RTL; the cut is made by a script of the project's (`flow/unit_cone.py`),
  so the pieces' faithfulness rests on it and on its failing bad inputs.
  The flat final netlist gets no answer from the equivalence checker in one
  run (run 53 on 2.0).
* `make release-1.0`, `release-1.1`, `release-2.0` and `release-2.1` were
  not run again for 2.2. Their commits and targets are unchanged, and run 72
  rebuilt the 2.0 and 2.1 databases on main with the final DEFs of runs 50
  and 64, byte for byte.
* Power and the static drop rest on the memories' typical and abstract
  views, so both are estimates, and the DRC ran without the kit's extra and
  density rules.
* The reset and `scan_en` trees grow partly as chains in repair (the reset's
  worst recovery path passes about 30 buffers and still meets with over 2 ns
  to spare).
* A copy of the locked top-level testbench without its vectors passes with
  no words in or out (design review finding 62). The sign-off runs it with
  its vectors, and only the workload run's goal of 16 bands would see an
  empty run.
* The sample input's new gate and the ECO's cone were written for timing
  after the first ECO missed setup by 1.67 ns on the path from `smp_valid`
  (run 63); the ready gate is now worked out for both next words. Its
  equality with the gate before rests on the twelve bench runs, the unit
  testbenches and a bounded comparison of 40 cycles from reset, and the
  whole slice's on the equivalence proofs above.
