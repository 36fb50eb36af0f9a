Release 2.1
===========

Release 2.1 of ``hte_slice`` is commit c8b9337: the 2.0 sources, the patches
and ECO script of ``eco/`` and the sign-off configuration
``signoff/hte_slice_2_1.toml``, with the record of run 65 in
``runs/signoff.csv``. Later commits change documents, run records, the
pending list, the Makefile's CI target and the tool notes, and no file that
the layout or the sign-off reads.

The release run (run 68) started from a clean clone of c8b9337 with an
empty build folder. ``make signoff SIGNOFF_FLAGS=--release`` synthesized the
2.0 RTL and ran every 2.0 layout stage to its post-route ECO, then
synthesized the patched RTL, ran the ECO on that database, wrote the views,
ran the project's own checks and the whole sign-off with the release bars,
in 66 minutes, with CI's run 69 beside it for the first 17. ``make
handoff`` then gathered the views and that run's sign-off report into
``build/handoff/``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  slack        39 of 39 items passed, 988 s
   PASS  frozen       7 of 7 items passed, 1438 s
           note: placement: frozen.except allows 13 changes
   PASS  gatesim      24 of 24 items passed, 1446 s
   PASS  rtl          7 of 7 items passed, 2780 s
           note: not a full proof: 13 of 51295 compare points rest on 20000 random cycles (u_cod.magref_front[10], ...)
   PASS  lvs          12 of 12 items passed, 3027 s
   PASS  drc          3 of 3 items passed, 3155 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   figures: ... synth_cells=1.1697e+05 die_area_um2=6.0178e+06 cell_area_um2=2.032e+06
            ... power_mw=97.608 period_ns=8.695 setup_slack_ns=1.0061 hold_slack_ns=0.073035 ...
   SIGNOFF PASS hte_slice-2.1: 31 passed; not applicable: rebuilt, levels, faults

On the way, the 2.0 final DEF came out with run 50's SHA-256
(6039b3be9dce...), so the 2.0 database still rebuilds byte for byte from
the same scripts, and the ECO's DEF with run 64's (bd41e66b6c29...), so
the ECO repeats exactly from a clean checkout. Every figure equals run 65's,
which the record check compared with ``runs/signoff.csv``.

Goals
-----

=================================  ======================  ======================
Goal                               Bound                   Release run
=================================  ======================  ======================
``cell_area_um2``                  at most 2,147,384 um2   2,032,045 um2
``die_area_um2``                   6,017,700 to 6,017,950  6,017,822 um2
``bench_band_cycles``              at most 2,048           2,048
``bench_input_stall_cycles``       0                       0
``bench_bands_coded``              at least 16             16
``bench_bands_empty``              0                       0
``bench_overruns``                 0                       0
``bench_estimate_bands_empty``     0                       0
``cells_added``                    at most 160             117
``cells_removed``                  at most 20              13
``cells_resized``                  0                       0
``cells_moved``                    0                       0
``nets_rerouted``                  at most 300             243
=================================  ======================  ======================

The frozen check held the 2.0 final layout's ports, pins, pin order,
outline, clock tree and placement, with the 13 removed gates listed.

The project's own checks passed in the same run:

=================================  ==================================================
Check                              Result
=================================  ==================================================
Floorplan and scan targets         met, utilization 53.7%
Scan chain order view              16,210 flops on 8 chains, equal to the stitching
                                   and byte for byte to 2.0's
Packer loop                        +1.206 ns at the slow corner over 196 registers
Memory-input hold                  +0.272 ns at the fast corner over 882 pins, against
                                   the margin of 0.22 ns
Scan shift                         every chain flushed on the final netlist
Four-state run from reset          no control output unknown (395 words out)
=================================  ==================================================

Worst paths
-----------

================  ==========  ===============================================  ===================
Mode and check    Corner      Path                                             Slack (2.0)
================  ==========  ===============================================  ===================
func, setup       slow        ``smp_valid`` to ``u_smp.smp_ready``, the new    +1.006 ns (+1.134)
                              gate (2.0's worst, the output unit's length
                              sum, follows at +1.134 ns)
