Run 18: the outline fixed at RTL freeze
=======================================

The first full pass (run 17, core 2,760 um) routed clean and passed the
sign-off's timing, routing and deck checks, but its cells and memories filled
64.5% of the core, against the 53% that the outline must give. The routed
database held 2,658,300 um2 of cells (scan flops, tree, repair and hold cells
in) and 1,100,980 um2 of memories inside the core, so the core must be
7,093,000 um2. With the die at 1.3:1 and the margins of whole sites and rows,
a core width of 3,048 um gives 7,097,200 um2 (616 rows).

We changed only ``core_width`` and ran the flow again from the floorplan, at
the commit that holds this record. The memories, channels, bands and pins follow
the width by their own rules.

=====================  =================  =================
Figure                 Run 17 (2,760 um)  Run 18 (3,048 um)
=====================  =================  =================
Core area (um2)        5,811,070          7,097,207
Cell area (um2)        2,658,300          2,658,426
Utilization, routed    64.7%              53.0%
Setup, slow (ns)       +1.11              +1.15
Hold, fast (ns)        +0.06              +0.04
Router violations      0                  0
Antenna violations     0                  0
=====================  =================  =================

The cell area did not change with the larger core, so repair did not need
more buffers for the longer wires. Global routing ended with a few tracks of
overflow on six gcell edges, which detailed routing resolved. The figures of
run 18 are from the flow's own reports; the whole sign-off of this outline is
run 19.
