Release 2.0
===========

Release 2.0 of ``hte_slice`` is commit b47c041. It is version 2.0 with the
post-freeze changes of ``runs/49_post_freeze.rst``: release 1.1's function
in 24.3% less cell area and a die of 2,797.92 x 2,150.82 um. Later commits
change documents, run records, the tool notes and one check of the ring's
unit testbench (1b7c001), and no file that the layout or the sign-off reads
besides ``runs/signoff.csv``, which they do not change.

The release run (run 52) started from a clean clone of b47c041 with an empty
build folder. ``make signoff SIGNOFF_FLAGS=--release`` synthesized the RTL,
ran every layout stage and the post-route ECO, wrote the views, ran the
project's own checks and then the whole sign-off with the release bars, in
59 minutes. Synthesis took under a minute, the layout to the ECO six
minutes, the views three and the sign-off 52. ``make handoff`` then gathered
the views and that run's sign-off report into ``build/handoff/``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        39 of 39 items passed, 648 s
   PASS  gatesim      24 of 24 items passed, 1052 s
   PASS  rtl          7 of 7 items passed, 2560 s
   PASS  lvs          12 of 12 items passed, 2771 s
   PASS  drc          3 of 3 items passed, 2876 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   figures: ... synth_cells=1.1694e+05 die_area_um2=6.0178e+06 cell_area_um2=2.0313e+06
            ... power_mw=97.594 period_ns=8.695 setup_slack_ns=1.1342 hold_slack_ns=0.073035 ...
   SIGNOFF PASS hte_slice-2.0: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final DEF has the same SHA-256 as run 50's (6039b3be9dce...), so every
stage repeats exactly from a clean checkout, and every figure equals run
50's, which the record check compared with ``runs/signoff.csv``.

Goals
-----

=================================  ======================  ======================
Goal                               Bound                   Release run
=================================  ======================  ======================
``cell_area_um2``                  at most 2,147,384 um2   2,031,257 um2
``die_area_um2``                   6,017,700 to 6,017,950  6,017,822 um2
``bench_band_cycles``              at most 2,048           2,048
``bench_input_stall_cycles``       0                       0
``bench_bands_coded``              at least 16             16
``bench_bands_empty``              0                       0
``bench_overruns``                 0                       0
``bench_estimate_bands_empty``     0                       0
=================================  ======================  ======================

The project's own checks passed in the same run:

=================================  ==================================================
Check                              Result
=================================  ==================================================
Floorplan and scan targets         met, utilization 53.7%
Scan chain order view              16,210 flops on 8 chains, equal to the stitching
Packer loop                        +1.206 ns at the slow corner over 196 registers
Memory-input hold                  +0.622 ns slow, +0.257 ns fast (floor 0.22 ns)
Scan shift, every chain            SCAN PASS on the final netlist
Four-state run from reset          XCHECK PASS, 395 words out
=================================  ==================================================

Worst paths
-----------

================  ==========  ===============================================  =========
Mode and check    Corner      Path                                             Slack
================  ==========  ===============================================  =========
func, setup       slow        ``u_cod.length_block[0]`` to                     +1.134 ns
                              ``u_cod.payload_bytes[11]``
func, recovery    slow        ``u_clk_reset.stage2`` to a lane register's      +2.259 ns
                              reset pin
shift, recovery   slow        ``rst_n`` to a lane register's reset pin          +2.118 ns
shift, setup      slow        ``rst_n`` to ``u_writer.store_vlc[51]``          +2.997 ns
hold, both modes  fast        ``u_lane[0].u_coder.memory_write_data[8]`` to    +0.073 ns
                              the scan input of ``u_writer.staging[327]``
================  ==========  ===============================================  =========

The functional limit is the output unit's running sum of segment lengths
behind the read of the lanes' length tables. In the shift mode the register
paths have 40 ns and the reset from its port binds, through a tree that
repair built partly as a chain. Both are described in the run record of
runs 49 and 50.

Views
-----

