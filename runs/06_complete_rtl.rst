Runs 6 and 7: the complete RTL, and the core resized
====================================================

With the lanes written (still being edited, before their commit), synthesis
gave five times the planned size: 150,420 cells, 21,692 of them registers, in
3.31 mm2 with the memories.

The area includes the memories (1.09 mm2), so the cells take 2.2 mm2 before
placement and 2.6 mm2 after repair. On the 2,270 um core of the earlier runs
that is 94% of the core, so we widened it. Run 6 used 3,040 um to see the
placed size, and run 7 the width we keep.

Synthesis of each unit on its own, at the same clock, shows where the cells
are:

================  =======  =========  ==========================
Unit              Cells    Registers  Cell area (um2, memories out)
================  =======  =========  ==========================
u_lane (each)     46,543   5,876      651,000
u_dwt             22,888   4,468      385,000
u_store           16,773   3,100      283,000
u_cod             6,295    1,169      103,000
u_ring            1,581    430        31,000
u_rate            1,110    134        16,000
u_smp             394      112        8,000
================  =======  =========  ==========================

The two lanes are 62% of all cells. Against the planned 31,000 cells (ceiling
62,000), the size check of the sign-off will fail unless the lanes shrink.

Timing
------

Placed at the slow corner with ideal clocks, every setup path is met:

=====================  =======  =======
Figure                 Run 6    Run 7
=====================  =======  =======
Core width (um)        3040.32  2760.00
Utilization            52.4%    63.4%
Setup WNS (ns)         +0.756   +0.984
Setup TNS (ns)         0        0
Hold WNS (ns)          -0.659   -0.665
=====================  =======  =======

The worst setup paths of run 7, by unit:

.. code-block:: text

   0.984  u_lane[1].u_coder.b_exponent[6]    -> u_lane[1].u_coder.u_cleanup.c_emb[3]
   1.001  u_lane[1].u_coder.b_block[0]       -> u_lane[1].u_coder.u_cleanup.c_emb[5]
   1.014  cod_ready (port)                   -> u_cod.cod_data[24]
   1.033  u_lane[0].u_coder.u_refine.row_store[257] -> u_lane[0].u_coder.u_refine.row_store[383]
   1.054  u_dwt.u_input.read_pointer[1]      -> u_dwt.u_memory.write_data[51]
   1.071  u_lane[1].u_coder.u_magsgn.bits[11] -> u_lane[1].u_coder.u_magsgn.boundary[5]
   1.079  u_store.g_bank[3] A_DOUT           -> u_store.capture[205]

The lane buffers now have 64 capture flops each, fenced at their pin edges,
and the output unit's realigner paths of runs 3 to 5 are gone. Hold is not
repaired yet; the clock tree and hold repair come after placement.
