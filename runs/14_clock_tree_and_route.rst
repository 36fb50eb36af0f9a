Runs 14 to 17: clock trees, routing and the first whole sign-off
================================================================

We took the placed design of run 8 through the new back end of the flow:
``make cts``, ``make route`` and ``make finish``. On 8 threads the clock
tree stage takes about 1.5 minutes, routing about 1 minute, and the views and
the GDS about 3 minutes more.

Clock trees
-----------

Run 14 built one tree for each clock, with at most 8 sinks on a leaf and a
skew bound of 0.15 ns. The memories' clock pins are sinks of the tree like
the registers, and the 36 clock gates each drive their own balanced subtree.
No gate or port is left driving a register directly, so no clock net needed
a buffer by hand.

==========  =====  ========  ======  ===================  =============
Clock       Sinks  Buffers   Levels  Latency, slow (ns)   Skew (ps)
==========  =====  ========  ======  ===================  =============
clk         21586  3685      11      2.14 to 2.25         114
ring_clk    256    40        5       0.89                 4
==========  =====  ========  ======  ===================  =============

After the tree the SDC is read again, so the port delays count from the
registers' mean clock arrival, and the repair then closes setup and hold at
both corners. With ideal clocks placement had left hold at -0.677 ns, and
the input ports showed -1.9 ns before the SDC was read again, because their
delays still counted from the clock's source.

Routing
-------

Run 15 used the layer cuts that the kit's notes gave for a large block
(0.65 on Metal2, 0.5 on Metal3, 0.15 above). Global routing ended with 2,694
tracks over the reduced capacity on 1,450 gcell edges, although every edge
still had free tracks. Detailed routing closed anyway, but hold on extracted
wires fell below zero at the lane buffer's data input, because the routed
clock and data wires differ from the placement estimates:

.. code-block:: text

   u_lane[1].u_coder.u_buffer.u_macro/A_DIN[1]   2.80   2.72   -0.08 (VIOLATED)
   u_dwt.u_memory.g_macro[0].u_sram.u_macro/A_DIN[1]   2.83   2.83   0.00 (MET)

Two changes followed. The layer cuts came down to 0.3, 0.25 and 0.1, which
left 30 edges one track over the reduced capacity, and setup and hold are repaired again on the global routes,
with a hold margin. A margin of 0.1 ns (run 16) came out at +0.02 ns once
extracted, so run 17 uses 0.15 ns. That added 854 hold buffers and left
setup where it was.

=============================  ===========  ===========  ===========
Figure                         Run 15       Run 16       Run 17
=============================  ===========  ===========  ===========
Layer cuts, Metal2/3/4-5       .65/.5/.15   .3/.25/.1    .3/.25/.1
Hold margin on global routes   none         0.10         0.15
Edges over reduced capacity    1,450        30           32
Router violations              0            0            0
Antenna violations             0            0            0
Setup WNS, slow (ns)           +1.11        +1.11        +1.11
Hold WNS, slow (ns)            -0.08        +0.02        +0.11
Hold WNS, fast (ns)            -0.04        +0.02        +0.05
=============================  ===========  ===========  ===========

The slacks are from the flow's own extraction, functional mode. Setup TNS is
0 in every run.

Own checks of run 17
--------------------

``make check-route`` holds the routed DEF to the floorplan and scan targets
and times the routed database.

=========================================  ==========================
Check                                      Result
=========================================  ==========================
Utilization (cells and memories / core)    64.5% (limit 70%)
Cell area without fill                     2,658,297 um2
MagSgn packer loop, worst setup, slow      +1.679 ns (196 registers)
Hold at memory inputs, slow                +0.115 ns (bank 3 A_DIN[59])
Hold at memory inputs, fast                +0.052 ns (bank 3 A_DIN[59])
Scan chains                                7 x 3,082 or 3,083, and 256
=========================================  ==========================

The packer's worst path runs from ``u_magsgn.bits[0]`` to
``u_magsgn.boundary[5]``. Each check was also run on a bad input and failed:
a utilization limit of 60%, a packer pattern that matches no register, and
the placed database with unbuffered clocks (hold at the memory inputs far
below zero). The scan chain trace at first stopped at hold repair's delay
cells and counted 14,111 flops off their chains, so it now passes them as it
passes buffers.

Sign-off
--------

The first whole run (``build/signoff-full``, 67 minutes) ended in FAIL:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 187 s
           fail unread_input: 11 unread inputs not listed under [[allow]] what = "unread_input": smp_data[10], ...
   OPEN  gatesim      10 of 20 items passed, 916 s
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at 117.4 ns
           (clk cycle 14, test workload): scan_out is 39
   FAIL  drc          3 of 4 items passed, 3693 s
           fail pending/*: nothing fails under the pending row hte_slice:drc: remove the row

Slack, clocks, electrical, routing, antenna, drc and lvs passed, and failed
only on their pending rows, which are now removed. The figures: setup slack
+1.111 ns and hold slack +0.055 ns (shift mode, fast corner), clock skew
0.185 ns, port skew 0.073 ns, 0 router and 0 DRC violations, 64.5%
utilization, 9.12 m of wire.

Two faults were ours to mend. The sample word's bits 15:10 and 30:26 are
unused, so they are listed as unread inputs with that reason. The slice bench
checked that ``scan_out`` stays low, which holds for the RTL but not for the
routed netlist, where each bit is driven by the last flop of its chain. That
check is gone, and every gate simulation of the final netlist, the power
workload and therefore the drop analysis had failed on it. The size row stays
pending. The density rules and the kit's extra rules were not run, and the
own checks time functional mode only.

On the 3,048 um core
--------------------

Run 13 took the same stages on the outline fixed at RTL freeze. Global
routing there ended with no edge over its reduced capacity, and the own
checks gave:

=========================================  ==========================
Check                                      Result
=========================================  ==========================
Utilization (cells and memories / core)    52.8%
MagSgn packer loop, worst setup, slow      +1.510 ns
Hold at memory inputs, slow                +0.138 ns (lane buffer 0 B_ADDR[5])
Hold at memory inputs, fast                +0.037 ns (lane buffer 0 B_ADDR[5])
=========================================  ==========================

Our second whole run on this layout (``build/signoff-full2``) was ended by the
machine's memory limit 13 minutes in, when a second whole run and a CI run
started beside it. The whole run in ``build/signoff`` covers the same
layout and GDS, with the bench fix and the unread-input list in. It ended
OPEN on the cell count alone:

.. code-block:: text

   setup_slack_ns 1.139  hold_slack_ns 0.046  clock_skew_ns 0.263  port_skew_ns 0.111
   power_mw 141.2  ir_drop_pct 0.58  drc_violations 0  router_violations 0  utilisation_pct 52.8

Gate simulation of the final netlist, power and drop now pass, with 0.58%
of drop on VDD against the 3% limit.
