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
     - Utilization from the floorplan check on the routed database, at
       freeze and at sign-off. Not run yet: no routed database exists.
   * - 10
     - SRAM inputs driven straight from a flop missed hold by about 0.73 ns
       at the slow corner and 0.30 ns at the fast one.
     - medium
     - Inputs come from a flop through hold delay cells (about 1,100), which
       the channels and the area allow for.
     - Hold slack at the SRAM pins at both corners in the first routed run.
       Not run yet.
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

Changes made while writing the specification
--------------------------------------------

These changes to the plan are in the specification. They are listed here so
that the next review covers them.

* The lane buffer is split into five stream regions instead of one cleanup
  region from the bottom and one refinement region from the top. A lane
  writes three cleanup streams and two refinement streams at once, and each
  must stay in one piece to form its segment, so MEL has a fixed region of 128
  bytes and MagSgn meets VLC, SigProp meets MagRef.
* The refinement scan reads a block stripe by stripe, column by column, so
  that SigProp sees whole 4-row stripe columns without a line store in the
  lane.
* The plane estimate is computed when a band's level-1 rows are complete,
  and the deep histogram of a half is cleared by the first deep write of the
  next band of that half, so the previous band's deep bins are always the
  ones read.
