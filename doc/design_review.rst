Design review
=============

The plan of the slice was reviewed before design work by readers who had only
the customer's requirements and the plan. They worked concrete cases through
it and reported faults with a failing case each. The table keeps every finding,
the fix that went into the plan and the test or run that covers it. Where that
test or run does not exist yet, the entry says so.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Candidate planes followed the previous band one plane at a time, so a
       detailed band after a smooth one, or a tile's first band, had no
       candidate within budget. From a cold start about 5 of 16 bands went
       out empty.
     - high
     - The store keeps an exponent histogram per band and rate control sets
       p from the band's own estimate, by any number of planes, within the
       ring's limits.
     - Bench run ``workload`` from the reset value of p, with no empty band;
       bench run ``limits`` (a flat band followed by a detailed one); model
       unit tests of the estimator.
   * - 2
     - Cleanup and refinement bytes were written block by block into the
       2,048-byte buffer. On overflow the last blocks' cleanup bytes were lost
       while the one-pass candidate still counted as valid.
     - high
     - Each stream has its own region of the buffer and the regions that
       grow toward each other are checked for meeting (see the lane buffer
       table of the specification). Cleanup overflow invalidates every
       candidate of the lane, refinement overflow the two- and three-pass
       ones.
     - Bench run ``limits`` (budget just above a band's cleanup bytes whose
       total overflows the buffer); model unit test of the same case.
   * - 3
     - The conformance check expected p = 1 with three passes to be
       lossless, but SigProp codes only samples with a significant
       neighbour, so an isolated HH1 coefficient of 1 is lost.
     - high
     - Lossless check only at p = 0 with one pass on content that fits.
       With refinement passes the decoded result is compared with the
       model's reconstruction of the truncated coefficients.
     - Model conformance test against the independent decoder.
   * - 4
     - With the buffer used circularly, candidate validity depended on how
       long ``cod_ready`` had been low, and a lane waiting for space could
       deadlock on its own band.
     - high
     - One band per buffer. Validity depends only on the band's own bytes,
       and the lanes start a band only after the output has sent the last.
     - Bench run ``stalls`` with long ``cod_ready`` holds, output equal to the
       model's.
   * - 5
     - Configuration applied at a tile boundary while the last band of one
       tile and the first of the next were both in the pipeline.
     - high
     - Snapshot taken at the accepted start-of-tile word and carried with
       each band, one copy per store half.
     - Bench run ``commits``: a new budget and bands per tile committed
       during a tile's last band at full rate.
   * - 6
     - After ``rst_n`` alone, words were accepted before the configuration
       came back across the crossing, and the next tile was coded on
       defaults.
     - high
     - ``smp_ready`` stays low until the clk side has fetched the committed
       configuration.
     - Bench run ``resets``: ``rst_n`` in mid-traffic, start-of-tile word in
       the first cycle after release.
   * - 7
     - ``ring_rst_n`` during a commit reset the source registers while the
       clk side sampled them, or made a reset toggle look like a request.
     - high
     - Holding registers without reset, changed only under the handshake.
       Only the handshake flops are reset, and the clk side keeps its last
       committed copy.
     - Bench run ``commits``: ``ring_rst_n`` at several phases of a commit.
       Ring unit test of the same.
   * - 8
     - The output read the chosen buffer through one 32-bit port, so 1,536
       bytes took 384 cycles and ran into the next band.
     - high
     - The output reads both ports while the lanes are idle, 8 bytes a
       cycle.
     - Model timeline and the ``band_cycles`` figure of the workload run.
   * - 9
     - The core was sized from the synthesized area; scan, the clock tree and
       repair then raised utilization to 58 to 62%.
     - high
     - The outline is sized at RTL freeze from the routed area of the first
       full pass.
     - Utilization on the routed database: 64.5% on the first routed pass
       (run 17) set the frozen outline, and 52.8% at sign-off (run 19).
   * - 10
     - SRAM inputs driven straight from a flop missed hold by about 0.73 ns
       at the slow corner and 0.30 ns at the fast one.
     - medium
     - Inputs come from a flop through hold delay cells (about 1,100), which
       the channels and the area allow for.
     - Hold slack at the SRAM inputs from ``make check-route``: +0.138 ns at
       the slow corner and +0.037 ns at the fast corner (run 18).
   * - 11
     - A lane queue sized for four quad pairs sustained only 5/8 of a read a
       cycle against the 8-cycle credit loop.
     - high
     - Each lane queue holds 8 quad pairs.
     - Bench run ``lanestall`` and the workload's ``input_stall_cycles`` of 0.
   * - 12
     - With three read scans a band only about 350 cycles a band were left
       for stalls, and a late band could not catch up.
     - medium
     - SigProp and MagRef are coded in one scan (1,024 reads a band), which
       leaves about 600 cycles a band for stalls.
     - Model timeline per band and the workload run.
   * - 13
     - The pass-through flops were on ``rst_n``, so a reset of this slice
       dropped frame-store beats meant for the slices beyond.
     - medium
     - The 272 pass-through flops have no reset and no clock gate.
     - Bench run ``resets``: every beat arrives one cycle later while
       ``rst_n`` is asserted.

