Beppu-HTE slice floorplan
=========================

The slice is hardened flat, with its eight memories placed by hand. The die is
a 1.3:1 rectangle, wider than tall. A column of six memories stands along the
west edge, the two lane buffers sit in the east corners, and a pass-through
column runs from the south edge to the north edge between them.

.. image:: layout.png
   :width: 100%

The picture is the final layout with its wiring hidden. Standard cells are
coloured by unit, the memories are outlined, and the pass-through column is
shaded, with its register band in red at mid-height.

Die and core
------------

Every size follows from one number, the core width in ``flow/settings.tcl``.
The width is cut to whole sites, the die is that width plus a margin on each
side, its height is the die width over 1.3, and the core height is cut down to
whole rows. The margins are 20.16 um
across (42 sites) and 22.68 um up (6 rows), so the core starts on the cells'
grid and the tracks of every layer stay in step with the sites and rows.

=================  ===================  =====================
Item               Size (um)            Derivation
=================  ===================  =====================
Core               2,757.60 x 2,105.46  5,745 sites, 557 rows
Die                2,797.92 x 2,150.82  core plus margins
Aspect             1.301                die width over height
=================  ===================  =====================

The outline is fixed at RTL freeze from the routed area of the frozen RTL's
first full pass at 53% utilization. The pass may run on any larger outline.
Its final cells (scan flops, clock tree, repair, hold and tie cells, fill left
out) and the memories' 1,088,071 um2 are divided by 0.53 to give the core area
*A* that the outline must hold. With the margins *mx* and *my* and the die at
1.3:1, the core height is about (*W* + 2 *mx*) / 1.3 - 2 *my*, so the narrowest
core width *W* solves::

    W * ((W + 2 mx) / 1.3 - 2 my) = A

*W* is rounded up to whole sites and widened a site at a time until the core,
cut to whole rows, holds *A*. ``make check-route`` prints this for the routed
layout, and the result becomes the core width. Every other size of the
floorplan follows from it, as the sections below describe.

=========================  ===========  ==========  ===========  ===========  =========
Routed pass                Cells (um2)  Core (um2)  Core width   Core height  Die (um2)
=========================  ===========  ==========  ===========  ===========  =========
Release 1.1 (run 17)       2,658,300    7,068,625   3,040.80     2,324.70     7,302,439
1.1 RTL, 2.0 flow, run 36  2,652,479    7,057,642   3,040.80     2,324.70     7,302,439
Frozen 2.0 RTL (run 41)    1,988,898    5,805,602   2,757.60     2,105.46     6,017,822
Goal of version 2.0        2,150,000    6,109,568   2,829.60     2,162.16     6,335,406
=========================  ===========  ==========  ===========  ===========  =========

Release 1.1 took 3,048.00 um (6,350 sites) from the same arithmetic with
1,100,980 um2 counted for the memories. Version 2.0 takes 2,757.60 um (5,745
sites) from the first routed pass of its frozen RTL (run 41), which ran on a
core of 2,760.00 um and reached 53.0% there. Note that at exactly the goal of
2,150,000 um2 of cells the die comes out just over its own goal of
6,320,000 um2. The die goal holds for routed cells of up to 2,145,000 um2, a
core width of 2,826.72 um and a die of 2,867.04 x 2,203.74 um.

The routing tracks of Metal1 to Metal5 are laid at 0.48 um across (the site
width) and 0.42 um up (a ninth of a row), so every cell pin sits on a track in
both directions.

Memories
--------

All memory pins are on the bottom edge of the LEF view. A memory placed MX
faces its pins up, one placed R0 faces them down, and no other orientation is
used. The memories are found by their masters: the store's banks and the
lifting's row memories are taken in name order, the lane buffers by lane.

==================  ===============  ======  =============================
Memory              Master           Orient  Place
==================  ===============  ======  =============================
bank 0 (half A)     1P 512x64        MX      west column, south edge
bank 1 (half A)     1P 512x64        R0      above channel A
row memory 0        1P 256x64        MX      back to back with bank 1
row memory 1        1P 256x64        R0      above the lifting logic
bank 3 (half B)     1P 512x64        MX      back to back with row memory 1
bank 2 (half B)     1P 512x64        R0      north edge, above channel B
lane buffer 0       2P 512x32        MX      south-east corner
lane buffer 1       2P 512x32        R0      north-east corner
==================  ===============  ======  =============================

