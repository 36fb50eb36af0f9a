Release 1.1: bands sent empty, and the safe-plane estimate
==========================================================

Release 1.0 sends a band with every block empty when neither lane's
candidates fit the budget, and it counts an overrun. Its plane estimate took
p as the smallest plane whose plain estimate bytes(q) fitted, and lane 1
codes only one plane above. On contents whose real cleanup bytes exceed the
estimate by more than the step of one plane, both lanes overflow. This record
holds the model sweep that measured it on 1.0, the change of release 1.1, its
review and its tests. The layout of the change is in the next record.

Sweep of release 1.0
--------------------

``python3 eco/rate_sweep.py build/eco/src --out build/eco/rate_sweep.txt``
(commit 26a6865, about 90 s) codes every content of the bench, seven new
ones and the workload tile with the 1.0 and the 1.1 model, in 8-band tiles
from ``rst_n`` at 1,024, 1,536 and 2,048 bytes. For each band it gives the
plane sent, the deepest plane whose one-pass cleanup fits (found by coding),
and the bytes sent. The new contents are fine textures of three amplitudes,
a sharp step after a dark band (``step_dark``), deep energy in levels 2 and 3
from the first band after ``rst_n`` (``blocks_deep``), and two kinds of
sparse bursts. The rows in which the releases differ:

.. code-block:: text

   content           budget  empty 1.0  empty 1.1  plane 1.0  plane 1.1  deepest   bytes 1.0  bytes 1.1
   blocks              1024          4          0  --6--666   77677666   77677666       3920       7695
   bursts              1024          8          0  --------   55555555   55545544          0       7769
   bursts              1536          8          0  --------   44444444   22222222          0      10398
   bursts_fine         1024          8          0  --------   22222222   22222222          0       7836
   fine_texture_90     2048          1          0  -4344343   44444444   44344343      13694      15448
   step_dark           1024          3          0  0-0-0-00   05050502   02020200       1644       3974
   blocks_deep         1024          8          0  --------   56666665   56666665          0       7087
   blocks_deep         1536          8          0  --------   45555554   44444443          0      11669
   blocks_deep         2048          7          0  -------0   34444443   22222220       2008      14246
   bursts_lines        1536          8          0  --------   55555555   55555555          0      11507
   bursts_lines        2048          8          0  --------   55554555   44444444          0      13257
   bursts_patches      1024          8          0  --------   45555555   33333333          0       6776
   checker             2048          0          0  00000000   77777777   00000000      14128       7248
   bursts_patches      1536          0          0  00000000   33333333   00000000      11207       9272
   all contents: 504 bands, 79 sent empty on 1.0, 0 on 1.1

   Workload (16 texture bands at 1536 bytes): 22657 bytes on 1.0, 22657 on 1.1, ratio 1.0000

   release  bands  empty  at deepest  planes above deepest  bytes
   1.0        306     59         247                     0  322198
   1.1        306      0         183                   260  376478

The last two lines are a seeded random mix of contents, tile lengths and
budgets over five runs from ``rst_n``. No band of the sweep fits at no plane
within the limits.

The empty bands have two causes. Sparse and blocky contents (bursts, blocks)
cost far more bytes than their exponents say, because every sample of a
significant quad pays for the quad's largest exponent, and a lone
significant sample pays the VLC and MEL codes alone. The other cause is the
level-3 bins, which come from the band before: a band after a dark band, or
the first after ``rst_n``, has no level-3 count at all.

The change
----------

We kept the change inside rate control's walk, since the lanes, the store and
the output can't be touched without moving more of the layout. A plain scale
of the estimate either left bands empty or moved the workload to a coarser
plane: in the first model probes, 1.5 times left one band empty (the dark
band before noise, at 1,024 bytes) and cost the workload 3.3% of its bytes,
and 2 times emptied none but cost 5.7%. Those probes were run by hand and
are not committed.

The change aims lane 1 instead of lane 0. The *safe plane* is the smallest
plane whose estimate fits three times over, and p is one plane deeper when
the plain estimate fits there. Lane 1 then always codes at the safe plane or
coarser, and lane 0 keeps the plane that 1.0 would mostly have taken. On the
workload both rules give p = 6, so the workload keeps every byte. The walk
compares safe(q) and bytes(q - 1) at each step, from sums it already keeps,
so no register is added. The specification's Rate control section gives the
rule and two worked bands.

