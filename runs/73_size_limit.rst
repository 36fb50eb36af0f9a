Run 73: size check under the restored cell plan
===============================================

The specification's limits now plan about 31,000 cells, the figure of the
requirements, where they had planned 220,000 since version 2.0 (62,000
before the first synthesis, then 276,000). The sign-off's size check allows
1.5 times the plan, so 46,500 synthesized cells without buffers and ties
where it had allowed 330,000.

We ran the lock and size checks of both sign-off configurations on the
synthesized netlists of run 72 (``signoff run signoff/hte_slice_2.toml
--only lock,size`` and the same for ``hte_slice_2_1.toml``):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   FAIL  size         1 of 2 items passed, 17 s
           fail cells: 1.0834e+05 cells (at most 46500), buffers and ties aside; 31000 planned
   figures: synth_cells=1.1694e+05

========  ===============  ==========================  =======
Release   Synthesized      Without buffers and ties    Allowed
========  ===============  ==========================  =======
2.0       116,940          108,335                     46,500
2.1       116,973          108,297                     46,500
========  ===============  ==========================  =======

The slice keeps the architecture of release 1.1, whose lanes code a whole
quad pair a cycle with five packers each, and version 2.0 took a quarter of
its area out without changing that. Coming near 31,000 cells needs a new
architecture, which is not part of this work, so the miss stands in
``signoff/pending`` for both configurations, and the slice is not signed off
while it stands. No other check or figure changed, and the release records
of runs 52 and 68 stand as they were made.