The two banks of a half face each other across a channel, so the store's
logic for that half sits between their pin rows. The row memories face the
lifting logic between them, and the lane buffers face the lanes.

**Channels.** Each bank drives 64 data outputs and reads 64 data, 64 mask and
about 13 control pins. The store captures every output in a flop at the
memory and drives every input from a flop, which makes about 205 flops a
bank, or 410 scan flops of 63.5 um2 in a channel: 26,000 um2. Along the
784 um of a bank at a density of 0.6 that takes 55 um, and the write queues
and the wires that leave both pin rows need as much again. The channels are
therefore 120.96 um, rounded up to 122.40 um of whole rows.

**Lifting logic.** Whatever height the column leaves between the two row
memories goes to the lifting logic, and the flow stops if that is under
250 um. With the present core it is 1,060.58 um, or 832,000 um2 beside the
memories, against some 385,000 um2 of lifting logic and its 4,636 flops.

**Keep-outs.** Rows are cut 5.04 um round every memory, which removes two
rows above and below it. That leaves the router room to reach the Metal2 pins
along the edge without cell pins in the way. Memories that stand back to back
are 7.56 um apart, inside both keep-outs, so no cell is placed between them.

**Capture bands.** A memory's clock-to-output is 6.8 to 6.9 ns at the slow
corner, which leaves about 1.5 ns of the 8.695 ns cycle. The flops that
capture a memory's outputs, and those that alone drive its inputs, are
therefore fenced into a band along its pin edge, just outside the keep-out,
as deep as they need at the placement density (three rows for the 64 capture
flops of a bank). Without the band, the placer drew a bank's capture flop
1,250 um away towards the quad-pair multiplexer.

Store strip and pass-through column
-----------------------------------

East of the column a strip of 250 um holds the store's read path towards the
lanes. East of it the pass-through column is 350 um wide. Bit *i* of
``pt_in_*`` on the south edge and bit *i* of ``pt_out_*`` on the north edge
share one x position, in the same order (data 0 to 255, valid, tag 0 to 14),
so each wire runs straight up on its own Metal4 track.

**Bus pitch.** The 272 pins are 0.96 um apart, every second Metal4 track,
which spans 260.16 um and leaves about 45 um of the column on either side. The
free track between two bits takes vias and the store's traffic that crosses
the column on Metal3 and Metal5.

**Register band.** The one register stage is fenced into a band at
mid-height, as wide as the bus plus 10 um on each side. Its 272 scan flops
(17,270 um2) at a density of 0.6 across 280 um need 103 um, so the band is
113.4 um, the height of 30 rows. It is centred on the bus's mid-height, so
in the 2.0 outline it starts half a row off the rows' grid and holds 29
whole rows.

East region and pins
--------------------

Lane 0 is placed towards the south and lane 1 towards the north, next to
their buffers, with rate control and the output unit between them. The output
pins are in the middle of the east edge, between the lane buffers, and the
other pins on the west edge across from the lifting logic:

=====  ==============================================================
Edge   Pins
=====  ==============================================================
West   clk, rst_n, smp_*, ring_clk, ring_rst_n, ring_in_*, test_mode,
       scan_en, scan_in
East   cod_*, ring_out_*, scan_out
South  pt_in_*
North  pt_out_*
=====  ==============================================================

Signal pins and wires use Metal1 to Metal5 only. TopMetal2 belongs to the
chip.

Power grid
----------

The standard cells get Metal1 rails of 0.44 um on every row. TopMetal1 straps
of 2.2 um run upright across the whole core, VDD and VSS 37.8 um apart and a
pair every 75.6 um, and join the rails through via stacks. These straps are
the block's supply pins. The memories' supply pins (VDD!, VDDARRAY! and VSS!)
run upright on Metal4, so each memory gets horizontal Metal5 straps of 2.0 um,
a VDD and VSS pair every 20 um, which cross those pins and meet the TopMetal1
straps above. VDDARRAY! is tied to VDD.

Scan
----

Scan flops replace the plain ones after the floorplan, and the chains are
stitched after the first global placement, in snake order over bands of
37.8 um. Chains 0 to 6 share the clk flops in lengths that differ by one at
most, and chain 7 holds the ring_clk flops. A flop whose output feeds only
another flop's data pin (the first stage of a synchronizer) is followed by
that flop in its chain, so no chain ends on or leaves a first stage. The
``scan_en`` tree is built by placement repair within the library's fanout
limit of 8.

Spare cells
-----------

