Run 20: six review cases, a later lane start and the whole sign-off
===================================================================

Six cases worked through the plan (review findings 28 to 30 and the three
that did not hold) asked for a test each. Three of the tests failed on the
RTL frozen at 1260039, and the RTL was changed for them (see the RTL freeze
section of the specification). The routed block of the changed RTL (commit
2195d96) went through the whole sign-off at commit 470fb31, with
``--record``; the run table calls the layout run 20 and the sign-off run 21.

Cases and tests
---------------

=====================================  ===============================  ==============
Case                                   Test                             Frozen RTL
=====================================  ===============================  ==============
deep detail after a flat band          bench ``limits``, model test     sent empty
two passes fit, MagRef does not        bench ``limits``, lane unit      one pass sent
no commit before the first fetch       bench ``reset_ring``, ring unit  word taken
budget change at every tile            bench ``commits``                passes
``ring_rst_n`` mid-frame on a chain    two-slice ring test              passes
input pause before level 3             bench ``stalls``                 passes
=====================================  ===============================  ==============

The first bench failures read:

.. code-block:: text

   ERROR (test deepdetail): output word 147: got 0000000000010230 last 0, expected 000005b700010055 last 0
   ERROR (test twopass): output word 0: got 0000059500000141 last 0, expected 000006de00000142 last 0
   ERROR (test powerup): sample word 0 accepted 3 cycles into a wait of 5000 in which none may be

These runs were later folded into ``limits``, ``reset_ring``, ``commits`` and
``stalls``, because sign-off takes at most 12 bench runs. A partial sign-off
(lock, design, bench, coverage and mutants) on the 16 separate runs had
failed on exactly that:

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail bench/runs: 16 runs (at most 12)

The lane start
--------------

The first fix of the estimate waited for the band's own level-3 rows, so that
every bin was the band's own. The lanes then started about 3,320 cycles after
the band's first word instead of 2,210, and the last level-1 read came only
about 95 cycles before word 256 of the next band of the half. The noise run
(PLANES = 0x00, both lanes filling their buffers) then failed:

.. code-block:: text

   noise       FAIL   the input stalled for 546 cycles, at most 0 expected

The model timeline agreed (421 stalled cycles). A fresh review of that plan
found the same thin margin (finding 31). The lanes now start on
``level2_done`` with the band's own level-1 and level-2 bins and the level-3
bins of the band before, and wait for ``level3_done`` only before the level-3
blocks. That keeps the 256 level-3 coefficients on the old rule and brings
the margin at word 256 back to 625 cycles on the workload and 376 on noise.

=====================================  ==============  ==============
Figure (cycles from a band's word 0)   Start at lvl 3  Start at lvl 2
=====================================  ==============  ==============
lanes start                            3,317           2,598
last level-1 read                      about 4,256     3,727
margin at word 256, workload           91 to 102       625
input stall, noise run                 546 a band      0
=====================================  ==============  ==============

Layout and sign-off
-------------------

The flow ran from synthesis to GDS on the frozen outline with no setting
changed. Synthesis gave 149,616 cells (21,763 registers); the routed design
fills 53.0% of the core, with no router violation.

.. code-block:: text

   OPEN  size         1 of 2 items passed
           fail cells: 1.3769e+05 cells (at most 93000), buffers and ties aside; 62000 planned
   PASS  slack        39 of 39 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN hte_slice (not signed off): 28 passed; open: size; not applicable: frozen, rebuilt, levels, faults, record

=========================  ========  ========
Figure                     Run 19    Run 20
=========================  ========  ========
Setup slack, slow (ns)     +1.139    +1.003
Hold slack, fast (ns)      +0.046    +0.028
Port skew, clk (ns)        0.111     0.055
Utilization (%)            52.8      53.0
Power, workload (mW)       141.2     126.6
Static drop, VDD (%)       0.58      0.61
Cells, size check          135,673   137,690
Packer loop slack (ns)     +1.51     +1.347
=========================  ========  ========

The fast-corner hold slack is the store's memory data input again, now
28 ps. The size miss stands and grew by about 2,000 cells, most of them the
third fit flag, the release flags and the second histogram set. Mutant 10 (a
histogram half bit) survives the bench, because a few counts of the
level-3 set rarely move the plane. A copy of the store with that half bit
forced for the same coefficient fails 15 of the 18 runs of the store's unit
test, which sign-off's mutant check does not run.

Mutant survivors
----------------

Sign-off's mutant check passed with five survivors. Mutants 5 and 111 are the
ones earlier records argue unobservable at the ports. For the other three:

* Mutant 10 holds a half bit of the level-3 histogram at 1, so some level-3
  counts land in the other half's set. A few counts seldom move a band's
  plane, so the bench passes. A copy of the store with the same fault fails
  15 of the 18 runs of the store's unit test, which compares every bin.
* Mutant 4 holds bit 13 of a lane's joined MEL code at 1. The packer takes
  only as many bits as the code's length, and that length is at most 11: a
  significant symbol at the top MEL state gives 6 bits and lowers the state,
  and the only symbol that can follow it in the same quad pair, the initial
  line pair's second-u event, gives at most 5. A probe in the bench saw at
  most 11 bits (run ``limits``), so bit 13 is never read.
* Mutant 24 writes one data bit of slot 0 of a lifting ring-write queue on
  every push, also on pushes into slot 1. That matters only while slot 0 is
  still unread, which needs two entries in the queue. A probe in the
  ``workload``, ``stalls``, ``limits`` and ``tiles`` runs never saw either
  ring queue hold two entries, because the memory schedule of the lifting
  depends only on the input's timing. This is an observation of those runs,
  not a proof.

Continuous integration
----------------------

``.ci/run`` passed from a clean clone of commit 10c6363 in about 22 minutes, with
the unit testbenches now part of ``make ci`` (about three of those minutes):
sign-off's lock, design, bench, coverage and mutant checks, every unit
testbench, the flow through placement, equivalence of the placed netlist,
the early sign-off on the placed DEF, the floorplan and scan check and 394
model tests. That is a little over the 20 minutes that CI aims at.
