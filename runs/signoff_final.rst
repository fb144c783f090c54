Signed-off run
==============

Run s4 was the sign-off command's whole run, with ``--record``, on layout r10: the flow of commit
488ed35 from a build whose stages before detailed routing equal those of r08 (the stamps of the
earlier stages matched, so they were not run again). It took 35 minutes with 14 cores, the DRC deck 16
of them. Its verdict::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        14 of 14 items passed
    PASS  structure    6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  macros       11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      12 of 12 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  power        4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        1 of 1 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS concentrator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Notes that the run printed: paths through the SRAMs are estimates, because their timing views are
typical only; the rtl check rests 611 of 54,097 compare points (the common-mode multipliers) on 20,000
random cycles; equivalence compares with scan enable and scan mode at 0 and leaves the scan outputs
out; power and IR drop of the macros are what Liberty and the configured 4 and 3 mW state; activity
comes from a run without cell delays, so glitch power is left out; the IR drop is fed at the block's
75 met5 pin shapes of each supply.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, functional mode (ns)
     - +0.134
   * - hold slack, worst (shift, fast corner) (ns)
     - +0.073
   * - clock latency / skew at the registers (ns)
     - 3.625 / 0.455
   * - clock slew at typical (ps)
     - 103.9
   * - port registers from the mean (ns)
     - 0.088
   * - power on the workload (mW)
     - 67.0, of which the macros 50.2
   * - static IR drop
     - 0.03% (0.47 mV)
   * - cells after synthesis / placed
     - 75,884 / 103,837
   * - cell area without fill and taps (mm2)
     - 1.035
   * - utilisation
     - 58.7%
   * - wire length (m)
     - 4.56
   * - coverage, lines / branches
     - 99.1% / 98.6%
   * - mutants caught, all / control
     - 90% / 90%
   * - DRC markers, router violations
     - 0, 0

The project's own checks on the same layout (``make check-floorplan stage-check STAGE_CHECK=12_final
check-clocks equiv scan scan-broken reset reset-broken``) all passed: floorplan rules, legal placement,
no unrouted net, slack at both corners, clock insertion 4.024 ns and skew 0.445 ns at the slow corner
with port registers within 0.106 ns of the mean, equivalence of the routed netlist (exit 0), 18,044
bits through the eight chains, the four-state reset on the RTL and the synthesized netlist, and both
checks failing on their broken copies. ``make handoff`` wrote the views in 33 s.