Ten clusters of spare cells are placed for metal-only changes. A cluster is
one row of two NAND2, two NOR2, two inverters, two buffers, a multiplexer and
two reset flops, with a tie-low cell that holds every input. Their outputs are
left open, and the flops have their clock and reset tied as well, so they sit
in reset and join no clock tree. Every instance name starts with ``spare_``,
then the unit and the cluster's index (``spare_lane0_1_mux2_1_0``).

============  ========  =============================================
Unit          Clusters  Place
============  ========  =============================================
Lane 0        3         spread along the lane's registers
Lane 1        3         spread along the lane's registers
Rate control  1         among its registers
Output unit   1         among its registers
Store strip   2         the store's registers east of the memory column
============  ========  =============================================

The clusters are placed after the chains are stitched and before the final
global placement. The first placement is queried for each unit's registers,
the unit is cut into as many slices as it has clusters along its longer side,
and a cluster goes to the median register of each slice. The spares are fixed
there, so placement and the later repairs work round them. The 120 cells take
1,851 um2, under 0.1% of the cell area, inside the frozen outline.

What the flow adds
------------------

Synthesis gives 2,212,820 um2 of standard cells for today's RTL. The layout
adds about 440,000 um2 on the way to the ECO's database, most of it for test
and for the library's fanout limit of 8. The figures below are the area
reports that every stage writes (``reports/STAGE_area.rpt``), in um2. The
last column is the flow of release 1.1 on the same RTL.

==================  ==========  ==========  ==========  ============  ==========  ===========
Kind                Synthesis   Placement   Tree        Global route  ECO         1.1 flow
==================  ==========  ==========  ==========  ============  ==========  ===========
Flops               1,066,214   1,382,295   1,382,567   1,382,567     1,382,567   1,382,573
Logic               906,795     907,400     908,829     908,829       908,829     908,367
Synthesis buffers   239,797     162,278     155,969     155,969       155,969     154,480
Repair buffers                  117,472     114,193     114,374       114,556     135,906
Clock tree                                  49,141      49,141        49,141      62,666
Hold cells                                  10,894      13,820        16,885      20,724
Tie cells           15          17,338      17,338      17,338        17,338      10,407
Port buffers                    4,745       5,323       5,342         5,342       5,414
Spare cells                     1,851       1,851       1,851         1,851       1,851
Total               2,212,820   2,593,378   2,646,106   2,649,233     2,652,479   2,682,387
==================  ==========  ==========  ==========  ============  ==========  ===========

"Synthesis buffers" counts the synthesized inverters as well. Setup slack
stays near 1 ns through the whole flow. The slacks below are in functional
mode, setup at the slow corner and hold at the fast one:

============  ===============  ==============  ===============  ==============
Stage         Setup (ns)       Hold (ns)       1.1 flow setup   1.1 flow hold
============  ===============  ==============  ===============  ==============
Placement     0.66                             0.83
Tree          1.03             0.05            0.98             0.10
Global route  1.08             0.08            1.03             0.15
Route         1.05             0.07            1.01             0.04
ECO           1.05             0.07            1.01             0.11
============  ===============  ==============  ===============  ==============

The sign-off's slack and electrical checks pass on the ECO's layout, with
1.069 ns of setup slack and 0.073 ns of hold slack.

**Scan.** Every one of the 21,763 flops becomes an ``sg13g2_sdfrbpq``, which
is 14.5 um2 larger, so the swap adds 316,000 um2. It is the largest addition
and it stays, since the test structure is full scan.

**Fanout.** The fanout limit of 8 binds every net, and most buffers of both
kinds are trees that spread one driver over more loads than that. The largest
are ``scan_en``, which reaches 21,763 scan enables through about 3,970
buffers (26,600 um2), and the synchronized reset, which reaches 3,938 reset
pins through 856. A tree needs at least one buffer for every seven loads, and
the trees of the placed design take 168,700 um2 against 151,400 um2 for that
least count of ``sg13g2_buf_1``, so little is left to gain there. Note that
repair grows the trees of ``scan_en`` and the reset partly as chains. The
``scan_en`` tree is up to 29 buffers deep, and the reset's worst recovery
path passes 29 buffers on the 3,048 um core (40 on the 2,750 um one) and
spends some 6 ns of the period in them, meeting with 2.3 ns to spare. Built again by place as a
balanced tree of ``sg13g2_buf_1``, the ``scan_en`` tree came out 1,400 um2
larger after repair, so the flow leaves these trees to repair.

