Lane count from the first synthesis
===================================

We synthesized the complete RTL at commit 1260039 with register merging off
(registers kept as written), once for each lane count, at the slow corner and
the 8.695 ns clock.

=====  ========  =========  =================================
LANES  Cells     Registers  Area with memories (mm2)
=====  ========  =========  =================================
1      99,678    15,856     2.47
2      147,117   21,832     3.28
3      195,454   27,808     4.10
=====  ========  =========  =================================

Each lane adds about 47,900 cells, five times what the plan gave a lane, and
the units around the lanes take about 51,800 on their own. The count nearest
31,000 is that of one lane, but one lane does not meet the workload. With a
single candidate plane the estimate has no lane one plane coarser to fall
back on, and the model (the same rate control with lane 0 only, tile of the
``texture`` content at a budget of 1,536 bytes) sends 1 of 8 bands empty; on
finer content (``texture_fine``) it sends all 8 empty. The workload run must
send no band empty, so we keep two lanes, as planned.

Two lanes leave the slice at 2.4 times the specification's ceiling of 62,000
cells (1.5 times that, 93,000, is what the sign-off's size check allows). The
size row of the pending list carries this figure. The largest parts are each
lane's cleanup coder and buffer writer, the lifting's level-2/3 engine and the
store's histogram and write queues; these are where cells would be cut next.

The counts were not repeated at the layout stage, and the one-lane model check
used the model alone, not the RTL.
