Releases
========

The concentrator has six releases, each a set of routed layouts that the sign-off command passed with
the release bars. A release run is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of the
release commit, which builds the layouts from that checkout and ends in the sign-off command's verdict
on each revision. Release 1.0 (commit e71f4f8) is the base layout r14 with its ECO revision e2, release
1.1 (commit ad6ea47) the base r18 with decap fill and spare cells and its ECO revision e3, and release
1.2 (commit 3183100) adds the overflow flag to both in metal, as m10 and m11. Release 1.3 (commit
4adcbb9) adds the 125 MHz grade of the base revision. Release 1.4 (commit f1b221a) mends four faults at
the ports and lays out all three revisions anew, and release 1.5 (commit db9de2a) mends the enable edge
of a lane that has not started and lays them out anew again. The runs of releases 1.1 to 1.3 are made at
commit 69e388e, where the Makefile still holds them, and those of release 1.4 at commit f1b221a.

Release 1.0 (commit e71f4f8)
----------------------------

Release 1.0 stays buildable from its commit, e71f4f8.

Runs s8 and s9 are ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=11`` from a clean clone of
commit e71f4f8, with an empty HOME. The clone built everything from its own checkout: synthesis and
the flow to GDS gave a final DEF equal byte for byte to that of r14 (and the ECO stages one equal to
e2's), so the runs judge the layouts of s6 and s7. The clone was made outside the project's working
folder, where the locked files that the lock check compares with are not found, so that check was not
applicable there and its line is left out below. It passed in s6 and s7, and ``signoff lock`` passes in
the project's own checkout.

Base revision (s8)
~~~~~~~~~~~~~~~~~~

The sign-off command, with the release bars::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  crossings    6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  macros       11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed
    SIGNOFF PASS concentrator: 30 passed; not applicable: lock, frozen, levels, faults

The record check compared the run's figures with those that s6 wrote into ``runs/signoff.csv`` and
found all 16 within their tolerance. The project's own checks then passed on the same layout: floorplan
rules (``every rule holds``), stage check, clock targets (``every target met``), port budgets
(``every group meets its target``), equivalence of the routed netlist (``EQUIVALENT``), scan shift
(``SCAN PASS 18044 bits through 8 chains``) and the four-state reset on the RTL and the netlist
(``RESET PASS``).

ECO revision (s9)
~~~~~~~~~~~~~~~~~

The sign-off command, with the release bars::

    PASS  rebuilt      2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  crossings    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  antenna      1 of 1 items passed
    PASS  macros       11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      12 of 12 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  frozen       4 of 4 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed
    SIGNOFF PASS concentrator_eco: 31 passed; not applicable: lock, levels, faults

The record check found all 17 figures within their tolerance of s7's, the move's goal read 15 cells
added and moved, and the frozen check found logic, clock tree, outline and ports unchanged against the
base's final DEF. The project's own checks then passed: touched cells (``PASS 15 cells added or moved,
at most 2000``), the clock tree (``equal to the base's, with the base's clock figures``), port budgets
(``every group meets its target``), equivalence of the routed netlist (``EQUIVALENT``) and scan shift
(``SCAN PASS 18044 bits through 8 chains``). ``make handoff`` then wrote the views of both revisions.
The whole command took 70 minutes.


Release 1.1 (commit ad6ea47)
----------------------------

Release 1.1 has two revisions of the same RTL. The base revision r18 has the uplink on the east edge.
The ECO revision e3 follows the top level's move of the uplink serializer to the south edge, made by a
script on the base's routed layout (runs/eco.rst). Since release 1.0 the rows hold decap cells wherever
one fits, and 71 groups of spare cells stand ready for metal-only fixes (runs/spares_decap.rst). A
scripted metal-only change stage was tried on a copy of the base (runs/metal_trial.rst).

Figures
~~~~~~~

Both revisions are signed off. The sign-off command's whole run on each ended in SIGNOFF PASS (s10 on
r18, s11 on e3, both with ``--record``), and so did the release runs s12 and s13 below, which rebuilt
both layouts byte for byte and passed the project's own checks on each. The figures come from commit
ad6ea47 and those runs. The record runs s10 and s11 ran on the same layouts, whose stages are those of
commit c457b30.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - base (r18)
     - ECO (e3)
     - run
   * - setup, every mode and corner, extracted
     - >= 0
     - +0.304 ns (functional, ss)
     - +0.202 ns (functional, ss)
     - s10, s11
   * - hold, every mode and corner
     - >= 0
     - +0.052 ns (shift, ff)
     - +0.052 ns (shift, ff)
     - s10, s11
   * - core clock
     - 8.928 ns (112 MHz)
     - met
     - met
     - s10, s11
   * - clock insertion at ss
     - <= 4.5 ns
     - 3.428 ns (project check), 3.035 ns mean at the registers (sign-off)
     - the base's tree, cell for cell
     - r18, s10, e3
   * - clock skew at ss
     - <= 0.6 ns
     - 0.470 ns (project check), 0.286 ns (sign-off)
     - as the base
     - r18, s10, e3
   * - port registers from the mean arrival, ss and ff
     - <= 0.25 ns
     - 0.080 ns at most
     - as the base
     - r18, e3
   * - clock slew at typical
     - <= 150 ps
     - 93.7 ps
     - 93.7 ps
     - s10, s11
   * - lane input budget
     - 45% (base), 4.5 ns (ECO)
     - closed at 50%, +1.321 ns
     - +1.285 ns at 4.5 ns
     - r18, e3
   * - uplink budgets, in / out
     - 55% (base), 5.8 ns (ECO)
     - closed at 65%, +0.299 / +0.318 ns
     - +0.213 / +0.004 ns at 5.8 ns (sign-off +0.224 / +0.202 ns)
     - r18, e3, s11
   * - static IR drop per rail, fed where the top level joins
     - <= 3%
     - 0.24%
     - 0.24%
     - s10, s11
   * - first merged strip after a chip's last strip
     - <= 14 cycles
     - 13 cycles
     - 13 cycles
     - specification
   * - throughput, mean cycles between event trailers
     - <= 257
     - 255.86
     - 255.86
     - s10, s11 (bench)
   * - outline
     - <= 7 mm2, 1.6 : 1
     - 3301.42 x 2072.64 um, 6.843 mm2
     - the same
     - s10, s11
   * - utilisation
     - 55% at the floorplan
     - 58.6% routed
     - 58.6% routed
     - s10, s11
   * - cells
     - about 85,000
     - 75,884 synthesised, 17,788 registers, 102,933 placed
     - 102,950 placed
     - s10, s11
   * - decap fill
     - every gap that a decap fits
     - 214,334 decaps, 97.5% of the free row area
     - the base's, but 22 decap and fill cells displaced and 19 added around the change
     - r18, e3
   * - spare cells
     - specification, Spare cells
     - 71 groups, 994 cells; every register within 271.6 of 300 um
     - the base's, none used or moved
     - r18, e3
   * - power at the workload
     - -
     - 66.1 mW (66.7 mW in release 1.0)
     - 66.1 mW
     - s10, s11
   * - DRC, LVS, antennas, router
     - clean
     - 0 markers, 11 of 11, 0, 0
     - 0 markers, 11 of 11, 0, 0
     - s10, s11
   * - coverage, mutants
     - 90% / 85% and 70%
     - 99.1% lines, 98.8% branches; 93.3% and 90%
     - as the base
     - s10, s11
   * - scan
     - 8 chains, chain 7 on cmd_clk
     - 7 x 2,519 and 157 flops, 18,044 bits shifted, spare flops outside
     - the same
     - r18, e3
   * - ECO: cells added and moved
     - <= 2,000
     - -
     - 20 (17 added, 3 moved; 12 resized, 0 removed; 52 nets rerouted, 17 new; sign-off's frozen check counts
       69 rerouted)
     - e3, s11
   * - ECO: clock tree
     - frozen
     - -
     - 1,954 cells, 1,954 nets and 17,812 sinks equal to the base's
     - e3, s11
   * - ECO: equivalence
     - to the frozen netlist and the RTL
     - -
     - equivalent (project check and sign-off)
     - e3, s11
   * - metal-only trial
     - base layers unchanged
     - spare inverter pair into one net: frozen base layers PASS, 5 nets rerouted
     - -
     - m1

