Version 2.0: area recovery, RTL freeze and the first full pass
==============================================================

Version 2.0 keeps the function of release 1.1 bit for bit and must come in at
least 20% under its standard-cell area. This record covers runs 36 to 48:
the layout flow's trials on the 1.1 RTL, the merged 2.0 RTL at trial
placement and in the sign-off's RTL checks, the first routed pass that fixed
the outline, the pass at the frozen outline and its whole sign-off.

Where the area went
-------------------

The area breakdown of release 1.1 (``doc/area_breakdown_1_1.rst``) put 1.07
of its 2.21 mm2 of synthesized cells in 21,777 flops, 0.56 in the logic that
selects and enables their inputs, and showed the layout adding 0.32 for the
scan swap, 0.13 for setup repair and 0.07 for the clock tree. So the plan
(the specification's Size section) went after flops unit by unit, and the
flow after its own repair, hold and tree cells.

Flow trials on the 1.1 RTL (runs 36 to 38)
------------------------------------------

The flow changes were tried on the 1.1 RTL first, so that their effect could
be read apart from the RTL's. Placement now gives every group of up to eight
constant loads its own tie cell instead of fanning one tie-high through 3,047
buffers, the hold margin goes on the memories' clock pins only (749 of the
1.1 flow's 1,969 hold cells had padded scan inputs), and the tree aims at a
clock-path slew of 0.18 ns, which gives ``buf_2`` leaves instead of
``buf_4`` and ``buf_8``. Run 36 ended the ECO stage at 2,652,479 um2 against
2,682,387 for the 1.1 flow on the same RTL, with setup at +1.05 ns and hold
at +0.07 ns. The sign-off's slack and electrical checks passed on it
(+1.069 ns, +0.073 ns).

Runs 37 and 38 ran the same RTL on cores of 2,750 and 2,650 um to find what
depends on the outline. Every floorplan script found its objects by query,
and both routed with no DRC marker. Three things broke: the die was derived
from the core width before it was cut to whole sites (mended), the memory
input hold drop of 0.186 ns at 2,750 um exceeded the ECO's 0.18 ns margin
(the margin is now 0.22 ns), and at 2,650 um the cells overfilled the
placement density, which only says that the 1.1 RTL does not fit there. The
floorplan document has the figures.

Before the area work (runs 46 and 47)
-------------------------------------

Once release 1.1's patches were folded into the sources (b46a9fe), the
sign-off's lock, design and bench checks passed on them (run 46), with the
bench files equal to the locked ones. Two synthesis options were then tried
on that RTL (run 47). With registers free to be joined, synthesis gave
21,178 registers and 2,093,354 um2 of standard cells, 585 registers and
118,000 um2 fewer than with registers kept as written. The sign-off pairs
registers with the RTL by name, so we removed the same redundancy in the RTL
instead and kept the policy. With inferred clock gates, synthesis gated only
64 bits, because the wide enables were already behind instantiated gates or
were late, so that was dropped too.

The 2.0 RTL (runs 39, 40 and 48)
--------------------------------

Each unit's change was checked on its own branch before the merge with the
sign-off's design, bench, coverage and mutant checks (run 48), all passing.

The units changed side by side and were merged at a0531e4. Each change kept
the twelve locked bench runs passing, with ``band_cycles`` at 2,048 and no
input stall. The flat synthesis went from 149,722 cells, 21,763 registers
and 2,211,871 um2 of standard cells to 114,299 cells, 15,893 registers and
1,655,052 um2.

=============================  ===============  ===============  ===================================
Unit (flops, um2)              Release 1.1      Version 2.0      Main change
=============================  ===============  ===============  ===================================
Lane writer, each              1,825, 180,027   1,444, 143,309   queues of 3 and 2 words, nibble masks
Lane coder, each               3,053, 374,157   2,434, 310,569   shared forward and reverse packers
Lanes' input queue, both       2,160 (queues)   1,098, 73,234    one storage, a pointer per lane
Store                          3,050, 324,940   2,503, 257,813   13-bit coefficients, bins 1 to 12
Lifting                        4,636, 398,478   3,011, 270,299   widths from the transform bound
Output, ring, input, rate      1,877, 162,690   1,259, 115,839   headers formed when sent
=============================  ===============  ===============  ===================================

The lane coder row holds the cleanup and refinement coders, the packers and
the lane's pipeline and control; the lane's sample decode (12,366 um2, no
flops) was counted with the input queue in 1.1.

The writer (1,444 against a target of 900), the coder (-17% against -25%)
and the store with the lanes' queue (3,601 against 3,300) missed their
targets. The writer's per-block length tables (490 bits) are read by the
output unit after the band and its MEL staging (512 bits) cannot move into
the buffer, and the store's bank queues stay at eight entries because the
bench fills them to eight (design review finding 47). The lifting and the
small units beat theirs, and the slice as a whole came in under the plan.

Run 39 placed the merged RTL with the 1.1 flow on the 1.1 core. Setup was
+0.844 ns at placement and the placed cells took 1,958,848 um2, so the goal
had about 190,000 um2 of room for the tree and repair, and the RTL was
frozen. Run 40, the sign-off's RTL checks at 4201851, passed lock, design,
bench, coverage (98.83% of lines, 98.01% of branches) and mutants (26 of 30,
18 of 20 in control logic). Its six survivors are in the pending list with
the case that would catch each.

The first routed pass and the outline (runs 41 and 42)
------------------------------------------------------

Run 41 took the frozen RTL through the 2.0 flow on a core of 2,760 um,
sized from an estimate. It ended the ECO stage at 53.0% with 1,988,898 um2 of
cells, setup +0.98 ns and hold +0.08 ns, no router DRC marker and one track
of overflow on one edge at global route. ``make check-route`` derived a core
width of 2,757.60 um from it (5,805,602 um2 of core for cells and memories
at 53%), which became the outline: a die of 2,797.92 x 2,150.82 um, 6,017,822
um2, against the goal of 6,320,000.

Run 42 at that outline, from ``eco_area.rpt``:

.. code-block:: text

   kind          cells     area_um2
   scan_flop     15893      1009614
   logic         73463       711305
   buffer        18223       106005
   repair        13210        89299
   clock          2628        36941
   hold           1746        19356
   tie            1797        13042
   port            651         5289
   spare           120         1851
   total        127731      1992701
   utilization 53.1% of a core of 5806016 um2

Setup was +0.93 ns at the slow corner and hold +0.08 ns at the fast one on
the flow's extraction, in both modes, and ``make check-route`` passed: the
packer loop at +1.102 ns over 196 registers, memory-input hold at +0.229 ns
at the fast corner against its 0.22 ns floor. That check had first failed
on this layout because it still looked for the old MagSgn packer's
registers, and now follows the shared forward packer. The area breakdown of
run 42 (``doc/area_breakdown.rst``) puts the final cells at 1,993,401 um2,
25.7% under release 1.1.

The whole sign-off (run 43)
---------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit 2e05398 synthesized the
frozen RTL again, because a tools include had changed, and rebuilt the whole
layout. Its final DEF has the same SHA-256 as run 42's (7a37853b39dc51b3),
so the stages repeat exactly at eight threads. The project's own checks
passed (the floorplan and outline check, the packer loop at +1.102 ns,
memory-input hold at +0.229 ns, ``SCAN PASS`` through the eight chains,
``XCHECK PASS`` with 395 words out), and then the whole sign-off of the 2.0
configuration, in both modes, in 43 minutes:

.. code-block:: text

   PASS  size         2 of 2 items passed, 38 s
   PASS  crossings    6 of 6 items passed, 358 s
   PASS  equiv        6 of 6 items passed, 451 s
   PASS  slack        39 of 39 items passed, 545 s
   PASS  mutants      2 of 2 items passed, 614 s
   PASS  gatesim      24 of 24 items passed, 1023 s
   PASS  ir           2 of 2 items passed, 1578 s
   PASS  rtl          7 of 7 items passed, 2238 s
           note: not a full proof: 14 of 50344 compare points rest on 20000 random cycles
   PASS  lvs          12 of 12 items passed, 2435 s
   PASS  drc          3 of 3 items passed, 2548 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hte_slice-2.0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================  ==============  ==============  ==============
Figure                              Goal            Version 2.0     Release 1.1
==================================  ==============  ==============  ==============
cell_area_um2                       2,150,000       1,992,728       2,684,230
die_area_um2                        6,320,000       6,017,822       7,331,180
Utilization                         53%             53.06%          53.2%
Setup slack, func, slow (ns)        0               +0.989          +0.535
Hold slack, fast (ns)               0               +0.076          +0.096
Setup slack, shift, slow (ns)       0               +2.135          +1.49
Static IR drop                      3%              0.54%           0.61%
Power on the workload (mW)                          97.3            128.1
Synthesized cells                   220,000         114,291         149,714
Registers                                           15,893          21,763
==================================  ==============  ==============  ==============

The power figure rests on the memories' typical and abstract views and is an
estimate, as in 1.1. The comparison with the RTL leaves 14 of 50,344 points,
all in the output unit's byte counts, to random runs. The DRC ran the kit's
main rules without the extra and density rules, as a release of this size
does, and no fault of the project's own was listed. The run renewed the
figures of ``hte_slice-2.0`` in ``runs/signoff.csv``; their first comparison
will come with the next run.

Releases and CI (runs 44 and 45)
--------------------------------

``.ci/run`` on a clean clone of e6de721 passed in 9 minutes 25 seconds, and
on one of d33a65b, with the review's unit cases in, in 9 minutes 4 seconds,
and on one of 67ebb7a, with the mutant survivors' unit cases, in 9 minutes
29 seconds
(lock, design, bench, coverage and mutants; the unit testbenches and model
tests; the flow through placement, its equivalence with the RTL, the early
check and the floorplan check). The equivalence checker proved the placed
netlist equal to the RTL (exit 0).

``make release-1.1 RELEASE_GOAL=eco-layout`` (run 45) cloned the repository,
checked out bd71cf7 and rebuilt the 1.0 layout and the 1.1 ECO on it. The
1.0 final DEF (c849c821e6109d5d) and the 1.1 ECO DEF (a97445c739ea0888) have
the SHA-256 of the release run 32's, so both releases still build from their
commits.

Not run
-------

The releases' whole sign-off (``make release-1.0``, ``make release-1.1``)
was not run again this session; run 45 rebuilt their layouts only. The integration notes still give the pin spans and strap positions
of release 1.x, which 2.0 will measure again at its release.
