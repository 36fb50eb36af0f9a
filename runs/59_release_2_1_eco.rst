Release 2.1: the ring wait as an ECO on the 2.0 database
========================================================

Release 2.1 makes the sample input wait before level 1 could overwrite an
LL1 row that a level-2 job has not read (the specification's Lifting
section, design review findings 53 and 54). The change is a patch on the
2.0 RTL, and its layout an ECO on the 2.0 final database: the script copies
the new fan-in cone of ``u_smp.smp_ready``, the one register whose next
state changes, sweeps the old cone's gates and places the new cells in free
sites with every other cell held. The ECO runs started from the 2.0
database of the release run 52, whose final DEF is run 50's (SHA-256
6039b3be9dce).

Run 59: the range check of LANES alone
--------------------------------------

The 2.0 RTL with only the new ``LANES`` check in ``hte_slice`` synthesized
to a netlist byte for byte equal to 2.0's (116,948 cells), so the check
costs nothing at two lanes. ``make elaborate-lanes`` stops at zero and four
lanes with the slice's message, and passes one and three as before.

Runs 60 to 62: the first form of the wait
-----------------------------------------

Run 60 laid out commit 0d2ead0's patch, in which every wait at input rows
2, 6, 10 and 14 is for ``level2_idle``. The cone was 58 gates, and the ECO
added 105 cells, removed 13 and moved none, with setup at +0.98 ns on its own
extraction. Run 61, the whole sign-off of that layout with ``--record``,
failed one check of 30:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 739 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: smp_data[31], smp_valid
   SIGNOFF FAIL hte_slice-2.1 (not signed off): 29 passed; failed: electrical

The synthesized netlist has no port buffers, so the copied gates that read
``smp_valid`` and ``smp_data[31]`` were joined to the port nets. The 2.0
flow puts a buffer behind every input port, and the script now joins a cut
at a port to that buffer's output, and stops if a port drives anything but
one buffer. Run 62 ran the sign-off's RTL checks of the same RTL (lock,
design, bench, coverage, mutants), which passed with 26 of 30 mutants and
18 of 20 control mutants caught, the same six survivors as 2.0 under the same
numbers.

Runs 63 and 64: the refined wait and the late input
---------------------------------------------------

The review of the change (finding 59) showed that the first wait of a tile
also waited for the tile before's closing job, which never reads the slot
that row 0 overwrites, and stalled the input at tile turns under moderate
refusals where 2.0 did not. The refined wait lets the input on there once at most one job is
left. Run 63 laid it out and missed setup by 1.67 ns at one endpoint:

.. code-block:: text

   Startpoint: smp_valid (input port clocked by clk)
   Endpoint: u_smp.smp_ready$_DFF_PP0_
        3.900    6.141 ^ input external delay
        0.481    6.629 ^ input14637/X (sg13g2_buf_1)
        ...           (13 gates of the new cone, slews up to 0.8 ns)
        0.538   11.587 ^ eco_152243/Y (sg13g2_nor3_1)
                -1.629   slack (VIOLATED)

The input delay of 3.9 ns leaves the ready gate under 4 ns, and the new
synthesis had put ``smp_valid`` at the front of the word count's increment
and all the comparisons behind it. Repair could size and buffer only the new
cells, and set the endpoint apart. The fix went into the RTL: the gate is now
worked out for the word count as it stands and for one more, and the
transfer picks between them last. Both changes are in the patch of commit
8e66ec2. The twelve bench runs and the
unit testbenches gave the same results, and a bounded comparison of the two
forms of ``hte_smp`` from reset found no difference in 40 cycles. The new
synthesis also named ``u_smp.next_half`` after another kind of flop, so the
script now pairs registers by their RTL name and stops if two share one.
Run 64 laid it out:

=================================  ==========================  ==========================
Figure                             Before (2.0, run 50 layout)  After (run 64)
=================================  ==========================  ==========================
Setup, func, slow (ECO's own)      +1.04 ns                    +0.91 ns
Setup, func / shift, slow (modes)  +1.04 / +2.08 ns            +0.95 / +2.07 ns
Hold, fast                         +0.07 ns                    +0.07 ns
Memory input hold, fast            +0.257 ns                   +0.272 ns
Slew, capacitance, DRC, antennas   0                           0
=================================  ==========================  ==========================

The ECO's size, from ``build/eco/reports/eco_summary.rpt``:

.. code-block:: text

   cells added (eco_*)                117
   cells removed                      13
   cells resized                      0
   cells moved                        0
   nets routed again                  243
     with wires on Metal3, then or now 222
     with wires on Metal4, then or now 63
     with wires on Metal5, then or now 41
   gates copied from the new netlist  69
   fill cells new or moved            389
   power grid (special nets)          as the start's

Every rerouted net has wires on Metal1 and Metal2. The 117 cells are the 69
copied gates, 5 buffers that repair added for fanout and 43 hold buffers on
the new cone's short paths. No spare cluster lies in the
lifting or the sample input: the nearest to ``u_smp.smp_ready`` is 335 um
away and 594 to 752 um from the lifting's registers that the cone reads
(``eco/README.rst``), so the cone was placed as new cells.

Run 65: the whole sign-off of the ECO
-------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit 8e66ec2's sources (the
sign-off configuration ``signoff/hte_slice_2_1.toml``) gave SIGNOFF PASS in
47 minutes, views and own checks included:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 13 changes
   PASS  electrical   19 of 19 items passed, 710 s
   PASS  slack        39 of 39 items passed, 736 s
   PASS  rtl          7 of 7 items passed, 2397 s
   PASS  lvs          12 of 12 items passed, 2687 s
   PASS  drc          3 of 3 items passed, 2693 s
   PASS  goals        14 of 14 items passed, 0 s
   figures: ... cell_area_um2=2.032e+06 power_mw=97.608 setup_slack_ns=1.0061 hold_slack_ns=0.073035
   SIGNOFF PASS hte_slice-2.1: 30 passed; not applicable: rebuilt, levels, faults, record

The worst functional path is now the one of run 63, from ``smp_valid`` to
``u_smp.smp_ready``, at +1.006 ns against 2.0's +1.134 ns at the output
unit's length sum, which follows at +1.134 ns. The shift mode's worst is the
reset from its port, +2.116 ns (2.0: +2.118 ns), and hold at the fast corner
is +0.073 ns in both. The sign-off's rtl check leaves the same 13 compare
points to random cycles as for 2.0, and decides ``u_smp.smp_ready``.

Runs 66 and 67: equivalence
---------------------------

``make equiv-units`` proved the output unit, rate control and lane 0's
refinement unit of each final netlist equal to the RTL, each cut at its
registers, in about two minutes, with the bad input before
``u_cod.payload_bytes[2]`` found different:

.. code-block:: text

   piece cod: equivalent (exit 0) in 4.1 s, 3098 outputs; 619 register bits of u_cod. over 1746 register bits read, golden_x free, limits u_cod.length_block=9
   piece rate: equivalent (exit 0) in 1.2 s, 670 outputs; 134 register bits of u_rate. over 310 register bits read, golden_x free
   piece refine: equivalent (exit 0) in 8.3 s, 3468 outputs; 693 register bits of u_lane[0].u_coder.u_refine. over 799 register bits read, golden_x dont_care
   piece magref-count: equivalent (exit 0) in 1.5 s, 28 outputs; 5 register bits of u_lane[0].u_coder.u_refine.p_magref_count over 82 register bits read, golden_x free
   piece cod-spoiled: NOT equivalent (exit 1) in 17.1 s, 3098 outputs, 1 differ (d.u_cod.payload_bytes[2])

These are the 2.1 figures; 2.0's final netlist gave the same verdicts
(``tools/logs/units_equivalence.txt``). ``make eco-synth-equiv`` proved
the patched RTL's synthesis equal to that RTL in three minutes, and the
sign-off's equiv check of run 65 proved the ECO's netlist equal to that
synthesis. Run 67, ``make eco-equiv``, the ECO's netlist against the RTL in
one run on four threads with a budget of 1,800 s, gave no answer:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search reached the end of its wall budget; no-proof no relation between the registers was found

as ``equiv-final`` on 2.0's netlist did (run 53). The ECO's netlist is
therefore equal to the RTL through two decided proofs, the synthesis against
the RTL and the netlist against the synthesis, with the 13 points of the
rtl check decided unit by unit, but not in one run.

Not run
-------

The ECO's sign-off leaves the DRC's extra and density rules out, as every
release did, and power and drop rest on the memories' typical and abstract
views. The proof of the ring wait over every refusal pattern is not closed. Run
70, ``make ring-wait`` on the 2.1 sources, gave 8 passed and the whole
claim as an expected failure in 9 minutes 46 seconds: the level-2 job queue
is proved by induction, given the group queue's own assertion, and the
copies without the wait and with it a row late overrun the ring at steps
1,422 and 1,420 of a bounded run.