The outline of 3301.42 by 2072.64 um (6.843 mm2, core 3281.18 by 2050.88 um) is a goal of the
specification's limits. The SRAM macros have typical-corner timing models only, so every figure on a
path through them is an estimate, and their power is the configured 4 and 3 mW for each macro.

The lane and uplink rows are the flow's extraction read by ``make port-budgets`` and
``make eco-port-budgets``. The flow reads the ECO's outputs 0.2 ns lower than sign-off does (+0.004
against +0.202 ns, runs/eco.rst), and that reading is the thinnest margin of the release. The sign-off
command's port entries for the ECO's budgets do not bind, because the locked entries for the same ports
come first. The project's port-budget report therefore holds the ECO revision to 4.5 and 5.8 ns and
fails when a group misses them or when the constraints give it more time.

Release 1.1's layouts are built from that release's RTL, taken from the history at ad6ea47, so the
checkout needs the history back to that commit. ``make check-release-1.1`` compares their DEFs with the
checksums in ``runs/release_1.1_layouts.sha256``.

Targets
~~~~~~~

``make signoff-1.1`` runs release 1.1's steps: both revisions to GDS, their sign-off, checks and hand-off
views. ``make handoff`` writes the views for the top level alone, and ``make handoff-check`` times their
SDCs against the sign-off record. ``make metal-trial`` repeats the metal-only change trial, and
``make spare-drive`` prints the spares' drive behind the reach rule.

Release runs
~~~~~~~~~~~~

Runs s12 and s13 are ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=11`` from a clean clone of
commit ad6ea47 with an empty HOME, made this time beside the project's checkout, so the lock check
applied and passed. The clone built everything from its own checkout, and its final DEFs equal those of
r18 and e3 byte for byte, so the runs judge the layouts of s10 and s11. CI ran ``.ci/run`` on another
clean clone of the same commit at the same time.

Base revision (s12), with the release bars::

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  placement    4 of 4 items passed
    PASS  corners      12 of 12 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed
    SIGNOFF PASS concentrator: 31 passed; not applicable: frozen, levels, faults

The record check found all 16 figures within their tolerance of s10's. The project's own checks then
passed on the same layout: floorplan and spare rules (``every rule holds``, farthest register 271.6 um
from a group), stage check, clock targets (``every target met``), port budgets (``every group meets its
target``), equivalence of the routed netlist (``EQUIVALENT``), scan shift (``SCAN PASS 18044 bits
through 8 chains``) and the four-state reset (``RESET PASS``).