Findings on the specified plan
------------------------------

The specification was reviewed again in the same way, by a reader who had
only the requirements and the specification. Its findings and their outcome:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 14
     - The store address stepped by width/8 per line pair, so HL1 row 2
       column 0 and row 0 column 64 both landed at address 16 of bank 0.
     - high
     - The step is width/4 quad pairs per line pair, which fills the block
       table exactly.
     - Store unit test (a distinct value in every coefficient, both scans
       read back).
   * - 15
     - A fixed MEL region of 128 bytes overflowed on a sparse band built so
       that every quad is a MEL event (177 bytes), and the band went out
       empty.
     - high
     - MEL bytes are held per block (64 bytes a block, 640 a band) and go on
       the downward front after the block's VLC bytes.
     - Model unit test of the fit rules; bench run ``sparse`` (147 MEL bytes
       in a band, sent at one and at three passes).
   * - 16
     - The fixed split of 1,408 cleanup and 512 refinement bytes made a
       lane-0 cleanup of 1,409 to 1,536 bytes invalid at a budget of 1,536,
       and a two-pass candidate that fitted was not sent.
     - medium
     - Two fronts: all cleanup bytes are written before any refinement
       byte, so the cleanup fits whenever its own bytes fit the buffer.
     - Model unit tests of the fit rules; bench runs ``workload`` and
       ``limits``.
   * - 17
     - The estimate used the raw 12-bit budget while the choice capped it at
       2,048, so a budget of 4,095 aimed both lanes past what a buffer
       holds and the band went out empty.
     - medium
     - The estimate caps the budget at 2,048 as the choice does.
     - Rate control unit test (budgets up to 4,095).
   * - 18
     - On the first band after reset the previous band's deep bins are zero,
       so a band with all its energy in levels 2 and 3 is underestimated by
       several planes and can go out empty.
     - medium
     - At first none, because the band's own level-2 bins come three rows
       after the band. Since finding 28 the lanes wait for them, so only the
       256 level-3 coefficients of the first band are left unestimated; the
       overrun is counted.
     - Bench run ``limits`` (deep detail as the first band after ``rst_n``).
       The level-3 part is listed as a known weakness.
   * - 19
     - A lane whose cleanup overflowed kept packing and stalling, and with
       PLANES = 0x00 on noise the stalls exceeded the band's margin, so the
       input stalled.
     - high
     - A lane that has stopped writing no longer waits for the write port.
     - Bench runs ``lanestall`` and ``noise`` (PLANES = 0x00 on noise, both
       lanes overflowing), which fail on any input stall.
   * - 20
     - The specification had no floorplan, pin, clock or power section.
     - high
     - The floorplan document derives them from the placed design.
     - Floorplan check in CI and ``signoff run --early`` on the placed DEF.
   * - 21
     - After power-up with no commit, the clk side fetched holding registers
       without reset.
     - high
     - The ring-side committed set resets to the register reset values; only
       the holding registers are without reset.
     - Bench four-state run from reset; ring unit test.
   * - 22
     - A commit interrupted by ``rst_n``, and a commit while busy, had no
       stated outcome.
     - medium
     - After ``rst_n`` the clk side starts on the set that the ring side
       holds once the clk side's reset has ended, with every commit written
       while ``rst_n`` was held; a transfer already under way then is
       acknowledged without being taken. A commit while busy updates the
       committed set and one more transfer follows.
     - Ring unit test (``rst_n`` at 32 phases of a commit; commit while
       busy; one, two and random commits while ``rst_n`` is held, and
       ``rst_n`` across a commit's transfer); slice cases
       ``commit_in_reset`` and ``commit_in_reset_same_tile``.
   * - 23
     - A frame cut short upstream could make the receiver take bits of the
       next frame.
     - medium
     - A frame whose marker falls early is dropped.
     - Ring unit test (``ring_rst_n`` in the middle of a frame).
   * - 24
     - A ring read could return a value torn by a status refresh.
     - low
     - The response is loaded whole in the cycle the frame is received.
     - Ring unit test of register reads.
   * - 25
     - ``rst_n`` in the middle of a packet dropped ``cod_valid`` without a
       transfer or ``cod_last``.
     - medium
     - Stated in the interface: the sink is reset with the slice, and the
       first word after reset is a band header.
     - Bench run ``reset_clk``.
   * - 26
     - No unit was named for the conversion to sign-magnitude.
     - low
     - The store converts as a coefficient enters its bank queue.
     - Store unit test; bench runs against the model.
   * - 27
     - The output's 8 bytes a cycle depended on a memory that is not named.
     - low
     - The lane buffer is the kit's 512x32 memory with two read-write ports.
     - Output unit test with the memory's own model in the bench.

Changes made while writing the specification
--------------------------------------------

These changes to the plan are in the specification. They are listed here so
that the next review covers them.

* The lane buffer is written on two fronts. The upward front takes MagSgn
  and then SigProp, the downward front VLC with MEL and then MagRef, and the
  store reads all cleanup scans before the refinement scans, so the plan's
  rule (cleanup first, refinement stops where they meet) holds while each
  stream stays in one piece.
* The refinement scan reads a block stripe by stripe, column by column, so
  that SigProp sees whole 4-row stripe columns without a line store in the
  lane.
* The plane estimate is computed when a band's level-1 rows are complete,
  and the deep histogram of a half is cleared by the first deep write of the
  next band of that half, so the previous band's deep bins are always the
  ones read.

Further cases on the plan
-------------------------

Six more cases were worked through the plan in the same way. Three held and
were fixed; the other three did not hold, and each got the test that shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 28
     - A flat band followed by a band with most of its energy in levels 2
       and 3: the estimate took the deep bins of the flat band and chose a
       plane at which the two lanes' cleanup came to about 2,600 and 1,900
       bytes against a budget of 1,536, so the band went out empty.
     - high
     - The estimate takes the band's own bins at levels 1 and 2 and starts
       the lanes on ``level2_done``. Only the 256 level-3 coefficients still
       come from the band before (see finding 31 for why the lanes do not
       wait for level 3).
     - Model test of the flat band and the ``blocks`` content; bench run
       ``limits``, whose deep-detail part (the same content after a flat
       band, as a tile's first band and after ``rst_n``) failed on the
       previous RTL.
   * - 29
     - Lane 0 with 1,500 cleanup, 150 SigProp and 420 MagRef bytes against a
       budget of 1,700: the refinement fronts met, both refinement
       candidates were invalid and one pass was sent, although two passes
       (1,650 bytes) fitted.
     - medium
     - SigProp has priority: where the fronts meet MagRef stops and SigProp
       writes over its bytes, so the two-pass candidate needs only the
       cleanup and SigProp bytes to fit.
     - Model tests of the fit rules; lane unit test with bands built to
       2,048 and 2,049 bytes on each rule; bench run ``limits``, whose
       two-pass part failed on the previous RTL.
   * - 30
     - After power-up with no commit, and after ``ring_rst_n`` followed by
       ``rst_n``, the clk side fetched the ring side's reset values, which
       nobody had committed, and coded a tile on them.
     - high
     - The ring side answers the fetch only once a set has been committed
       since its own reset (bit 1 of COMMIT).
     - Ring unit test (power-up, ``ring_rst_n`` then ``rst_n``, the COMMIT
       bits); bench run ``reset_ring``, whose power-up part failed on the
       previous RTL.

Cases that did not hold for the plan:

* A budget change at every tile with ``cod_ready`` held low, so that a band
  starts while the band two before it is still being coded, did not move a
  band onto the next tile's budget,
  because rate control latches the budget when it starts the lanes. Bench
  run ``commits`` passes (it ends with twelve one-band tiles, each with its
  own budget), and fails on a copy of the RTL that reads the budget from the
  store at the choice.
* A ``ring_rst_n`` in the middle of a frame passing through one slice did
  not send a false frame to the next, because the receiver waits for the
  marker low and the transmitter sends only whole frames. The two-slice ring
  test resets slice 1 at every bit phase of a frame in and out, and fails on
  a copy whose receiver does not wait.
* A pause of the input while a band's deep rows were incomplete did not let
  the lanes read unwritten level-2 or level-3 coefficients, because deep
  blocks wait for their level. Bench run ``stalls`` ends by stopping the
  input for 1,000 to 2,000 cycles at five points of a band and after a
  tile's last band.

Findings on the revised plan
----------------------------

The plan with the fixes above, in a first form that started the lanes only
after ``level3_done``, was reviewed again by a reader who had only the
requirements, the specification and the interface document.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 31
     - With the lanes waiting for level 3, the last level-1 read of band n
       came about 96 cycles before word 256 of band n + 2 needed it, so any
       larger sum of packer stalls stalled the input. (The requirements' lane
       time of about 1,550 cycles assumes three scans a band; the plan reads
       two, 1,024 quad pairs.)
     - high
     - The lanes start on ``level2_done`` with the level-3 bins of the band
       before, and wait for ``level3_done`` only before the level-3 blocks.
       The noise run had shown the fault: 546 stalled input cycles a band.
     - Bench runs ``noise`` and ``workload`` with no input stall; margins
       in the band timeline.
   * - 32
     - Level-1 writes of band n + 2 leave no cycle with both banks of the
       half free, so band n's last reads wait through each even input row,
       and the last read and the output end later than the timeline said.
     - medium
     - None in the design: the wait costs margin, not data. The timeline is
       taken from the RTL's workload run.
     - Band timeline figures from the bench run ``workload``.
   * - 33
     - A commit in flight when ``rst_n`` asserted had two outcomes in the
       interface document: the previous set, or the set the fetch returns.
     - low
     - The clk side holds what its fetch returns, the last committed set;
       only a ``ring_rst_n`` leaves it on its previous set.
     - Ring unit test (``rst_n`` at 32 phases of a commit).
   * - 34
     - The status counters had no rule at 65,535.
     - low
     - They wrap to 0.
     - Not tested (65,536 bands take 1.2 s of traffic).

The plan in its final form, with the lanes started on ``level2_done``, was
reviewed once more in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 35
     - The plan did not say when the store forgets a ``level3_done``.
       Cleared when the band is taken, it is lost at a tile's last band,
       where both pulses come before the lanes start; cleared by the next
       ``band_start`` of the half, it is lost after a long ``cod_ready``
       hold. Either way the lanes wait for level 3 for ever.
     - high
     - The RTL already clears the level-3 flag when the band's last read is
       issued. The specification now states both flags' rules.
     - Bench runs ``limits`` and ``commits`` (one-band tiles) and
       ``stalls`` (output holds of 2,500 cycles); store unit test.
   * - 36
     - The margin for packer stalls and the allowance for ``cod_ready``
       holds were given as two figures, but both are spent from one budget,
       and the reads left after ``level1_free`` slow down under the next
       band's level-1 writes.
     - medium
     - The band timeline states the joint condition with the workload's
       figures. No design change: the workload and noise runs keep their
       input stall at 0.
     - Bench runs ``workload``, ``noise`` and ``stalls``; model timeline.
   * - 37
     - The interface said a band is read only after all its rows are
       written, and the specification's assertion covered every write, yet
       a band's own level-3 rows are written while its other blocks are read.
     - low
     - Both texts name the band's own level-3 writes; the assertions allow
       them until ``level3_done`` and check the next band's writes.
     - Store assertions in every bench run.

Findings at closure
-------------------

These came from our own runs while the block was taken to sign-off, not from
a reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 38
     - The flow read hold at the memory inputs 0.03 ns better than the
       sign-off (0.06 ns against 0.028 ns in run 21). Its extraction used
       the platform's via resistance, a tenth of the kit's, and one nominal
       RC for both corners, while the sign-off times the slow corner at
       1.12 and the fast corner at 0.88 times the nominal capacitance.
     - medium
     - Every extraction of the flow from routing on restores the kit's via
       resistance and reads one SPEF a corner at the sign-off's RC corners.
       The post-route ECO stage repairs on those wires, with a margin of
       0.18 ns at the memory inputs.
     - Runs 23 and 24 (the flow's slack within 15 ps of the sign-off's)
       and the closure run.
   * - 39
     - The spare cells' flops were first placed with their clock pins
       floating, because the script tied only pins of signal type and a
       clock pin has its own type.
     - medium
     - Every input of a spare cell, the clock included, is tied to the
       cluster's tie cell.
     - Placed DEF of run 23, read by hand. The sign-off's structure check
       passes with the spares in.
   * - 40
     - Mutant 10 was recorded as a half bit of the level-3 histogram held
       at 1. The mutated netlist shows a narrower fault, the count of bin 14
       of the right-hand coefficient of a half-quad. Bin 14 needs a
       magnitude of 8,192 or more, and the transform of 10-bit samples gives
       at most 3,868 there, so no input of the slice reaches it.
     - low
     - None in the design. The mutant stays an argued survivor. A directed
       case for the broader fault (a flat band whose plane rests on the
       level-3 bins of the band before) was added to the bench.
     - Bench run ``limits``; store unit test (which drives arbitrary
       coefficients and catches the mutant).

Findings on the release 1.1 change
----------------------------------

Release 1.1 changes the plane estimate of rate control (the specification's
Rate control section). The change was reviewed by a reader who had only the
customer's requirements, the specification with the change and the change
itself, and who ran the model on the cases below. The workload keeps the same
planes and bytes, and no case of the review made the lane buffer overflow
into the output or stalled the input.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 41
     - The band's own level-3 coefficients are not in the histogram, so the
       shortfall of the estimate has no bound when they carry the band. A
       flat dark band after a grey band has H(0) = 4,096 and no other bin,
       so p = 0. Both lanes make more than a budget of 64 bytes (102 and
       94), and the band goes out empty although planes 4 to 8 fit. At
       1,200 bytes a band whose level-3 coefficients are random within
       plus or minus 300, after a grey band, gets p = 0, its lanes make
       1,434 and 1,280 bytes (359 of them in level-3 blocks), and it goes
       out empty although plane 2 fits with 1,102 bytes.
     - medium
     - None in release 1.1. Rate control has no count of the band's own
       level 3 before the lanes start, and a stand-in (for example the
       largest step of the band's samples from the input unit) needs a new
       signal and registers outside rate control. The specification says
       that the margin does not cover this case. Listed as a known
       weakness.
     - Model test ``test_level3_band_after_grey_band_is_not_sent_empty``
       (the grey and dark case at 64 bytes), marked as an expected failure,
       a listed miss. The 1,200-byte case was run by the review outside the
       project. The sweep's ``step_dark`` and ``blocks_deep`` rows (release
       1.1 run record) cover the nearby cases that the margin does save.
   * - 42
     - Sparse detail of low amplitude is more than three times short. A
       band in which 4% of the level-1 coefficients are plus or minus 16
       and the rest 0 has safe(3) = 193 and bytes(2) = 80, so p = 2 at
       budgets of 193 to 207. Lane 1 at plane 3 makes 208 bytes, 3.25 times
       bytes(3), and the band goes out empty although plane 4 fits with 150
       bytes.
     - medium
     - None. A margin that covers it moves dense bands by several planes
       (finding 43). Listed as a known weakness for budgets under about
       300 bytes.
     - Model test ``test_sparse_small_detail_is_not_sent_empty`` (the same
       band at 200 bytes), marked as an expected failure, a listed miss.
   * - 43
     - Dense content with a narrow histogram loses bytes, because bytes(q)
       falls by only S1 bits a plane and the factor of 3 moves the safe
       plane by several planes. A checkerboard band at 1,536 bytes has
       H(11) = 1,024 and an estimate within 5% of its cleanup bytes, but
       its safe plane is 9 and p = 8, so release 1.1 sends 770 bytes where
       1.0 sent 1,475.
     - medium
     - None. A histogram of exponents cannot tell a narrow dense band from
       a sparse one, and a margin for the second costs the first. Margins of
       the form a V(q) + b S1(q) were also tried on 381 model bands by a
       script outside the project, which is not committed, so this is an
       argument and not a result: every form tried that left no band empty
       at 1,024, 1,536 and 2,048 bytes lost as much on the checkerboard. The
       factor of 3 stays, and the loss is listed as a known weakness with
       the sweep's figures.
     - Sweep table of bytes sent on 1.0 and 1.1 (release 1.1 run record).
   * - 44
     - At p = 15 lane 1 codes plane 0, because the lanes add their index
       modulo 16. With plane_max 15 and offset +7 on a checkerboard at
       1,536 bytes, 1.1 gives p = 15, lane 0 is empty, lane 1 writes 1,766
       bytes that are never sent, and the band goes out with no byte. The
       packer stalls of the band rise from 29 to 313 cycles, and the input
       does not stall. Release 1.0 behaves the same once p reaches 15.
     - low
     - None in release 1.1, since the lanes' plane adder lies outside rate
       control. The specification states the wrap, and the ring's
       plane_max keeps p below 15 in use.
     - Model test ``test_lane_one_wraps_to_plane_zero_at_plane_15`` (the
       checkerboard case). The bench run ``limits`` takes p only to 13, so
       the RTL is not simulated at p = 15.

Findings on the version 2.0 area plan
-------------------------------------

The area plan of version 2.0 (the specification's Size section) changes the
architecture, so it was reviewed again in the same way, by a reader who had
only the requirements and the specification with the plan. The reader worked
cases through it by hand, and checked two figures with small scripts of its
own that are not part of the project: a round trip of the 5/3 transform and a
count of MEL bits.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 45
     - A shared packer takes the first refinement string of block 0 the
       cycle after the last cleanup string of block 9. If block 9's MagSgn
       stream ends in 0xFF, its stuffing state is still set when SigProp's
       first bits arrive, so SigProp's first byte carries 7 bits and every
       later byte shifts. VLC and MagRef start from different states too.
     - high
     - A packer turns only when the writer first enables its refinement
       stream, which it does after taking the end of block 9's cleanup
       stream, so the packer is empty at the turn. Refinement strings wait
       in the pipeline until both packers have turned, and the padding input
       changes only at the turn.
     - Lane unit testbench: the handover bands (refinement strings wait on
       MagSgn bytes still in the forward packer, which the test requires),
       the bands ``turn-ff-2``, ``turn-ff-4`` and ``turn-ff-5``, whose block
       9 ends its MagSgn bits in a whole 0xFF that the coder drops, and the
       packer testbench's MagSgn-then-SigProp mode. A copy that carried the
       stuffing flag across the turn failed the three turn bands, one that
       turned the padding on the first refinement string failed two
       handover bands, and one that turned the packer on the first
       refinement string deadlocked. A copy that turns the forward packer
       as soon as the upward front moves to SigProp passes every test,
       because refinement strings also wait for the reverse packer's turn,
       by which time the forward packer is empty.
   * - 46
     - The histogram's widths were not stated. A bin as read sums 3,840
       level-1 and level-2 counts and 256 level-3 counts, 4,096 in all,
       which needs 13 bits. A tile whose every coefficient is +2 reaches it,
       and a 12-bit sum or an 8-bit level-3 count gives a wrong plane.
     - medium
     - The counts are 12 bits for levels 1 and 2, 9 bits for level 3, and
       the sum read by rate control 13 bits, as the specification now says.
     - Store unit runs ``+full_bin=12`` and ``+full_bin=7 +deep_late=1``:
       every coefficient has one exponent, so the bin read must be 3,840 in
       the first band and 4,096 in the next seven, and its neighbour 0.
       Rate control unit cases with 4,096 in one bin and 3,840 + 256 split
       over neighbours, for every bin at two budgets. A copy with a 12-bit
       sum and one with an 8-bit level-3 count failed the store runs, and a
       copy that reads 12 bits of the count failed 26 of the 80 rate cases.
   * - 47
     - The depth of four for the bank write queues leaves out port 3. A
       level-3 step writes four half-quads to one bank on consecutive
       cycles, so with level 1 a bank can get more than one write a cycle
       for a while, and four entries overflow.
     - medium
     - The depth stays at eight. Two level-3 steps that end with level-1
       writes to the same bank fill it, and the testbench's stalls run
       reaches eight in 9 of 340 seeds, so eight has no margin, in release
       1.1 too. Version 2.0 bounds it by flow control: port 3 writes a bank
       only while its count and arrivals are at most six, and the lifting's
       steps wait for places in its port-3 queue. The queue's overflow
       assertion stays.
     - Store unit case ``deep_aligned``, which reaches and requires a peak
       of eight; a copy with four entries failed it. Store unit case
       ``deep_pressure``, in which port 3 writes a bank in runs that make
       later level-1 bursts land on queues of six (the worst case that the
       limit allows) and waits for room about 600 times a run; a copy whose
       flag is always set overflowed the queue in both its runs, and a copy
       with a limit of seven in one of them. Lifting unit case
       ``room_holds``, in which the store refuses port 3 at random and
       every write still matches the model; a copy without the wait of the
       steps overflowed the port-3 queue. A formal proof of the queue's RTL
       with its room flag closes at the limit of six and fails at seven.
       A second proof bounds the refusals of port 3 at seven in a row, 13
       in any 16 cycles and 49 in any 64, and fails at each bound less
       one. The lifting's assertion ``ring_row_read`` stopped the
       ``room_holds`` run whose refusals start in 30 of 100 cycles at a
       level-2 read of LL1 row 14 where its job needed row 10, about 20
       cycles before the first wrong level-2 value, and fires in no other unit
       case and in no bench run. Lifting unit case ``room_worst``, at the
       densest pattern inside the three bounds, overruns the ring and is
       a listed miss, because the lifting takes about half the cycles
       refused and the bounds allow three in four.
   * - 48
     - At every cleanup block end the MEL bytes of block b and its two Scup
       bytes are still pending on the downward front when the VLC bytes of
       block b+1 begin, so one word assembler that takes bytes in arrival
       order misplaces them.
     - medium
     - The writer keeps release 1.1's order: MEL bytes wait in the 16-word
       staging store and are copied once the block's VLC has ended, and
       the downward front's part word and queue take them in that order.
       The writer's cycle timing is that of 1.1 on the workload and noise
       runs.
     - Lane unit bands ``mel-wait-1-3`` and ``mel-wait-0-4``: a block of
       45 MEL bytes (no 128x8 block of the patterns searched gave more)
       followed by a dense block, which waits 16 cycles in that state. A
       writer that lets VLC bytes through during the MEL copy failed both.
       Writer unit testbench with random and four-bytes-a-cycle packer
       streams.
   * - 49
     - Where the refinement fronts meet, a MagRef word still queued for
       port A could be written after SigProp's bytes at the same place and
       overwrite them, so a valid two-pass candidate would go out with
       wrong bytes.
     - medium
     - The last words of a stopped MagRef go to port A first, which is why
       the upward queue holds three words.
     - Lane unit band ``meeting-5`` (1,489 cleanup, 128 SigProp and 432
       MagRef bytes), in which one MagRef word and one upward word are
       queued at the meeting and the MagRef word goes first. The existing
       squeezed bands never reach that state, and a writer that serves the
       upward queue first passed all of them but failed this band.
   * - 50
     - The goal of at most 2,150,000 um2 of cells is 19.9% under release
       1.1's 2,684,230, not 20% (that would be 2,147,384).
     - medium
     - The goal is the specification's and stays. The README gives the
       final cell area against both figures.
     - The sign-off's goal ``cell_area_um2`` and the README's table.
   * - 51
     - The die goal binds before the cell goal: at 53% and 1.3:1 the
       largest die under 6,320,000 um2 holds about 2,145,000 um2 of routed
       cells beside the memories.
     - low
     - The outline is derived from the routed area (floorplan document),
       and the derivation states the cell area at which the die goal
       still holds.
     - ``make check-route`` (the floorplan check's derivation) and the
       sign-off's goal ``die_area_um2``.
   * - 52
     - The plan compared its layout additions with 232,000 um2 for release
       1.1, but 1.1 added 252,336 um2 besides the scan swap; ties, port
       buffers, spare cells and ECO cells were left out, and spares and
       port buffers do not shrink with the logic.
     - low
     - The 2.0 area breakdown after the first full layout gives the
       additions by kind against 1.1's.
     - ``make area-breakdown`` on the 2.0 layout.

Findings on the version 2.0 post-freeze changes
-----------------------------------------------

The changes made after the RTL freeze of version 2.0 were reviewed in the
same way, by a reader who had the requirements, the specification and the
changes. The reader worked cases through them and ran copies of the unit
testbenches of its own that are not part of the project.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 53
     - The lifting unit case ``room_holds``, which refuses port 3 at random
       (a refusal run of one to eight cycles starts in 15 of 100 cycles),
       can pass by one cycle. Its smallest ring slack, from a job's last
       read of an LL1 word to level 1's next write of it, is 331 accepted
       words with no refusal and about 190 at this rate, and it falls to
       between 0 and 4 words once a job's last step slips into the next
       memory window. At 17 in 100 the reader's copy of the testbench lifted
       an overwritten LL1 word in 6 of 100 seeds (HL2 row 1 column 29 as
       fee10137 where the model gives ffa90137), and no assertion fired.
     - medium
     - None in the synthesized RTL. The lifting's simulation assertion
       ``ring_row_read`` (8f5f6cc) keeps the row of every ring word and
       stops a run at the first level-2 or level-3 read of a wrong row. A
       second proof bounds the store's refusals, and the specification
       gives the refusals that the lifting takes against that bound (see
       finding 47). The proven worst case lies outside them, so a legal
       input that makes the store refuse that often would corrupt a band,
       and only the search of finding 54 says that none does. Release 2.1
       fixes it: the sample input holds the input rows whose LL1 writes
       would overwrite a row that a level-2 job has not read, until the job
       has ended (the specification's Lifting section).
     - ``room_holds`` passes on seeds 1 to 100 at 15 in 100 (with the
       checker of finding 55). The assertion stopped the case at 30 in 100
       about 20 cycles before the first wrong value, and fires in no other
       unit case and no bench run. In release 2.1 ``room_worst``,
       ``room_58`` and ``room_58_random`` pass with the input held, every
       case reports its smallest ring slack and fails below the floor that
       the wait guarantees. ``tests/test_ring_wait.py`` proves that the
       level-2 job queue never overflows and fails the copies without the
       wait and with it a row late, but the proof of the whole claim is
       still open.
   * - 54
     - Legal inputs stay far from finding 53, but only a search shows it.
       A bank queue writes its bank in every cycle that it holds an entry,
       so the room flag depends on level 1 and port 3 alone, and output
       back-pressure and lane stalls reach the lifting only as input gaps.
       Over 620 gap patterns (periodic, at row ends and random, over tiles
       of one, two and three bands) through the store's queue RTL, the
       worst, a gap of 116 cycles after every even input row, refused 138
       cycles in six bands with three in a row, and the ring slack stayed
       at 331 words or more. The specification had quoted the bench's
       figures (never more than two in a row) as if they held for any
       input.
     - low
     - The specification gives the bench's refusals as the bench's, with
       the search's worst pattern beside them.
     - The reader's search, which is not part of the project. The slice
       case ``row_gaps`` now drives the worst pattern through the whole
       slice with its real store queues and sees the same 138 refused
       cycles, three in a row, with every output word matching the model.
       A copy of its expected stream with one bit flipped failed it, and so
       did the same tiles without gaps, which never refuse port 3.
   * - 55
     - The lifting unit checker failed a correct run when the next band's
       first port-3 write came in the cycle of the last band's registered
       ``level2_done``, because it took the cycle's writes before its done
       pulse. ``room_holds`` with seed 86 failed so, with the right data.
     - low
     - The checker takes a cycle's done pulses before its writes
       (0acf743).
     - ``room_holds`` seed 86 passes, and seeds 1 to 100 pass. The
       ``--corrupt`` run still fails on its flipped coefficient.
   * - 56
     - The specification gave the MEL bytes still on their way when the
       writer stops the MEL packer as two cycles of at most two bytes,
       because a quad pair's MEL string has at most 11 bits. That holds
       outside the first line pair only. There a quad pair codes three
       symbols (up to 15 bits from state 12), and with a held 0xFF the
       packer gives three bytes in one cycle. A hand-worked case with
       waiting blocks of 1 and 13 words still ended with three bytes in
       the last free word, but the stated reason was wrong and no test
       stopped the packer on such a cycle.
     - low
     - None in the RTL. The specification now gives the worst case: three
       bytes in the open word on 14 whole words and five on their way
       (three after a held 0xFF, then two), which fill the two free words
       exactly, so the store can end full while every waiting block keeps
       its bytes.
     - Writer unit case ``mel-stop``: a waiting block of 13 words (band 0)
       and of 14 words (band 1), the next block's three bytes after a held
       0xFF arriving on 14 whole words and a part word of three bytes, the
       store reaching 16 words, and every buffer byte checked. A copy that
       stops the packer at 16 words instead of 15 failed both bands with
       the waiting block's first MEL byte overwritten. The restarts after
       a stop are worked by hand only.

Findings on release 2.1
-----------------------

The change of release 2.1, the sample input's wait for the lifting's
level-2 jobs, was reviewed in the same way by a reader who had the
requirements, the specification and the change. The reader ran the unit and
top-level testbenches and copies of them of its own, with refusals of port 3
imposed from outside the store.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 57
     - The change broke the lifting and sample-input unit testbenches, whose
       port lists lacked the new flag, so ``make units`` failed at its
       first step. Declaring the flag alone was not enough, because the
       sample-input testbench's model of ``smp_ready`` knew nothing of the
       wait and failed once the flag was driven low.
     - high
     - The lifting testbench puts the real sample input in front of the
       lifting, and the sample-input testbench drives both flags and models
       the wait.
     - ``make units`` on the 2.1 sources, in CI.
   * - 58
     - No test made the wait hold. The twelve bench runs and 60 seeds of
       ``stalls`` held the input for no cycle, so a copy with the flag tied
       high would pass, and ``room_worst`` was still a listed miss.
     - medium
     - Lifting unit cases ``room_worst``, ``room_58`` and
       ``room_58_random`` must hold the input at least once and lift every
       coefficient right. The sample-input testbench holds each gated word
       with each flag, in random runs and directed tests.
     - Those cases; the sample-input testbench's directed tests, which
       failed on copies that gate word 384, ignore the flag or read it a
       cycle late.
   * - 59
     - At a tile's turn the first wait also waited for the tile before's
       closing job, which reads only LL1 slots 2 and 3. At full rate that
       left about 45 cycles of margin, against about 250 at the other
       waits, and refusal runs of 1 to 7 starting in 15 of 100 cycles held
       the input at tile turns where release 2.0 lifted every band right
       (``workload`` with that refusal stalled 30 cycles at the top level).
     - medium
     - At input row 2 of a tile's first band the wait is for at most one
       level-2 job left (``level2_closing``), which can only be the closing
       job (8e66ec2). The specification gives the rule and the margins.
     - Lifting unit case ``room_tile_turn`` (tile turns with runs of 1 to 7
       starting in 15 of 100, no input held), which fails on the rule
       before 8e66ec2; the refusal table of the specification.
   * - 60
     - The four-state check could not see an unknown flag, because the gate
       was an ``if`` whose unknown condition takes the else branch. A copy
       whose flag read an unreset register still passed ``make xcheck``.
     - low
     - The gates are expressions, so an unknown flag makes ``smp_ready``
       unknown (8e66ec2).
     - ``make xcheck`` on the 2.1 sources. In the review's run the same
       faulty copy with the gate as an expression failed it with 19,724
       unknown samples.
   * - 61
     - The ``LANES`` range check was only a warning in the project's
       Verilator runs, which all pass -Wno-fatal, so a lint at four lanes
       still exited with 0.
     - low
     - ``make elaborate-lanes`` elaborates zero and four lanes with that
       warning made an error and requires the slice's own message.
     - ``make elaborate-lanes`` in CI.
   * - 62
     - A copy of the top-level testbench without its vectors folder
       passes, with 0 words in and 0 words out, because a missing memory
       file only warns and an all-zero script reads as its end. This was
       so before 2.1.
     - low
     - None. The testbench and its vectors are the specification's locked
       bench, which the project cannot change. The sign-off runs it with its
       vectors folder, and an empty ``workload`` run would miss the
       specification's goal of 16 bands coded. An empty run of the other
       eleven would not be seen.
     - The sign-off's bench check and its goal ``bench_bands_coded``; none
       for the other runs.
