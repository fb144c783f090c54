Release runs
============

Release 1.0 (s8, s9)
--------------------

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


Release 1.1 (s12, s13)
----------------------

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