shift, setup      slow        ``rst_n`` to a lane register                     +2.116 ns (+2.118)
hold, both modes  fast        ``u_lane[0].u_coder.memory_write_data[8]`` to    +0.073 ns (+0.073)
                              the scan input of ``u_writer.staging[327]``
================  ==========  ===============================================  ===================

The new worst path enters at ``smp_valid``, 3.9 ns after the clock, and
passes the port buffer, one multiplexer of the two precomputed gates and
the ready flop's input logic. The ECO's first form, with ``smp_valid`` at the
front of the gate, missed by 1.67 ns (run 63).

Views
-----

The hand-off folder holds these views and the sign-off report, with 347
further files of the sign-off's logs and tables, all listed with their size
and SHA-256 in its ``MANIFEST.csv``.

=========================  =============  ================================================================
File                               Bytes  SHA-256
=========================  =============  ================================================================
hte_slice.gds                161,151,562  5dc7e2ed3828e88692f26f1be1dd0ece33166a22d04af5acf16a512ba1151ff1
hte_slice.v                   17,552,498  4c325146bdd0763f818b984d06db319a7ee04a55f4627e24cb75074a8c3ce1c5
hte_slice.lef                    269,134  ca56484357b615ab714883dda24147c35ee1ca282879603f20e10ef5d9f7ba8f
hte_slice.func.sdc               312,952  6fa6a146967f3bdcdf73c8fd439d51afec429f7ab58cc58f3d13dc8f78369879
hte_slice.shift.sdc              313,614  7630d8e26626a2558cc341f170f60998dedcc300ee193990da53eb835cb10daa
hte_slice_slow.lib             2,084,442  5ed79502316f2f0d7d9b1c7b44f7a5ea7d9f5b1df573377c2a67ef22abb0d637
hte_slice_fast.lib             2,090,691  b511c654cad37febae54cea81e5810a37468bffc8f4efce4d36f5ea1fe36871a
hte_slice_slow.spef          224,257,323  a362989249a698226979d87a321a62996d194ef5f56e489499347ce75010295b
hte_slice_fast.spef          224,257,313  e6e8f1ecbe8757c6a3ed1f90fa24d8fd868300c86dd2c3a4e0315bcccb4cdc70
hte_slice.scan_chains.csv      1,398,322  be6638b29deb1f4011bfa96ec01e36a3dccadba93ba9b31533367d2e11fa8417
pass_through_pins.csv             14,090  247de665729440e360ccb4f0b5df50bd68c224839a48d8c71afcae83f8a9db70
signoff/report.json               73,231  0b814a05d21d4d3eebadb3495c24e6e6b44371611080346bbdc8430d7a9fbe56
=========================  =============  ================================================================

The abstract LEF, both SDC views and the scan chain order equal release
2.0's byte for byte (release run 52's). The pass-through pin order differs
only in its header line, which names the DEF it was read from. The GDS,
netlist, Liberty and SPEF views are new, as the integration notes' section
2.1 against 2.0 says, and ``make layer-changes`` gives their layers.

Continuous integration
----------------------

``.ci/run`` passed from a clean clone of d8d0e9a in 17 minutes 25 seconds
(run 69), beside the release run. The sign-off branch (2.1's lock, design,
bench, coverage and mutants, then 2.0's lock, design and bench) was the
longest. A first CI run at c8b9337 failed: two branches had rebuilt the 2.1
copy of the sources at once, so the sign-off branch read it half made, and
the copy lacked ``flow/``, which the integration figures' tests run. The CI
target now makes the copy once before the branches (d8d0e9a).

Not run
-------

``make release-1.0``, ``release-1.1`` and ``release-2.0`` were not run again;
their commits and targets are unchanged. The DRC left the extra and density
rules out, as every release did. Power and drop rest on the memories'
typical and abstract views. The proof of the ring wait is open (pending row
``ring_wait_proof``), and the ECO's netlist was proved equal to the RTL
through its synthesis, not in one run (run 67).
