Release 1.1 ECO
===============

Release 1.1 changes rate control's plane estimate so that a band whose
plain estimate falls short is not sent empty (the specification's Rate
control section). It is a functional ECO on the release 1.0 layout: the 1.0
RTL, tests and flow scripts stay as they are, and ``make`` still rebuilds the
1.0 database, which is where the ECO starts.

========================  =====================================================
File                      Content
========================  =====================================================
``rtl.patch``             the change of ``rtl/hte_rate.sv``
``test.patch``            model, vector generator, contents, testbench, vectors
                          of every run, the rate unit reference and model tests
``hte_slice.json``        the design file of 1.1, naming the patched copy
``eco.tcl``               the ECO on the 1.0 final database
``rate_sweep.py``         bands sent empty by 1.0 and 1.1, over the contents
========================  =====================================================

``make eco-sources`` copies ``rtl``, ``model``, ``tb`` and ``tests`` to
``build/eco/src`` and applies both patches there. ``make eco-synth``
synthesizes the patched RTL, and ``make eco-layout`` runs ``eco.tcl``.

The script reads ``build/flow/11_eco.odb``, the 1.0 final database, and
copies the fan-in cone of the changed register ``u_rate.walk_best`` from the
new synthesis, cut at the registers, memories and ports that both designs
share. The new cells are named ``eco_*``. The old comparator's gates, which
then drive nothing, are swept. Every cell of the start is held while the new
cells are legalized near their loads, and only the nets of new cells are
routed again. No register is added or moved, so the clock tree and the scan
chains stay as they are, and the script stops if that is not so. The
extraction, the timing repair and the 0.18 ns hold margin at the memory
inputs are those of the 1.0 post-route stage. The database and DEF go to
``build/eco``, and ``build/eco/reports/eco_summary.rpt`` gives each class
before and after, with the frozen figures.

``signoff/hte_slice_1_1.toml`` is the sign-off configuration of 1.1. It
includes the same limits, names the patched copy and the ECO layout, and
holds the 1.0 final layout's ports, pins, pin order, outline, clock tree and
placement in its ``[frozen]`` table, with the removed gates listed.
``make signoff`` (release 1.1 by default) builds 1.0, the ECO and its views,
runs the project's own checks on the ECO layout and then the sign-off.
``make signoff RELEASE=1.0`` signs off release 1.0 as before.

``python3 eco/rate_sweep.py build/eco/src --out build/eco/rate_sweep.txt``
writes the sweep, and ``make estimate-on-1.0`` shows that the bench run
``estimate`` fails on the 1.0 RTL.
