Run 2: the RTL without the lanes
================================

The first run on the landed units stopped at the memory stage:

.. code-block:: text

   Error: macros.tcl, 29 expected 4 store banks, 2 row memories and 2 lane buffers; found 0, 2 and 0

The lanes were still empty modules, so nothing read the store's quad pairs,
and synthesis removed the four banks as well as the lane buffers. The stage
stopping here is intended: memories are found by query, and a missing one
must not give a floorplan with a hole in it. Nothing was changed, and the run
waits for the lanes.
