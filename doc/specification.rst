Beppu-HTE slice specification
=============================

``hte_slice`` encodes one 256-column tile of one image component with the
High-Throughput JPEG 2000 block coder (ISO/IEC 15444-15, *Information
technology - JPEG 2000 image coding system - Part 15: High-Throughput JPEG
2000*). Samples arrive two per cycle on a 32-bit stream. A reversible 5/3
transform with three levels (ISO/IEC 15444-1, Annex F) turns every 16 input
rows, a *band*, into ten code-blocks. Two coding lanes code each band at two
neighbouring bit-planes, and rate control sends the deepest result that fits
the band's byte budget on a 64-bit stream. The clock ``clk`` runs at 115 MHz
(8.695 ns) and a band arrives every 2,048 cycles.

This document is the reference for the RTL, the model and the testbench.
The port-level view, with the ring registers, is in the interface document.

Pipeline
--------

.. code-block:: text

   smp_* -> u_smp -> u_dwt --(4 write ports)--> u_store --(quad pairs)--> u_lane[k]
                                                   |                          |
                                             histogram                  byte counts
                                                   v                          v
                                                 u_rate  ------ choice -----> u_cod -> cod_*
   ring_in_* -> u_ring -> ring_out_*   (configuration to clk, status back)
   pt_in_* -> u_pt -> pt_out_*

Bands are numbered from the release of ``rst_n``. Band *n* uses store half
*n* mod 2 in every unit: u_smp, u_dwt and u_store each count bands in the
same way.

Sample input and framing
------------------------

Each ``smp_data`` word carries two 10-bit unsigned samples: the even column
in bits 9:0 and the odd column in bits 25:16. Bit 31 is the start-of-tile
flag. The other bits are ignored. u_smp subtracts 512 from each sample (the
DC level shift), so the lifting sees signed 10-bit values.

A tile is *T* bands of 16 rows of 128 words, where *T* is the bands-per-tile
field of the configuration snapshot (a value of 0 is taken as 1). A word is
transferred when ``smp_valid`` and ``smp_ready`` are both high.

* While u_smp waits for a tile, a word with bit 31 set starts the tile and is
  its first sample word. A word without the flag is accepted and dropped, and
  counted in the ``DROPS`` status register.
* Inside a tile bit 31 is ignored.
* When u_smp accepts a start-of-tile word it takes a snapshot of the
  committed configuration (budget, plane limits, plane offset, bands per
  tile). The snapshot belongs to every band of that tile.
* A band's store half still holds the band two before it, whose lanes start
  late (see the band timeline below). The band's input is therefore held at
  three words until the store has released what that word's coefficients
  will overwrite. ``smp_ready`` stays low before word 0 of the band (a
  start-of-tile word included) until the band two before has been taken for
  coding (``half_taken``), before word 256, the first of input row 2, until
  its level-1 blocks have been read (``level1_free``), and before word 768,
  the first of input row 6, until the whole half has been read
  (``half_free``). The first level-1 coefficient of a band is written from
  input row 2 on and the first level-2 coefficient from input row 6 on, so
  no write of the band reaches a part of the half that the band two before
  still has to read. The store checks this with an assertion on every write.
