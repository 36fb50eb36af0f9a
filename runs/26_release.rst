Release 1.0
===========

Release 1.0 of ``hte_slice`` is commit 4435315. The layout is the one that
the closure run (run 25, commit 1d2074e) signed off. The commits between the
two change only the hand-off gather and the documents.

The release run (run 26) started from a clean checkout of 4435315 with an
empty build folder. ``make signoff SIGNOFF_FLAGS=--release`` rebuilt every
stage from synthesis, ran the project's own checks and then the whole
sign-off with the release bars, under which nothing may be open, in 64
minutes. ``make handoff`` then gathered the views and that run's sign-off
report into ``build/handoff/``.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 845 s
   PASS  rtl          7 of 7 items passed, 2774 s
   PASS  lvs          12 of 12 items passed, 3136 s
   PASS  drc          3 of 3 items passed, 3283 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS hte_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of the release run equals run 25's, which the README gives,
apart from the bench's own simulation time. The record check compared them
with ``runs/signoff.csv``.

The project's own checks in the same run:

=================================  ==================================================
Check                              Result
=================================  ==================================================
Floorplan and scan targets         met
Scan chain order view              21,763 flops on 8 chains, equal to the stitching
Packer loop                        +1.274 ns at the slow corner over 196 registers
Memory-input hold                  +0.526 ns slow, +0.219 ns fast (floor 0.18 ns)
Scan shift, every chain            SCAN PASS on the final netlist
Four-state run from reset          XCHECK PASS, 395 words out
=================================  ==================================================

Views
-----

The hand-off folder holds these views and the sign-off report, with 337
further files of the sign-off's logs and tables, all listed with their size
and SHA-256 in its ``MANIFEST.csv``. Every view but the GDS has the same hash
as in run 25. The GDS differs only in the time stamps that the merge writes.

=========================  =============  ================================================================
File                               Bytes  SHA-256
=========================  =============  ================================================================
hte_slice.gds                205,813,306  c8bfc1cd6e0b10e4dc371b65d092624e532c4d20114c4203eeded5af29b82b15
hte_slice.v                   22,724,506  7dc901767eb3ab261329086ac7bc772d98e2c1ccb0b4ea2fad086e806272af8b
hte_slice.lef                    270,254  7f4190566b496b9143ba676ba73c67f99f5e6241927305bb6c244b69910996eb
hte_slice.func.sdc               319,446  d16afd59b84f5cc6829d947652577828be9112ba0d6e43659166cc9a7e0a32c9
hte_slice.shift.sdc              320,108  40148a8a6dcab41a48d27edf524f35ed0c9bc0391484e93243b707fb820cf01f
hte_slice_slow.lib             2,069,291  36511d5b81e1eadab2010c404ae0a2a0be953a62d2b9ea1c9e448f97a73bf185
hte_slice_fast.lib             2,086,898  ca0407c7a0bc2fc9eb9d83707a9555bf4df60977a0d4058f30ebd8a4d42523b3
hte_slice_slow.spef          295,073,117  1601187304cbb19ac0d4f19108a8cf2412c7c8ee8930908adcfa8cd0016fffdc
hte_slice_fast.spef          295,072,768  ea6023059670d6a4805292bb72916c56073f60ca46ee11f1140eddf96c9f0f93
hte_slice.scan_chains.csv      1,891,400  e3fc32918d4e5501fe51a1a6a944310992d842e8a2ce9f5b9f404105fa924419
pass_through_pins.csv             14,094  01f84567863a52fc941395b3d0c987f550b52c3b13f7d01bd5766b70a5911979
signoff/report.json               68,560  c7966681074b757566c7220623af9811d928374f255b4172b83cffead92ead0d
=========================  =============  ================================================================

Not run or not settled
----------------------

* The DRC ran the kit's main rules without the extra and density rules, as a
  release of this size does.
* The comparison of the final netlist with the RTL rests on 20,000 random
  cycles for 15 of its 67,954 compare points, as in run 25.
* Power (128.1 mW) and the static drop (0.61%) rest on the memories' typical
  and abstract views, and the corner SPEF views scale one nominal rule set.
* The mutant check passes with no survivor to spare, and the argument for
  mutant 24 is not a proof.
* Flat timing of four slices together and hold at the chip with these views
  were not run. The integration notes list what the chip must check.
