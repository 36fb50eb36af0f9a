Run 1: flow bring-up on stand-in memories
=========================================

The units were still empty, so synthesis kept none of the memories. We gave
the store, lifting and lane bodies a few registers around their memory
wrappers, outside the repository, only to carry the eight memories and some
traffic through the flow.

Findings
--------

The first floorplan stage moved the core's lower edge from 20.16 to 22.68 um,
onto the row grid (the message is kept in the tools' log excerpts).
The core must start on a whole row from the die origin, so the margins became
20.16 um across (42 sites) and 22.68 um up (6 rows).

odb could not swap ``sg13g2_dfrbpq_1`` for its scan twin
``sg13g2_sdfrbpq_1`` in place, because the masters differ in pin count.
The swap now makes a new scan flop under the same name and moves every
connection over.

The floorplan check failed on the pass-through pins, which came out 0.96 and
1.44 um apart: a pitch of 1.26 um is not a multiple of the 0.48 um track, and
the pins were moved to the nearest track. The pitch is now 0.96 um, every
second track. Placement repair also put buffers and inverter pairs into some
scan paths, so the check now follows chains through them.

============================  ==========  ==========
Figure                        Before      After
============================  ==========  ==========
Core origin (um)              20.16 x2    20.16, 22.68
Pass-through pin steps (um)   0.96, 1.44  0.96
Scan flops swapped            0           1,516
============================  ==========  ==========

Placed timing on this stand-in was -0.160 ns setup and -0.694 ns hold (no hold
repair yet). The figures say nothing about the design.
