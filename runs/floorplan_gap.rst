White space between the lane pairs
==================================

Layout r10 left the east strip (about 495 by 2,051 um, 15% of the core) almost empty, while the router's
congestion sat at the mouths of the 100 um gap between the lane pairs and the worst path at global route
was the round trip between a record FIFO head and the event builder across that gap (-1.094 ns). The
outline is fixed, so the trials below only move the white space. Macro orientation, halos, pin sides and
the netlist are those of r10, and the flow is that of commit 775ecf5 with the changes named.

The nets of the failed east-strip trial
---------------------------------------

Run r09 put a group of 7,375 cells in a region over the east strip: the event builder, the command FIFO
and decoder and the six record FIFOs. Those are exactly the registers that keep their module's name in
the flat netlist, so the group held registers only. A count on the synthesized netlist shows that 9,480
nets join the group to the rest, and 7,249 of them are register outputs read only by cells without a
module name: the FIFOs' read multiplexers, which stayed outside the group. So the region pulled every
storage row away from its own read logic, and the 11,344 nets over the strip's edge were mostly those.
A second region attempt therefore holds a small group whose read logic is its own (the event builder),
or none at all.

Trials
------

r11
    The gap between the pairs widened from 100 to 290 um, which leaves an east strip of 306 um.
r12
    As r11, with the event builder's 443 registers in an inclusive region filling the gap between the
    middle of channel C1 and the middle of channel C2, midway between the six FIFO heads.
r13
    The gap widened to 440 um, which leaves an east strip of 156 um for the uplink and command logic.

Timing is the functional mode at the slow corner, hold at the fast corner, from the flow's own reports.

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r11
     - r12
     - r13
   * - global placement wire length (m)
     - 3.56
     - 3.42
     - 3.68
     - 3.35
   * - setup after the clock tree (ns)
     - +0.198
     - +0.201
     - +0.047
     - +0.230
   * - setup at global route before repair (ns)
     - -0.226
     - -0.059
     - -0.261
     - -0.069
   * - setup at global route after repair (ns)
     - -1.094
     - +0.303
     - -0.168
     - +0.317
   * - tracks over the adjusted capacity after repair (gcell edges)
     - 2,230 (1,449)
     - 79 (72)
     - 978 (808)
     - 47 (47)
   * - detailed route wire length (m)
     - 4.56
     - 4.38
     - 4.74
     - 4.31
   * - router DRC after detailed routing
     - 0
     - 0
     - 0
     - 0
   * - setup in the flow's extraction (ns)
     - +0.016
     - +0.165
     - -0.187
     - +0.207
   * - hold in the flow's extraction (ns)
     - +0.123
     - +0.075
     - +0.104
     - +0.091

The wider gap removes the congestion at its mouths, so the repair at global route no longer buffers
detours around it. In r13 the worst path at global route and after extraction is inside a lane's
common-mode multiplier (``mul_r`` to ``high_lower_product``, +0.21 ns extracted), and the FIFO/builder
loop no longer binds, so no register stage at the FIFO heads was added. The builder region of r12 made
things worse than r11 on every figure of the table but hold. Its layout was not kept, so the cause was not traced further.

r13 is kept: it has the largest setup margin in the flow's extraction and the least congestion and wire.
Its hold slack is 32 ps below r10's and still positive with the 50 ps hold uncertainty. The sign-off
figures of r13 are in the run table and in the sign-off record.

Layout r14 is r13 with the met5 straps run out to the die's edge, where the top level joins them
(commit 9078577). Its placement and global route give the same figures as r13's. The timing repair on
the extracted wires then ended at +0.219 ns of setup and +0.118 ns of hold, with 4.31 m of wire and 39
tracks over the adjusted capacity. r14 is the base layout taken to sign-off.
