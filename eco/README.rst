Release 2.1 ECO
===============

Release 2.1 makes the sample input wait before level 1 of the lifting could
overwrite an LL1 row that a level-2 job has not read yet, whatever the
store's room flag refuses (the specification's Lifting section). It is a
functional ECO on the release 2.0 layout: the 2.0 RTL, tests and flow scripts
stay as they are, and ``make`` still rebuilds the 2.0 database, which is
where the ECO starts.

========================  =====================================================
File                      Content
========================  =====================================================
``rtl.patch``             the change of ``rtl/hte_smp.sv``, ``rtl/hte_dwt.sv``,
                          ``rtl/hte_dwt_deep.sv`` and ``rtl/hte_slice.sv``
``test.patch``            the lifting and sample-input unit testbenches and
                          their cases, the slice-level gap case, the formal
                          harness of the ring wait
``hte_slice.json``        the design file of 2.1, naming the patched copy
``eco.tcl``               the ECO on the 2.0 final database
========================  =====================================================

``make eco-sources`` copies ``rtl``, ``model``, ``tb``, ``tests`` and
``flow`` to ``build/eco/src`` and applies both patches there. The bench, the
unit testbenches, the model tests and CI's sign-off branch run on that copy.
``make eco-synth`` synthesizes the patched RTL, and ``make eco-layout`` runs
``eco.tcl`` and times both modes of the result.

The script reads ``build/flow/11_eco.odb``, the 2.0 final database, and copies
the fan-in cone of the one register whose next state changes,
``u_smp.smp_ready``, from the new synthesis, cut at the registers, memories
and ports that both designs share. The new cells are named ``eco_*``. The old
gates of that cone, which then drive nothing, are swept. Every cell of the
start is held while the new cells are legalized near their loads, and only
the nets of new cells are routed again. No register is added or moved, so the
clock tree and the scan chains stay as they are, and the script stops if that
is not so. The extraction, the timing repair and the 0.22 ns hold margin at
the memory inputs are those of the 2.0 post-route stage. The database and DEF
go to ``build/eco``, and ``build/eco/reports/eco_summary.rpt`` gives each
class before and after, the ECO's size and, for every register of the cone,
the nearest spare cluster.

The spare clusters sit in the lanes, rate control, the output and the store
strip, none in the lifting or the sample input. The nearest to the changed
register is 335 um away, and 594 to 752 um from the lifting registers that
the cone reads, where the middle of the placed cone lies 112 um from the
changed register. A cluster holds nine gates of five kinds and two flops,
and the cone is 69 gates, an adder and the word comparisons for two words,
so it would need at least eight clusters rewired from two-input gates, with
wires of half a millimetre or more on the path of the late ``smp_valid``.
We placed new cells instead.

``signoff/hte_slice_2_1.toml`` is the sign-off configuration of 2.1. It
includes the same limits, names the patched copy and the ECO layout, and holds
the 2.0 final layout's ports, pins, pin order, outline, clock tree and
placement in its ``[frozen]`` table, with the removed gates listed.
``make signoff RELEASE=2.1`` builds 2.0, the ECO and its views, runs the
project's own checks on the ECO layout and then the sign-off.
``make signoff RELEASE=2.0`` signs off release 2.0 as before.

Release 2.2 ECO
===============

Release 2.2 makes the clk side of the ring interface start, after ``rst_n``,
on the committed set as it stands once its reset has ended, with every COMMIT
written while ``rst_n`` was held (the specification's Resets section). In
release 2.1 a transfer that the ring side had loaded during the reset could
carry an older set, and the clk side took it. It is a functional ECO on the
release 2.1 layout, and its files are in ``eco/2.2``:

========================  =====================================================
File                      Content
========================  =====================================================
``rtl.patch``             the change of ``rtl/hte_ring.sv``
``test.patch``            the ring unit test's cases with commits during
                          ``rst_n``, and the slice-level case
``hte_slice.json``        the design file of 2.2, naming the patched copy
``eco.tcl``               the ECO on the 2.1 final database
========================  =====================================================

``make eco22-sources`` copies the 2.1 sources of ``build/eco/src`` to
``build/eco-2.2/src`` and applies both patches there. ``make eco22-synth``
synthesizes that RTL, and ``make eco22-layout`` runs ``eco/2.2/eco.tcl`` on
``build/eco/hte_slice.odb`` and times both modes of the result. The 2.1
patches, the 2.1 script and the 2.0 sources stay as they are, so the targets
of 2.0 and 2.1 rebuild both earlier databases.

The script is the 2.1 script with its start, its one changed register,
``u_ring.config_acknowledge``, and its prefix (``eco2_``, since the cells of
2.1 already carry ``eco_``) changed, and two further changes. Hold is
repaired only if an endpoint fails or a memory input is under its 0.22 ns
margin, because the repair otherwise pads memory inputs that already meet
it, on nets that the ECO does not touch. Fill cells that come back at the
start's master and place take the start's names again, so the count of new
fill is the fill that really changed.

The cone is nine gates, between the clk side's settle counter, the
synchronized request and the acknowledge itself. The nearest spare cluster is
314 to 400 um from these registers, where the placed cone lies 32 to 63 um
from them, so we placed new cells, as in 2.1.

``signoff/hte_slice_2_2.toml`` is the sign-off configuration of 2.2. It
includes the same limits, names the 2.2 copy and layout, and holds the 2.1
final layout's ports, pins, pin order, outline, clock tree and placement in
its ``[frozen]`` table, with the three removed gates listed. ``make signoff``
(release 2.2 by default) builds 2.0, 2.1, this ECO and its views, runs the
project's own checks and then the sign-off.
