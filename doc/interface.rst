Beppu-HTE slice interface
=========================

This is what is seen at the ports and registers of ``hte_slice``. The coding
itself is described in the specification.

Ports
-----

===================  ====  =====  ========  =======================================
Port                 Dir   Width  Clock     Meaning
===================  ====  =====  ========  =======================================
clk                  in    1                core clock, 115 MHz
rst_n                in    1                clk-side reset, active low
smp_data             in    32     clk       two samples (9:0 even, 25:16 odd), bit 31 start of tile
smp_valid            in    1      clk       sample word valid
smp_ready            out   1      clk       sample word accepted when high with smp_valid
cod_data             out   64     clk       coded output word, bytes little-endian
cod_valid            out   1      clk       output word valid
cod_last             out   1      clk       last word of a band
cod_ready            in    1      clk       output word taken when high with cod_valid
ring_clk             in    1                ring clock, 40 MHz, asynchronous to clk
ring_rst_n           in    1                ring-side reset, active low
ring_in_data         in    1      ring_clk  serial frame bit, most significant first
ring_in_frame        in    1      ring_clk  high during the 32 bits of a frame
ring_out_data        out   1      ring_clk  forwarded and answered frames
ring_out_frame       out   1      ring_clk  frame marker of ring_out_data
pt_in_data           in    256    clk       pass-through data from the south
pt_in_valid          in    1      clk       pass-through valid
pt_in_tag            in    15     clk       pass-through tag
pt_out_data          out   256    clk       pt_in_data one cycle later, to the north
pt_out_valid         out   1      clk       pt_in_valid one cycle later
pt_out_tag           out   15     clk       pt_in_tag one cycle later
test_mode            in    1                reset bypass and clock-gate test enable
scan_en              in    1                scan shift enable
scan_in              in    8                scan chain inputs
scan_out             out   8                scan chain outputs
===================  ====  =====  ========  =======================================

Both streams follow the usual valid/ready rules: a word is transferred in a
cycle where valid and ready are both high, and valid, once high, holds with
its data until the transfer. ``smp_ready`` may fall without a transfer.
``cod_data`` and ``cod_last`` are zero while ``cod_valid`` is low, and
``ring_out_data`` is low while ``ring_out_frame`` is low.

Output stream
-------------

A band is one packet of words, ``cod_last`` marking the last.

**Band header** (word 0):

=======  ==============================================================
Bits     Field
=======  ==============================================================
1:0      passes of the chosen candidate (0 when nothing fitted)
3:2      chosen lane
7:4      cleanup plane of the chosen lane (p + lane)
8        last band of its tile
9        overrun: no candidate fitted, every block is empty
15:10    zero
23:16    band index within its tile
31:24    zero
47:32    payload bytes (sum of the block segment lengths)
63:48    zero
=======  ==============================================================

**Block header** (words 1 to 10, block 0 to 9):

=======  ==============================================================
Bits     Field
=======  ==============================================================
1:0      passes of this block (0 for an empty block)
3:2      zero
7:4      block index
19:8     cleanup segment length in bytes
31:20    refinement segment length in bytes (0 for one pass)
63:32    zero
=======  ==============================================================

**Payload** follows from word 11: each block's cleanup segment and then its
refinement segment, block 0 to 9, back to back, the last word padded with
zero bytes. A band with no payload ends at word 10.

Ring frames
-----------

A frame is 32 bits sent most significant first, with ``ring_in_frame`` high
for exactly those 32 cycles. Frames are separated by at least one cycle with
``ring_in_frame`` low. A frame whose marker falls before 32 bits is dropped,
and bits after the 32nd are ignored until the marker falls.

=======  =========  ================================================
Bits     Field      Meaning
=======  =========  ================================================
31:30    op         0 idle, 1 write, 2 read, 3 response
29:26    hop        number of slices still to pass
25:24    zero
23:16    address    register address
15:0     data       write data, or read data in a response
=======  =========  ================================================

Every frame leaves on ``ring_out_*`` exactly 34 ``ring_clk`` cycles after
its first bit arrives. A write or read with hop 0 is for this slice: the
slice performs it and forwards a response frame (op 3, hop 0, the same
address). A write's response carries the frame's 16 data bits as received,
not the register's masked value, and a read's response the read value. A
write or read with a non-zero hop is forwarded with hop reduced by one.
Responses and idle frames are forwarded unchanged. A slice is thus
addressed by its position on the ring, with no strap pin.

Registers
---------

