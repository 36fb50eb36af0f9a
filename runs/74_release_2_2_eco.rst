Release 2.2: the first set after rst_n as an ECO on the 2.1 database
====================================================================

Release 2.2 makes the clk side of the ring interface start, after
``rst_n``, on the committed set as it stands once its reset has ended, with
every COMMIT written while ``rst_n`` was held (the specification's Resets
section). The change is a patch on the 2.1 sources, and its layout an ECO
on the 2.1 final database, whose DEF run 72 rebuilt with run 64's SHA-256
(bd41e66b6c29).

The fault
---------

In release 2.1 the clk side's fetch stays high through its reset, so the
ring side, which keeps running, starts a transfer at once when a set is
committed. That transfer loads the holding registers with the set of that
moment. A COMMIT written later in the same reset only marks a further
transfer, which waits for the first to end, and the first can end only once
the clk side has left reset. The clk side then took the older set, raised
``cfg_valid``, and a start-of-tile word waiting on ``smp_*`` was coded with
it. The same happened with a transfer in flight when ``rst_n`` asserted.

The new ring unit cases and slice cases of ``eco/2.2/test.patch`` fail on
the 2.1 RTL (run 82, the 2.2 tests with the 2.1 ring interface or RTL):

.. code-block:: text

   ERROR [commit_in_clk_reset] after rst_n cfg_valid rose on c41183d0 (committed before rst_n), expected the last set committed, 72fe36c7 (committed in rst_n)
   ERROR [two_commits_in_clk_reset] after rst_n cfg_valid rose on d8264f9f (committed before rst_n), expected ... 24b2c858 (second commit in rst_n)
   ERROR [commit_in_flight] after rst_n cfg_valid rose on f9eee74a (committed just before rst_n), expected ... 27f8602f (committed in rst_n)
   ring: 0 passed, 9 failed

   FAIL commit_in_reset
     ERROR at clk cycle 6484: output word 0: got 0000058d00000061 last 0, expected 000002cd00000171 last 0
     output word 0 is the one set A gives, so the slice coded with the set committed before rst_n

The change
----------

In the last cycle of its 32-cycle settle the clk side acknowledges, without
taking its set, any transfer whose request it already sees. Such a transfer
may have been loaded before the release. The fetch is still pending, so the
ring side sends a fresh transfer, and the clk side takes that one. One
register's next state changes, ``u_ring.config_acknowledge``, and no
register is added. With the change every ring run and slice case passes
(9 ring runs at three clock ratios and one to three lanes, 4 runs of two
slices on one ring, and ``row_gaps``, ``commit_in_reset`` and
``commit_in_reset_same_tile``). The twelve locked bench runs give 2.0's
figures (``make bench-figures``). At the rated clocks ``cfg_valid`` now
rises up to 22 ``ring_clk`` cycles after the release, where 2.1 took 13,
and up to 57 with ``clk`` at 31 ns, where 2.1 took 45 (the ring unit test's
random case in CI run 80, and in run 82 on the 2.1 ring interface).

Runs 74 and 75: the ECO
-----------------------

``eco/2.2/eco.tcl`` is the 2.1 script with its start, its changed register
and a prefix of its own. The cone of ``u_ring.config_acknowledge`` in the
new synthesis is nine gates. Run 74 added 19 cells: the nine copies and ten
hold buffers on memory inputs far from the ring (``u_dwt`` and lane buffer
``A_WEN`` and ``A_MEN`` pins), which the hold repair pads for coupling and
variation though they met their 0.22 ns margin before and after (0.272 ns).
It also counted 575 fill cells as new, because every fill cell that 2.1 had
renamed came back under the placer's name.

For run 75 the script repairs hold only when an endpoint fails or a memory
input is under its margin, and gives a fill cell of the start's master and
place its start name again.

=========================  ===========  ===========
Figure                     Run 74       Run 75
=========================  ===========  ===========
Cells added                19           9
Cells removed              3            3
Cells resized, moved       0, 0         0, 0
Nets routed again          41           21
Fill cells new or moved    575          15
Setup, func, slow          +0.91 ns     +0.91 ns
Memory input hold, fast    +0.272 ns    +0.272 ns
Router DRC, antennas       0, 0         0, 0
=========================  ===========  ===========

The nearest spare cluster lies 314 to 400 um from the cone's registers, and
the placed cone 32 to 63 um from them, so new cells were placed, as in 2.1.

