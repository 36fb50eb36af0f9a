Post-freeze changes and closure at the frozen outline
=====================================================

Version 2.0 was frozen at a0531e4 and signed off once (run 43). Four changes
went in after the freeze, each with its row in the specification's RTL
freeze table and a test seen to fail without it:

* the store's bank write queues can no longer overflow: port 3 of the
  lifting writes a bank only on that queue's room flag, and a level-2/3 step
  waits for places in a port-3 queue of sixteen entries (4ce692a, 5358bfa,
  design review finding 47);
* the ring's LAST register keeps the lane bits that ``LANES`` needs
  (d24e20e), and CI elaborates the slice with one and three lanes;
* the lane writer's MEL staging limit is stated at 60 bytes a block with its
  54-byte bound, and the MEL stop margin is worked out (specification only);
* a simulation assertion in the lifting (8f5f6cc) and test cases for the
  writer's final flush, the MEL limit and stop, and the store under pressure.

The two RTL changes add 317 flops (the port-3 queue's eight new entries and
their counters) and leave the synthesized netlist of the ring unchanged. The
layout was redone from the same scripts in the same outline.

Run 49: layout of the changed RTL
---------------------------------

Run 49 took the changed RTL (equal in ``rtl/``, ``flow/``, ``constraints/``
and ``tools/`` to commit 8c67ae4) through every stage with ``FLOW_THREADS=6``
in 7 minutes. Slack is in ns, setup at the slow corner and hold at the fast
one, from the flow's own reports.

============================  ===================  ===================
Stage                         Run 43 (frozen RTL)  Run 49 (this RTL)
============================  ===================  ===================
Synthesized cells, registers  114,299, 15,893      116,948, 16,210
Setup at placement            +0.388               +0.841
Setup / hold after the tree   +1.09 / +0.04        +1.14 / +0.05
Setup / hold at global route  +1.05 / +0.09        +1.14 / +0.09
Global route overflow         1 track on 1 edge    1 track on 1 edge
Setup / hold after routing    +0.93 / +0.08        +1.04 / +0.08
Setup / hold after the ECO    +0.93 / +0.08        +1.04 / +0.07
Hold buffers in the ECO       603                  380
Cells after the ECO (um2)     1,992,701            2,031,203
Utilization                   53.1%                53.7%
============================  ===================  ===================

Nothing failed at any stage, so there was no violation to burn down. The
router left no DRC marker and no antenna violation, and the memory inputs
kept their 0.22 ns hold margin at the fast corner (+0.257 ns). The added
area is mostly the new flops as scan flops (16,210 against 15,893, 20,325
um2 more) and their logic. Setup at placement is an estimate before the
tree and moved by 0.45 ns, while after the tree the two runs lie within
0.05 ns of each other.

Run 50: whole sign-off
----------------------

Run 50 was ``make signoff SIGNOFF_FLAGS=--record`` at 8c67ae4, on run 49's
layout, whose stages were up to date by content. It took 54 minutes.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 827 s
   PASS  gatesim      24 of 24 items passed, 1322 s
   PASS  power        4 of 4 items passed, 1822 s
   PASS  ir           2 of 2 items passed, 2179 s
   PASS  lvs          12 of 12 items passed, 2938 s
   PASS  drc          3 of 3 items passed, 3034 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hte_slice-2.0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================  ===================  ===================
Figure                             Run 43               Run 50
=================================  ===================  ===================
Cell area (goal 2,147,384 um2)     1,992,728 um2        2,031,257 um2
Die area (6,017,700 to 6,017,950)  6,017,822 um2        6,017,822 um2
Setup, func, slow corner           +0.989 ns            +1.134 ns
Setup, shift, slow corner          +2.135 ns            +2.118 ns
Hold, fast corner                  +0.076 ns            +0.073 ns
Power on the workload              97.3 mW              97.6 mW
Static drop, VDD                   0.54%                0.51%
Compare points on random cycles    14 of 50,344         13 of 51,295
=================================  ===================  ===================

The cell area is 24.3% under release 1.1's 2,684,230 um2. The project's own
checks passed in the same run: floorplan and scan targets, the packer loop
(+1.206 ns over 196 registers), memory-input hold (+0.257 ns at the fast
corner, floor 0.22 ns), the scan shift through every chain and the
four-state run from reset.

Worst paths
~~~~~~~~~~~

In the functional mode the worst setup path runs from
``u_cod.length_block[0]`` to ``u_cod.payload_bytes[11]`` with +1.134 ns at
the slow corner. It is the output unit's running sum of the band's segment
lengths, a 12-bit add behind the read of the lanes' length tables that
``length_block`` selects, and it is the path that the synthesis estimate
names. The next paths are a lane's
cleanup codeword (+1.056 ns in the flow's report) and the refinement's row
store (+1.074 ns), so three unrelated paths sit within 0.05 ns.

In the shift mode the clock runs at 40 ns and no register path comes close.
The worst check is the recovery of ``u_lane[0].u_coder.split_bits[79]`` from
the ``rst_n`` port, +2.118 ns at the slow corner, against the reset's bound
of one ``clk`` period from the port. Its tree passes about 30 buffers that
repair strung for slew and fanout (see the README's weaknesses). The worst
shift setup on a data pin, from ``rst_n`` to a writer register, is +2.997 ns.

Hold is worst at the fast corner in both modes, +0.073 ns from
``u_lane[0].u_coder.memory_write_data[8]`` into the scan data input of
``u_writer.staging[327]``, a short scan path between neighbours.

Formal and equivalence runs
---------------------------

``make formal`` proves mutants 5 and 108 to change no output, without a depth
bound, in about 11 minutes on one thread, and each proof fails on its bad
inputs. ``python3 -m pytest tests/test_store_room.py`` proves the bank
queue's room limit (six passes, seven fails) and bounds the refusals of port
3 at 7 in a row, 13 in any 16 cycles and 49 in any 64, each bound one lower
failing. The equivalence checker, run on the output unit and rate control
from a synthesis that keeps their borders, proved their registers equal to
the RTL one by one (620 and 134 pairs), and the refinement unit only from
reset, not one to one, because of an RTL x. On the flat final netlist it gave
no answer within an hour (run 57, and run 53 on eight threads), so the
sign-off's 13 points on random cycles stand (``signoff/pending``).

Branch checks and trial syntheses
---------------------------------

Each RTL change was checked on its own branch before the merge (run 56): the
sign-off's design, bench, coverage and mutant checks passed on the ring
branch at d24e20e and on the queue branch at 5358bfa, with coverage at 98.8%
of lines and 98.0% of branches and 26 of 30 and 18 of 20 mutants caught, the
same six survivors as before. The equivalence attempts on the compare points
are run 57 (above). Run 58 synthesized the slice with one and three lanes
(78,243 and 153,121 cells, estimated slack +0.04 and +0.02 ns; neither was
placed) and the released RTL with the units' borders kept for the
specification's unit table.

Not run or not settled
----------------------

* The lifting's tolerance of the store's refusals is measured in its unit
  testbench, and the proven worst refusal pattern lies outside it (unit case
  ``room_worst``, a listed miss). Legal inputs were shown far from it by a
  search only (design review findings 53 and 54).
* The MEL staging store ends exactly full in its worst case (finding 56).
* The release bars and the hand-off views were not part of run 50; they
  follow in the release run.