ECO revision (s13), with the release bars::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  structure    6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  placement    4 of 4 items passed
    PASS  corners      12 of 12 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  frozen       4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed
    SIGNOFF PASS concentrator_eco: 32 passed; not applicable: levels, faults

The record check found all 17 figures within their tolerance of s11's, the move's goal read 20 cells added
and moved, and the frozen check found logic, clock tree, outline and ports unchanged against r18's final
DEF. The project's own checks then passed: touched cells (``PASS 20 cells added or moved, at most 2000;
0 of 994 spare cells used or moved``), the clock tree (``equal to the base's, with the base's clock
figures``), port budgets (``every group meets its target``), equivalence of the routed netlist
(``EQUIVALENT``) and scan shift (``SCAN PASS 18044 bits through 8 chains``). ``make handoff`` then wrote
the views of both revisions, with their spare lists (994 cells in 71 groups each). The whole command took
75 minutes, while CI ran beside it.

CI on the same commit: ``.ci/run`` on a clean clone with an empty HOME passed all 33 steps in 20 min 4 s.


Release 1.2 (commit 3183100)
----------------------------

Release 1.2 adds the lane flag ``STATUS.OVERFLOW`` to release 1.1's two revisions in the metal layers
alone, as two new revisions: m10 from the base r18 and m11 from the ECO revision e3. The flags sit in the
command decoder. The patch is 72 cells of logic in spare cells with 33 spare repeaters (105 spares in 22
groups), placed by annealing. The RTL was frozen at commit 67cb4e0, and the ``OVERFLOW`` bit is a change
after freeze (specification, section Changes after RTL freeze). The layouts m10 and m11 equal those of
commit 7e506c0, with the placement kept in ``flow/plans`` (runs/overflow_flag.rst). Commit f900da7,
which follows 3183100, changed only documents and records.

Figures
~~~~~~~

The rows of m10 and m11 in ``runs/signoff.csv`` were written by runs limited to the checks that give the
recorded figures (``--only ... --record``), not by whole runs. The release runs s20 and s21 then compared
all of them.

.. list-table::
   :header-rows: 1

   * - item
     - m10 (the flag on r18)
     - m11 (the flag on e3)
     - source
   * - setup, every mode and corner; hold
     - +0.304 ns; +0.052 ns
     - +0.202 ns; +0.052 ns
     - s20, s21
   * - transition, every corner
     - 0 pins past 0.5 ns
     - electrical PASS, 19 of 19 items
     - s20, s21
   * - clock pins at tt; clock skew
     - 116.8 ps (limit 150 ps); 0.276 ns
     - 116.8 ps; 0.274 ns
     - s20, s21
   * - clock insertion and skew at ss, project check
     - 3.429 ns, 0.457 ns
     - the same
     - ``make flag-checks``
   * - lane and uplink registers from the mean, ss
     - 0.078, 0.084 ns
     - the same
     - ``make flag-checks``
   * - patch setup at ss; hold at ff
     - +0.417 ns; +0.230 ns
     - +0.412 ns; +0.231 ns
     - ``make patch-timing``
   * - port budgets (lane at 4.5 ns, uplink in and out at 5.8 ns)
     - not run
     - every group meets its target: lane +1.274 ns, uplink in +0.213 ns, uplink out +0.004 ns
     - ``make flag-checks``
   * - power at the workload; static IR drop
     - 66.42 mW; 0.24%
     - 66.42 mW; ir PASS, figure not recorded
     - s20, s21
   * - DRC, LVS, antennas
     - 0 markers, 11 of 11, PASS
     - 0 markers, 11 of 11, PASS
     - s20, s21
   * - frozen check against the start layout
     - PASS against r18, 6 of 6 items, 213 nets rerouted, the 14 joined flops excepted
     - PASS against e3, 6 of 6 items, 212 nets rerouted, the same 14 flops excepted
     - s20, s21
   * - spare cells used
     - 105 in 22 groups
     - the same 105 on e3
     - ``doc/spares_flag.csv``, ``doc/spares_eco_flag.csv``
   * - equivalence with the patched RTL; scan; reset
     - EQUIVALENT; 18,044 bits through 8 chains; 40 registers at their reset values
     - the same
     - ``make flag-checks``
   * - coverage of lines and branches; mutants caught, all and control
     - 99.1%, 98.9%; 93.3%, 90%
     - coverage and mutants PASS on the same RTL, figures not recorded
     - s20, s21
   * - bench runs on the synthesised and the final netlist (gatesim)
     - 24 of 24 items
     - 24 of 24 items
     - s20, s21
   * - recorded figures within tolerance
     - 16 of 16
     - 17 of 17
     - s20, s21

The bench, coverage and mutant checks on this RTL also passed in CI's ``bench-signoff`` step on commit
1e28a50, and the RTL has not changed since. The gatesim check runs the twelve entries of
``design.json`` (``overflow`` and ``overflow_meet`` among them) on the patched RTL's synthesised netlist
and on the revision's final routed netlist, each from three random starts and from all ones, with no
cell delays. Its 24 items are the twelve entries on each of the two netlists.

Release runs
~~~~~~~~~~~~

