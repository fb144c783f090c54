Second whole sign-off run
=========================

Run s2 was the sign-off command's whole run on layout r07 (commit 4c89ff1, GDS streamed again by commit
e464017), in both modes at the three corners, with 12 cores. It took 39 minutes, of which the DRC deck
took 16.

28 checks passed, among them every timing check (42 of 42 slack items in both modes at the three
corners), gatesim (20 of 20), mutants (90% of all, 90% of control), coverage (99.1% of lines, 98.6% of
branches), crossings, drc (0 markers), lvs (11 of 11) and ir (0.03%, fed at the block's met5 pins).
Two failed::

    FAIL  electrical  fail slew/func/ss_100C_1v60: 1504 pins over; worst rebuffer1305/A 1.002 ns (at most 0.5)
    ERROR record      error run: runs/signoff.csv has no row for concentrator: run once with --record

The slew misses were again on the scan enable tree: 961 of them scan enable pins of flops and most of
the rest the buffers between them. The placement repair had built the tree to the limit on placement
estimates, and no later repair sees it because both modes hold scan enable constant. On the routed and
extracted layout the same analysis with scan enable free counted 1,944 slew misses.

The fix (commit 49accaf) repeats the design repair on the global routes with both scan inputs free and
a 20% margin on slew and capacitance. On the resulting layout r08 the same analysis counts none. The
record needs one run with ``--record``, whose file is committed.

.. list-table::
   :header-rows: 1

   * - figure (s2)
     - value
   * - setup slack, worst of modes and corners (ns)
     - +0.114
   * - hold slack, worst of modes and corners (ns)
     - +0.071 (shift, ff)
   * - clock latency / skew (ns)
     - 3.625 / 0.439
   * - clock slew at typical (ps)
     - 104.5
   * - port skew (ns)
     - 0.092
   * - power on the workload (mW)
     - 67.0, of which the macros 50.2
   * - static IR drop
     - 0.03%
   * - cell area without fill and taps (mm2)
     - 1.030
