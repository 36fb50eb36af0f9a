Closure: spare cells, post-route ECO and sign-off
=================================================

Run 21 ended open on the cell count alone, against a planned size that the
first synthesis had already shown to be wrong. The specification's limits now
plan about 138,000 cells with two lanes (the limit is 276,000) and hold the
die area of the frozen outline as a goal. With those limits copied, the size
check passes with 137,687 cells and the pending list is empty. This record
covers what we added to take the block to hand-off: spare cells, a post-route
ECO stage, extraction at the sign-off's RC corners, the views, and the
closure run itself.

Trial layouts
-------------

The work began with a rebuild of commit 1fa3732 on an empty build folder
(run 27 in the table, numbered after the others),
which gave run 20's slacks again (setup +1.06 ns, fast hold +0.06 ns at the
route stage), so the flow still repeats exactly at a fixed thread count.

Runs 22 to 24 were built from the committed flow with one change each, in a
trial folder, and judged at the ECO stage and by parts of the sign-off.

* Run 22 put the ECO's hold margin of 0.18 ns on every endpoint. The repair
  found 2,407 endpoints under it and inserted 5,165 hold buffers, and 10,457
  nets were routed again. Only the memory inputs had lost slack between the
  global route and extraction, so this spent cells and power on endpoints
  that did not need them. The spare flops' clock pins were also left
  floating (review finding 39).
* Run 23 put the margin on the memories' clock pins only, as extra hold
  uncertainty. The repair found 241 endpoints and inserted 387 buffers. Its
  partial sign-off (placement, structure, electrical, slack, clocks,
  routing) passed, with setup +1.035 ns and hold +0.095 ns, where the flow
  had read +1.08 ns and +0.11 ns (nominal wires).
* Run 24 read every extraction at the sign-off's RC corners (review finding
  38). The flow then read setup +1.02 ns and hold +0.09 ns, and the measured
  drop at the memory inputs rose from 0.112 ns to 0.151 ns. Its partial
  sign-off passed lock, size, grid, antenna, crossings, equiv, macros,
  parasitics, corners, gatesim, power, exceptions and constrained before we
  stopped it to start the closure run on the same layout.

The closure run (run 25) rebuilt run 24's layout from a clean checkout, and
every figure of its flow matched run 24's.

Post-route ECO
--------------

The stage read the routed database of run 25 at the corners, measured the
memory inputs' drop (0.151 ns over 591 pins, against the 0.18 ns margin),
repaired 306 memory-input endpoints with 364 hold buffers, and routed the
1,139 nets of 651 added, resized or moved cells again. The router ended with
no violation and the antenna check with none. Timing of each mode at both
corners, before and after the stage, on the sign-off's RC corners:

=================================  ==========  ==========
Class                              Route       ECO
=================================  ==========  ==========
Setup, slow, func (ns)             +1.02       +1.02
Setup, slow, shift (ns)            +1.54       +1.54
Hold, fast, func and shift (ns)    +0.07       +0.09
Hold, slow (ns)                    +0.25       +0.31
Memory inputs, fast hold (ns)      +0.073      +0.219
Memory inputs under 0.18 ns        306         0
Slew, capacitance, fanout misses   0           0
Router DRC markers                 0           0
=================================  ==========  ==========

The worst paths after the stage, from the func mode's report:

.. code-block:: text

   slow max clk    1.017  u_lane[1].u_coder.u_vlc.count[0]  -> u_lane[1].u_coder.u_vlc.bits[4]
   fast min clk    0.091  pt_in_tag[14] (input port)         -> u_pt.pt_out_tag[14]
   fast min ring   0.146  u_ring.work_tile_bands[3]          -> u_ring.work_tile_bands[6]
   memory inputs   0.219  u_lane[0].u_coder.u_buffer.u_macro/B_MEN (fast corner)

Spare cells
-----------

Ten clusters of twelve cells (two NAND2, two NOR2, two inverters, two
buffers, a multiplexer, two reset flops and a tie cell) take 1,851 um2. The
flow places them at the median registers of three slices of each lane, of
rate control, of the output unit and of two slices of the store strip. The
sign-off's structure and equivalence checks pass with them in and need no
entry for them.

Mutant survivors
----------------

Both survivors that needed a better test turned out to be unreachable from
the slice's inputs.

* Mutant 10 changes only the count of bin 14 for the right-hand coefficient
  of a level-2 or level-3 half-quad (synthesis merged the two half flops of
  that port, so the mutant is reported on a half bit). Bin 14 needs a
  magnitude of at least 8,192, and the transform of 10-bit samples gives at
  most 3,868 there (HH3, from a worst-case input through the model). The
  largest exponent on that port in all eleven bench runs is 10. The store's
  unit test catches the mutant because it drives arbitrary coefficients. We
  added a case to the ``limits`` run for the broader fault (a flat band on a
  tight budget whose plane rests on the level-3 bins of the detailed band
  before it). It fails a copy of the RTL in which a level-3 half bit is held
  for every bin, but not the exact mutant.
* Mutant 24 corrupts slot 0 of the memory-1 ring-write queue of the lifting
  only while two entries are queued. Every push into that queue but a row's
  last is preceded by a grant to the deep engine, and a grant needs both
  ring queues empty. The last push could meet the one before only if
  memory 1 were refused to the ring for ten cycles in a row, right after
  five grants in seven cycles. An enumeration of an over-approximate model
  of the level-1 schedule found memory 1 free again within five cycles in
  every case, and over 750 runs of the lifting's unit testbench the earlier
  entry always left at least seven cycles ahead. That enumeration and the
  probe were run outside the project and are not committed, so this stays
  an argument, not a proof.

