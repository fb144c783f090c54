Static IR drop fed at the strap ends
====================================

The sign-off runs up to s4 fed each supply over its 75 met5 pin shapes along their whole length.
Because met5 is the kit's top metal, the top level can reach those straps only at the block's west and
east edges. Run s5 ran the sign-off command's power and ir checks (``--only power,ir``) on layout r10 at
commit d3508c9, with each supply fed at both ends of each of its straps. The 150 feeds of each supply
are the 1.6 um squares at x = 10.12 to 11.72 um and x = 3289.70 to 3291.30 um on every strap's centre
line, as the integration notes give them. For comparison, the same checks ran on the same layout with
the configuration of commit 775ecf5, which feeds the whole pin shapes as s4 did.

Both runs gave 66.98 mW on the workload at the slow corner (1.60 V), of which the macros 50.19 mW. The
ir check of s5 printed::

    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 150 points of power.sources; VSS at the 150 points of power.sources
    drop/VDD  0.28356 % (at most 3), 4.54 mV at gen_lane[3].u_lane.u_pedestal_sram.u_macro (1894.02, 1035.3)
    drop/VSS  0.26825 % (at most 3), 4.29 mV at gen_lane[3].u_lane.u_pedestal_sram.u_macro (1894.02, 1035.3)

.. list-table::
   :header-rows: 1

   * - rail
     - fed over the whole pin shapes
     - fed at the strap ends (s5)
     - limit
   * - ``VDD``, worst
     - 0.029% (0.47 mV), lane 2 pedestal SRAM at (550.82, 1035.30)
     - 0.284% (4.54 mV), lane 3 pedestal SRAM at (1894.02, 1035.30)
     - 3%
   * - ``VSS``, worst
     - 0.029% (0.47 mV), lane 0 pedestal SRAM at (550.82, 368.90)
     - 0.268% (4.29 mV), lane 3 pedestal SRAM at (1894.02, 1035.30)
     - 3%
   * - ``VDD`` / ``VSS``, mean
     - 0.002 / 0.002 mV
     - 1.91 / 1.85 mV
     -

Fed at its ends, every met5 strap carries its current sideways to the nearest edge, so the drop rises
from both edges towards the middle of the block. The worst drop on ``VDD`` in ten bands of 330 um from
west to east was 1.20, 2.94, 3.41, 4.18, 4.22, 4.54, 3.66, 3.31, 2.15 and 1.29 mV (from the voltage file
of each instance pin). The worst point is a 4 mW pedestal SRAM in the middle band, at mid-height. The
drop is ten times that of the whole-pin feed and still under a tenth of the limit, so the grid stays
as it is.

The straps then ended 10.12 um inside the outline, where the abstract view obstructs met5, so layout
r14 runs them out to the die's edge (commit 9078577) and the feeds move to the 1.6 um squares at
x = 0 to 1.6 um and x = 3299.82 to 3301.42 um. The whole sign-off run s6 on r14 fed the grid there::

    PASS  ir           2 of 2 items passed
    drop/VDD  0.24213 % (at most 3), 3.87 mV at clkbuf_7_5_0_clk (1660.6, 960.16)
    drop/VSS  0.23894 % (at most 3), 3.82 mV at clkbuf_4_0_0_clk (1663.36, 957.44)

The worst point is now a clock buffer in the gap between the lane pairs at mid-height, about midway
between the two edges, with 66.7 mW on the workload of which 50.2 mW in the macros.

Not checked: the resistance of the joins and the top level's own drop (the feeds are ideal sources),
current density, dynamic drop, and any SRAM power beyond the configured 4 and 3 mW for each macro. The
activity comes from a run without cell delays, so glitch power is left out. No top level has joined
the straps yet.