The sweep above is the result. The price is a coarser plane where the plain
estimate was already right: the checkerboard at 2,048 bytes goes from plane 0
to 7 and sends about half the bytes, sparse bursts at 2,048 lose 20%, and
fine textures at 2,048 lose up to 14%.

Review
------

The change was reviewed by a reader who had only the requirements, the
specification with the change and the change. The four findings are 41 to 44
of the design review. Two show bands that the margin does not save: a band
whose own level-3 coefficients carry it, after a grey band (budget 64, and
1,200 for a level-3 test band), and sparse detail of amplitude 16 at budgets
of 193 to 207 bytes. One shows the byte loss on dense content with a narrow
histogram. One shows that at p = 15 lane 1 codes plane 0, which 1.0 does too.
None of them changes the design of the ECO. They are known weaknesses. The
model tests of 1.1 hold the first two as expected failures (listed misses)
and the last as the documented behaviour.

Tests
-----

=========================================  ================================================
Test                                        Result
=========================================  ================================================
Bench run ``estimate`` on 1.1 RTL           passes, ``FIGURE estimate_bands_empty 0``
Bench run ``estimate`` on 1.0 RTL           fails at output word 24 (``make estimate-on-1.0``)
All 12 bench runs on 1.1 RTL                pass, 8.7 s of simulation
Rate unit testbench, 1.1 RTL                3,000 cases passed, 22 of them worked by hand
Rate unit testbench, 1.0 RTL                156 cases fail
Model tests (pytest)                        404 passed, 2 expected failures (findings
                                            41, 42); 6 of the new ones fail on 1.0's model
Sign-off design, bench, coverage, mutants   pass; mutants 27 of 30 and 19 of 20 control
=========================================  ================================================

The ``estimate`` run holds three tiles that 1.0 sends with empty bands: a
step after a dark band at 1,024 bytes, lines of bursts at 1,536 bytes, and
deep detail as the first band after a ``rst_n`` in mid-run at 2,048 bytes.
The generator checks with 1.0's rule that exactly those bands would be empty.
The 1.1 vectors of six other runs changed (``stalls``, ``reset_clk``,
``reset_ring``, ``commits``, ``limits``, ``tiles``), because p moved up by 1
to 6 planes in some of their bands. Two bands of them were empty on 1.0. The
``workload``, ``lanestall``, ``noise``, ``sparse`` and ``ring`` runs are
unchanged.

Not run
-------

* The sweep covers budgets of 1,024 to 2,048 bytes. The review's cases at 64
  and 200 bytes stay empty on 1.1. They are model tests marked as expected
  failures, and the sweep has no row for them.
* Mutant survivors 5, 10, 24 and 111 are the same as in 1.0. Mutant 4 is now
  proved equal by the sign-off. None of them is in rate control.

Mutant survivors 24 and 10
--------------------------

The closure record of 1.0 argued both survivors with work that no committed
file held. ``make mutant-checks`` now runs it.

* Mutant 24. ``tests/formal/mutant24_ring_queue.py`` proves on the RTL, in
  four unbounded proofs (221 s), that the memory-1 ring-write queue of the
  lifting never holds two entries, so the mutant, which needs two, is never
  reached. It assumes that the level-1 input queue never overflows (the
  RTL's own assertion, checked in simulation only) and that tile starts come
  only between tiles. A copy of the RTL in which memory 1 is refused for ten
  cycles after every deep grant fails the proof at step 461.
* Mutant 10. ``tests/mutant10_magnitude.py`` bounds every subband's
  magnitude from 10-bit samples at 3,903 (HH3, reached 3,868 by the model),
  under the 8,192 of bin 14, and fails with 12-bit samples.
  ``tests/mutant10_cone.py --mutated`` traces the mutant in the sign-off's
  mutated netlist: it reaches only the bin-14 counters of half 1, the
  level-3 set and the set of levels 1 and 2 (90 s, PASS). Its first version
  asked for the level-3 set alone and failed on the other bin-14 counter,
  which the 1.0 record's claim (bin 14 of a level-2 or level-3 half-quad)
  includes, so the check now asks for bin 14 of both sets. Run on the
  project's synthesized netlist, the same script fails (6 s): that netlist
  keeps the two half flops apart, so the flop reaches every bin and the 1.0
  record's "synthesis merged the two half flops" does not hold there. That
  run stays as a listed miss.