=======  ==========  ====  =========  =============================================
Address  Name        Type  Reset      Fields
=======  ==========  ====  =========  =============================================
0x00     ID          ro    0x4854     identification
0x01     BUDGET      rw    1536       11:0 byte budget per band
0x02     PLANES      rw    0x00A0     3:0 p_min, 7:4 p_max
0x03     OFFSET      rw    0          3:0 signed plane offset
0x04     TILE        rw    8          7:0 bands per tile (0 is taken as 1)
0x05     COMMIT      rw    0          write: commit 0x01 to 0x04; read: 0 busy, 1 committed
0x08     BANDS       ro    0          15:0 bands chosen since rst_n
0x09     OVERRUNS    ro    0          15:0 bands sent with the overrun bit since rst_n
0x0A     LAST        ro    0          1:0 passes, 3:2 lane, 7:4 plane, 15:8 band index
0x0B     DROPS       ro    0          15:0 words dropped while waiting for a tile
=======  ==========  ====  =========  =============================================

Other addresses read as zero and ignore writes. Registers 0x01 to 0x04 are
working copies. A write to COMMIT, whatever its data, copies them into the
committed set and sends that set to the clk side through the handshake. The
committed flag (bit 1 of COMMIT) is set by the first commit after
``ring_rst_n``. The clk side's fetch after ``rst_n`` is answered only while it
is set, so after power-up no sample is accepted until the first commit. A
COMMIT written while a transfer is busy updates the committed set at once, and
one more transfer follows the current one. A read response carries the value
of the register in the cycle its frame was received. The status registers
0x08 to 0x0B are copies of clk-side counters. BANDS, OVERRUNS and LAST count
a band when rate control chooses it, before its packet leaves, so BANDS reads 1
while the first band's header still waits on a low ``cod_ready``. The copies
are refreshed after each change of a clk-side counter, a dropped word included,
and after ``rst_n``. The counters wrap from 65,535 to 0.

The lane field of LAST keeps only the bits that the slice's lanes need
(parameter ``LANES`` of ``hte_slice``, one to three): none with one lane,
bit 2 with two and bits 3:2 with three. A lane bit that is not kept reads as 0.

Where requests meet
-------------------

* **Lifting writes and lane reads on one store bank.** The write goes first;
  the read waits. Two kinds of write meet a band's reads. The band's own
  level-3 rows are still written while its level-1 and level-2 blocks are
  read, but no level-3 block is read before ``level3_done``. The next band
  of the same half writes only parts of the half that have been read
  already, because the sample input holds it at words 0, 256 and 768 until
  the store releases the half step by step (see the specification). The
  outcome therefore does not depend on the order.
* **Level-1 writes of the lifting and its level-2 reads of the LL1 ring.**
  From release 2.1 on the sample input holds words 256, 768, 1,280 and
  1,792 of a band while a level-2 job still has to read the ring slot that
  the row starting there overwrites, so the job's reads always go first,
  whatever the store refuses. In release 2.0 the write could go first when
  the store held the lifting's port 3 back for long (its erratum in the
  integration notes).
* **The two ports of a lane buffer.** The lane writes through port A while it
  codes. The output reads through ports A and B only while every lane is
  idle, so the ports never meet on one address.
* **A commit against a start-of-tile word.** The tile takes the committed
  set that the clk side holds in the cycle its start-of-tile word is accepted.
  A commit that completes in a later cycle applies from the next tile.
* **A ring frame against ``ring_rst_n``.** A frame that is being received or
  sent when ``ring_rst_n`` asserts is lost. After release the receiver waits
  for ``ring_in_frame`` low, so it never takes the tail of a frame, and the
  transmitter sends only whole frames, so the next slice never sees the
  tail either. A frame whose first bit is sampled at the first, second or
  third ``ring_clk`` edge after the release of ``ring_rst_n`` is lost too: two
  of these cycles are the reset synchronizer's, and in the third the receiver
  must see the marker low. A frame is taken from the fourth edge on.
* **A commit against ``ring_rst_n`` or ``rst_n``.** A ``ring_rst_n`` can end
  a transfer early; the clk side then keeps its previous set, never a mix of
  two. After ``rst_n`` the clk side starts on the ring side's committed set
  as it stands once the clk side's reset has ended. That set includes every
  COMMIT written while ``rst_n`` was held, whatever transfer was in flight
  when ``rst_n`` asserted or started while it was held, and a start-of-tile
  word that waits through the release is coded with it.

Resets alone
------------

=============  =============================================================
Reset          Effect
=============  =============================================================
rst_n          The clk side returns to idle and drops the bands in flight,
               including a packet being sent, whose words stop without
               cod_last. The sink must therefore be reset with the slice; the
               first word after reset is always a band header. smp_ready is
               low until the clk side has fetched the last committed set,
               which the ring side gives only once a set has been committed
               since its own reset. The ring side and the pass-through keep
               running.
ring_rst_n     The ring registers return to their reset values, the committed
               flag is cleared and frames in flight are lost. The clk side
               keeps its committed set and goes on coding. A later rst_n
               waits for a new commit.
=============  =============================================================