The mutant check still catches 26 of 30 (19 of 20 control), with survivors 4,
5, 10, 24 and 111, so one more survivor would fail it.

Workload
--------

The ``workload`` run feeds two tiles of eight bands of the detailed texture
content at a budget of 1,536 bytes a band (three bits a sample). The bench
now reads the OVERRUNS register at the end and counts the band headers:

=====================  =====
Figure                 Value
=====================  =====
band_cycles            2048
input_stall_cycles     0
bands_coded            16
bands_empty            0
overruns               0
=====================  =====

Every run's status check also compares OVERRUNS with the overrun headers seen
since ``rst_n``.

Closure run
-----------

Run 25 started from a clean checkout of commit 1d2074e with an empty build
folder. ``make eco finish check-route scan-check xcheck`` rebuilt every
stage from synthesis to the views in 10 minutes, and ``make signoff
SIGNOFF_FLAGS=--record`` then found them up to date and ran the project's own
checks and the whole sign-off (50 minutes). A first try with both ``--record``
and ``--release`` (run 28 in the table) was refused by the sign-off, which
writes the record only in a run of its own.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 895 s
   PASS  rtl          7 of 7 items passed, 2563 s
   PASS  lvs          12 of 12 items passed, 2836 s
   PASS  drc          3 of 3 items passed, 2948 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hte_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ==============  ==============
Figure                          Run 21          Run 25
==============================  ==============  ==============
Verdict                         OPEN (size)     PASS
Cells, size check               137,690         137,687
Setup, slow, func (ns)          +1.003          +1.038
Setup, slow, shift (ns)         +2.602          +1.587
Hold, fast (ns)                 +0.028          +0.095
Port skew, clk (ns)             0.055           0.082
Utilization (%)                 53.0            53.1
Cell area (um2)                 2,671,370       2,680,304
Power, workload (mW)            126.6           128.1
Static drop, VDD (%)            0.61            0.61
Packer loop slack (ns)          +1.347          +1.274
Mutants caught, all / control   26/30, 19/20    26/30, 19/20
Lines / branches covered (%)    98.9 / 98.0     98.9 / 98.0
DRC, LVS, antenna, router       0               0
==============================  ==============  ==============

Hold now reads the memory inputs at the sign-off's own corners, and the worst
hold endpoint is no longer a memory pin but the pass-through input
``pt_in_tag[14]``. Shift setup fell to +1.587 ns. Its worst path is the
``rst_n`` port's maximum delay of 8.695 ns to the reset pins of lane 1's
input queue, which in test mode bypasses the synchronizer (6.89 ns of
arrival). The flow's reports give the same figure before and after the ECO,
so the stage did not cause it. We did not trace why this path is about 1 ns
longer than in run 21. The added cell area is the 364 ECO hold buffers and
the 120 spare cells.

The project's own checks in the same run:

=================================  ==================================================
Check                              Result
=================================  ==================================================
Floorplan and scan targets         every item passes, 53.1% of the core
Scan shift, every chain            SCAN PASS on the final netlist, chains of
                                   3,073, 3,072 x 5, 3,073 and 257 flops
Four-state run from reset          XCHECK PASS, 395 words out
Packer loop                        +1.274 ns at the slow corner over 196 registers,
                                   worst path ``u_lane[1].u_coder.u_magsgn.bits[3]``
                                   to ``bits[6]``, with no exception of the SDC on it
Memory-input hold                  +0.526 ns slow, +0.219 ns fast (floor 0.18 ns)
Scan chain order view              8 chains traced through the nets, equal to the
                                   stitching
=================================  ==================================================

The only timing exceptions of the SDC are the reset ports' maximum delay and
the crossings between ``clk`` and ``ring_clk``, so none reaches the packer
registers, which are ``clk`` to ``clk``.

Continuous integration
----------------------

CI now runs its three branches side by side: sign-off's RTL checks, the
unit testbenches with the model tests, and the flow through placement with
equivalence, the early check and the floorplan check. ``.ci/run`` passed from
a clean clone of commit 2ac4019 with an empty home folder in 10 minutes
36 seconds, against about 22 minutes before. Sign-off's mutant check (about
10 minutes) is now the longest branch.

Not run or not settled
----------------------

* The DRC left out the kit's extra rules and density, as a release of this
  size does.
* The sign-off's comparison of the final netlist with the RTL proved all but
  15 of 67,954 compare points. Those 15 (``u_cod.magref_front[10]``,
  ``u_cod.payload_bytes[10]``, ``u_cod.payload_bytes[11]`` and 12 more) rest
  on 20,000 random cycles, as the check allows. The comparison with the
  synthesized netlist is a full proof.
* Mutants 4, 5, 10, 24 and 111 survive, 10 and 24 as argued above. The
  mutant check passes with no survivor to spare.
* The ECO margin rests on the drop measured on runs 22 to 24. A layout whose
  drop exceeds 0.18 ns stops the stage rather than passing it.
* The ECO stage removes the wires of the signal nets of every added, resized
  or moved cell, but not of their clock nets, so a moved flop's clock pin
  relies on the router's incremental pass. The sign-off's routing check
  found no open. The stage also repeats the SDC's 0.05 ns hold uncertainty
  when it adds the margin at the memories' clock pins.
* The port skew rose from 0.055 ns to 0.082 ns, within the sign-off's bound,
  because the clock arrivals are now read at the corners' RC.
