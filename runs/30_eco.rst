Release 1.1: the ECO on the 1.0 layout
======================================

The change of release 1.1 (previous record) alters the next state of one
4-bit register, ``u_rate.walk_best``, and adds no register, port or memory.
We laid it out as a functional ECO on the 1.0 final database, so that the
outline, pins, supply straps, clock tree and scan chains stay exactly as the
chip has them.

Start
-----

Run 29 rebuilt release 1.0 from commit 1546f93 on an empty build folder. Its
final DEF has the same SHA-256 as the release run's (run 26), so the ECO
starts from the layout that was handed over.

The ECO stage
-------------

``eco/eco.tcl`` synthesizes nothing itself. ``make eco-synth`` synthesizes
the patched RTL with the project's script, and the stage reads that netlist
beside the 1.0 database. It takes the fan-in cones of the four D pins of
``u_rate.walk_best``, cut at 82 nets that both designs share (register and
memory outputs and ports), and copies their 387 gates into the database as
``eco_*`` cells. The old comparator's 60 gates then drive nothing and are
swept. The new cells start at the mean place of what they connect to and are
legalized with every start cell held, and the 489 nets of new cells are
routed again. No antenna violation was found after routing.

The router's own command that has a routed design take on a new netlist was
tried first on the 1.0 database with the new synthesis. It rewired 21,770
cells, the scan flops among them, removed 4,320 cells (repair buffers too)
and stripped the wires of 54,299 nets, so it is no cone copy, and the script
makes plain odb edits instead.

The repair on extraction at the sign-off's RC corners then inserted 30
buffers on 29 nets whose fanout the copied cones had raised over 8, and 76
hold buffers, 0.18 ns being the 1.0 margin at the memories' clock pins. The
repair buffers are renamed to ``eco_*`` too. A second routing of the 200
touched nets ended with no violation, and fill was put back.

``build/eco/reports/eco_summary.rpt`` of run 31:

.. code-block:: text

   class                      before                           after
   setup, func, slow          1.02 ns, 0 failing               0.39 ns, 0 failing
   hold, func, fast           0.10 ns, 0 failing               0.10 ns, 0 failing
   setup, shift, slow         1.54 ns, 0 failing               1.49 ns, 0 failing
   hold, shift, fast          0.10 ns, 0 failing               0.10 ns, 0 failing
   memory input hold, fast    0.219 ns, 0 of 882 under 0.18    0.220 ns, 0 of 882 under 0.18
   slew violations            0                                0
   capacitance violations     0                                0
   router DRC violations      0                                0
   antenna violations         0                                0

   cells added (eco_*)                493
   cells removed                      60
   cells resized                      0
   cells moved                        0
   nets routed again                  789
   gates copied from the new netlist  387

The sign-off's frozen check gives the same counts (cells added 493, removed
60, resized 0, moved 0, nets routed again 789) and finds no change of ports,
pins, pin order, outline, clock tree or placement.

Setup slack fell from 1.02 ns to 0.39 ns in the flow, and to 0.535 ns in the
sign-off. The worst path is now the new walk itself: from
``u_rate.above_count[1]`` through the histogram sum of the next plane and the
two comparisons to ``u_rate.walk_best[2]``. The packer loop keeps its 1.274
ns and the next path after the walk is 1.0's worst (1.038 ns, a lane buffer
read). So the shortest period of the block, which the Liberty view gives,
rose from 7.68 ns to 8.30 ns at the slow corner. The walk could be split over
two cycles, but that would add registers and change the clock tree, and the
slack is positive.

Run 30 was the first complete run of the stage. Its partial sign-off
(frozen, equiv, structure, placement, routing, antenna) failed only in
frozen, because the except list named the ``eco_*`` cells, which are new and
so match no change of a start cell. The list now names only the removed
gates, with their reason. The stage was revised before run 31, which routed
789 nets again where run 30 had routed 660.

Sign-off of the ECO layout
--------------------------

Run 31 ran ``make signoff SIGNOFF_FLAGS=--record`` at commit 9517113 on the
run 29 database (with the picture's new colours, committed later in 396f6ee,
already in the working tree): the ECO, the 1.1 views, the project's own checks on the ECO
layout and the whole sign-off of the 1.1 configuration, in 76 minutes.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 1582 s
   PASS  equiv        6 of 6 items passed, 892 s
   PASS  rtl          7 of 7 items passed, 3490 s
   PASS  slack        39 of 39 items passed, 1189 s
   PASS  lvs          12 of 12 items passed, 3891 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: ... bench_estimate_bands_empty=0 synth_cells=1.4971e+05 ... power_mw=128.07
            period_ns=8.695 setup_slack_ns=0.53541 hold_slack_ns=0.096071 ...
   SIGNOFF PASS hte_slice-1.1: 30 passed; not applicable: rebuilt, levels, faults, record

=================================  ==================================================
Own check                          Result
=================================  ==================================================
Floorplan and scan targets         met, utilization 53.2%
Scan chain order view              21,763 flops on 8 chains, equal to the stitching
Packer loop                        +1.274 ns at the slow corner over 196 registers
Memory-input hold                  +0.547 ns slow, +0.220 ns fast (floor 0.18 ns)
Scan shift, every chain            SCAN PASS on the ECO netlist
Four-state run from reset          XCHECK PASS, 395 words out (1.1 RTL)
=================================  ==================================================

The figure ``bench_input_lead_cycles`` fell from 1,279 to 1,234. It comes
from the ``commits`` run, whose bands at 300 bytes now take plane 5 instead
of 4. The workload's own figures are unchanged.

Views
-----

The abstract LEF, both SDC views, the scan chain order and the pass-through
pin order of 1.1 are byte for byte those of 1.0 (the LEF's SHA-256 begins
7f4190566b496b91 in both). The GDS, the netlist, both SPEF views and both
Liberty views differ. The Liberty views differ in the area (1.1 um2 less), a
few arcs by under 0.2 ps, and the minimum period of ``clk``.

Not settled
-----------

* The project's own equivalence run of the ECO netlist against the patched
  RTL (``make eco-equiv``) gave no answer within its 30-minute budget
  (exit 2), and so did the same run on the 1.0 final netlist. The ECO
  layout rests on the sign-off's
  equiv check against the patched RTL's synthesis and on its rtl check, both
  passed.
* The patched RTL was proved equal to its synthesis by the project's
  equivalence script in 2.4 minutes, but only on a copy of the netlist
  written by the router, because the script refuses the synthesized
  netlist's module header (exit 3). That run is not a make target. With the
  sign-off's equiv check (ECO netlist against that synthesis) it makes a
  chain from the ECO layout to the patched RTL.
* The hold repair padded 96 endpoints that met the margin narrowly, as the
  1.0 stage's command does. They are the 76 hold buffers counted above. A
  repair of missed endpoints alone would leave them out.
* The changed register is named in the script, not derived from the patch.
  Only the equivalence checks show that nothing else needed to change.
* The summary's slew and capacitance counts cover the func mode only. The
  sign-off's electrical check covers both modes and passed.
* After the release run, commit 330ffd5 replaced a router-only option in the
  stage's DRC count by OpenROAD's ``drt::check_drc``. The stage's DEF was
  byte for byte the same (SHA-256 beginning a97445c739ea0888).
