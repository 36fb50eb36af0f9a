Release 1.1
===========

Release 1.1 of ``hte_slice`` is commit bd71cf7. It is release 1.0 (commit
4435315) with the plane estimate of the previous two records, laid out as an
ECO on the 1.0 layout. Later commits change only documents, the run records,
the pending list, three model tests of the review's findings in the test
patch (e17fefe), and one command of the ECO's DRC count (commit 330ffd5, with
a byte-identical ECO layout).

The release run (run 32) started from a clean clone of bd71cf7 with an empty
build folder. ``make signoff SIGNOFF_FLAGS=--release`` built release 1.0 from
synthesis, applied the ECO's patches to a copy, synthesized it, ran the ECO
on the 1.0 final database, wrote the 1.1 views, ran the project's own checks
and then the whole sign-off of the 1.1 configuration with the release bars,
in 80 minutes. ``make handoff`` then gathered the views and that run's
sign-off report into ``build/handoff/``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 1366 s
   PASS  slack        39 of 39 items passed, 1036 s
   PASS  rtl          7 of 7 items passed, 3420 s
   PASS  lvs          12 of 12 items passed, 3840 s
   PASS  drc          3 of 3 items passed, 3974 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   figures: ... bench_estimate_bands_empty=0 synth_cells=1.4971e+05 die_area_um2=7.3312e+06
            ... power_mw=128.07 period_ns=8.695 setup_slack_ns=0.53541 hold_slack_ns=0.096071 ...
   SIGNOFF PASS hte_slice-1.1: 31 passed; not applicable: rebuilt, levels, faults

Every figure equals run 31's, which the record check compared with
``runs/signoff.csv``. The goals of the change were added after run 31, and a
partial run of bench, frozen and goals (run 35) passed them first. Its only
failure was the die area goal, which needs the placement check that it left
out. The ECO's DEF has the same SHA-256 as run 31's, so the
stage repeats exactly from a clean checkout.

=================================  ==================================================
Check                              Result
=================================  ==================================================
Goals of the change                bands sent empty in run ``estimate`` 0 (at most 0);
                                   cells added 493 (600), removed 60 (100), moved 0
                                   (0); nets routed again 789 (1,000)
Frozen against the 1.0 layout      ports, pins, pin order, outline, clock tree and
                                   placement unchanged
Floorplan and scan targets         met, utilization 53.2%
Scan chain order view              21,763 flops on 8 chains, equal to the stitching
Packer loop                        +1.274 ns at the slow corner over 196 registers
Memory-input hold                  +0.547 ns slow, +0.220 ns fast (floor 0.18 ns)
Scan shift, every chain            SCAN PASS on the ECO netlist
Four-state run from reset          XCHECK PASS, 395 words out (1.1 RTL)
=================================  ==================================================

Views
-----

The hand-off folder holds these views and the sign-off report, with 357
further files of the sign-off's logs and tables, all listed with their size
and SHA-256 in its ``MANIFEST.csv``. The abstract LEF, both SDC views and the
scan chain order equal release 1.0's byte for byte. The pass-through pin
order differs only in its first line, which names the DEF it was read from.

=========================  =============  ================================================================
File                               Bytes  SHA-256
=========================  =============  ================================================================
hte_slice.gds                206,262,040  bd3b49c4b6b289dbd5f1f81081ff3a4f41d18118316da2374abe898ae63734c2
hte_slice.v                   22,776,065  9347df32f6f66d090964c0bbf0df951223ae6b8d7dab11d4fa1be8df6dcbc24a
hte_slice.lef                    270,254  7f4190566b496b9143ba676ba73c67f99f5e6241927305bb6c244b69910996eb
hte_slice.func.sdc               319,446  d16afd59b84f5cc6829d947652577828be9112ba0d6e43659166cc9a7e0a32c9
hte_slice.shift.sdc              320,108  40148a8a6dcab41a48d27edf524f35ed0c9bc0391484e93243b707fb820cf01f
hte_slice_slow.lib             2,069,308  eac32a99f77cab5617cb026dc2b26bbb27d55bd86dcb62a905bbc5726c36a699
hte_slice_fast.lib             2,086,992  60b16f704b10f14a0a3edb6ac60b890bef45bc727f8d8ec2174bea6e3f42cd66
hte_slice_slow.spef          295,906,141  0cd2b14b9a6a20ecd4c3cb853294d3dd65ff31b8c595c6c2544650eddde766c5
hte_slice_fast.spef          295,905,792  a913a0cdea1a8b05cc55ebfe210c13fd195cb01fff7248ac7feea0351ecc26af
hte_slice.scan_chains.csv      1,891,400  e3fc32918d4e5501fe51a1a6a944310992d842e8a2ce9f5b9f404105fa924419
pass_through_pins.csv             14,090  247de665729440e360ccb4f0b5df50bd68c224839a48d8c71afcae83f8a9db70
signoff/report.json               72,090  9944d440c9ced8a7f0ec8a62789c2c8665673fdb96bbb34baeeee585a1f47c44
=========================  =============  ================================================================

Release 1.0 from this tree
--------------------------

Release 1.0's RTL, tests and flow scripts are unchanged, and run 29 rebuilt
its final database from commit 1546f93 with the release run's DEF hash. The
1.0 sign-off configuration is still in ``signoff/``, and
``make signoff RELEASE=1.0`` runs it on that database. That whole sign-off was
not run again in this release.

Not run or not settled
----------------------

* The project's own equivalence run of the ECO netlist against the patched
  RTL gave no answer within its budget, as on the 1.0 final netlist (ECO
  record). The sign-off's equiv and rtl checks passed.
* The comparison of the final netlist with the RTL rests on 20,000 random cycles
  for 15 of its 67,954 compare points, as in 1.0.
* The DRC ran the kit's main rules without the extra and density rules, as
  a release of this size does.
* Power (128.1 mW) and the static drop (0.61%) rest on the memories'
  typical and abstract views, and the corner SPEF views scale one nominal
  rule set.
* Bands that the 1.1 estimate still sends empty (design review findings 41
  and 42) and the bytes it gives up on dense content (finding 43) are listed
  in the README.
* Flat timing of four slices together and hold at the chip with these views
  were not run.
