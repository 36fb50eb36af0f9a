Run 8: the complete RTL as committed
====================================

The first run of the committed RTL with every unit, as CI runs it from a
clean clone (7 min 55 s for the whole of ``make ci``).

========================  ============
Figure                    Value
========================  ============
Cells after synthesis     147,666
Registers                 21,832
Placed instances          162,458
Cell area placed (um2)    2,588,904
Utilization of the core   63.3%
Chains 0 to 6 (flops)     3,082 to 3,083
Chain 7 (flops)           256
Worst scan_en fanout      8
Setup WNS, TNS (ns)       +0.934, 0
Hold WNS (ns)             -0.677
Equivalence with the RTL  proved
========================  ============

The worst setup paths, at the slow corner with ideal clocks:

.. code-block:: text

   0.934  u_cod.band_lane[1]                    -> u_cod.payload_bytes[14]    (about 40 cells)
   0.950  u_lane[0].u_coder.u_cleanup.c_context[3] -> ...u_cleanup.d_codeword[12] (about 30 cells)
   0.955  u_lane[0].u_coder.u_buffer A_DOUT     -> u_lane[0].u_coder.buffer_data_a[7]
   0.959  u_lane[1].u_coder.b_exponent[6]       -> u_lane[1].u_coder.u_cleanup.c_emb[1]

The output unit's payload byte sum (the ten block lengths of the chosen lane,
selected and added in one cycle) and the lane's context-to-codeword lookup
are the deepest logic. The lane buffer's capture flop is the third: its
6.9 ns clock-to-output leaves little, and the capture band keeps the wire
short. Hold is not repaired yet.
