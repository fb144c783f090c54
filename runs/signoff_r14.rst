Sign-off of layout r14
======================

Run s6 was the sign-off command's whole run, with ``--record``, on layout r14 from the tree of commit
1b87a1f, whose layout stages are those of commit 9078577. It took 37 minutes with 12 cores, the DRC
deck 15 of them. Its verdict::

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  crossings    6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        42 of 42 items passed
    PASS  macros       11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS concentrator: 30 passed; not applicable: frozen, levels, faults, record

Notes that the run printed: paths through the SRAMs are estimates, because their timing views are
typical only; the rtl check rests 607 of 54,100 compare points (the common-mode multipliers) on 20,000
random cycles; equivalence compares with scan enable and scan mode at 0 and leaves the scan outputs
out; the DRC deck treats the SRAMs as black boxes and did not check density; the IR drop is fed at the
150 met5 strap ends of each supply, where the top level joins the block.

.. list-table::
   :header-rows: 1

   * - figure
     - r10 (run s4)
     - r14 (run s6)
   * - setup slack, slow corner, functional mode (ns)
     - +0.134
     - +0.343
   * - hold slack, worst (shift mode, fast corner) (ns)
     - +0.073
     - +0.053
   * - clock latency / skew at the registers (ns)
     - 3.625 / 0.455
     - 3.315 / 0.262
   * - clock slew at typical (ps)
     - 103.9
     - 95.7
   * - port registers from the mean arrival (ns)
     - 0.088
     - 0.089
   * - static IR drop, VDD / VSS
     - 0.03% / 0.03%, fed along all met5 pins
     - 0.24% / 0.24%, fed at the strap ends
   * - power at the workload (mW)
     - 67.0, of which 50.2 in the macros
     - 66.7, of which 50.2 in the macros
   * - wire length (m)
     - 4.56
     - 4.31
   * - coverage, lines / branches
     - 99.1% / 98.6%
     - 99.1% / 98.6%
   * - mutants caught, all / control
     - 90% / 90%
     - 90% / 90%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - cell area (mm2), utilisation
     - 1.035, 58.7%
     - 1.021, 58.5%

The setup margin of r14 is larger in sign-off's extraction as in the flow's, and no class of check
failed. The worst hold slack fell by 20 ps and is on a shift-mode path at the fast corner.