* From release 2.1 on, ``smp_ready`` also stays low before the first word of
  input rows 2, 6, 10 and 14 of every band (words 256, 768, 1,280 and 1,792)
  until the lifting has no level-2 job left (``level2_idle``), and before
  word 256 of a tile's first band until at most one is left
  (``level2_closing``, see the lifting's LL1 ring). This never holds the
  input in ordinary traffic.
* ``smp_ready`` is low while ``rst_n`` is asserted and after its release until
  the clk side holds a configuration committed on the ring side. After
  power-up, and after ``ring_rst_n``, that takes a new commit.

On the first word of each band u_smp pulses ``band_start`` with the band's
half, the snapshot fields, the band's index in its tile and a flag for the
tile's last band. u_store keeps these with the half.

Lifting
-------

u_dwt applies the reversible 5/3 lifting of ISO/IEC 15444-1 Annex F, first
vertically and then horizontally, at three levels. Extension is symmetric at
every tile edge: columns 0 and 255, the tile's first row and the last row of
its last band. Inside a tile the transform runs across band boundaries, so the
result is exactly that of one whole-tile transform.

Each band gives these subband rows:

======  ===============  =====  ===========  =====
Level   Blocks           Width  Rows a band  Block
======  ===============  =====  ===========  =====
1       HL LH HH         128    8            128x8
2       HL LH HH         64     4            64x4
3       LL HL LH HH      32     2            32x2
======  ===============  =====  ===========  =====

Coefficients are written to the store as *half-quads*: two horizontally
neighbouring coefficients of one subband row, 16-bit two's complement, the
left one in bits 15:0 and the right one in bits 31:16. A write carries the
band half, the block index, the row within the block (0 to 7) and the quad
column (coefficient column / 2). Ports 0, 1 and 2 carry HL1, LH1 and HH1;
port 3 carries blocks 3 to 9. Level 1 never waits for the store. Port 3
waits while the store shows no room in the bank of its next half-quad (see
the coefficient store).

u_dwt pulses ``level2_done`` with the half once every level-2 coefficient of
the band is written, and ``level3_done`` once every level-3 coefficient is.
The level-1 rows of a band are complete one input row after its last row, the
level-2 rows about four rows after it, and the level-3 rows, which are written
last, about ten rows after it, because the one write port of levels 2 and 3
carries their coefficients in the spare cycles of odd rows. At a tile's last
band every level completes at once, with no further input.

u_dwt holds its values at the widths that the transform can reach from
10-bit samples, not at 16 bits. Each coefficient is a vertical filter times a
horizontal one applied to samples in [-512, 511], plus the rounding of the
lifting steps, which bounds it. Level-1 vertical values stay within 11 bits
(at most 1,023 in magnitude) and level-1 subbands within 12 (HH1 at most
2,047). Every level-2 and level-3 value stays within 13 bits (HH3 at most
3,899), and LL1 and LL2 within 12. The store and the row memories still
receive 16-bit two's complement words, sign-extended at the ports. The model
test of the widths computes these bounds for tiles of one to three bands.

One engine lifts both level 2 and level 3, one row-pair job at a time and
eight columns a step. It holds four rows: the previous even row, the odd row,
and the low and high rows handed to the horizontal lifting. The predict step
works in place on the odd row when the next even row returns, and the update
step runs when the old high row returns.

**LL1 ring.** Level 1 puts its low band into a ring of four LL1 rows in the
row-state memories, row *r* in slot *r* mod 4. Each even LL1 row *r* from 2 on
posts a level-2 job that reads rows *r* − 2, *r* − 1 and *r*, and a tile's
last row posts one that reads its last two. Level 1 writes LL1 row *r* while
input row 2\ *r* + 2 arrives (a tile's last row while its last input row
does). For an even *r* that write lands in the slot of row *r* − 4, which the
job posted after row *r* − 2 reads last, so from release 2.1 on u_smp holds
the first word of input rows 2, 6, 10 and 14 of every band until u_dwt's
``level2_idle`` is high, which means no level-2 job is posted, queued or
running. By the time row *r* starts, the last job that reads the slot has
read all sixteen words of it. Row 0 of a tile is the one exception. It
lands in slot 0, which held the tile before's row *R* − 3 (*R* being that
tile's last LL1 row), and the last job to read it is the one of rows
*R* − 3 to *R* − 1. The tile's closing job, posted after row *R*, reads only
rows *R* − 1 and *R* in slots 2 and 3. So at input row 2 of a tile's first
band u_smp waits for ``level2_closing`` instead, which means at most one
level-2 job is left, and that one can only be the closing job, the last one
posted. The full wait at input row 6 then covers slots 2 and 3. An odd row
*r* needs no wait. It lands in the slot of row *r* − 4, which only the job
posted after row *r* − 3 reads, and that job had ended when row *r* − 1
passed its wait. The level-2 job queue therefore never holds more than two
jobs, and more than one only at a tile's turn. The LL2 ring of level 3
needs no wait either, because one engine runs every job and level-3 jobs go
first, so the level-3 job that reads an LL2 row ends before the level-2 job
that would overwrite it starts.

In ordinary traffic every job ends long before its deadline, and the wait
never holds the input. With no refusal from the store, a job reads its last
word of a slot over 300 input words before level 1 writes that word again
(design review finding 53). The twelve bench runs hold the input for no
cycle, and neither does the slice case ``row_gaps``, which drives the worst
input gaps known for the store's refusals. The wait holds the input only
when the store refuses port 3 for a large share of the cycles, about half or
more in the lifting's unit testbench (see the coefficient store). A formal
harness of the real sample input and lifting (``make ring-wait``) proves by
induction that the level-2 job queue never overflows, for every refusal
pattern and input timing, and finds a ring overrun in a copy without the
wait and in one that waits a row late. Its proof that no level-2 or
level-3 read finds an overwritten row is not closed.

The group queue holds two groups. A framed row takes 129 cycles for 128 of
input, and at most three framed rows follow each other (a tile's last even
row, its last row and the next tile's first row), so a group waits at most
five cycles and one more arrives meanwhile. The level-3 row-buffer queue
holds one word per memory, because each level-2 step fills one word, for the
two memories in turn, and no step takes its high-row read while a ring write
waits.

The port-3 queue keeps sixteen entries, because port 3 can wait. A step takes
its places in the queue when it starts its high-row read, for every
half-quad that it will push: one quad for the first step of a row, three for
the last (the horizontal lifting's closing pair) and two for the others, with
three half-quads a quad at level 2 and four at level 3. A step whose places
are not free waits, so the queue cannot overflow however long port 3 waits.
At the sustained rate a step still finds the half-quads of the step before
it in the queue, so eight entries would halve the step rate. With sixteen,
and the store not holding port 3, steps wait only briefly, which moves
``level3_done`` by about a dozen cycles in the unit testbench and
``level2_done`` not at all.

The two row-state memories (256x64 each) hold the vertical lifting state of
all three levels. Level 1 alone needs about 1.6 memory accesses a cycle on
even rows with packed words, so the state is packed densely and the deeper
levels use the spare accesses of odd rows.

Coefficient store
-----------------

The store has two halves of two 512x64 banks each: banks 0 and 1 form half
A, banks 2 and 3 half B. A word holds one 2x2 quad of 16-bit sign-magnitude
coefficients (bit 15 the sign, bits 14:0 the magnitude; zero has sign 0):

==========  ==================
Bits        Sample
==========  ==================
15:0        top left
31:16       top right
47:32       bottom left
63:48       bottom right
==========  ==================

A half-quad from an even block row fills bits 31:0, from an odd row bits
63:32, through the bank's bit mask. Even quad columns go to the even bank of
the half, odd ones to the odd bank, so a *quad pair* (quad columns 2j and
2j+1) is one address in both banks, read as 128 bits with the even bank in
bits 63:0.

The block table gives each block's first address. Within a block the
address is ``base + line_pair * (width / 4) + quad_column / 2``:

=====  =======  =====  ====
Index  Subband  Size   Base
=====  =======  =====  ====
0      HL1      128x8     0
1      LH1      128x8   128
2      HH1      128x8   256
3      HL2      64x4    384
4      LH2      64x4    416
5      HH2      64x4    448
6      LL3      32x2    480
7      HL3      32x2    488
8      LH3      32x2    496
9      HH3      32x2    504
=====  =======  =====  ====

The store converts each coefficient to sign-magnitude as it enters the bank's
queue, and counts the exponents of the converted values. Writes have priority
over reads and wait in a queue of eight entries per bank, which writes its
bank in every cycle that it holds an entry. The store keeps 13 bits of each
coefficient, a sign and a 12-bit magnitude, because no coefficient of 10-bit
samples reaches 4,096 in magnitude (the lifting's bound above), so bits 14:12
of a stored coefficient are always 0. A write-queue entry holds the row
parity, the 9-bit address and two coefficients, 36 bits in all. A read needs
both banks of its half in the same cycle.

**Room for port 3.** Level 1 cannot wait. It writes three half-quads to one
bank in a cycle, and its next three to that bank come four cycles later at
the earliest, because the quad columns of a row alternate between the banks.
On its own it never leaves more than three entries in a queue. Port 3 can
wait, and the store gives it a registered room flag per bank:

====================  ==================================================
Signal                Meaning
====================  ==================================================
``bank_room[b]``      set while bank *b*'s count after this cycle plus the
                      half-quads presented to it for the next cycle is at
                      most six (the depth less two)
====================  ==================================================

u_dwt moves a half-quad from its port-3 queue to the write register only when
the flag of its bank is set. The half-quad lands in the bank's queue two
cycles later, behind at most one more port-3 half-quad that the flag did not
see, and a level-1 burst of three that lands in the same cycles is paid for by
the three drains. For example, with five entries held and a port-3 half-quad
landing in every cycle, the flag still lets one through (5 + 1 = 6), and when
it lands beside a level-1 burst of three, the queue holds exactly eight after
the cycle's drain. A formal proof of the queue's RTL with its flag closes at
a limit of six and finds an overflow at seven, with level 1 writing at most
three half-quads in any four cycles in any pattern and port 3 asking at will.
The tests run the proof and its failing copy, and a search over every state
of a model of the queue agrees. Assertions in the store check both assumptions: level 1 writes at most
three half-quads into a bank in any four cycles, and port 3 writes only on a
set flag.

The flag rarely clears in practice. In 340 seeds of the bench's stalls run
it held port 3 back in 43 seeds, for 89 cycles in all and never more than
two in a row, and in the other bench runs not at all. Those are the bench's
figures and hold for no other input. Output back-pressure and lane stalls
reach the lifting only as input gaps, because a bank queue writes its bank
in every cycle that it holds an entry. A search of over 620 gap patterns
through the queues' RTL, outside the project's tests, found the worst in a
gap of 116 cycles after every even input row: 138 refused cycles in six
bands, three in a row (design review finding 54). The slice case
``row_gaps`` of the unit tests drives that pattern through the whole slice,
over tiles of one, two and three bands with every output word checked
against the model, and sees the same 138 refused cycles, three in a row and
at most 32 in any 64, with no input stall, so the sample input's wait for
the level-2 jobs never engages. They come to 46 in each tile whatever its
length, and six one-band tiles give 276. Under the assumptions of the
proof the flag can hold port 3 far longer. A second proof of the queue's
RTL, in the same environment, counts the cycles in which port 3 asks and
the flag is clear. It closes with the limits below, and each limit one lower fails.

=============================  ============
Refused cycles                 Proven limit
=============================  ============
in a row                       7
in any 16 cycles               13
in any 64 cycles               49
=============================  ============

Level 1 can take three drains of every four in a bank for as long as it
likes, so in the long run the flag may refuse port 3 in three cycles of
four.

While port 3 waits, the steps wait for places in its queue, and the level-2
job falls behind level 1. In release 2.0, once it was a whole LL1 row pair
behind, level 1 wrote row r + 4 into the ring slot of row r while the job of
rows r to r + 2 still had to read it, and the job lifted the new row
instead. From release 2.1 on, the sample input holds the rows that would do
that until the job has ended (see the lifting's LL1 ring), so the refusals
cost input cycles and never a wrong coefficient. An assertion in the lifting
(``ring_row_read``) keeps the row number of every ring word in simulation
and checks each level-2 and level-3 ring read against the row its job
needs. We measured what the lifting takes in its unit testbench, with the
sample input in front of it and every bank refusing at once, over the tiles
of two, one and three bands of ``room_holds`` (``tests/dwt_room_tolerance.py``,
seed by seed). The slack is the least time from a job's last read of an LL1
word to level 1's next write of that word.

.. list-table::
   :header-rows: 1
   :widths: 40 10 16 16 18

   * - Refusals in every bank
     - Share
     - Release 2.0
     - Release 2.1, input held
     - Release 2.1, slack (cycles, words)
   * - runs of 7, then 6 cycles of room, repeated
     - 54%
     - passes
     - none
     - 161, 161
   * - runs of 7, then 5 cycles of room, repeated
     - 58%
     - ring overrun
     - 308 cycles
     - 161, 133
   * - random runs of 1 to 4, a run starting in 40 of 100 cycles (three seeds)
     - 50%
     - passes
     - none
     - 170, 170
   * - random runs of 1 to 7, starting in 15 of 100 (three seeds)
     - 37 to 38%
     - passes
     - none
     - 191, 191
   * - random runs of 1 to 7, starting in 20 of 100 (three seeds)
     - 44 to 45%
     - one seed of three overruns
     - 0 to 37 cycles
     - 160, 139
   * - random runs of 1 to 8, starting in 30 of 100 (three seeds)
     - about 57%
     - ring overrun
     - 611 to 698 cycles
     - 154, 75
   * - the proven worst, 111111101100 repeated
     - 75%
     - ring overrun
     - 3,548 cycles
     - 179, 21

Every row passes in release 2.1 with every coefficient right, and the input
is held only where release 2.0 overran or nearly did. Before the wait took
the tile's closing job apart (see the lifting), the 54%, 50% and 37% rows
held the input at tile turns as well. The lifting unit case ``room_worst``
drives the proven worst pattern (1 for a refused cycle) in all four banks
from reset, and the cases ``room_58`` and ``room_58_random`` drive the two
58% rows. Each must hold the input at least once and lift every coefficient
right. The case ``room_tile_turn`` refuses runs of 1 to 7 starting in 15 of
100 cycles over tiles of two, one and three bands, and must never hold the
input.
The slack can never fall below the latency from the first word of a held
row to level 1's first write of the ring, because the job has ended by the
time that word is accepted. The unit testbench measures that latency in
each run (21 cycles and 21 words at full rate, down to 18 cycles and 11
words with input gaps) and fails any case whose slack is below it. With no
refusal the slack is 328 to 331 words, as in release 2.0.

**Histogram.** While it writes a band, the store counts the exponent of each
coefficient, the bit length of its magnitude (0 for zero, up to 12), in the
bins 1 to 12. Bin 0 is never used by the estimate, and bins 13 to 15 stay
empty by the bound above, so all four read as 0. The counts are 12 bits wide
for levels 1 and 2 (3,840 coefficients a band) and 9 bits for level 3 (256),
and a bin as read is their 13-bit sum (up to 4,096). There are two sets, one for levels 1 and 2 (blocks 0 to 5) and one for level 3 (blocks
6 to 9), per half. A half's first set is cleared by the band's
``band_start``; its level-3 set is cleared by the first level-3 write of the
next band of that half. On ``level2_done`` the store raises
``estimate_request`` with the half and the band's snapshot, and rate control
reads 16 bins through ``hist_bin``/``hist_count``. The count of bin *e* is the
band's own count at levels 1 and 2 plus the level-3 count of the band before
(zero for the first band after reset).

The estimate thus rests on the band's own coefficients for 3,840 of its
4,096 coefficients. Only the 256 level-3 coefficients come from the band
before, because the band's own level-3 rows are complete about 700 cycles
after its level-2 rows, and lanes that waited for them would have too little
time left for packer stalls (see the band timeline).

**Reads.** A band can be coded once its ``level2_done`` has been seen. When
rate control pulses ``code_start`` the store reads the band's half in this
order, one quad pair a cycle at most: the cleanup scans of blocks 0 to 9,
then the refinement scans of blocks 0 to 9.

* Cleanup scan: line pair by line pair, quad pairs left to right.
* Refinement scan: stripe by stripe (a stripe is two line pairs, or one in a
  block of height 2), and within a stripe quad-pair column by column, the
  upper line pair's quad pair before the lower one's.

Each quad pair goes out with its block index, the scan (0 cleanup, 1
refinement) and flags for the first and last quad pair of the scan. A block
of level 3 is read only after ``level3_done`` for the half, and every other
block is complete before the first read, so a pause of the input can delay
the band but never lets a lane read a coefficient that is not yet written.
The store issues a read only when every lane has a credit. Each lane starts
with 8 credits and returns one, registered, for each quad pair that it takes
from the input queue. Both lanes take every quad pair, so they share one input
queue of eight entries with a read pointer and a registered credit per lane.
The store writes a quad pair into the queue from its capture flops, and the
queue counts it a cycle later. A credit comes back seven cycles after the
read that used it, so eight credits sustain one read a cycle, and because no
lane holds more than eight credits, a slot is written again only after both
lanes have taken it. The decode of each lane reads the queue's head entry
directly.

**Release of a half.** Three flags per half tell u_smp how far the next band
of that half may go (see the sample input above). All three are set after
reset. Two more flags per half record the done pulses of the band in the
half: the level-2 flag is set by ``level2_done`` and cleared when the band is
taken for coding, which it allows; the level-3 flag is set by ``level3_done``
and cleared when the band's last read is issued. Neither is cleared by
``band_start`` or, for level 3, by taking the band, because at a tile's last
band both pulses come before the lanes start, and after a long ``cod_ready``
hold the next band of the half can start before the lanes reach level 3.

=================  ===============================  ====================================
Flag               Cleared                          Set
=================  ===============================  ====================================
``half_taken``     by ``band_start``                when the band is taken for coding
``level1_free``    when the band is taken           when the last read of block 2 is issued
``half_free``      when the band is taken           when the last read of the band is issued
=================  ===============================  ====================================

Rate control latches the band's budget, index and last-band flag when it
starts the lanes, so the next band's ``band_start`` may then replace the
half's snapshot while the band is still being read.

Every memory output is captured in a flop at the macro with no logic before
it, and every memory input comes from a flop.

Coding lanes
------------

Lane *k* codes every block of the band with its cleanup pass at plane
p + k, where p is the band's plane from rate control. The sum is taken modulo
16, so at p = 15 lane 1 codes plane 0. Its bytes are never sent, because no
magnitude reaches plane 15 and lane 0's empty candidate always fits. A sample with magnitude
m is significant at plane q when ``m >> q`` is not zero.

The lane runs, per ISO/IEC 15444-15, the cleanup pass of every block at
plane q = p + k, which writes three byte streams per block (MEL, VLC with the
context VLC and exponent UVLC codes of the quad pairs, and MagSgn), and then
the SigProp and MagRef passes of every block at plane q - 1, in one
refinement scan per block, which write the SigProp and MagRef streams. All
cleanup bytes of a band are thus written before any refinement byte.

A block with no sample significant at q is *empty*: it writes no byte in any
stream, and is sent with zero passes. At q = 0 there is no plane below, so the
refinement streams of that lane are empty and its two- and three-pass
candidates are invalid.

Each stream is written exactly as it appears in the coded segment, with bit
stuffing and termination per the standard. The segments of a block are:

* cleanup segment: MagSgn bytes, then MEL bytes, then the VLC bytes in
  reverse order of production, with the length of the MEL and VLC part in
  the last 12 bits;
* refinement segment: SigProp bytes, then the MagRef bytes in reverse order
  of production. The two-pass candidate ends after the SigProp bytes, whose
  termination is the same in both cases.

The model (``model/``) is the bit-exact reference for every stream. Where
the standard leaves a choice to the encoder (which codeword when several fit,
padding, a final 0xFF) the model lists its choice, and the lane makes the same
one. Two of them cost bytes that a budget must allow for: a SigProp stream
with no bit is one 0x00 byte, so a two-pass refinement segment is never empty,
and a MagSgn stream never ends in 0xFF, because the decoder reads 0xFF past
the end of the stream anyway.

**Lane buffer.** Each lane writes its streams for one band into its own
512x32 memory with two read-write ports (``RM_IHPSG13_2P_512x32_c2_bm_bist``),
byte *i* in word *i* / 4, bits 8(i mod 4)+7 down to 8(i mod 4). Bytes go to
two fronts: the upward front starts at byte 0 and the downward front at byte
2047.

==================  ===============================================
Front               Bytes, in order
==================  ===============================================
upward              MagSgn of blocks 0 to 9, then SigProp of 0 to 9
downward            VLC and MEL of block 0, of block 1, and so on to
                    block 9, then MagRef of blocks 0 to 9
==================  ===============================================

The MEL bytes of a block are held in the lane (at most 60 bytes a block) and
are put on the downward front when the block's cleanup scan ends, last byte
first, together with the final values of the two Scup bytes of its VLC
stream. Reading a downward front upward gives its bytes in segment order, so
a block's cleanup segment is two pieces (its MagSgn bytes, then its MEL and
VLC bytes) and its refinement segment two more (SigProp, then MagRef).

**Packers.** Each lane has two shared byte packers besides the MEL packer.
The forward packer carries MagSgn in the cleanup scan and SigProp in the
refinement scan, and the reverse packer carries VLC and then MagRef. Every
block's cleanup scan comes before any refinement scan, so the two streams of
a packer never write in the same cycle. A packer turns when the writer first
enables its refinement stream, which the writer does only after taking the end
of block 9's cleanup stream, so the packer is empty at the turn. Until both
packers have turned, refinement strings wait in the pipeline, which costs a
few cycles a band. The forward packer's padding is set by an input that
changes only at the turn. Its position loop serves all three uses: a whole
0xFF that ends at the last bit waits for more bits, and a final 0xFF without
ones padding is followed by its 0x00 in the next cycle. The cleanup and
refinement coders have no output registers of their own, because the MagSgn
splitter and the packers' input registers serve as their last stage.

**Writer.** Each front gathers its bytes into a part word and queues whole
words for port A, which the two fronts take in turns. A packer's bytes arrive
one cycle after its enable, so a queue enables its packer only while it holds
one word or less. The downward queue never waits two cycles for the port and
holds two words. The upward queue holds three, because the last words of a
stopped MagRef go first and the upward queue may then wait two cycles. The
upward queue keeps only data, and the addresses come from the front's
position. Write masks hold one enable per nibble, because the Scup patch
writes a low nibble alone. The MEL staging store keeps 16 words, because a
block's MEL bytes can only be placed once its VLC has ended, and the copy's
place and size come from the oldest finished MEL block and the downward
front. The writer also holds the per-block length tables (490 bits), which
the output unit reads after the band.

The writer stops the MEL packer while the staging store holds 15 whole words
or more, and it frees a block's words only once the downward front has copied
them. So a block may have at most 60 MEL bytes. A block with more can stop the
writer, and with it the lane, for good, or overwrite its own first bytes in
the store. The stop takes effect two cycles late, because the packer's bytes
arrive a cycle after its enable and the word count follows a cycle after the
bytes. In the last cycle in which the count reads 14 words, the open word may
hold three bytes and five more may be on their way. A quad pair of the first
line pair codes three MEL symbols, and three ones from state 12 cost
6 + 5 + 4 = 15 bits. The packer holds back a whole 0xFF that ends at its last
bit, so in two cycles it has at most 8 + 15 + 15 = 38 bits to send, and every
byte but a block's last takes seven or eight bits. Its worst two cycles are a
held 0xFF leaving with 15 new bits as three bytes (the 0xFF, a seven-bit byte
and an eight-bit byte) and then two bytes. These eight bytes fill the two free
words exactly, so the store can end with all 16 words in use, but the next
byte waits for the copy of the oldest block, whatever the sizes of that block
and the next one. A block that ends among these bytes leaves the rest of its
last word unused, but the next block needs two quad pairs (at most 3 and 5
bits) for its first byte, which then comes too late to pass the 16 words.
After a stop the packer holds up to 31 bits and can give four bytes in its
first cycle. We worked the restarts by hand (a stop ends only when a copied
block is freed), and they also fill at most the 16 words. The writer unit case
``mel-stop`` stops the packer with such a three-byte cycle behind a waiting
block of 13 words and of 14 words. Note that a packer giving four bytes a
cycle in uneven bursts could overwrite a waiting block's first word, so the
writer relies on the MEL packer's rate.

No block comes near the 60-byte limit. A quad codes a MEL symbol only when
its context is zero, and a quad pair of the first line pair codes one more
when both its quads have u_off set, so a 128x8 block (four line pairs of 32
quad pairs) codes at most 3 x 32 + 2 x 96 = 288 symbols. A run of zeros
costs one bit for every 2^e symbols, and a one costs 1 + e bits and lowers
the MEL state, where e is the state's exponent (0 in states 0 to 2, 1 in
states 3 to 5). The most bits come from alternating zeros and ones between
states 2 and 3, three bits for every two symbols, which gives at most 431
bits, or 54 bytes, for 288 symbols. Stuffing needs eight ones in a row, and
each one bit of the code takes at least one symbol, so a stuffed byte costs
more symbols than the alternation. A search over every sequence of up to 288
symbols through the model's MEL coder, with its stuffing and termination,
confirms 54 bytes as the most (model test
``test_mel_bytes_within_staging_limit``). The smaller blocks code fewer
symbols.

The cleanup fits when all cleanup bytes of the band fit between the fronts.
Otherwise every candidate of the lane is invalid and the lane stops writing.
The model also marks the cleanup invalid when a block has more than 64 MEL
bytes, which no block reaches, so the model's rule and the RTL agree on
every band. SigProp has priority over MagRef: where the refinement fronts
meet, MagRef stops writing and SigProp goes on over the MagRef bytes already
written, up to the last cleanup byte of the downward front. The two-pass
candidate is valid when the cleanup and SigProp bytes fit the buffer, and
the three-pass candidate when all bytes of the band fit. For
example, 1,500 cleanup, 150 SigProp and 420 MagRef bytes leave a valid
two-pass candidate of 1,650 bytes. Fitting depends only on the band's own
bytes. A stream that has stopped writing no longer waits for the write
port.

A lane reports, per band: the cleanup, SigProp and MagRef byte totals, the
three fit flags (cleanup, SigProp, MagRef), and per block the five stream lengths, which u_cod reads
through ``length_block``. The lane writes through port A; the output reads
through both ports, 8 bytes a cycle, while the lanes are idle.

Rate control
------------

**Plane estimate.** On ``estimate_request`` rate control reads the 16
bins *H(e)* and computes, for each plane q from 15 down to 0,

.. code-block:: text

   S1(q) = sum of H(e) for e > q
   S2(q) = sum of e * H(e) for e > q
   V(q) = S2(q) - (q - 2) * S1(q)
   bytes(q) = V(q) / 8                 (integer division)
   safe(q) = 3 * V(q) / 8              (integer division)

that is, bytes(q) counts each significant coefficient with its magnitude bits
above q, a sign bit and one more bit for the VLC and UVLC codes. The limits
are [p_min, p_max'] with p_max' = max(p_min, p_max), and the budget is taken
as at most 2,048, the lane buffer's size.

The *safe plane* is the smallest q within the limits whose safe(q) is at most
the budget. The plane p is one below the safe plane if that plane is within
the limits and its bytes(q) is at most the budget, and the safe plane
otherwise. If no plane is safe, p is p_max'. The signed 4-bit plane offset is
then added and the result held to the limits again. Rate control keeps p with
the half.

So lane 1 codes at the safe plane or above it, and lane 0 one plane deeper,
where the plain estimate says the band may still fit. For example, the
workload's texture band at 1,536 bytes has bytes(6) = 1,023 and bytes(7) =
432, so its safe plane is 7 (safe(7) = 1,297) and p = 6, where lane 0 sends
1,412 bytes in one pass. A band of sparse bursts at the same budget has
bytes(0) = 1,305, and its cleanup takes 1,907 bytes at plane 0 and 1,693 at
plane 1. Its safe plane is 5 (safe(5) = 1,472), so p = 4, and lane 0 sends
1,306 bytes in three passes.

The factor of 3 comes from the model sweep in the release 1.1 run record.
With it no band of the sweep at 1,024, 1,536 or 2,048 bytes is sent empty,
and the workload keeps its planes and bytes. The plain estimate falls short of
the real cleanup bytes, because every sample of a significant quad pays for
the quad's largest exponent and sparse quads pay the VLC and MEL codes alone.
The shortfall grows at coarse planes, where few coefficients are significant
(the sweep's lane 1 ratio), and in the first band after ``rst_n`` or after a
band with no level-3 energy, because the band's own level-3 bins are not yet
counted. The margin does not cover a band whose own level-3 coefficients
carry most of its bytes after such a band, nor sparse detail of small
amplitude at budgets under about 300 bytes (design review findings 41 and
42). Such a band can still go out empty, and the overrun is counted.
Release 1.0 took p as the smallest plane in the limits whose bytes(q) fitted,
so both lanes could overflow and the band went out empty, as the bursts band
above did. The walk compares safe(q) and bytes(q - 1) at each step instead of
bytes(q), keeps no other state and takes as many cycles as in 1.0.

**Choice.** Lanes start a band once its estimate is done and u_cod has sent
the band before.
When both lanes report, the candidates are taken in this order: lane 0 with
three, two and one passes, then lane 1 with three, two and one. A candidate's
total is the cleanup bytes, plus the SigProp bytes for two or three passes,
plus the MagRef bytes for three. The first valid candidate whose total is at
most the budget (taken as at most 2,048, as in the estimate) is chosen. If none is, the band is
sent with every block empty and an overrun is counted. A candidate with two
or three passes is valid only at a plane above 0 and when its fit flags are
set (see the lane buffer).

Output stream
-------------

A band leaves as 64-bit words on ``cod_data``, bytes little-endian (byte 0 in
bits 7:0), with ``cod_last`` on its last word:

1. band header;
2. ten block headers, one per word, in block order;
3. the payload: for each non-empty block, its cleanup segment and then its
   refinement segment, all blocks back to back, zero-padded to a whole word.

The field layout of both headers is in the interface document.

u_cod holds no block headers. After the sweep that totals the payload, each
block header is formed from the chosen lane's lengths in the cycle it is
loaded into ``cod_data``. The lengths come through one register,
``length_block``, shared by the sweep, the header words and the piece walk, so
the headers and the walk each get it at least every other cycle, which costs
at most a few cycles a band. A buffer read goes from u_cod's piece registers
straight to the lane's address flops. The realigner rotates the captured word
pair by the chunk's offset less the pending fill and packs it in the same
cycle, so a word reaches the queue or ``cod_data`` four cycles after its read
is issued (the lane's address flop, the memory, the lane's capture flop and
the packing). Each read takes one credit, which comes back when the word is
loaded into ``cod_data``. With four credits a read can be issued every cycle,
but a read that ends a piece (a block's MagSgn, its MEL and VLC, its SigProp
or its MagRef bytes) gives less than a whole word. A packet can therefore
have up to one idle cycle for each piece and a few more while ``cod_ready``
is high, about 40 a band at most. The queue
never holds more than four words, its depth.

Band timeline
-------------

The table follows band *n* at the sustained rate, in cycles from its first
input word, together with the input of band *n* + 2, which uses the same store
half. The figures are from the bench run ``workload`` on the RTL of commit
2195d96, and the noise run's are in brackets where they differ.

=====================================================  ===============
Event                                                  Cycle
=====================================================  ===============
last input word of band *n*                            2,047
``level2_done`` of band *n*                            2,575
estimate done, lanes start                             2,598
``level3_done`` of band *n*                            3,293
last level-1 read issued (``level1_free``)             3,727 (3,976)
last read issued (``half_free``)                       3,856 (4,104)
output of band *n* ends                                4,094
band *n* + 2: word 0 (needs ``half_taken``)            4,096
band *n* + 2: word 256 (needs ``level1_free``)         4,352
band *n* + 2: word 768 (needs ``half_free``)           4,864
=====================================================  ===============

The lanes read the cleanup scans of levels 1 and 2 (480 quad pairs) before
``level3_done`` and wait there for the level-3 blocks, so a band's reads take
about 1,260 cycles, of which about 200 are that wait. The narrowest margin is
at word 256 of band *n* + 2: 625 cycles on the workload and 376 on the noise
run, whose lanes stall while they fill their buffers. The output of band
*n* - 1 must end before the lanes start band *n*, about 550 cycles before
then on the workload.

In version 2.0 ``level2_done`` and ``level3_done`` move by one cycle at
most, and the output of a band ends between one cycle earlier and four
cycles later, from the output unit's shared length port and the lanes'
packer turn (a few cycles a band), so the figures above stand within a few
cycles and the model's timeline is unchanged. The bench's band cycles and
input stall are the same.

These two margins are one budget, not two. Packer stalls and ``cod_ready``
holds both make a band's lanes later, and a band whose lanes start late uses
up the wait for level 3 of the band after it (about 215 cycles) before it
delays that band too. The input does not stall while, for every band *n*,
its last level-1 read comes before word 256 of band *n* + 2. On the workload
that holds roughly while twice the packer stalls of a band plus the
``cod_ready`` hold of the band before stay under 1,390 cycles. A band is sent
about 2,050 cycles after its last input word.

Ring and configuration
----------------------

The ring frame format, the register map and the commit and status handshakes
are in the interface document. The data that crosses between ``ring_clk``
and ``clk`` sits in holding registers without reset, which change only under
a request and acknowledge handshake; only the handshake flops are reset.

Resets
------

``rst_n`` alone resets the clk side. It then fetches the last committed
configuration from the ring side, and ``smp_ready`` stays low until the fetch
completes. The set it starts on is the ring side's committed set as it
stands once the clk side's reset has ended, with every commit written while
``rst_n`` was held. The ring side answers the fetch only while it holds a set
committed since its own reset, so after power-up, or after ``ring_rst_n``
followed by ``rst_n``, the slice waits for a commit.

The ring side keeps running during ``rst_n`` and may start a transfer then,
for the fetch or for a commit, which loads the holding registers before a
later commit of the same reset. In the last cycle of its 32-cycle settle the
clk side therefore acknowledges, without taking it, any transfer whose
request it already sees. Such a transfer may have been loaded before the
release. The fetch is still pending, so the ring side sends a fresh
transfer, and the clk side takes the first transfer that it sees after the
settle. A transfer loaded before the release raises its request within one
``ring_clk`` cycle, and the clk side sees it two or three ``clk`` cycles
later, well inside the 31 cycles from the release to the last cycle of the
settle within the clock range of the integration notes. A transfer
acknowledged this way delays ``smp_ready`` by one more handshake, a few
``ring_clk`` cycles.

``ring_rst_n`` alone resets the ring receiver, transmitter and registers.
The clk side keeps coding with its last committed configuration until the
next commit. After ``ring_rst_n`` the receiver waits for ``ring_in_frame``
low before it takes a frame. The pass-through register has no reset. Both
resets assert asynchronously and release through a two-stage synchronizer.

Test
----

``test_mode`` bypasses the reset synchronizers and holds every clock gate's
test enable high. ``scan_en`` selects shift. Chains 0 to 6 hold the ``clk``
flops, chain 7 the ``ring_clk`` flops; they are stitched in the layout.

Use in a codestream
-------------------

The blocks of a band are code-blocks of an ordinary HTJ2K tile: one 10-bit
component, three levels of the reversible 5/3 transform, two guard bits and
nominal code-blocks of 128x8 (xcb = 7, ycb = 3) with precinct sizes of
2^5 x 2^1 (LL3), 2^6 x 2^2, 2^7 x 2^3 and 2^8 x 2^4 by resolution, so that
each band is one precinct in every resolution. A subband's magnitude bits are
Mb = 11 for LL3, 12 for HL and LH and 13 for HH, and a block coded at plane q
has Mb - 1 - q zero bit-planes. The model's codestream writer builds such a
tile from the output, and the conformance test decodes it with an independent
decoder.

Size
----

Version 2.0 has the function of release 1.1 bit for bit, with the same
ports, memories, clocks and modes, and at least 20% less standard-cell area
after layout: at most 2,147,384 um2 against 2,684,230 in release 1.1, in a
die of at most 6,320,000 um2 at 53% utilization and 1.3:1, which the RTL
freeze then fixed at 6,017,822 um2. The requirements give the slice about
31,000 cells, and the specification's limit allows 1.5 times that, 46,500
synthesized cells without buffers and ties. The slice misses it by far:
release 2.2 synthesizes to 116,699 cells, 108,204 of them without buffers
and ties (run 76), so its size check fails and the slice is not signed off while
that miss stands. Coming near 31,000 cells would take a new architecture
(see Release 1.1 for comparison). The table
gives each unit of the released RTL, with the post-freeze changes, from a
synthesis that keeps the units' borders (``make unit-sizes``). Each lane
row is one lane, and the slice holds two.

.. include:: unit_sizes.rst

Where the area goes
~~~~~~~~~~~~~~~~~~~

The area breakdown of release 1.1 (``make area-breakdown``, in
``doc/area_breakdown_1_1.rst``) shows where the area of 1.1 goes. Of
2,210,000 um2 of synthesized cells, the 21,777 flops take 1,067,000 and the
logic that selects and enables their inputs another 561,000. The layout then
adds 317,000 um2 for the scan swap (14.5 um2 a flop), 130,000 of setup
repair, 66,000 of clock tree and 18,000 of hold cells. Flops are thus the
main lever: each one removed saves about 64 um2 of scan flop and most of its
input selection.

By structure, the queues hold 4,396 flops (the lanes' input queues, the
bank write queues and the lifting's queues), the lane buffer writers 3,650,
the cleanup and refinement context 3,882 and the lifting datapaths 3,806. The
CxtVLC lookups are 78,000 um2 of logic without flops, and the five packers of
each lane 190,000 um2 with their shifters and byte stuffing.

Two changes of synthesis were weighed and left out. Synthesis that may join
equal and constant registers saves 585 registers and 118,000 um2, but the
sign-off pairs registers with the RTL by name, so we remove the same
redundancy in the RTL instead. Clock gates inferred by synthesis gate only 64
bits of this RTL, because its wide enables are already behind the
instantiated gates or are late, so the explicit gates stay the method.

Area plan
~~~~~~~~~

Every change keeps the output words, the band of 2,048 cycles and the
packer loop in one cycle. The table gives each unit's synthesized flops and
area in release 1.1 and the target of 2.0.

=========================================  ===========  =========  ===========  =========
Unit                                       Flops (1.1)  um2 (1.1)  Flops (2.0)  um2 (2.0)
=========================================  ===========  =========  ===========  =========
Lane writer, each lane                           1,825    180,027          900     95,000
Lane input queues, both lanes                    2,160    177,000        1,080     95,000
Lane coder and control, each lane                3,053    374,157        2,450    285,000
Store                                            3,050    324,940        2,200    250,000
Lifting                                          4,636    398,478        3,300    300,000
Output, ring, sample input, rate control         1,877    162,690        1,400    128,000
=========================================  ===========  =========  ===========  =========

The lane coder row holds the decode, the cleanup and refinement coders, the
packers and the lane's own pipeline and control. The input queues' area in 1.1 is an
estimate from their 2,160 flops and the input selection of each.

That gives about 15,600 flops and 1,600,000 um2 of synthesized cells. With
the scan swap (226,000 um2) and the layout's repair, tree and hold cells
(about 180,000 against 232,000 in 1.1) the final standard cells come to about
2,010,000 um2, 7% under the goal.

The structures that change, with their cost in cycles:

* **Lane input queue.** Both lanes take every quad pair in the same cycle,
  because the store issues a read only when every lane has a credit, so
  their queues hold the same entries at the same write index. One storage of
  eight entries with a read pointer, a count and a registered credit per lane
  replaces the two queues. An entry is written again only after both lanes
  have taken it, which the credits already ensure. No cycle is lost.
* **Bank write queues.** The depth follows from the store's own argument: a
  queue of depth D holds every write while each window of n cycles brings at
  most n + D - 1 writes to its bank, and level 1 brings at most three writes
  in four cycles. Writes keep priority over reads, so the depth costs no
  read cycle.
* **Histogram.** Bin 0 is never read by the estimate, which sums bins
  above the plane, and a count needs only the width that a band can fill:
  3,840 coefficients at levels 1 and 2, 256 at level 3.
* **Lane writer.** One word assembler per front, since a front takes
  MagSgn then SigProp (upward) or VLC and MEL then MagRef (downward), never
  two streams at once, and queues sized by what the packers produce against
  the free cycles of port A. Any new stall of a packer comes out of the
  margin for packer stalls at word 256 of band n + 2, 625 cycles on the
  workload and 376 on the noise run, which must stay within a few cycles.
* **Lane coder.** One shifter and byte stuffer for each pair of packers that
  never write in the same cycle: MagSgn with SigProp, VLC with MagRef,
  because the cleanup scans of a band end before its refinement scans
  begin. Pipeline and context registers carry only the bits that later
  stages read. The MagSgn loop stays a single cycle with no exception.
* **Lifting.** Level 2 runs at a quarter and level 3 at a sixteenth of the
  sample rate, so they share one datapath in time, with registers as wide as
  their level needs and queues sized by the schedule. ``level2_done`` and
  ``level3_done`` may move by a few tens of cycles at most.
* **Output unit and the small units.** The output queue is sized by the
  buffer read's latency against one word a cycle, and equal registers go.
* **Layout.** Each group of up to eight constant loads gets its own tie
  cell instead of a buffer tree from one, the hold margin goes to the memory
  inputs only, and the clock tree aims at a clock-path slew of 0.18 ns, which
  gives smaller leaf buffers (the floorplan document has the figures).

Nothing of the function, the throughput, the memories, full scan or clock
gating is cut. The outline is fixed at RTL freeze from the frozen RTL's first
routed pass (see the floorplan document).

Result
~~~~~~

The frozen RTL has 15,893 flops and 1,655,052 um2 of synthesized standard
cells in a flat synthesis, against 21,763 and 2,211,871 in release 1.1, and
its layout at the frozen outline ends with 1,992,701 um2 of cells at 53.1%
(run 42), 25.8% under release 1.1. The lane writer (1,444 flops a lane), the
lane coder (17% smaller) and the store with the lanes' queue (3,601 flops)
missed their targets, and the lifting (3,011 flops) and the small units
(1,259) beat theirs. The writer keeps its per-block length tables, which
the output unit reads after the band, and the MEL staging store, and the
store keeps eight entries in each bank's write queue, because the
testbench fills them to eight. The area breakdown of the frozen RTL's
layout is in ``doc/area_breakdown.rst``.

The changes after the freeze (see RTL freeze) add 317 flops for the port-3
flow control, so the slice has 16,210 flops and 1,693,985 um2 of
synthesized cells, and its layout at the same outline ends with 2,031,257
um2 of cells at 53.7% (run 50), 24.3% under release 1.1.

Release 1.1 for comparison
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 had about 138,000 cells with two lanes. The first plan of the
slice gave it about 31,000 cells, some 8,000 flops and 0.75 mm2 of
synthesized cells, but each lane codes a whole quad pair a cycle: its
cleanup coder looks up two CxtVLC codes and forms the MEL and U-VLC parts in
the same cycle, five packers each carry their own shifter and byte stuffing,
and the writer queues words for both ends of the lane buffer.

RTL freeze
----------

The RTL of version 2.0 was frozen at commit a0531e4, once its placed cell
area met the goal with room for the clock tree and repair (1,958,848 um2 at
a trial placement on the 1.1 outline, run 39). The outline was then fixed from
the first routed pass on it, run 41 (see the floorplan document): 1,988,898 um2 of
routed cells give a core of 2,757.60 x 2,105.46 um. A later RTL change needs
a reason from a report, a review finding or a failing test, and is recorded
here with it.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Commit
     - Change
     - Reason
   * - a0531e4
     - The lane writer waits for room when its final flush finds the queue
       full, where release 1.1 dropped the last part word. No run of the
       bench and no band of the lane testbench reaches the case in either
       release, but the writer testbench's streams of four bytes a cycle
       do.
     - Found while resizing the writer's queues, before the freeze. Writer
       unit bands ``flush-full``, one for each front, which fail on the
       writers of releases 1.0 and 1.1 with the last SigProp or MagRef part
       word missing.
   * - d24e20e
     - The ring's LAST register keeps the lane bits that ``LANES`` needs,
       bits 3:2 with three lanes, where it kept bit 2 alone at any number of
       lanes. With two lanes the synthesized netlist is the same as before.
     - Found on reading: the requirements allow one to three lanes, and with
       three lanes lane 2 read back as 0. Ring unit testbench case
       ``last_lane``, run with one, two and three lanes.
   * - 4ce692a, 5358bfa
     - Port 3 writes a bank only on the store's room flag, and a level-2/3
       step starts its high-row read only when the port-3 queue, now sixteen
       entries, has places for all its half-quads, so no write queue of the
       store or the lifting can overflow. The twelve bench runs give the
       same figures. 317 more flops.
     - Design review finding 47; store unit case ``deep_pressure`` and
       lifting unit case ``room_holds``, and the formal proof of the room
       limit (``tests/test_store_room.py``), which fails at a limit of
       seven.
   * - 40a6d51
     - No RTL change. The specification states the lane writer's MEL limit
       as the RTL's 60 bytes a block, with the 54-byte bound of a 128x8
       block and the worst case of the stop, in which eight bytes fill the
       staging store's last two words.
     - The specification said 64 bytes where the RTL stops at 60. The
       model's search of the bound (``tests/test_mel_bound.py``) and the
       writer unit cases ``mel-limit`` and ``mel-stop``. A copy that stops
       at 14 words failed ``mel-limit``, and one that stops at 16 failed
       both.
   * - 8f5f6cc
     - Simulation only: the lifting's assertion ``ring_row_read`` checks
       every level-2/3 ring read against the row its job needs. The
       netlist is byte for byte the same.
     - Design review finding 47; ``room_holds`` with refusals starting in
       30 of 100 cycles wrote wrong level-2 values and no assertion fired.

Release 2.1
~~~~~~~~~~~

Release 2.1 changes the 2.0 RTL by a patch that is laid out as an ECO on the
2.0 database, so the 2.0 sources stay as they were frozen.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Commit
     - Change
     - Reason
   * - 0d2ead0, 8e66ec2
     - The sample input holds the first word of input rows 2, 6, 10 and 14
       of every band until the lifting has no level-2 job posted, queued or
       running (``level2_idle``), or at row 2 of a tile until at most the
       tile before's closing job is left (``level2_closing``), so level 1
       never overwrites an LL1 row that a job has not read, whatever the
       store refuses. The ready gate is worked out for both possible next
       words, so that the late ``smp_valid`` only picks one. The slice also
       stops elaboration unless ``LANES`` is one to three. The twelve bench
       runs give the same figures and words as 2.0, and at two lanes the
       range check leaves the synthesized netlist byte for byte the same.
       No register is added.
     - Design review findings 53 and 54: the store may refuse port 3 more
       than the lifting of 2.0 could take; findings 59 and 60 for the
       refinement. Lifting unit cases ``room_worst``, ``room_58`` and
       ``room_58_random`` (which fail on 2.0 with a ring overrun),
       ``room_tile_turn`` (which fails without the refinement) and the slack
       floor of every case; the
       slice case ``row_gaps``; the formal harness of the ring wait
       (``tests/test_ring_wait.py``), which proves the level-2 job queue
       and fails both broken copies but leaves the whole claim open; the
       sample input's unit testbench on the new gate; ``make
       elaborate-lanes`` at zero and four lanes.

Release 2.2
~~~~~~~~~~~

Release 2.2 changes the 2.1 RTL by a patch that is laid out as an ECO on the
2.1 database, so the 2.1 patches and the 2.0 sources stay as they were.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Commit
     - Change
     - Reason
   * - 76f14de
     - In the last cycle of its settle after ``rst_n`` the clk side of the
       ring interface acknowledges, without taking it, a transfer whose
       request is already up, and takes the fresh transfer that the pending
       fetch brings. After ``rst_n`` it thus starts on the committed set
       with every commit written while ``rst_n`` was held (see Resets). The
       twelve bench runs give the same figures and words as 2.0. No
       register is added.
     - A commit written while ``rst_n`` was held was not applied to the
       first tile after the release. Ring unit cases
       ``commit_in_clk_reset``, ``two_commits_in_clk_reset``,
       ``commit_in_flight`` and ``commits_in_clk_reset_random``, and the
       slice cases ``commit_in_reset`` and ``commit_in_reset_same_tile``,
       which fail on the 2.1 RTL.

Release 1.x
~~~~~~~~~~~

The RTL of release 1.0 was frozen at commit 1260039, and its outline was
fixed from the first routed pass on it. Its later changes were these.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Commit
     - Change
     - Reason
   * - 131528d
     - The ring side answers the clk side's fetch only after a commit since
       its own reset.
     - Design review finding 30.
   * - 2195d96
     - Estimate from the band's own level-1 and level-2 bins, lanes started
       on ``level2_done``, the store half released in three steps.
     - Design review findings 28 and 31; bench runs ``limits`` and
       ``noise``.
   * - 2195d96
     - SigProp priority over MagRef in the lane buffer, and a third fit flag.
     - Design review finding 29.
   * - 1546f93
     - Release 1.1: the plane estimate aims lane 1 at the safe plane, at
       three times the estimate, and lane 0 one plane deeper. The change is a
       patch applied to a copy of the 1.0 RTL and laid out as an ECO on the
       1.0 database.
     - Bands sent empty on 1.0 (bench run ``estimate``, the model sweep of
       release 1.1).