The hand-off folder holds these views and the sign-off report, with 343
further files of the sign-off's logs and tables, all listed with their size
and SHA-256 in its ``MANIFEST.csv``. The netlist, abstract LEF, both SDC
views, both Liberty views and the scan chain order equal run 50's byte for
byte, and so do the layout picture and the pass-through pin order committed
from run 50. The GDS differs from run 50's only in the date fields of its
library and cell headers.

=========================  =============  ================================================================
File                               Bytes  SHA-256
=========================  =============  ================================================================
hte_slice.gds                161,052,294  aa83846ab2186fef5a206293f8bb57900789073fbe8b2f62fb0951bfbc7aafc0
hte_slice.v                   17,541,493  1e58dc2a05c2a4f789ddd4981b484db7198c0649db920dc780031769836c64b5
hte_slice.lef                    269,134  ca56484357b615ab714883dda24147c35ee1ca282879603f20e10ef5d9f7ba8f
hte_slice.func.sdc               312,952  6fa6a146967f3bdcdf73c8fd439d51afec429f7ab58cc58f3d13dc8f78369879
hte_slice.shift.sdc              313,614  7630d8e26626a2558cc341f170f60998dedcc300ee193990da53eb835cb10daa
hte_slice_slow.lib             2,084,257  acc4667b4a47907cc3d90b9b34f84646b357a8820df0410c6daa5fc89fea4648
hte_slice_fast.lib             2,090,346  ffa21a644d5214d9ce9352c4db0b707fe6577f7493441a145aaffd82385f1ece
hte_slice_slow.spef          224,031,212  1e77df93c8da11c77db305c15a0daec5c1cce7ecb5462db29805f3cd19753451
hte_slice_fast.spef          224,031,210  808719567ed0075989498a25a3347165f62e52c634f91bf3336d394cce307f6b
hte_slice.scan_chains.csv      1,398,322  be6638b29deb1f4011bfa96ec01e36a3dccadba93ba9b31533367d2e11fa8417
pass_through_pins.csv             14,094  01f84567863a52fc941395b3d0c987f550b52c3b13f7d01bd5766b70a5911979
signoff/report.json               70,547  ca7c16d26dd360307045bdef92963a6774899a7421907459005bbd09d81f25a2
=========================  =============  ================================================================

The layout picture is ``doc/layout.png``. The integration notes and the
integration figures were measured on run 50's layout, whose DEF, LEF and
scan chain order the release run repeated byte for byte.

Continuous integration
----------------------

``.ci/run`` passed from clean clones in 15 minutes 29 seconds at 8522828
(run 51) and in 22 minutes 21 seconds at f9d0e4a (run 54), the second while
the equivalence run of the final netlist took eight threads beside it. The
unit testbenches and the model tests, which now include the queue proofs,
ran one after the other on the critical branch, so they became branches of
their own, and CI then passed in 11 minutes 11 seconds at 61540ac (run 55).

Releases 1.0 and 1.1 from this tree
-----------------------------------

``make release-1.0`` and ``make release-1.1`` still clone and rebuild those
releases from their commits. Run 45 rebuilt their layouts with their
release DEF hashes; their whole sign-offs were not run again for this
release.

Not run or not settled
----------------------

* The comparison of the final netlist with the RTL rests on 20,000 random
  cycles for 13 of its 51,295 compare points. The equivalence checker proved
  the output unit and rate control equal register by register in a
  synthesis that keeps their borders, but gave no answer on the flat
  netlist: ``make equiv-final`` on the release's final netlist used up its
  3,000 s on eight threads (run 53) after an hour on one thread had not
  decided either.
* The DRC ran the kit's 590 main rules without the extra rules, as a
  release of this size does, and without the density rules.
* Power (97.6 mW) and the static drop (0.51%) rest on the memories' typical
  and abstract views, and the corner SPEF views scale one nominal rule set.
* The lifting's tolerance of the store's refusals is not proved for every
  input, and the MEL staging store ends exactly full in its worst case
  (design review findings 53, 54 and 56).
* The weaknesses of the 1.1 estimate, findings 41 to 44, stay with its
  function.
* Flat timing of four slices together and hold at the chip with these views
  were not run.