Run 76: sign-off with --record
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` (release 2.2 by default) on the
layout of run 75, with the limits that plan 31,000 cells:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 26 s
   PASS  frozen       7 of 7 items passed, 673 s
   PASS  rtl          7 of 7 items passed, 1538 s
   PASS  goals        14 of 14 items passed, 0 s
   SIGNOFF OPEN hte_slice-2.2 (not signed off): 29 passed; open: size; not applicable: rebuilt, levels, faults, record

Every check but size passed, and the project's own checks passed before it
(floorplan and route targets, packer loop +1.206 ns, memory-input hold
+0.272 ns, the scan shift through all eight chains, the four-state run).
The size check fails on 108,204 synthesized cells without buffers and ties
against 46,500 allowed, which stands in ``signoff/pending``, so the slice is
not signed off.

=========================  ==============  ==============
Figure                     2.1 (run 65)    2.2 (run 76)
=========================  ==============  ==============
Synthesized cells          116,973         116,699
Placed cells               130,225         130,231
Cell area                  2,032,045 um2   2,032,101 um2
Setup, func / shift        +1.006 / +2.116 +1.006 / +2.116
Hold                       +0.073 ns       +0.073 ns
Power, IR drop             97.6 mW, 0.51%  97.6 mW, 0.51%
Mutants, control           26/30, 18/20    26/30, 18/20
Lines, branches            98.8%, 98.0%    98.8%, 98.0%
ECO cells added, removed   117, 13         9, 3
Nets routed again          243             21
=========================  ==============  ==============

The synthesized count moved by 274 cells for a change of nine gates,
because the synthesis of the whole RTL maps some logic elsewhere
differently. Only the changed register's cone enters the layout.

During this run a ``make layer-changes`` started beside it remade the 2.2
source copy from its patches, because the test patch had changed, so the
copy's files were written again while the sign-off read them. The RTL of
the copy was the same before and after, and the release run repeats every
check from a clean clone.

Run 77: the random-cycle points unit by unit
--------------------------------------------

The sign-off's rtl check left 12 of 51,295 compare points to random cycles
(ten bits of ``u_cod.payload_bytes``, ``u_cod.magref_front[10]`` and
``u_rate.above_bits[12]``), where 2.1 left 13. ``make equiv-units`` on the
2.2 final netlist proved the pieces that hold them, each cut at its
registers:

.. code-block:: text

   piece cod: equivalent (exit 0) in 1.5 s, 3098 outputs; 619 register bits of u_cod. over 1746 register bits read, golden_x free, limits u_cod.length_block=9
   piece rate: equivalent (exit 0) in 0.5 s, 670 outputs; 134 register bits of u_rate. over 310 register bits read, golden_x free
   piece refine: equivalent (exit 0) in 3.5 s, 3468 outputs; 693 register bits of u_lane[0].u_coder.u_refine. over 799 register bits read, golden_x dont_care
   piece magref-count: equivalent (exit 0) in 0.3 s, 28 outputs; 5 register bits of u_lane[0].u_coder.u_refine.p_magref_count over 82 register bits read, golden_x free
   piece cod-spoiled: NOT equivalent (exit 1) in 10.2 s, 3098 outputs, 1 differ (d.u_cod.payload_bytes[2])

The spoiled copy, with one inverter of the netlist made a buffer, fails as
it must. ``make eco22-equiv``, the whole ECO netlist against the RTL in one
run, was not run, since the same run on 2.1 gave no answer in 1,800 s.

Run 78: the surviving mutants
-----------------------------

The mutant check of 2.1 (``signoff run signoff/hte_slice_2_1.toml --only
mutants``) drew the same mutants as run 76 on 2.2, and both leave the same
six survivors under the same numbers (5, 7, 14, 18, 107 and 110), each with
its row in ``signoff/pending``. Survivor 14, written by hand into a copy of
the 2.2 store RTL (coefficient 7, half 0, bin 1 of the level-3 count taken
with ``exponent_valid[3]`` inverted), fails 27 of the 33 store runs of the
store unit testbench with bin 1 count errors:

.. code-block:: text

   ERROR cycle 4609: band 1 bin 1: hist_count 316, expected 322
   9 passed, 27 failed

A first hand-made copy inverted the flag for every bin and half of the
level-3 count, which is more than the drawn mutant changes; it failed 33 of
the 36 runs, and we did not count it.

Other runs of this release
--------------------------

Runs 84 to 90 are the smaller steps. Run 84 took the size figure of 2.2 for
its pending row. Runs 85 to 87 checked the change before its commit: the
twelve bench runs gave 2.0's figures, the ring unit test's existing cases
passed on the new ring interface, and the new cases failed on 2.1 and
passed on 2.2, first in their writer's copy and again in the patched copy.
Run 88 built the 2.1 views so that the 2.2 views, GDS layers and
integration figures could be compared with them. Run 89, a release run and
a CI run from clean clones of 7412de9, was stopped by hand after a few
minutes, because the ring interface's new comment said that a transfer seen
in the last settle cycle was loaded before the release, where it only may
have been. After the mend, run 90 synthesized the RTL again to a netlist
byte for byte the same, so the ECO was not redone.
