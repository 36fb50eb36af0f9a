Runs 4 and 5: capture flops at the memories
===========================================

After the scan outputs' constant drivers were swept away (run 4), placement
drew differently and the worst path moved to the store:

.. code-block:: text

   u_store.g_bank[0].u_sram.u_macro/A_DOUT[24]     6.782
   max_cap14733/X (sg13g2_buf_4)                   7.095
   max_cap14734/X (sg13g2_buf_4)                   7.779
   u_store.capture[24]$_DFF_P_/D                   8.104   slack -0.191

The capture flop of bank 0 stood at y = 1,478 um, beside bank 3, 1,250 um
from its memory, pulled north by the quad-pair multiplexer that reads all
four banks. The memory's clock-to-output of 6.8 ns at the slow corner leaves
no time for such a wire.

Fix
---

The first global placement now fences every flop whose data pin is driven by
a memory output, and every flop whose output drives only a memory input, into
a band along that memory's pin edge. The band is as deep as those flops need
at the placement density (three rows for the 64 capture flops of a bank),
just outside the keep-out.

=================================  =======  =======
Figure                             Run 4    Run 5
=================================  =======  =======
Setup WNS (ns)                     -0.191   -0.051
Setup TNS (ns)                     -0.864   -0.204
Worst store capture slack (ns)     -0.191   met
=================================  =======  =======

The remaining misses are the output unit's realigner behind the lane buffers,
as in run 3. The lanes were still stand-ins, so their own paths are not in
these figures.