s20 and s21 are ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 3183100 beside the
project's checkout, with an empty HOME. The run rebuilt release 1.1's layouts byte for byte, made the
flag on both and passed the project's clock, equivalence, scan, reset and patch-timing checks on both
and the port budgets on m11. It then ended in SIGNOFF PASS on each new revision and wrote the hand-off
views of both. Lines of the two verdicts (runs/overflow_flag.rst has them in full)::

    PASS  bench        16 of 16 items passed, 54 s
    PASS  coverage     3 of 3 items passed, 247 s
    PASS  mutants      2 of 2 items passed, 304 s
    PASS  gatesim      24 of 24 items passed, 405 s
    PASS  frozen       6 of 6 items passed, 476 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS concentrator_flag: 32 passed; not applicable: levels, faults

    PASS  gatesim      24 of 24 items passed, 447 s
    PASS  frozen       6 of 6 items passed, 532 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS concentrator_eco_flag: 32 passed; not applicable: levels, faults

The whole command took 111 minutes. CI ran ``.ci/run`` on a clean clone of the same commit with an empty
HOME beside it and passed all 37 steps in 35 min 11 s, the overflow flag taking its kept placement. On
commit 9faaa03 alone it took 25 min 40 s.

State at the release
~~~~~~~~~~~~~~~~~~~~

At commit 3183100 the following is closed:

* the specification, the interface (with ``STATUS`` bit 3 and its timing), integration notes with both
  revisions' pins and budgets, and the review table in ``doc/``, with the reference model and bench cases
  in ``model/`` and ``tests/cases/``;
* the RTL at six lanes with the overflow flag kept in the command decoder, and the self-checking
  testbench: twelve runs in the sign-off list, among them ``overflow`` and ``overflow_meet``, the counter
  saturation run in the four-state simulator, ten damaged cases, a copy of the RTL in which a trigger load
  wins and thirteen hand-made mutants of the flag, eleven of which must fail in the bench and one fire its
  assertion (tb/README.rst);
* the flow from synthesis to GDS with scan, clock trees and routing, decap fill and spare-cell groups,
  whose reach is measured on the placed layout and on every final one (274.1 um on r18 and e3);
* the ECO revision as scripted stages on the routed base, and the metal-only change stage;
* the clock skew and congestion of r18 read against r14 (runs/clock_congestion.rst);
* the hand-off views and the whole sign-off of release 1.1's two revisions, and those of m10 and m11.

Open at the release, and not on the pending list:

* release 1.2's rows in ``runs/signoff.csv`` come from the limited runs above, not from whole runs;
* the flag's netlist is simulated only by the sign-off command's gatesim check, its spare flops are not on
  a scan chain, and two of them take logic on their scan multiplexer's pins (tb/README.rst);
* spare groups g61 and g66 stand in the gaps between a lane's two macros, which the specification
  forbids, and the floorplan check does not look for it (runs/clock_congestion.rst);
* the sign-off command's port entries for the ECO's budgets do not bind, and the project's report stands
  in;
* two drawn mutants survive in all and two in control logic (93.3% and 90% caught), and one hand-made
  mutant of the flag survives (the count held at 255, which no event reaches), as tb/README.rst argues;
* ``trigger_meet`` fails a design in which the load wins at the earliest crossing, but not one in which
  the load wins and the crossing takes its latest edge (tb/README.rst, section Limits);
* sign-off's rtl check rests 609 of 54,118 compare points (the common-mode multipliers) on random cycles;
* the hand-off SDCs count every port delay from one register per clock, the one picked at the slow
  corner.

No item is pending on the sign-off list.

Targets
~~~~~~~

``make signoff-1.2`` is release 1.2's run (``make signoff`` at commit 3183100). It builds release 1.1's
two layouts from a clean checkout and
compares them byte for byte with their checksums, makes the overflow flag on both, runs the project's
checks and the whole sign-off on each new revision, one at a time, and writes their hand-off views. It
stops at the first revision that fails. ``SIGNOFF_FLAGS=--release`` applies the release bars, and
``SIGNOFF_FLAGS=--record`` renews ``runs/signoff.csv``.

``make flag`` makes the overflow flag on copies of both layouts of release 1.1. ``FLAG_REPAIRS=1`` adds
the measured repair pass, which is off since it costs setup slack. ``make flag-checks`` runs the
project's checks on the two new revisions (clock targets, equivalence, scan, reset, spare lists and the
patch's timing), and ``make flag-signoff`` their whole sign-off. The patch's placement takes minutes to
search. ``make flag-plans`` keeps the one found in ``flow/plans``, and ``make flag`` takes it again while
the problem's checksum matches (``FLAG_PATCH_SEEDS`` names the seeds searched when none is kept).

The flag's synthesis and every check of m10 and m11, the sign-off command's included, read the RTL of
commit 3183100 from the history. ``make release-1.2-rtl`` writes those copies for a sign-off run made
without make. After ``make flag``, ``make check-release-1.2`` compares the final DEFs of m10 and m11 with
the checksums in ``runs/release_1.2_layouts.sha256``. These are the DEFs that ``make flag`` rebuilt with
commit 6547014, equal byte for byte to those that the flow had built before it.

