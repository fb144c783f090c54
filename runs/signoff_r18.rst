Sign-off of layout r18
======================

Run s10 was the sign-off command's whole run, with ``--record``, on layout r18 (decap fill and spare
cells, run record "Decap fill and spare cells") from the tree of commit 1292bd9, whose layout stages are
those of commit c457b30. It took 37 minutes with 12 cores, the DRC deck 16 of them. Its verdict::

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  structure    6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  placement    4 of 4 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      12 of 12 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  sdc          21 of 21 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS concentrator: 30 passed; not applicable: frozen, levels, faults, record

Notes that the run printed: paths through the SRAMs are estimates, because their timing views are
typical only; the rtl check rests 609 of 54,100 compare points (the common-mode multipliers) on 20,000
random cycles; equivalence compares with scan enable and scan mode at 0 and leaves the scan outputs
out; the DRC deck treats the SRAMs as black boxes and did not check density; the IR drop is fed at the
150 met5 strap ends of each supply. The mutant check left four survivors (15, 26, 91 and 96), which
tb/README.rst argues cannot be seen at the ports.

.. list-table::
   :header-rows: 1

   * - figure
     - r14 (run s6)
     - r18 (run s10)
   * - setup slack, slow corner, functional mode (ns)
     - +0.343
     - +0.304
   * - hold slack, worst (shift mode, fast corner) (ns)
     - +0.053
     - +0.052
   * - clock latency / skew at the registers (ns)
     - 3.315 / 0.262
     - 3.035 / 0.286
   * - clock slew at typical (ps)
     - 95.7
     - 93.7
   * - port registers from the mean arrival (ns)
     - 0.089
     - 0.096
   * - static IR drop, VDD / VSS
     - 0.24% / 0.24%
     - 0.24% / 0.23%
   * - power at the workload (mW)
     - 66.7, of which 50.2 in the macros
     - 66.1, of which 50.2 in the macros (leakage 0.80)
   * - wire length (m)
     - 4.31
     - 4.30
   * - coverage, lines / branches
     - 99.1% / 98.6%
     - 99.1% / 98.8%
   * - mutants caught, all / control
     - 90% / 90%
     - 93.3% / 90%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - placed cells, cell area (mm2), utilisation
     - 102,579, 1.021, 58.5%
     - 102,933, 1.033, 58.6%

The decaps and the 994 spare cells cost 39 ps of setup margin in sign-off's extraction and changed no
class of check. The placed-cell count includes the spares, and the cell area leaves the decaps and fill
out as before.
