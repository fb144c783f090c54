Clock tree and routing
======================

Run r06 took the layout of commit 63f695e's RTL through the clock tree, global and detailed routing
and the finish stage with the stages of commit b5a6332. Run r07 repeated it after the tag fix, the
tighter port budgets, the scan enable tree and the scan output buffers (commit 4c89ff1; its GDS was
streamed again by commit e464017). Both runs reached a GDS with no router DRC marker, no antenna
violation and no unrouted net.

Clock tree
----------

The tree builder spent skew on timing whenever it had a skew bound: with a bound of 0.3 ns, then
0.2 ns, it padded near branches such as the uplink flops with delay cells, and after setup repair at
placement that gave 4.655 ns of insertion at the slow corner, over the 4.5 ns limit. Without a bound
the tree's own latency fell from 4.06 to 3.56 ns. A sink slew target of 0.18 ns instead of 0.25 ns
brought the typical clock slew at the SRAM clock pins from 146 ps to about 125 ps, under the 150 ps
limit. The skew is set by the SRAM clock pins, which arrive up to 0.4 ns after the median flop.

Project clock check on the routed layouts (``flow/check_clocks.tcl``, functional and shift modes give
the same figures):

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - r06
     - r07
   * - clk insertion, slow (ns)
     - 4.5
     - 4.207
     - 4.007
   * - clk skew, slow (ns)
     - 0.6
     - 0.546
     - 0.432
   * - clk skew, fast (ns)
     - 0.6
     - 0.211
     - 0.150
   * - lane / uplink registers from the mean, slow (ns)
     - 0.25
     - 0.098 / 0.120
     - 0.067 / 0.105
   * - command registers from the mean, slow (ns)
     - 0.25
     - 0.004
     - 0.004
   * - clock gates to any register
     - 1
     - 1
     - 1

The check was seen to fail on a copy of the clock-tree database with one extra delay buffer in the
tree (skew 0.880 ns, lane registers 0.798 ns from the mean) and with a skew limit of 0.4 ns.

Global route
------------

Global-route adjustments of 0.45, 0.35, 0.1 and 0.1 on met1 to met4 made the router detour a net around
the gap between the lane pairs (0.433 pF estimated against 0.06 pF extracted) and the global-route
timing read -1.5 ns; 0.2 on every layer removed the detour. No gcell edge is over its raw capacity in
either run; r07 has 1,378 edges over the adjusted capacity by 2,141 tracks in all, at the mouths of
the gap between the lane pairs (x about 1450 to 1560 um), which detailed routing cleared.

.. list-table::
   :header-rows: 1

   * - stage (r07)
     - setup, slow (ns)
     - hold, slow (ns)
     - hold, fast (ns)
   * - clock tree, repaired
     - +0.198
     - +0.129
     - +0.065
   * - global route, repaired
     - +0.143
     - +0.243
     - +0.101
   * - final, extracted
     - +0.022
     - +0.281
     - +0.120

Detailed routing converged from 7,744 violations to 0 in r06. The whole flow from synthesis to GDS took
4 min 37 s for r07 on four threads.

Port paths at the budgets of the uplink move
--------------------------------------------

``flow/report_eco_budgets.tcl`` timed the port paths of r06 at this revision's budgets and at those of
the revision after the uplink move (lane inputs 50% of the period, uplink 65%)::

    budget  ports       corner check  slack_ns
    base    lane        slow   setup   0.972
    base    uplink_in   slow   setup   0.582
    base    uplink_out  slow   setup   0.716
    eco     lane        slow   setup   0.506
    eco     uplink_in   slow   setup  -0.329
    eco     uplink_out  slow   setup  -0.159

The uplink missed at the revision's budgets, so from commit fc92f76 the functional constraints close
the lane and uplink paths at 50% and 65%, which are tighter than this revision's own 45% and 55%. On r07
(``make eco-budgets``)::

    budget  ports       corner check  slack_ns
    base    lane        slow   setup   1.313
    base    uplink_in   slow   setup   1.168
    base    uplink_out  slow   setup   1.327
    eco     lane        slow   setup   0.867
    eco     lane        fast   hold    0.147
    eco     uplink_in   slow   setup   0.275
    eco     uplink_in   fast   hold    0.291
    eco     uplink_out  slow   setup   0.434
    eco     uplink_out  fast   hold    0.174

These paths still end at the east edge; the revision's own pins on the south edge add the wire from
the uplink flops to them.

Not run on these layouts: KLayout's DRC and Magic's LVS outside the sign-off command.

Run r08
-------

Run r08 (commit 49accaf) repeats the design repair on the global routes with scan enable and scan
mode free and a 20% margin, so that the scan enable tree also meets the slew limit on routed wires.

.. list-table::
   :header-rows: 1

   * - stage (r08)
     - setup, slow (ns)
     - hold, slow (ns)
     - hold, fast (ns)
   * - clock tree, repaired
     - +0.198
     - +0.129
     - +0.065
   * - global route, repaired
     - -1.094
     - +0.243
     - +0.101
   * - final, extracted
     - +0.016
     - +0.272
     - +0.123

The global-route figure breaks the rule of starting detailed routing only with timing nearly met. Its
worst path is the round trip between lane 5's record FIFO head and the event builder
(``gen_lane[5].u_lane.u_fifo.rec_tag[3]`` to ``row_count[4]``), over a net that the global router led
around the gap between the lane pairs; detailed routing laid it straight and the extracted layout meets
the clock. The placer puts each lane's record FIFO beside its lane, not in the east strip that the plan
gives them, which makes this loop long; the plan's region for them is not enforced yet.

Clock check on r08: clk insertion 3.991 ns and skew 0.413 ns at the slow corner, 0.145 ns at the fast
one; lane and uplink registers 0.070 and 0.106 ns from the mean. Port paths at the budgets of the
uplink move (``make eco-budgets``): lane inputs +1.265 ns, uplink input +0.276 ns, uplink output
+0.357 ns of setup at the slow corner, hold +0.158, +0.293 and +0.173 ns at the fast corner.

Run r10
-------

Run r10 (commit 488ed35) repeats only the stages from detailed routing on, with the repair on
extracted wires keeping a 20% margin on slew and capacitance and seeing the scan inputs free; sign-off
run s3 on r08 had left 3 pins over the slew limit, the worst 0.585 ns at the far end of a long repair
net (``rebuffer11220/A``). The repair inserted 11 buffers and resized 6 cells. Final: setup +0.016 ns
at the slow corner, hold +0.123 ns at the fast corner, clock insertion 4.024 ns and skew 0.445 ns.