At commit 3183100 ``make check`` runs the model's unit tests, the bench with coverage and mutants through
the sign-off command, the saturation, damaged-case and load-wins runs, the flow to GDS, the decap report,
the floorplan and spare, supply feed, stage, clock and port-budget checks, the early sign-off, the
equivalence, scan and reset checks on the routed netlist, the ECO revision through detailed routing and
finishing with its equivalence, touched-cell, clock-tree and port-budget checks, the metal-only trial with
the sign-off command's frozen check, the hand-off check of both revisions and their spare lists, the
checksums of release 1.1's layouts, the overflow flag on both and the sign-off command's frozen check of
each. It ends with a count of passed and failed steps.

Release 1.3 (commit 4adcbb9)
----------------------------

Release 1.3 adds the 125 MHz speed grade of the base revision: the base's outline, pins and port shares
at a core clock of 8.0 ns, built from ``rtl/`` in ``build/concentrator_125`` with its own constraints,
settings, sign-off configuration and hand-off views. Its RTL is release 1.2's with one fix of the
command path (commit e55c770), found by the testbench at the new clock ratio. How the grade was closed
is in ``runs/grade_125.rst``, and the flow's correlation with sign-off in ``runs/correlation_125.rst``.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 42 18 20 20

   * - figure
     - limit
     - 125 MHz grade
     - from
   * - worst setup, every mode and corner
     - >= 0
     - +0.329 ns
     - sign-off, ss, ``u_event_builder.assembly_word[28]`` to ``crc[12]``
   * - worst hold, every mode and corner
     - >= 0
     - +0.032 ns
     - sign-off, shift mode at ff, ``scan_in[0]`` to lane 4's ``wordb_addr1[0]``
   * - worst hold, functional mode
     - >= 0
     - +0.073 ns
     - sign-off, ff, ``lane_low[31]`` to lane 2's ``s1_low[3]``
   * - clock insertion at ss / ff
     - <= 4.5 ns
     - 3.783 / 1.341 ns
     - project, SRAM pins included
   * - clock skew at ss / ff
     - <= 0.6 ns
     - 0.456 / 0.151 ns
     - project, SRAM pins included
   * - port registers from the mean, lane / uplink at ss
     - <= 0.25 ns
     - 0.073 / 0.104 ns
     - project
   * - clock latency, skew and port skew
     - -
     - 3.464, 0.328, 0.139 ns
     - sign-off
   * - clock slew at typical
     - <= 150 ps
     - 104.7 ps
     - sign-off
   * - port budget slack, lane / uplink in / uplink out
     - at 3.6 / 4.4 / 4.4 ns
     - +1.338 / +0.406 / +0.700 ns
     - project
   * - static IR drop
     - <= 3%
     - 0.25% (4.0 mV)
     - sign-off
   * - power at the workload
     - -
     - 68.68 mW
     - sign-off, ss
   * - cells, synthesis / placed
     - -
     - 76,820 / 107,389
     - sign-off
   * - utilisation
     - 53% to 60% (project)
     - 58.1% (project), 59.0% (sign-off)
     - both
   * - throughput, cycles between event trailers
     - <= 257
     - 255.86
     - sign-off bench
   * - coverage of lines and branches; mutants, all and control
     - 90%; 85% and 70%
     - 98.7%, 98.6%; 93.3%, 90%
     - sign-off
   * - bench runs on the synthesised and final netlists
     - every run
     - 24 of 24
     - sign-off gatesim
   * - DRC markers, LVS, antennas
     - clean
     - 0, 11 of 11, 1 of 1
     - sign-off
   * - scan shift
     - 8 chains
     - 18,058 bits
     - project
   * - equivalence of the routed netlist with ``rtl/``
     - equivalent
     - equivalent
     - project
   * - spare cells
     - 300 um reach, none in a lane gap
     - 980 in 70 groups, farthest register 271.6 um, no group in a lane gap
     - project
   * - pins against the base's
     - equal
     - 255 rows equal in name, direction, edge, layer, place and width
     - project

Release runs
~~~~~~~~~~~~

s24 was ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 51d1085. It built the grade,
passed the project's checks (pins, floorplan and spare reach, stage, clocks, supply feeds, fill, port
budgets, equivalence, scan and reset at 8.0 ns), ended in SIGNOFF PASS and wrote the hand-off views::

    PASS  bench        16 of 16 items passed, 66 s
    PASS  coverage     3 of 3 items passed, 268 s
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed, 323 s
    PASS  gatesim      24 of 24 items passed, 498 s
    PASS  clocks       16 of 16 items passed, 550 s
    PASS  lvs          11 of 11 items passed, 1500 s
    PASS  drc          3 of 3 items passed, 2961 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS concentrator_125: 31 passed; not applicable: frozen, levels, faults

Its last step, the checksums of release 1.2's layouts, then stopped: the first of the two flag builds
compared both layouts of release 1.1 before the second was built. Commit 4adcbb9 makes each flag build
wait for both. s25 is the same command from a clean clone of 4adcbb9. It built the same final DEF
as s24, byte for byte, passed the same checks, ended in the same verdict with the same figures, wrote the
hand-off views and compared the final DEFs of releases 1.1 and 1.2 with their checksums::

    SIGNOFF PASS concentrator_125: 31 passed; not applicable: frozen, levels, faults
    build/concentrator_flag/12_final.def: OK
    build/concentrator_eco_flag/12_final.def: OK

The whole command took 70 min 36 s.

