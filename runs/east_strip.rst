Record FIFOs in the east strip
==============================

The plan puts the record FIFOs, the event builder and the command path in the strip east of the macro
rows. The placer does not do so by itself: it puts each lane's record FIFO beside its lane, and the
round trip between a FIFO head and the builder was the worst path of r08 at global route (-1.094 ns).

Run r09 tried the plan's placement on the flow of commit 9b0d468: an inclusive placement region over
the east strip (x from 2805.1 um to the core's edge) with the 7,375 cells of the event builder, the
command FIFO and decoder and the six record FIFOs in its group. Nothing else changed.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - global placement wire length (m)
     - 3.56
     - 6.81
   * - setup slack after the clock tree, slow (ns)
     - +0.198
     - -0.237 (TNS -7.1)
   * - global route
     - 0 edges over raw capacity
     - failed, GRT-0116

The global router reported::

    [WARNING GRT-1285] 11344 nets must cross the edge of the area from (0.0, 0.0) to (2787.6, 2072.6) um,
    but at these settings the router counts 2416 tracks across it, so the route can't finish.
    [WARNING GRT-9012] 13% of the die asks for more than detailed routing can fill, up to 3651% near
    (2760.0, 524.4) um.

The six record interfaces, the FIFO rows' clock-gate enables and the placer's pull of their neighbours
into the strip all cross the one edge between the macro rows and the strip, which has met3 and met4
tracks only between and beside the macros. The region was dropped; the FIFOs stay beside their lanes.
In the placed layouts the east strip holds little logic (the layout picture shows it), and this is a
departure from the plan. Keeping the FIFOs in the strip would need a wider strip or a narrower record
interface, both changes of the plan.