**Placement.** The placement is timing-driven. The placer removes most of
synthesis's own buffers, then buffers and sizes on its estimate, which reads
about 0.4 ns worse than after the tree. Placed without timing, the same
netlist kept those buffers and came out 44,000 um2 larger and 4.25 ns short,
so the flow keeps the timing-driven placement. Setup repair proper runs from
the tree on.

**Tie cells.** Synthesis leaves one tie-high cell for the reset pins of the
17,662 flops that have no reset, and one tie-low cell for the memories' 1,302
test inputs (ten flops also have a constant data input). Placement used to
fan the first out through 3,047 buffers (20,300 um2), and repair gave every
memory pin its own tie cell (1,293 cells). The placement stage now cuts the
loads of each constant into groups of up to 8 by place and gives each group a
tie cell in its middle: 2,389 tie cells and no buffers, 17,338 um2 against
30,700 um2 before. The groups at memory pins are kept from repair, which
would otherwise split them again.

**Clock tree.** The 21,516 registers of ``clk`` hang in leaves of up to 8, so
the leaf count is fixed at about 2,750, and their size is set by the slew
that the tree aims at. Left to itself it aimed at 84 ps at the slow corner
and took ``sg13g2_buf_4`` and ``buf_8``. With a clock-path slew limit of
0.18 ns it aims at 139 ps, and most leaves are ``buf_2``. That saved
10,200 um2 of clock cells and 1,200 um2 of hold cells at the tree, for a skew
of 127 ps instead of 102 ps. The slowest register clock pin then reads 91 ps
at the typical corner on extracted wires, against the sign-off's 150 ps. A
limit of 0.2 ns saved 6,300 um2 more of clock cells, but doubled the skew to
247 ps and left the total 4,700 um2 larger.

**Hold.** Only the memory inputs need a hold margin. Their hold time is
0.32 ns at the fast corner, and the global route's estimate is optimistic
along their crowded pin edges. The margin (0.1 ns at the tree, 0.15 ns at
global route, 0.22 ns in the ECO) is set as extra hold uncertainty on the
memories' clock pins, on top of the clock's own from the SDC, and every other
endpoint keeps the SDC's 0.05 ns. Of the 1,969 hold cells of the 1.1 flow,
749 drove scan inputs, padded to the margin that was then applied everywhere.
The flow now ends with 1,449 hold cells, and no endpoint misses hold on
extraction after routing. About 1,300 of them stand at memory inputs, since
the flops that feed a memory sit on the same leaves of the tree as its clock
pin. Moving the memories' clock pins one or two buffers up the tree cut the
hold cells at the tree by 2,200 and 4,200 um2. Setup repair then no longer
removed the 3,159 buffers that it otherwise takes out, and the total grew by
6,500 and 8,400 um2, so the memory clocks stay on their leaves.

**Ports and spares.** Every port that switches gets a buffer, as the
sign-off requires, and the spare cells take 1,851 um2.

Post-route ECO
--------------

The memory inputs are repaired at global route with a hold margin of
0.15 ns, but the estimate there is optimistic at some of them, whose nets run
along the crowded pin edge. In run 21 the worst memory input ended at 0.028 ns at the sign-off,
although the global route had left every endpoint at 0.15 ns or more. The ECO
stage (``make eco``) therefore repairs the routed database on extracted wires.

Every extraction of the flow from routing on is read at the sign-off's RC
corners. The vias get the technology LEF's resistance back (the platform's RC
settings lower it tenfold for the estimates), and each corner reads its own
SPEF, whose capacitance is the nominal rules' times 1.12 at the slow corner
and 0.88 at the fast one. The flow's slack is then read on the same wires as
the sign-off's.

The stage measures, at the fast corner, how far each memory input's hold
slack dropped from the global route to extraction. Only pins under 0.30 ns at
global route count, since those are the ones that hold repair can reach. Pins
far above it drop more on long wires but end with slack to spare. The
largest such drop was 0.150 ns and 0.112 ns on nominal wires (runs 22 and
23), and 0.151 ns once read at the corners (run 24). On a trial core of
2,750 um (see Smaller outlines) it was 0.186 ns, at ``B_ADDR[2]`` of lane 0's
buffer. The margin is 0.22 ns, that drop with 0.03 ns to spare for the spread
between layouts, and the stage stops if a layout's drop exceeds it.