CI ran ``.ci/run`` on a clean clone of commit 5d4d9a5 with an empty HOME beside s24 and passed all 40 steps
in 37 min 15 s, among them ``check-release-1.2`` after the flag builds and the bench and reset check at
8.0 ns. Alone, on commit 19b1ad6, it had passed 37 steps after 32 minutes when it was stopped. Commit 78c5e34 runs the bench steps
beside the layout steps and leaves the frozen check of m10 and m11 to ``make signoff-1.2``; on a clean
clone of 78c5e34 with an empty HOME, alone, ``.ci/run`` passed all 39 steps in 27 min 2 s. The grade's layout,
its checks and its sign-off run only in the release run.

Release 1.2's whole run, ``make signoff-1.2``, was not run again for this release. Its two layouts were
rebuilt byte for byte from clean checkouts in CI and in s25, and the sign-off command's lock, design,
bench, rtl and equiv checks and its frozen check passed on both with the RTL of commit 3183100 taken from
the history.

Targets
~~~~~~~

``make signoff`` is release 1.3's run: the grade from a clean checkout (``make grade``), its pin and
spare lists, the project's checks (``make grade-checks``), the whole sign-off (``make grade-signoff``),
the hand-off views (``make handoff-concentrator_125``), then release 1.1's and 1.2's layouts rebuilt and
compared byte for byte with their checksums. ``make grade-paths GRADE_STAGE=8_place`` lists the setup
endpoints of a built stage by path class, ``make grade-pins-fails`` shows the pin comparison refusing a
moved pin, and ``make grade-bench`` and ``make grade-reset`` run the bench and the reset check at 8.0 ns
without a layout. A trial folder ``build/concentrator_125_NAME`` reads the grade's settings too.

Release 1.4 (commit f1b221a)
----------------------------

Release 1.4 mends four faults at the ports in ``rtl/`` (run record ``runs/mend_1.4.rst``) and lays out
the base, the ECO revision made from it and the 125 MHz grade anew from that RTL, with the pins of
release 1.1's base and ECO revision. The metal-only flag change of release 1.2 is no longer needed.

Figures
~~~~~~~

Sign-off figures come from the release run s29 and project figures from its project checks.

.. list-table::
   :header-rows: 1
   :widths: 30 14 19 19 18

   * - figure
     - limit
     - base
     - ECO revision
     - 125 MHz grade
   * - worst setup, every mode and corner
     - >= 0
     - +0.425 ns, ``up_ready`` to ``skid_data[23]``
     - +0.296 ns, ``up_ready`` to ``skid_data[14]``
     - +0.214 ns, lane 0's ``s5_index[2]`` to ``sum_high[17]``
   * - worst hold, every mode and corner
     - >= 0
     - +0.015 ns, shift mode at ff, ``scan_in[1]`` to lane 4's ``near_low[14]``
     - +0.015 ns, as the base
     - +0.014 ns, shift mode at ff, ``scan_in[1]`` to lane 4's ``delay_high[7]``
   * - worst hold, functional mode
     - >= 0
     - +0.103 ns at ff
     - +0.103 ns at ff
     - +0.089 ns at ff
   * - clock insertion / skew at ss (project, SRAM pins included)
     - <= 4.5 / 0.6 ns
     - 4.080 / 0.399 ns
     - the base's
     - 3.637 / 0.439 ns
   * - port registers from the mean, lane / uplink at ss
     - <= 0.25 ns
     - 0.113 / 0.130 ns
     - the base's
     - 0.074 / 0.094 ns
   * - clock latency, skew and port skew (sign-off, ss)
     - -
     - 3.857, 0.353, 0.121 ns
     - 3.856, 0.353, 0.121 ns
     - 3.301, 0.310, 0.122 ns
   * - clock slew at typical
     - <= 150 ps
     - 101.1 ps
     - 101.1 ps
     - 95.5 ps
   * - port budget slack, lane / uplink in / uplink out
     - 45% / 55%, ECO 4.5 / 5.8 ns
     - +1.813 / +1.315 / +1.944 ns (+1.366 / +0.422 / +1.051 at 50% / 65%)
     - +1.330 / +0.293 / +0.593 ns
     - +0.844 / +0.372 / +0.695 ns
   * - static IR drop
     - <= 3%
     - 0.24% (3.86 mV)
     - 0.24% (3.86 mV)
     - 0.25% (3.95 mV)
   * - power at the workload, ss
     - -
     - 67.60 mW
     - 67.60 mW
     - 67.92 mW
   * - cells, synthesis / placed
     - -
     - 75,523 / 103,523
     - 75,523 / 103,560
     - 76,810 / 107,141
   * - coverage of lines and branches; mutants, all and control
     - 90%; 85% and 70%
     - 99.1%, 98.9%; 93.3%, 90%
     - 99.1%, 98.9%; 93.3%, 90%
     - 98.8%, 98.7%; 93.3%, 90%
   * - bench runs on the synthesised and final netlists
     - every run
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - DRC markers, LVS, antennas
     - clean
     - 0, 11 of 11, 0 nets
     - 0, 11 of 11, 0 nets
     - 0, 11 of 11, 0 nets
   * - scan shift, equivalence with ``rtl/``
     - 8 chains
     - 18,100 bits, equivalent
     - 18,100 bits, equivalent
     - 18,100 bits, equivalent
   * - spare cells (project)
     - 300 um reach
     - 1,022 in 73 groups, farthest register 277.9 um at placement
     - the base's, none used
     - 966 in 69 groups, farthest register 270.5 um at placement
   * - change against the base
     - at most 2,000 cells, clock tree and ports frozen
     - -
     - 51 cells added or moved, clock tree and clock figures equal to the base's
     - -
   * - pins
     - the released lists
     - equal to ``doc/pins_base.csv``
     - equal to ``doc/pins_eco.csv``
     - equal to ``doc/pins_base.csv`` in place and width

