Clock skew and congestion on the new base
=========================================

Layout r18 added decap fill and 71 spare-cell groups to the layout of r14 (run record "Decap fill and
spare cells"). The RTL, constraints and every stage up to the stitched placement are the same in both
(``7_stitch.def`` of a rebuild at e71f4f8 equals that of r18 byte for byte). On r18 the project's clock
check reads 0.470 ns of skew against 0.275 ns on r14, while the sign-off command reads 0.286 ns, and
the global route leaves 117 congestion entries against 36. This record traces both figures.

The database of r14 was not kept. Run r19 rebuilt it from commit e71f4f8 (``make finish`` in a copy of
that tree), and its figures equal those recorded for r14: setup +0.317 ns at global route and +0.219 ns
extracted, hold +0.118 ns, 39 tracks over the adjusted capacity, 36 entries, clock insertion 3.521 ns
and skew 0.275 ns. The r14 figures below that are not in the earlier records come from r19. The
scripts used are ``flow/report_clock_sinks.tcl`` (``make clock-sinks SINK_STAGE=...``),
``tests/clock/tree_without_spares.tcl`` (``make tree-trial``), ``flow/congestion_map.py`` (``make
congestion-map``) and ``flow/report_detours.tcl`` (``make detours``), each run on copies of the layouts.

Clock skew
----------

The clock check takes every clock pin of ``clk`` except those of the clock gates, which is 17,631 flop
pins and the 24 SRAM clock pins, at the slow corner, midway between early and late arrival, and
reports the latest less the earliest, with no reference register. On r18 the two ends come from
different parts of the tree (``make clock-sinks`` on r18)::

    sinks                                count slow_skew fast_skew slow_mean
    every sink (the clock check)         17655     0.470     0.160     2.948
    flops only (as sign-off counts)      17631     0.295     0.103     2.947
    SRAM clock pins only                    24     0.436     0.153     3.051

    u_command_decoder.lane_rdata[10]$_DFF_P_/CLK     flop  2.795  depth 12  1604.0 1166.9  no gate  clknet_leaf_49_clk
    gen_lane[3].u_lane.u_delay_sram.u_macro/clk0     sram  3.265  depth 14  2655.8 827.0   gen_lane[3].u_lane.u_gate_macro  clknet_leaf_13__000874_

The earliest sinks are the ungated command decoder and event builder registers in the gap between the
lane pairs, 12 cells below the root. The latest is the port 0 clock pin of lane 3's 256x32, on lane
3's macro branch, reached through a ``clkinv_4`` and a ``buf_4`` (0.30 and 0.37 ns) and a 223 um leaf
wire from an ``inv_8`` in the lane gap. Every SRAM clock pin has such a leaf of its own, 29 to 347 um
long. On r14 the SRAM pins lay inside the flops' spread (0.231 against 0.275 ns), and a record FIFO row
of lane 3 set the latest arrival.

The difference is already in the tree as built. At the clock-tree stage, with wires estimated from
placement, the check reads 0.416 ns on r18 and 0.218 ns on r14, and routing adds about 0.055 ns to
both. The decaps go in only before detailed routing, so they play no part in it. Spare flops are not on
the clock tree (their clock pins are tied), so the tree builder sees the same 17,655 sinks. The spares
reach it through placement, by the sites they hold and because legalising the groups moved 2,823 of 17,788 flops by 2.1 um on
average and 13.2 um at most. From that placement the tree builder made 1,821 buffers with 1,105 leaves
instead of 2,051 with 1,186, reached 207 of the 663 ungated registers one level nearer the root (34 on
r14), and lowered the mean arrival by 0.27 ns. The latest SRAM pins kept their arrival (lane 3's port 0
pin 3.282 ns on r14, 3.265 ns on r18). Run r20 built the tree again on r18's placed layout, first as it
is, which gave r18's tree and 0.416 ns, then with the spare groups taken out and every other cell left
in place. At the same stage the skew rose to 0.500 ns, set by the SRAM pins again (0.500 ns among
themselves). So the spread of the SRAM clock pins is what the tree builder leaves to chance (0.218,
0.372 and 0.500 ns in three trees from nearly the same placement), and the spare cells are not its
cause.

Sign-off reads less because it counts other sinks and times them differently. Its figure is taken at
ss_100C_1v60 and leaves out macros and clock gates, so it is the spread of the 17,631 flop pins, from the same earliest register
to a record FIFO row of lane 1 (``gen_lane[1].u_lane.u_fifo.gen_row[0].data[30]``). It times one
corner in each session with its own extraction, and its arrivals are 0.027 to 0.145 ns later than the
flow's, pin by pin (0.087 ns on average), which leaves 0.286 ns against the flow's 0.295 ns for the
same pins. Neither figure has a reference: the mean arrival serves only the port registers, which
both keep within their limits (0.076 ns in the check, 0.096 ns in sign-off). The timer's own reports measure other things again. ``report_clock_latency`` takes the
early minimum against the late maximum with the 5% derates and no pessimism removal (2.655 to 3.428 ns,
0.773 ns). ``report_clock_skew`` follows timed paths only, and its worst case ends on the clock pin of
lane 2's macro-branch gate (1.252 ns), so its 2.133 ns is the latency behind a clock gate, not a skew
between sinks.

The limit of the clock check is 0.6 ns, so 0.130 ns is left at the slow corner and 0.440 ns at the
fast one. The flop leaves of the six macro branches arrive between 2.861 and 3.029 ns, which is 0.066
ns after the earliest sink and 0.236 ns before the latest. Every lane has a spare flop 2.8 to 21.8 um
from a flop on one of those leaves, so a spare joined there adds under 6 fF (0.168 fF/um and the pin)
to a leaf in the middle of the spread. It would have to arrive 0.236 ns after its leaf to set the
latest end. The leaves that drive an SRAM clock pin alone are not suitable, because those pins are the
latest sinks.

Congestion
----------

The entries are gcell edges over the adjusted capacity, which the layer adjustment of 0.2 sets at 80%
of the tracks. In both layouts the global route's log notes that every such edge still has free
tracks, so none is over its raw capacity (excerpt in ``tools/logs/clock_congestion.txt``). Before
repair r19 had 86 edges over by 104 tracks and r18 111 edges by 138 tracks. The incremental route
after repair, which writes ``congestion.rpt``, left 39 edges by 39 tracks on r19 and 122 edges by 127
tracks on r18, so it cleared 65 tracks on r14 and 11 on r18, and that makes most of the difference in
the count. Of r18's 117 entries, 109 are one track over.

``make congestion-map`` places the entries on the floorplan (``build/concentrator/congestion.png``:
macros grey, spare groups green, horizontal entries red, vertical blue). In both layouts they lie in
the west half, in the 80 um gaps of lanes 0 and 2 and at their mouths into channels C0 and C1. r18
adds entries along the whole gap of lane 2 and in channel C1 between the lanes 0 and 2 macros. On
r18::

    entries 117, overflow 127 tracks, 71 spare groups, 12 macros
    region                       horizontal  vertical  tracks
    channel C0                            2         8      10
    channel C1                           12         5      17
    channel C2                            5         2       7
    gap between the lane pairs            2         9      12
    lane gap                              4        51      62
    macro side edge                       0         2       2
    macro top or bottom edge             14         1      17
    entries within 20 um of a spare group's centre: 4
    entries with a spare tie net among their nets: 1 {'spare_g09_tie_lo': 1}
    entries with a clock net among their nets: 47

.. list-table::
   :header-rows: 1

   * - region
     - entries r14 (r19)
     - entries r18
   * - lane gaps (lanes 0 and 2)
     - 23
     - 55
   * - top and bottom macro edges (SRAM pin rows, within 25 um)
     - 3
     - 15
   * - channels C0, C1, C2
     - 8
     - 34
   * - gap between the lane pairs
     - 2
     - 11
   * - macro sides
     - 0
     - 2

The candidates named for the rise explain little of it. The decaps are placed after the global route
and are absent from its report. One entry of 117 holds a spare tie net (``spare_g09_tie_lo``, at the
south mouth of lane 0's gap), and 4 lie within 20 um of a group's centre. The edges in the west gaps
sit at the adjusted capacity in both layouts, so a small change of demand tips many of them by one
track. The clock tree and the repair at global route differ between the layouts, as above, and 47 of
the 117 entries hold a clock net against 21 of 36. No single change was isolated.

Two groups stand inside a lane gap, which the specification rules out: g61 in lane 0's gap (x 902 to
908 um, y 375 to 403 um) and g66 in lane 3's (x 2630 to 2643 um, y 947 to 974 um). Their sites, added
for reach, fell inside a macro (769.4, 390.8 in lane 0's 512x32 and 2784.7, 962.7 in lane 3's 256x32),
and legalisation moved the cells to the nearest free rows, in the gap. ``flow/spare_sites.py`` moves
sites out of the gap keepouts only, and the floorplan check does not look for groups in the gaps. Six
entries lie just below g61 in r18 (gcells at y = 359 to 373 um in ``congestion.rpt``) against three at
the same place in r14. Other groups sit at the edge of the keepouts, so at the mouths of the gaps, by
design.

None of it costs routing. Detailed routing reached 0 violations at the fifth optimisation pass on both
(from 1,785 and 1,724 at the first), and the router's and the final DRC reports are empty. The
nets routed over twice their span and 200 um longer are 4 on r14 and 5 on r18, all in channel C0 or C1
near the bottom pin rows of the west macros, with at most 615 um of detour (``make detours``). The
worst paths at global route and after extraction are the uplink output ``up_data[2]`` and lane 5's
divider, away from the congested lane gaps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r18
     - source
   * - clock check skew, slow / fast (ns)
     - 0.275 / 0.105
     - 0.470 / 0.160
     - ``eco.rst`` and r19; ``reports/clocks.txt`` of r18
   * - clock check skew at the clock-tree stage, slow (ns)
     - 0.218
     - 0.416
     - clock check with ``CHECK_STAGE=9_cts`` on r19 and r18
   * - flops only / SRAM pins only, slow (ns)
     - 0.275 / 0.231
     - 0.295 / 0.436
     - ``make clock-sinks`` on r19 and r18
   * - sign-off skew (ns)
     - 0.262 (s6)
     - 0.286 (s10)
     - ``signoff_r14.rst``, ``signoff_r18.rst``
   * - clock insertion, slow (ns)
     - 3.521
     - 3.428
     - ``eco.rst``; ``reports/clocks.txt`` of r18
   * - tree: buffers, leaves, builder's own skew (ps)
     - 2,051, 1,186, 136.6
     - 1,821, 1,105, 181.3
     - ``9_cts.log`` of r19 and r18, ``tools/logs/clock_congestion.txt``
   * - skew with the spare groups taken out (ns)
     - -
     - 0.500 (r20)
     - ``make tree-trial REMOVE_SPARES=1``, then ``make clock-sinks``
   * - congestion entries, tracks over the adjusted capacity
     - 36, 39
     - 117, 127
     - ``reports/congestion.rpt``, ``tools/logs/clock_congestion.txt``
   * - setup at global route before / after repair (ns)
     - -0.069 / +0.317
     - -0.088 / +0.279
     - ``10_global_route.log``
   * - setup / hold extracted (ns)
     - +0.219 / +0.118
     - +0.155 / +0.081
     - ``12_final.log``
   * - router pass with 0 violations, final DRC
     - fifth, 0
     - fifth, 0
     - ``11_detail_route.log``

Not checked
-----------

No spare flop was joined to a macro-branch leaf, so the margin for it rests on the arrivals above and
the added load was not timed. The cause of the tree builder's different clustering was not traced
inside the builder, and no tree was built with a bound on the SRAM pins' spread. The 0.087 ns by which
sign-off's arrivals are later was not traced to its extraction or its session. No change to
``flow/spare_sites.py`` was made for the two groups in the lane gaps. Runs r19 and r20 stopped at the
final layout and the clock tree, with no GDS and no sign-off run.
