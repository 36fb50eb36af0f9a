Run 19: the whole sign-off on the frozen outline
================================================

The routed block of run 18 (core 3,048 um, RTL at 1260039) went through the
whole sign-off at commit 089c025, with ``--record``. It ended open on the size
check alone; every other check passed, in both modes and at every corner.

.. code-block:: text

   OPEN  size         1 of 2 items passed
           fail cells: 1.3567e+05 cells (at most 93000), buffers and ties aside; 62000 planned
   PASS  gatesim      22 of 22 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN hte_slice (not signed off): 28 passed; open: size; not applicable: frozen, rebuilt, levels, faults, record

The first whole run (run 12, on the layout of run 17 and its 2,760 um core)
had also failed gate simulation of the final netlist, because the bench
required ``scan_out`` to be zero and the routed chains drive it; the bench no
longer checks it. That run could not measure power and drop for the same
reason, and it failed the structure check on the eleven unused bits of
``smp_data``, which are now listed with their reason. Its other misses were
pending rows left from before routing, which were removed. A second whole
run on that layout (run 13) was stopped by the machine running out of memory
while run 19 and a CI run ran beside it; it was not repeated, because run 19
covers the same fixes on the frozen outline.

=========================  ========  ========
Figure                     Run 12    Run 19
=========================  ========  ========
Setup slack, slow (ns)     +1.111    +1.139
Hold slack, fast (ns)      +0.055    +0.046
Clock skew (ns)            0.185     0.263
Port skew (ns)             0.073     0.111
Utilization (%)            64.5      52.8
Power, workload (mW)       not run   141.2
Static drop (%)            not run   0.58
DRC and router markers     0         0
=========================  ========  ========

The size miss stands: 135,673 cells with buffers and ties aside against the
93,000 that the size check allows (1.5 times the specification's 62,000).
Run 9 to 11 give the counts by lane count. The memories are checked as the
kit's black boxes by DRC and LVS. Power comes from the workload run without
cell delays, so glitch power is left out.