The margin is applied as extra hold uncertainty on the memories' clock pins
only, on top of the clock's own hold uncertainty, which the stage reads back
from the constraints as the timer holds them. The repair therefore adds delay
cells at the memory inputs and holds every other endpoint to the SDC. Setup,
slew, capacitance and fanout are repaired on the same extraction. The signal
and clock nets of every added, resized or moved cell then lose their wires and
are routed again, with an antenna check, new fill and a second extraction. A
moved flop or clock buffer would otherwise keep a clock wire that ends where
its pin used to be. ``make check-route`` requires every untied memory input
to keep the margin at the fast corner. The views, the
picture and the sign-off all read this stage's database.

Smaller outlines
----------------

Today's RTL was run through the whole flow on cores of 2,750 and 2,650 um,
which are too small for it, to see what depends on the outline. Every
floorplan script finds its objects by query: the memories by master and name,
the pin ranges from the placed memories, the pass-through band from its pins,
the capture bands from the memories' nets, the power grid by pin pattern, the
chains by the flops' places and the spare cells by their units' registers.
None keeps a coordinate of an earlier outline, and both layouts routed
without a DRC marker. Slack is in ns, setup at the slow corner and hold at
the fast one.

==============================  ==============  ==============  ==============
Item                            3,048 um        2,750 um        2,650 um
==============================  ==============  ==============  ==============
Utilization after placement     52.0%           63.8%           68.7%
Setup at placement              0.66            0.87            0.57
Setup / hold after the tree     1.03 / 0.05     0.98 / 0.08     1.10 / 0.05
Setup / hold at global route    1.08 / 0.08     1.06 / 0.08     1.06 / 0.09
Setup / hold after routing      1.05 / 0.07     0.53 / 0.05     1.09 / 0.07
Memory input hold drop          0.092           0.186           0.157
Cells after the ECO (um2)       2,652,479       2,647,776       2,649,058
==============================  ==============  ==============  ==============

Three things broke, and the first two are mended:

* The floorplan cuts the core to whole sites, but the die was computed from
  the width as given, so 2,750 um gave a core of 2,749.92 um in a die sized
  for 2,750. The floorplan check reported it, and the settings now cut the
  core width to whole sites before the die is derived from it.
* At 2,750 um the ECO stopped, because the memory input hold drop of
  0.186 ns exceeded the margin of 0.18 ns. The margin is now 0.22 ns (see
  Post-route ECO).
* At 2,650 um the cells fill 61% of the core beside the memories, above the
  placement density of 0.60, and the placer raised its target itself.
  This only means that the RTL is too large for the outline. At 53% the
  cells fill about 44% of that area.

Setup at 2,750 um fell by 0.5 ns from the global route to extraction, which
neither of the other cores showed. The worst path, in lane 1's cleanup, runs
through minimum-size gates whose edges slowed to 0.4 to 0.6 ns on the
extracted wires of the crowded placement. It still met the target with
0.53 ns.

Post-freeze layout
------------------

The changes after the RTL freeze (the specification's RTL freeze section)
were laid out in the same outline by the same scripts, and no setting
changed. Run 50 against run 43, both whole sign-offs:

===============================  ==================  ==================
Item                             Run 43              Run 50
===============================  ==================  ==================
Registers (scan flops)           15,893              16,210
Cells after the ECO (um2)        1,992,701           2,031,203
Utilization                      53.1%               53.7%
Chains on ``clk``                2,234 and 2,233     2,280 and 2,279
East pins, span of centres (y)   472.92 to 1,110.48  959.28 to 1,261.68
Hold buffers in the ECO          603                 380
===============================  ==================  ==================

The 317 new flops are the port-3 queue's eight new entries in the lifting
and the room flags and counters of the store, and they and their logic take
38,500 um2 more. The outline, the memories, the power grid, the
pass-through column and its band did not move, because every script finds
them by query. The pin placer spreads the west and east pins by the nets
that reach them, so those pins moved with the new netlist, and their
positions are taken from the final abstract LEF (integration figures). The
chains follow the number of flops. The ECO's hold repair inserted 380
buffers where run 43's inserted 603; hold after the tree was +0.05 ns at the
fast corner in run 50 and +0.04 ns in run 43.

Checks
------

``make check-floorplan`` holds the placed DEF to all of the above:
utilization at most 55%, the core that the core width gives, keep-outs, pin
edges and the bus pitch, memory orientation and order, routing layers, and
the scan chains once stitched. ``make check-route`` runs the same check on the
ECO's DEF and also prints the core width that its cells and memories need at
53%.