Release run
~~~~~~~~~~~

s29 was ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit db73db3, with its build
folder empty. While the base was being signed off, the checkout was advanced to f1b221a, before the grade's
part read it. That commit changes only the grade's committed spare list (``doc/spares_125.csv``, which
had been taken from a trial of the grade with the uplink flops' corner region), a comment in ``flag.mk``,
which the Makefile does not include, and a run record. The run built each revision, passed the project's
checks and ended in SIGNOFF PASS on each, one at a time::

    SIGNOFF PASS concentrator: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS concentrator_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS concentrator_125: 31 passed; not applicable: frozen, levels, faults

Excerpts of the base's run (the ECO revision's are alike)::

    PASS  bench        16 of 16 items passed, 862 s
    PASS  coverage     3 of 3 items passed, 863 s
    PASS  electrical   19 of 19 items passed, 790 s
    PASS  slack        42 of 42 items passed, 792 s
    PASS  clocks       16 of 16 items passed, 939 s
    PASS  lvs          11 of 11 items passed, 1264 s
    PASS  mutants      2 of 2 items passed, 1288 s
    PASS  gatesim      24 of 24 items passed, 1559 s
    PASS  drc          3 of 3 items passed, 2211 s
    PASS  record       16 of 16 items passed, 0 s

The project's checks in the same run: floorplan and spare reach, stage, clocks, supply feeds, port
budgets, equivalence with ``rtl/``, scan shift and the reset check on the base; the touched-cell count,
the clock-tree identity, port budgets, equivalence and scan on the ECO revision; pins, floorplan, stage,
clocks, feeds, fill, port budgets, equivalence, scan and reset at 8.0 ns on the grade. Every one passed.
The whole command took 127 min 17 s. Its three final DEFs, pictures and spare lists equal, byte for
byte, those of the working builds that s26 to s28 read and the committed ones.

The mutant survivors are 15 and 26 (all) and 91 and 97 (control). The records of release 1.2 list 96
in place of 97; the mutants are drawn over the RTL, which changed.

CI ran ``.ci/run`` on a clean clone of commit 6eea28e with an empty HOME, beside the record runs s26 to
s28, and passed all 36 steps in 30 min 40 s. The commits after it change documents, records, the grade's
spare list, which CI does not read, and the sign-off record, against which ``make handoff-check`` then
passed on the base (every slack within the tolerance).

The hand-off views in the shift mode at ff read -0.003 ns of hold on ``scan_in[1]``, where the sign-off
command reads +0.015 ns (integration notes, section Check of the hand-off SDCs).

Targets
~~~~~~~

``make signoff`` is release 1.4's run: the base from a clean checkout to GDS with its pin and spare
lists, the project's checks (supply feeds, floorplan and spare reach, stage, clocks, port budgets,
equivalence, scan and reset), its whole sign-off; the ECO revision (``make eco-signoff``: the ECO stages,
its lists, its whole sign-off, then the touched-cell count, the clock-tree identity, its port budgets,
equivalence and scan); the grade (``make grade-lists``, ``make grade-checks``, ``make grade-signoff``); and
the hand-off views of all three. The three whole sign-off runs go one at a time.

Release 1.5 (commit db9de2a)
----------------------------

Release 1.5 mends the enable edge of a lane that has not started in ``rtl/`` (run record
``runs/mend_1.5.rst``) and lays out the base, the ECO revision made from it and the 125 MHz grade anew
from that RTL, with the pins of release 1.1's base and ECO revision.

Figures
~~~~~~~

Sign-off figures come from the release run s34 and project figures from its project checks.

