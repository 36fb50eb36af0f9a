Run 79: release 2.2 from a clean clone
======================================

``make release-2.2`` cloned commit f27b36d into ``build/release-2.2`` and
ran ``make signoff`` there: the 2.0 flow from synthesis, its post-route ECO,
the 2.1 ECO, the 2.2 ECO, the views, the project's own checks and the
sign-off. It took 43 minutes. The three final DEFs came out byte for byte
those of runs 50, 64 and 75:

==========================  ==============
Layout                      DEF SHA-256
==========================  ==============
2.0 (post-route ECO stage)  6039b3be9dce
2.1 (ECO on 2.0)            bd41e66b6c29
2.2 (ECO on 2.1)            7b9d13bbe054
==========================  ==============

The own checks passed: the route targets, the packer loop (+1.206 ns), the
memory inputs' hold (+0.272 ns at the fast corner against the 0.22 ns
floor), the scan shift through all eight chains and the four-state run
(395 words out). The sign-off:

.. code-block:: text

   OPEN  size         1 of 2 items passed
   PASS  frozen       7 of 7 items passed, 780 s
   PASS  rtl          7 of 7 items passed, 1889 s
   PASS  drc          3 of 3 items passed, 1973 s
   PASS  lvs          12 of 12 items passed, 2012 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN hte_slice-2.2 (not signed off): 29 passed; open: size; not applicable: lock, rebuilt, levels, faults

Every figure lies within 2% of run 76's record. The lock check had nothing
to compare in the clone, whose folder has no lock beside it; on main it
passed in run 76. The size check fails on 108,204 cells against 46,500, so
release 2.2 is not signed off. ``make handoff`` in the clone gathered 11
views and 348 sign-off files with their manifest, and the layout picture
came out equal to the committed one.

Beside it, run 80 ran ``.ci/run`` on another clean clone of f27b36d: it
passed in 557 s, with the ring unit test (9 of 9), the slice cases (3 of 3),
the twelve bench runs giving 2.0's figures, and the sign-off's design,
bench, coverage and mutant checks of 2.2.

Run 81 gave ``make eco22-equiv``, the 2.2 final netlist against its RTL in
one run, 1,800 s on four threads. It gave no answer, as on 2.1:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1762 s; no-proof no relation between the registers was found

Runs 91 and 92: the Makefile's ECO stages from one macro
--------------------------------------------------------

The Makefile carried the stages of the 2.1 and 2.2 ECOs as two copies of the
same rules. Commit 289b41c makes both from one macro. On the built tree
``make eco-layout eco22-layout`` remade nothing. In a clean clone of 289b41c,
``make signoff`` (run 92) rebuilt the 2.0, 2.1 and 2.2 final DEFs with the
SHA-256 of runs 50, 64 and 75, the own checks passed, and the sign-off gave
the verdict of run 79, SIGNOFF OPEN with only size open and the record
within 2%. CI passed on another clean clone of it in 539 s (run 91).
