Beppu-HTE slice integration
===========================

``hte_slice`` is hardened as one flat block with its eight memories inside,
and the chip carries four copies of it side by side. Each copy takes its own
tile on the sample stream and sends its coded bands on its own output stream.
The copies share ``clk`` and ``ring_clk``, are configured over one serial ring
that runs through all four, and carry a 272-bit pass-through bus from their
south edge to their north edge. The block has one supply, VDD and VSS, and no
level shifters or power switches.

These notes describe release 2.2, a functional ECO on the layout of release
2.1, which is itself a functional ECO on the layout of release 2.0. Both keep
2.0's outline, pins, supply straps, clock tree and scan chains. They say
where things are on the outline and what the chip must provide, and each
figure names the run it comes from. "Run 50" is the whole
sign-off of version 2.0 with its changes since the RTL freeze (the
specification's RTL freeze section), at commit 8c67ae4, of the layout whose
final DEF has the SHA-256 6039b3be9dce. It keeps the outline, supply straps
and pass-through column of run 43, the first whole sign-off, and its side
pins moved with the new netlist. "Run 65" is the whole sign-off of release
2.1's ECO on that layout, whose DEF has the SHA-256 bd41e66b6c29, and "run
76" the whole sign-off of release 2.2's ECO on 2.1's layout. Releases 2.1
and 2.2 change no pin, strap or chain, so the positions, straps, bands and
chain lengths are those of run 50, measured on its DEF, the abstract LEF and
the scan chain view by ``make integration-figures`` and listed in full in
the integration figures document. Timing, clock arrival, drop and power
come from the sign-off report of run 76, which gives those of run 65 to the
picosecond and the tenth of a milliwatt. Sections 2.2 against 2.1 and 2.1
against 2.0 say what changed since release 2.0, and section 2.0 against 1.1
what changed before.

Outline
-------

The point (0, 0) is the south-west corner of the die in the DEF, the abstract
LEF (``FOREIGN hte_slice 0 0``) and the GDS. The core is inset by 42 sites
across and 6 rows up, so the tracks of the block line up with its rows.

======  ================  ======================  ======================
Box     Lower left (um)   Upper right (um)        Size (um)
======  ================  ======================  ======================
Die     0, 0              2,797.92, 2,150.82      2,797.92 x 2,150.82
Core    20.16, 22.68      2,777.76, 2,128.14      2,757.60 x 2,105.46
======  ================  ======================  ======================

The die is 6.018 mm2 and the core holds 557 rows of 3.78 um (run 50). Every
copy must be placed R0. A mirrored copy would swap the west and east pins and
break the ring order described below.

The abstract LEF obstructs Metal1 to TopMetal1 over the whole outline
(run 50), so no chip wire can pass between two abutted copies. The ring,
scan and stream wires between neighbours need a channel between the copies,
whose width is the chip's choice.

Pins
----

The pass-through pins are placed by the floorplan script at fixed positions.
The other pins are spread by the pin placer within a window of each edge,
so their exact positions can change with the netlist and must be taken from
the hand-off LEF of the final run. Every pin reaches the die edge.

=====  =====  =====================================  =======  ========================  ===========
Edge   Count  Pins                                   Layer    Span (um)                 Pitch (um)
=====  =====  =====================================  =======  ========================  ===========
West   50     clk, rst_n, smp_*, ring_clk,           Metal3   y = 666.96 to 1,480.92    2.52 least
              ring_rst_n, ring_in_*, test_mode,
              scan_en, scan_in[7:0]
East   77     cod_*, ring_out_*, scan_out[7:0]       Metal3   y = 959.28 to 1,261.68    2.52 least
South  272    pt_in_data, pt_in_valid, pt_in_tag     Metal4   x = 1,099.68 to 1,359.84  0.96
North  272    pt_out_data, pt_out_valid, pt_out_tag  Metal4   x = 1,099.68 to 1,359.84  0.96
=====  =====  =====================================  =======  ========================  ===========

The spans are those of the pins' centres on run 50. A Metal3 pin is 0.72 um
deep and 0.20 um wide, a Metal4 pin 0.20 um wide and 0.72 um deep. Every pin
sits on a routing track (Metal3 at 0.42 um from y = 0.42, Metal4 at 0.48 um
from x = 0.48). The least side pitch is the pin placer's minimum distance in
the flow settings. The west pins face the lifting logic between the row
memories, and the east pins face the gap between the lane buffers (see the
floorplan document, section East region and pins).

The single pins that the chip connects between copies or to its clock and
reset trees are at these places on run 50:

=================  =====  =========
Pin                Edge   y (um)
=================  =====  =========
clk                West   1,097.88
rst_n              West   1,198.68
ring_clk           West   1,196.16
ring_rst_n         West   1,251.60
ring_in_data       West   1,223.88
ring_in_frame      West   1,261.68
ring_out_data      East   1,259.16
ring_out_frame     East   1,261.68
=================  =====  =========

Pass-through
------------

The bus carries 256 data bits, a valid bit and 15 tag bits. Bit *i* enters on
the south edge and leaves on the north edge at the same x, in the order data
0 to 255, valid, tag 0 to 14, on every second Metal4 track. The order, the
x of every bit and its layer are listed in ``doc/pass_through_pins.csv``,
which the flow writes from the routed DEF and checks for the same x on both
edges. Bit 0 (``pt_in_data[0]`` and ``pt_out_data[0]``) is at x = 1,099.68 um
and tag 14 at x = 1,359.84 um (run 50).

Each bit has exactly one register stage and no logic. The 272 registers
have no reset and no clock gate, so a reset of one slice never stops the bus
for the others. They are fenced into a band at mid-height, which on run 50
spans x = 1,089.58 to 1,369.94 um and y = 1,018.71 to 1,132.11 um
(113.4 um). Each bit runs from its south pin through a port buffer, up
about 1 mm to its register, and about 1 mm on through another port buffer
to its north pin.

Every copy has the bus at the same offset from its own origin. With the
copies placed at one y and a pitch *P*, bit *i* of copy *k* is at
x = *k* *P* + 1,099.68 + 0.96 *i* um on both edges, where *i* is the bit's
position in the pin order (valid is position 256). A block or another slice
placed against the north edge at the same offset meets the pins bit for bit.
Each slice that a beat crosses adds one ``clk`` cycle. Because the registers
have no reset, ``pt_out_valid`` is unknown after power-up until the first
``clk`` edge has taken a known ``pt_in_valid``, so the chip must hold
``pt_in_valid`` low from power-up.

Routing layers
--------------

Signals use Metal1 to Metal5, and Metal1 only to enter a cell pin. The supply
uses Metal1 rails, Metal5 straps over the memories and the TopMetal1 straps.
On run 50 no wire, via, special shape or pin of the block is on TopMetal2.

==========  =========  ==========================================  ==================
Layer       Direction  Use in the block                            For the chip
==========  =========  ==========================================  ==================
Metal1      across     rails of 0.44 um on every row, cell pins    blocked
Metal2      up         signals, grid via stacks                    blocked
Metal3      across     signals, west and east pins                 blocked
Metal4      up         signals, south and north pins, memory       blocked
                       supply pins
Metal5      across     signals, 2.0 um straps over the memories    blocked
TopMetal1   up         VDD and VSS straps, the block's supply      blocked, except
                       pins                                        vias onto straps
TopMetal2   across     not used                                    free
==========  =========  ==========================================  ==================

Supply pins
-----------

The block's supply pins are its TopMetal1 straps, which run up the whole core
and join the rails through via stacks. The chip connects to them from
TopMetal2 straps of its own, which run across the block, through TopVia2.

===================  ===========================================  ==================
Item                 Value                                        Source
===================  ===========================================  ==================
Width                2.2 um                                       flow settings
Pitch of one net     75.6 um                                      flow settings
VSS to next VDD      37.8 um                                      run 50
Offset               13.6 um from the core's west edge to the     flow settings
                     centre of the first strap (VSS, x = 33.76)
VSS straps           37, centres x = 33.76 to 2,755.36 um         run 50
VDD straps           36, centres x = 71.56 to 2,717.56 um         run 50
Length               y = 22.46 to 2,128.36 um, some straps from   run 50
                     22.05 or to 2,128.77
===================  ===========================================  ==================

Each memory's array supply (``VDDARRAY!``) is tied to VDD inside the block.

IR drop
-------

The block's limit is 3% of the supply a rail. Run 65 measured a static drop
of 0.51% (6.12 mV) on VDD and 0.41% (4.95 mV) on VSS, as run 50 did, at the
run's workload power (see Power below). No feed points were given, so the
sign-off held
every TopMetal1 strap of a net at the supply over its whole length (36 VDD
and 37 VSS pin shapes) and solved from there down to the rails and the
memories' pins.

This is the block's share of the chip's drop. It is a best case for the
feed, because the chip reaches the straps only where its TopMetal2 straps
cross them. The chip's own analysis must add the drop from the bumps to the
straps and along them, and keep the sum within the chip's limit. The
figure is an estimate for the reasons given under Caveats.

Clocks
------

==========  ===================  ==============  =================================
Clock       Functional mode      Shift mode      Drives
==========  ===================  ==============  =================================
clk         115 MHz (8.695 ns)   25 MHz (40 ns)  core, pass-through, chains 0 to 6
ring_clk    40 MHz (25 ns)       25 MHz (40 ns)  ring and its registers, chain 7
==========  ===================  ==============  =================================

``ring_clk`` is asynchronous to ``clk`` and crosses through two-stage
synchronizers and holding registers only. The constraints use 0.26 ns of
setup and 0.05 ns of hold uncertainty and 5% derates on cells and nets.
All four copies must take the same ``ring_clk``, because each ring hop is
timed on it. Copies joined by the pass-through must take the same ``clk``.

Each clock may run slower than in the table, within a range that the
handshakes set. After each reset the ring side waits 16 ``ring_clk`` cycles
and the clk side 32 ``clk`` cycles before they trust the other side, which
covers the other side's synchronizer only while the ``clk`` period is under
4.3 ``ring_clk`` periods and the ``ring_clk`` period is under 9.6 ``clk``
periods. With ``clk`` at 115 MHz, ``ring_clk`` may thus run from 12 to
40 MHz, and with ``ring_clk`` at 40 MHz, ``clk`` from 9.3 to 115 MHz.

The chip should see each ``clk`` pin as a clock sink with the block's own
insertion delay. On runs 50, 65 and 76 the mean clock arrival at the registers was
2.13 ns at the slow corner and 0.90 ns at the fast corner for ``clk``, and
0.88 ns and 0.42 ns for ``ring_clk``. The spread between the 716 ``clk``
registers that serve ports was 0.125 ns at the slow corner, and 0.013 ns
between the 42 such ``ring_clk`` registers.

Resets and first commit
-----------------------

Both resets are active low, assert asynchronously and release through a
two-stage synchronizer on their own clock, so their clock must run while
they release.

==============  ==========  =====================================================
Reset           Clock       Effect
==============  ==========  =====================================================
``rst_n``       clk         the clk side returns to idle and drops its bands
``ring_rst_n``  ring_clk    the ring registers reset and the commit flag clears
==============  ==========  =====================================================

At power-up both resets are asserted with both clocks running. The testbench
releases ``ring_rst_n`` first and ``rst_n`` after it, and we recommend the
same order. After ``rst_n`` the clk side fetches the configuration from the
ring side, which answers only once a set has been committed since its own
reset. ``smp_ready`` therefore stays low until the first commit. The set
that the clk side starts on includes every commit written while ``rst_n``
was held, so a copy can be configured again during its reset (from release
2.2 on, see the erratum of release 2.1).

Each copy is configured by writing BUDGET, PLANES, OFFSET and TILE
(addresses 0x01 to 0x04) and then COMMIT (0x05) with any data. A read of
COMMIT returns the transfer's busy bit in bit 0 and the committed flag in
bit 1, and the first sample word may be sent once bit 1 is set. After a
``ring_rst_n`` alone the clk side keeps coding with its last set, but a
later ``rst_n`` again waits for a new commit. The frame format and the
register map are in the interface document, sections Ring frames and
Registers.

Ring
----

The four copies form one chain on ``ring_clk``. The ring controller drives
slice 0's ``ring_in_*``, slice *k*'s ``ring_out_*`` on its east edge drives
slice *k* + 1's ``ring_in_*`` on its west edge, and slice 3's ``ring_out_*``
returns to the controller. A slice is addressed by its place on the ring,
so there is no strap pin. A frame for slice *k* carries hop *k*. Each slice
lowers a non-zero hop by one, takes a frame whose hop is 0, and passes its
response on unchanged, so every frame returns to the controller.

Every slice forwards a frame 34 ``ring_clk`` cycles after its first bit
arrives, so a frame comes back from four slices after 136 cycles (3.4 us at
40 MHz). For example, a budget of 1,200 bytes for slice 2 is the write
0x480104B0, its commit 0x48050000, and a read of COMMIT 0x88050000, whose
response 0xC0050002 says that the set is committed and no transfer is busy.

Port budgets
------------

A budget is the share of the period that the chip may take outside the
block. It counts from the mean clock arrival at the block's own port
registers, not from the clock pin. Every input is constrained with a
``sg13g2_buf_4`` driver and every output with a 20 fF load. Every minimum
delay is 0 ns. The figures are from the constraints of each mode.

=================================  ========  ===========  =============
Ports                              Clock     Delay (ns)   Share
=================================  ========  ===========  =============
smp_data, smp_valid (in)           clk       3.9          44.9%
smp_ready (out)                    clk       3.9          44.9%
cod_ready (in)                     clk       3.5          40.3%
cod_data, cod_valid, cod_last      clk       3.5          40.3%
(out)
pt_in_* (in)                       clk       4.35         50.0%
pt_out_* (out)                     clk       4.35         50.0%
ring_in_* (in)                     ring_clk  10.0         40.0%
ring_out_* (out)                   ring_clk  10.0         40.0%
scan_in, scan_out 0 to 6           clk       2.61         30%
scan_in, scan_out 7                ring_clk  7.5          30%
every port, shift mode             both      12.0         30%
=================================  ========  ===========  =============

``rst_n`` and ``ring_rst_n`` are bounded to one ``clk`` period (8.695 ns)
from the port, without a hold check. ``test_mode`` and ``scan_en`` are held
constant in each mode and have no budget.

The budgets hold each copy on its own. Where ``pt_out`` or ``ring_out`` of
one copy drives the next copy directly, both copies' internal delays and the
wire share one period, so the chip must time that path with the Liberty
views. With these budgets, run 65 met setup with +1.006 ns in the functional
mode (from ``smp_valid`` to ``u_smp.smp_ready``) and +2.116 ns in shift at
the slow corner, and hold with +0.073 ns at the fast corner. Run 50, release
2.0's layout, met them with +1.134, +2.118 and +0.073 ns.

Scan
----

``test_mode`` bypasses the reset synchronizers and holds every clock gate's
test enable high, and ``scan_en`` selects shift. During shift both are high
and ``rst_n`` and ``ring_rst_n`` must be held high, because the resets then
reach the registers directly. Both clocks shift at 25 MHz.

The chains are stitched in the layout, in snake order over bands of the
first placement. The lengths below are from the scan chain order view of
run 50, which the flow traces through the nets and checks against the
stitching. The spare flops are added after stitching and are on no chain.

=====  ========  ======  ============  =============
Chain  Clock     Flops   scan_in pin   scan_out pin
=====  ========  ======  ============  =============
0      clk       2,280   scan_in[0]    scan_out[0]
1      clk       2,279   scan_in[1]    scan_out[1]
2      clk       2,279   scan_in[2]    scan_out[2]
3      clk       2,279   scan_in[3]    scan_out[3]
4      clk       2,279   scan_in[4]    scan_out[4]
5      clk       2,279   scan_in[5]    scan_out[5]
6      clk       2,279   scan_in[6]    scan_out[6]
7      ring_clk  256     scan_in[7]    scan_out[7]
=====  ========  ======  ============  =============

The 16,210 flops are every register of the synthesis. The ``scan_in`` pins
are on the west edge and the ``scan_out`` pins on the east edge, so a chain
can be joined to the same chain of the next copy. Chain 7 must only be
joined to another chain on ``ring_clk``.

Power
-----

Run 65 gives 97.6 mW for one slice on the workload bench run, as run 50
did, which feeds
samples at the full rate. It is taken at the typical corner, from the
activity of the routed netlist simulated without cell delays, so glitch
power is left out. Four copies on the same load take about 390 mW. Both
figures are estimates (see Caveats).

Spare cells
-----------

Spare cells are placed for metal-only changes: 120 cells in ten clusters
over the lanes, rate control, the output unit and the store strip. Their
instance names start with ``spare_``, their inputs (clocks and resets
included) are tied low, and their outputs are left open.
The set of cells and their locations are listed in the floorplan document,
section Spare cells.

Hand-off views
--------------

Every view is read from the final database, for release 2.1 that of its
ECO on the 2.0 layout (``build/eco``), so all of them describe the same
layout. ``make finish`` writes the views and ``make handoff`` collects them
with the sign-off report. Release 2.0's views were read from the database of
its post-route ECO stage (``build/flow``), and release 1.1's from the
database of its own ECO on the 1.0 layout.

============================  ==============================================  =========
View                          Built from                                      Target
============================  ==============================================  =========
GDS                           ECO stage's DEF, merged with the kit's cell     finish
                              and memory layouts
Abstract LEF                  ECO database, pins and supply straps with the   finish
                              outline obstructed up to TopMetal1
Liberty, slow corner          ECO database with extracted parasitics, one     finish
                              corner in a session of its own, func-mode
                              constraints without the port driving cell
Liberty, fast corner          as the slow view, in its own session            finish
Netlist                       ECO database, fill cells left out               finish
SPEF, slow and fast           extraction of the ECO database at the           finish
                              corner's RC, written in each Liberty view's
                              session
SDC, func and shift           each mode's constraints as read on the ECO      finish
                              database
Scan chain order              the chains traced on the ECO database           finish
Pass-through pin order        ECO stage's DEF, checked for the same x on      finish
                              both edges
Integration figures           ECO stage's DEF, the abstract LEF and the       finish
                              scan chain order, against release 1.1's DEF
Sign-off report               the whole sign-off of that layout               handoff
============================  ==============================================  =========

Each Liberty view is written alone because, with both corners loaded, the
fast view would take the slow corner's clock-to-output and hide hold misses
at the top. The port driving cell is left out because it would add its delay
to every arc. The slow corner is 1.08 V at 125 C. The fast corner is 1.32 V
at -40 C for the cells and at -55 C for the memories, which are
characterized there.

2.2 against 2.1
---------------

Release 2.2 changes one thing the chip can see: after ``rst_n`` the clk side
starts on the committed set as it stands once its reset has ended, with
every COMMIT written while ``rst_n`` was held. Release 2.1 could start on
an older set (its erratum below). When a transfer was already under way at
the end of the reset, ``smp_ready`` now rises one handshake later, up to 22
``ring_clk`` cycles after the release at the rated clocks, where 2.1 took
13 (the ring unit test in runs 80 and 82). In every other case the output is that of
release 2.1, and the twelve bench runs give the same words and figures
(run 76).

The layout is an ECO on release 2.1's final database (run 75). It copied the
new logic of one register, ``u_ring.config_acknowledge`` (nine gates, named
``eco2_*``), removed three gates that no longer drove anything, and moved or
resized no other cell. 21 nets were routed again, on Metal2 to Metal4. The
outline, pins, power grid, clock tree and scan chains are those of 2.1, and
the sign-off's frozen check compared them with the 2.1 layout (run 76).

=========================  ==============================================================  ===========
View                       Release 2.2 against 2.1                                         Chip
=========================  ==============================================================  ===========
Abstract LEF               byte for byte equal                                             keep
Pass-through pin order     equal, the same order at the same x                             keep
Scan chain order           byte for byte equal, the same eight chains and flops            keep
SDC, func and shift        the same constraints and budgets; the ``ring_clk`` ports'       take again
                           delays now name ``u_ring.config_hold_budget[8]`` as their
                           reference register, the one nearest the mean arrival, in
                           place of ``u_ring.config_hold_tile_bands[4]``
GDS                        nine new cells and 15 fill cells changed in free sites, new     take again
                           wires on Metal2 to Metal4 with their vias; Metal5 and
                           TopMetal1 equal
Netlist                    9 cells added and 3 removed, registers equal                    take again
Liberty, slow and fast     the same 673 pins; every value within 3.6 ps (slow) and 1.3     take again
                           ps (fast) of 2.1's
SPEF, slow and fast        a new extraction                                                take again
=========================  ==============================================================  ===========

The views were compared with 2.1's in run 88, the Liberty values by a
one-off comparison of every table entry. The layers follow from ``make
layer-changes``, which compares the two GDS files (run 88). The top cell's own shapes differ on Metal2 (20 more), Metal3
(24) and Metal4 (2). The counts of six standard cells, four fill cells and
four via cells changed, so every base layer under the new cells and the cuts
Via1 to Via3 change too. Metal1 outside the cells, Metal5, TopMetal1 and the
pin shapes are equal. A chip that carries release 2.1 therefore takes new
masks for the base layers and Metal1 to Metal4 with their vias, and keeps
Metal5 and above.

The chip must redo its timing at the top with the new Liberty and SPEF
views, and its LVS and DRC with the new GDS. The floorplan, the power
connection, the pin routes and the scan order stay as they were.

2.1 against 2.0
---------------

Release 2.1 changes one thing the chip can see: the sample input holds
``smp_ready`` low at the first word of some input rows while the lifting
still has level-2 work that the next row would overwrite (the
specification's Sample input and Lifting sections). In ordinary traffic this
never happens, and the output is bit for bit that of release 2.0 (the twelve
bench runs give the same words and figures, run 65). Under heavy refusals of
the lifting's write port by the store, where release 2.0 could lift a wrong
row, the input is held instead.

The layout is an ECO on release 2.0's final database (run 64). It copied the
new logic of one register, ``u_smp.smp_ready`` (69 gates), and added 117
cells with the repair, removed 13 gates that no longer drove anything, and
moved or resized no other cell. 243 nets were routed again. The outline,
pins, power grid, clock tree and scan chains are those of 2.0, and the
sign-off's frozen check compared them with the 2.0 layout (run 65).

=========================  ==============================================================  ===========
View                       Release 2.1 against 2.0                                         Chip
=========================  ==============================================================  ===========
Abstract LEF               byte for byte equal                                             keep
Pass-through pin order     equal, the same order at the same x                             keep
Scan chain order           byte for byte equal, the same eight chains and flops            keep
SDC, func and shift        byte for byte equal                                             keep
GDS                        new cells and fill in free sites, new wires on Metal2 to        take again
                           Metal5 with their vias; TopMetal1 equal
Netlist                    117 cells added and 13 removed, registers equal                 take again
Liberty, slow and fast     the same 673 pins; ``smp_valid``'s setup falls from 1.03 to     take again
                           0.57 ns at the slow corner, other arcs move by a few ps
SPEF, slow and fast        a new extraction                                                take again
=========================  ==============================================================  ===========

The layers follow from ``make layer-changes``, which compares the two GDS
files (run 65). The top cell's own shapes differ on Metal2 (446 more),
Metal3 (267), Metal4 (73) and Metal5 (60). The counts of 19 standard cells,
three fill cells and five via cells changed, so every base layer under the
new cells and the cuts Via1 to Via4 change too. Metal1 outside the cells,
TopMetal1 and the pin shapes are equal. A chip that carries release 2.0
therefore takes new masks for the base layers and Metal1 to Metal5 with
their vias, and keeps TopMetal1 and TopMetal2.

The chip must redo its timing at the top with the new Liberty and SPEF
views, and its LVS and DRC with the new GDS. The floorplan, the power
connection, the pin routes and the scan order stay as they were for release
2.0.


Version 2.0 has the function, ports, memories, clocks and modes of release
1.1 with 24.3% less cell area (run 50), in a die that is 290.40 um narrower
and 223.02 um lower. We compared run 50's layout and views with release
1.1's, whose ECO DEF from the release run 32 was rebuilt by run 45 with the
same SHA-256 (a97445c739ea). The comparison was made by
``make integration-figures RELEASE=2.0`` on run 50's layout. The integration
figures document now gives release 2.1 against 2.0 instead, in which no pin,
strap, memory or band moved. Release 1.1's abstract LEF (SHA-256
7f4190566b496b91) was not built again. Its size and pins are those of its
DEF, as the figures script checks for version 2.0's LEF, and that DEF gives
the die, pin spans, single pins, band and straps that release 1.1's
integration notes measured on run 25.

=========================  ==============================================================  ===========
View                       Version 2.0 against release 1.1                                 Chip
=========================  ==============================================================  ===========
Abstract LEF               size 2,797.92 x 2,150.82 um against 3,088.32 x 2,373.84, the    take again
                           same 673 pins on the same edges and layers. The south pins
                           are where they were, the north pins are 223.02 um lower at
                           the same x, and every west and east pin moved, in a new order
                           along its edge
GDS                        a new layout                                                    take again
Netlist                    a new synthesis of the merged units, 16,210 registers           take again
                           against 21,763, with new instance names
Liberty, slow and fast     the shortest ``clk`` period at the slow corner is 7.654 ns      take again
                           against 8.30 ns
SPEF, slow and fast        a new extraction                                                take again
SDC, func and shift        the same constraints, so the same budgets, but each port        take again
                           delay names a register of the new netlist as its reference
Scan chain order           eight chains on the same pins and clocks, of 2,280, 2,279 and   take again
                           256 flops against 3,072, 3,073 and 257, with new flop names
Pass-through pin order     equal, the same order at the same x from the origin             keep
=========================  ==============================================================  ===========

The chip must redo these parts of its floorplan and test:

* The placement of the four copies. With a channel of width *c* between
  neighbours the pitch is now *P* = 2,797.92 + *c* um, against 3,088.32 + *c*.
  Every copy is still placed R0 at one y.
* The alignment of the pass-through columns. Bit *i* of copy *k* stays at
  x = *k* *P* + 1,099.68 + 0.96 *i* um, so the columns move with *P* only.
  The north pins are now at y = 2,150.82 um, so a slice stacked on the north
  edge of another is placed 2,150.82 um above it, at the same x.
* The power connection. The TopMetal1 straps keep their width, pitch and
  offset, so the 37 VSS and 36 VDD straps are at the x of the first 37 and
  36 of release 1.1's 41 and 40, but they are shorter. Every strap is
  present from y = 22.46 to 2,128.36 um, so the chip's TopMetal2 straps
  must cross the block within that range, and their vias follow the
  straps of each copy at the new pitch.
* The side pins. The ring, stream, scan, clock and reset pins on the west
  and east edges all moved along their edge (on run 50, ``clk`` by
  115.92 um down and ``ring_out_data`` by 284.76 um up). Their positions
  follow the netlist, so they are taken from the hand-off LEF of the final
  run, and their routes and the ring hops between copies are laid again
  from it.
* The scan chain order, which the chip's test insertion takes from the new
  view.
* The timing at the top, with the new Liberty and SPEF views, including the
  direct links of ``pt_out`` to ``pt_in`` and ``ring_out`` to ``ring_in``.

These stay as they were in release 1.1:

* The ports, 673 pins with the same names, directions, edges, layers and
  pitches.
* The clocks, their frequencies in both modes, and the constraints, which
  are unchanged since release 1.1 (commit bd71cf7), so every port budget in
  the table above is release 1.1's.
* The resets and their order, the first commit, the ring's frames and the
  register map.
* The supply and its straps' width, pitch and offset, the origin, and
  TopMetal2, which is still free for the chip.

The function is equal bit for bit (the specification's Size section). The
locked bench checks the output words of its twelve runs against expected
vectors, and these are release 1.1's. Release 1.1 kept its bench changes as
a patch on the 1.0 sources, so a plain comparison with commit bd71cf7 lists
seven of the twelve runs as changed or new. With that patch applied, the
bench and all twelve runs' vectors of bd71cf7 are byte for byte those of
version 2.0. Run 50 passed all twelve runs on the RTL, and on the
synthesized and the final netlists, and proved the final netlist equal to
the RTL at all but 13 of 51,295 compare points (see Caveats). One
difference is known, and the bench does not exercise it. When the lane
writer's final flush finds its queue full, version 2.0 waits for room where
release 1.1 dropped the last part word (the specification's RTL freeze
section). No run of the bench reaches that case in either release, and the
writer's unit testbench reaches it only with streams of its own (see Errata
of releases 1.0 and 1.1).

Release 1.1
-----------

Release 1.1 changed one thing the chip can see: rate control's choice of
plane, so that a band that release 1.0 sent with every block empty goes
out coded (the specification's Rate control section). Its layout was an
ECO on the 1.0 layout (run 31) that kept the outline, pins, supply straps,
clock tree and scan chains. A chip that carried 1.0's views took the GDS,
netlist, Liberty and SPEF again and kept the abstract LEF, the SDC, the scan
chain order and the pass-through pin order. Its worst path was rate
control's plane estimate, with 0.535 ns of setup slack at 115 MHz, and hold
at the fast corner was +0.096 ns (run 31).

Errata of releases 1.0 and 1.1
------------------------------

Releases 1.0 and 1.1 can drop the last part word of a refinement stream in
the lane buffer. At the end of a band's SigProp or MagRef stream the writer
flushes the 1 to 3 bytes that do not fill a whole buffer word. If that
front's write queue holds two words at that moment, the flush is skipped
instead of waiting for room. This happens when port A has been alternating
between the two fronts' words in the cycles before. For SigProp the
downward front must also have finished by then, and for MagRef the MagRef
stream must not have stopped where the fronts met. The bytes lost are the
band's last 1 to 3 SigProp bytes, which end the SigProp part of the last
coded block's refinement segment, or the last 1 to 3 MagRef bytes produced,
which start that block's MagRef part. Lengths, totals and fit flags stay
correct, so a two-pass candidate (SigProp) or a three-pass candidate
(MagRef) is sent with those bytes left over from the buffer's earlier
contents. The cleanup pass is never affected.

The case needs both fronts' streams near four bytes a cycle at the end of
the band. The writer's unit testbench reaches it in its bands
``flush-full``, which fail on the writers of releases 1.0 and 1.1, but no
lane band with real coded blocks did in about 400 tried on either release.
We do not expect it in use, though this is not proven. Version 2.0 waits for
room, and a chip that needs the refinement passes bit-exact in every case
should take 2.0.

Erratum of release 2.1
----------------------

Releases 2.0 and 2.1, whose ring interface is the same, can start after
``rst_n`` on a set older than the last one committed. The ring side keeps
running during ``rst_n`` and, once a set is committed, starts a transfer for
the clk side's fetch while the reset is still held. A COMMIT written later
in the same reset waits for that transfer, so the clk side takes the older
set after the release and codes the first tile with it. The newer set
follows in the next transfer and applies from the next tile. The same
happens with a transfer in flight when ``rst_n`` asserts. A chip that configures a copy again while its
clk side is held in reset should take release 2.2, or keep each commit
outside ``rst_n``.

Erratum of release 2.0
----------------------

Release 2.0 can lift a wrong LL1 row into its level-2 subbands, and so into
level 3, when the store holds back the lifting's write port for long. Port
3 waits on the store's room flag, and the level-2 job waits with it, while
level 1 goes on at the input rate. Once a job is a whole LL1 row pair
behind, level 1 writes the next row into the ring slot that the job still
has to read. The band's level-2 and level-3 coefficients are then wrong,
the band is coded and sent as usual, and nothing is flagged (in simulation
the assertion ``ring_row_read`` stops the run). The lifting's unit
testbench sees it with every bank refusing port 3 in about 45% of the
cycles or more in runs of several cycles (the specification's refusal
table). The store's room flag is proved to refuse port 3 at most 7 cycles
in a row and 49 in any 64, which is more than release 2.0 takes. The
refusals come from level 1's own writes meeting port 3 in a bank, so they
depend on the input's timing alone. The worst input gaps known, a gap of
116 cycles after every even input row, give 138 refused cycles in six bands
with at most three in a row, and the ring then keeps over 300 words of
slack, so we do not expect the case in use, but it is not proven. Release
2.1 holds the input instead, and a chip that must be correct for every
input timing should take 2.1.

Caveats
-------

The kit gives each memory an abstract LEF, a GDS layout, a CDL netlist, a
Verilog model, a datasheet and Liberty views at the slow, typical and fast
corners. Some figures rest on only part of that.

* The power (97.6 mW, runs 65 and 76) uses the typical corner alone, with the
  memories' typical Liberty, and leaves out glitches. It is an estimate.
* The static drop (0.51% on VDD, runs 65 and 76) is taken at that power and follows
  the current only to the memories' supply pins of their abstract view. It
  is an estimate.
* The kit has one nominal set of extraction rules. The slow and fast SPEF
  scale its capacitance by 1.12 and 0.88, as the sign-off's RC corners do,
  and keep the nominal resistance, and the Liberty views are timed on them.
* DRC and LVS treat the memories as black boxes. Their pins are compared and
  the spacing and shorts to their metal are checked, but not their inside.
* The DRC of runs 50, 65 and 76 ran 590 main rules of the kit's KLayout deck. The
  block has over 10,000 cells, so the extra rules were left out as in a
  release, and the density rules were not run.
* The sign-off's comparison of the final netlist with the RTL leaves 12 of
  its 51,295 compare points to 20,000 random cycles (run 76), and 13 in
  runs 50 and 65. They are bits of the output unit's ``payload_bytes`` (ten)
  and ``magref_front`` and of rate control's ``above_bits``, and in runs 50
  and 65 also of lane 0's ``p_magref_count``. ``make equiv-units`` proves
  the units that hold them equal register by register, each cut at its
  registers (runs 66 and 77). Eleven of
  them hold only while the output unit's ``length_block`` stays at 9 or
  below, which a separate proof shows the RTL always does.

Not checked:

* Flat timing of the four copies together, and of the copies with the chip.
  The sign-off timed one block, and the Liberty views were not compared with
  the layout.
* Hold at the top with the block's views, including the direct links of
  ``pt_out`` to ``pt_in`` and ``ring_out`` to ``ring_in`` between copies.
* The capture cycle of a scan test (``test_mode`` high, ``scan_en`` low) has
  no timed mode, and no fault coverage was measured.
* A ring of more than two slices. The ring unit test simulates two slices
  on one ring, at four clock ratios.
* Current density in the grid, and the drop with the chip's real feed.
* Release 1.1's Liberty views were not built again, so version 2.0's arcs
  were compared with them only through the shortest period.
* The share of the pass-through wiring that stays on Metal4 was measured
  on release 1.0 before its spare cells and not on version 2.0.
* Release 2.1's wait is shown by the lifting's unit cases at every
  refusal pattern of the specification's table and by the slice case at
  the worst input gaps known. Its proof over every refusal pattern is not
  closed (see the README).
* In its worst case the lane writer's MEL staging store ends exactly full
  (design review, finding 56).

Run 50 gave SIGNOFF PASS on its 29 checks, and run 65 on release 2.1's 30,
under the limits of their time. Under the present limits, which plan about
31,000 cells, run 76 of release 2.2 gave SIGNOFF OPEN: its 29 other checks
passed and the size check failed on 108,204 cells against 46,500 allowed, so
the block is not signed off, and the release run 79 from a clean clone gave
the same. The project's own checks passed in all of these runs.