.. list-table::
   :header-rows: 1
   :widths: 30 14 19 19 18

   * - figure
     - limit
     - base
     - ECO revision
     - 125 MHz grade
   * - worst setup, every mode and corner
     - >= 0
     - +0.540 ns, lane 3's ``s5_low[1]`` to ``sum_low[20]``
     - +0.183 ns, ``up_ready`` to ``up_data[0]``
     - +0.158 ns, lane 5's ``mul_r[1]`` to ``low_lower_product[28]``
   * - worst hold, every mode and corner
     - >= 0
     - +0.035 ns, shift mode at ff, ``scan_in[1]`` to lane 4's ``delay_high[8]``
     - +0.035 ns, as the base
     - +0.019 ns, shift mode at ff, ``scan_in[1]`` to lane 4's ``delay_high[5]``
   * - worst hold, functional mode
     - >= 0
     - +0.095 ns at ff
     - +0.095 ns at ff
     - +0.094 ns at ff
   * - clock insertion / skew at ss (project, SRAM pins included)
     - <= 4.5 / 0.6 ns
     - 3.804 / 0.354 ns
     - the base's
     - 3.945 / 0.424 ns
   * - port registers from the mean, lane / uplink at ss
     - <= 0.25 ns
     - 0.078 / 0.106 ns
     - the base's
     - 0.059 / 0.083 ns
   * - clock latency, skew and port skew (sign-off, ss)
     - -
     - 3.483, 0.328, 0.096 ns
     - 3.483, 0.328, 0.096 ns
     - 3.533, 0.451, 0.116 ns
   * - clock slew at typical
     - <= 150 ps
     - 98.0 ps
     - 98.0 ps
     - 95.8 ps
   * - port budget slack, lane / uplink in / uplink out
     - 45% / 55%, ECO 4.5 / 5.8 ns
     - +1.505 / +1.464 / +2.278 ns (+1.058 / +0.571 / +1.385 at 50% / 65%)
     - +1.022 / +0.182 / +0.841 ns
     - +1.017 / +0.260 / +0.445 ns
   * - static IR drop
     - <= 3%
     - 0.24% (3.83 mV)
     - 0.24% (3.83 mV)
     - 0.25% (3.95 mV)
   * - power at the workload, ss
     - -
     - 67.24 mW
     - 67.25 mW
     - 68.01 mW
   * - cells, synthesis / placed
     - -
     - 75,709 / 104,045
     - 75,709 / 104,079
     - 76,956 / 109,114
   * - coverage of lines and branches; mutants, all and control
     - 90%; 85% and 70%
     - 99.1%, 98.9%; 93.3%, 90%
     - 99.1%, 98.9%; 93.3%, 90%
     - 98.8%, 98.7%; 93.3%, 90%
   * - bench runs on the synthesised and final netlists
     - every run
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - DRC markers, LVS, antennas
     - clean
     - 0, 11 of 11, 0 nets
     - 0, 11 of 11, 0 nets
     - 0, 11 of 11, 0 nets
   * - scan shift, equivalence with ``rtl/``
     - 8 chains
     - 18,100 bits, equivalent
     - 18,100 bits, equivalent
     - 18,100 bits, equivalent
   * - spare cells (project)
     - 300 um reach
     - 994 in 72 groups, farthest register 270.2 um at placement
     - the base's, none used
     - 980 in 71 groups, farthest register 264.5 um at placement
   * - change against the base
     - at most 2,000 cells, clock tree and ports frozen
     - -
     - 37 cells added or moved (34 added, 3 moved, 19 resized), clock cells, sinks, nets and wires equal
       to the base's, and the clock check's figures equal too
     - -
   * - pins
     - the released lists
     - equal to ``doc/pins_base.csv``
     - equal to ``doc/pins_eco.csv``
     - equal to ``doc/pins_base.csv`` in place and width

Release run
~~~~~~~~~~~

s34 was ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 8f976c1, with its build
folder empty and HOME an empty folder. While the base was being signed off, the checkout was advanced to
42ec5e0 and d4f10ac, and then to db9de2a, before the ECO revision's part read them. 42ec5e0 and db9de2a
change only the sign-off record (``runs/signoff.csv``), and d4f10ac the extraction of the hand-off
SPEFs, through a procedure shared with the stages' last timing. With d4f10ac the base's stages from the
clock tree on ran again at the end of the run, and gave a final database and DEF equal byte for byte to
those that the base's sign-off had judged. The run built each revision, passed the project's checks and
ended in SIGNOFF PASS on each, one at a time::

    SIGNOFF PASS concentrator: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS concentrator_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS concentrator_125: 31 passed; not applicable: frozen, levels, faults

Excerpts of the base's run (the ECO revision's are alike)::

    PASS  bench        16 of 16 items passed, 1237 s
    PASS  coverage     3 of 3 items passed, 1239 s
    PASS  electrical   19 of 19 items passed, 1150 s
    PASS  slack        42 of 42 items passed, 1153 s
    PASS  clocks       16 of 16 items passed, 1401 s
    PASS  lvs          11 of 11 items passed, 1793 s
    PASS  gatesim      24 of 24 items passed, 1964 s
    PASS  mutants      2 of 2 items passed, 1974 s
    PASS  drc          3 of 3 items passed, 2737 s
    PASS  record       16 of 16 items passed, 0 s

The project's checks in the same run: floorplan and spare reach, stage, clocks, supply feeds, port
budgets, equivalence with ``rtl/``, scan shift and the reset check on the base; the touched-cell count,
the clock-tree comparison, port budgets, equivalence and scan on the ECO revision; pins, floorplan, stage,
clocks, feeds, fill, port budgets, equivalence, scan and reset at 8.0 ns on the grade. Every one passed.
The whole command took 157 min 42 s. Its three final DEFs equal, byte for byte, those of the working
build after that build's own rebuild with d4f10ac, which s33 read, and its pictures and spare lists equal
the committed ones. s30 to s32 read the working build before that rebuild, and the record check of each
revision, comparing the release run's figures with theirs, passed.

The mutant survivors are 15 and 26 (all) and 91 and 97 (control), as in release 1.4.

CI ran ``.ci/run`` on a clean clone of commit d4f10ac with an empty HOME, beside the release run, and
passed all 36 steps in 32 min 28 s, over the 30-minute aim while the release run's sign-off shared the
machine. The commits after it change documents, records and the ECO revision's sign-off record. On a
clean clone of commit 3c79b0e, alone on the machine, it passed all 36 steps in 34 min 31 s, again over
the aim: the hand-off views' three open extractions and the fifth fault run add to release 1.4's steps.
