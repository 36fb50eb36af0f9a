Run 3: the landed units, with stand-in lane bodies
==================================================

The lifting, store, output, rate, ring and sample units had landed; the lanes
had not. We gave the lane a stand-in body that writes its buffer and reads the
quad pairs, so the store's banks stay and all eight memories are placed. The
floorplan check passed, the early sign-off passed its sdc, constrained and
exceptions checks, and the placed netlist was proved equal to that RTL in
72 s.

Size
----

========================  ===========
Figure                    Value
========================  ===========
Cells after synthesis     65,361
Registers                 10,718
Cell area placed (um2)    1,231,060
Utilization of the core   59.0%
Chains 0 to 6 (flops)     1,494 to 1,495
Chain 7 (flops)           256
Worst scan_en fanout      8
========================  ===========

The lifting unit holds 5,162 of the flops and the store 3,200.

Timing
------

At placement, slow corner, ideal clocks, 5% derates and 0.26 ns uncertainty:

.. code-block:: text

   worst slack max -0.053
   tns max -0.083
   worst slack min -0.642

Both failing endpoints are the output unit's realigner, read straight from a
lane buffer:

.. code-block:: text

   u_lane[1].u_coder.u_buffer.u_macro/B_DOUT[30]   6.945
   ... a22oi, nand2b, o21ai, a22oi ...
   u_cod.chunk_data[38]$_DFF_PP0_/D                8.154   slack -0.053

The buffer's clock-to-output is 6.9 ns at the slow corner, which leaves
1.5 ns for everything behind it. The specification asks for every memory
output to be captured in a flop at the memory with no logic before it; this
path has six gates. Whether the real lane registers its buffer outputs
decides whether this path remains. Hold is not repaired yet.

Not checked
-----------

No clock tree, routing or hold repair, and the lane logic was a stand-in, so
its area and paths are missing.
