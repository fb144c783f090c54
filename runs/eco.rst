Uplink move
===========

The revision after the top level's uplink move is made by ``make eco`` on a copy of the routed base,
with the stages ``flow/eco_pins.tcl``, ``flow/eco_repair.tcl``, ``flow/eco_route.tcl`` and
``flow/eco_finish.tcl``, timed with ``constraints/eco/func.sdc`` (lane inputs 4.5 ns, uplink 5.8 ns)
and the base's shift constraints. Run e2 is the revision on the signed-off base r14, made with the
stages of commit abb4d93 in about two minutes with four threads. Run e1 was the first, on r10, and is
summarised at the end.

What moved
----------

The 34 uplink pins (``up_data``, ``up_valid``, ``up_ready``) left the southern 300 um of the east edge
for the south edge, on met2 with the base's pin shape, between x = 3128.23 and 3290.61 um, inside the
eastern third (2200.95 to 3291.42 um). Each pin is placed below the cells that drive or take it, two
tracks apart at least. Every other pin kept its shape, layer and place.

``up_ready`` feeds a single inverter, which stood beside the old pin. The stage moves it beside the new
pin, because the constraints' outside driver (``buf_2``) would otherwise drive 245 um of wire. On r10 a
buffer at the new pin instead left the input path at -0.139 ns, while the moved inverter gave +0.096 ns
in the same reading.

Repair
------

The repair may change only the cells on the uplink's paths between its pins and registers (424 cells
on r14, found by fan-in and fan-out from the ports). Every other cell and net, the clock network and
the registers that it clocks are held. It buffered the long output nets to the new pins (13
``load_slew`` buffers for the slew limit), resized 3 inverters and moved 2 cells. Unchanged cells
were locked around legalization, so only new and resized cells moved, and only the nets of changed cells
and moved pins were routed again.

The buffers cost the outputs most of their margin: the worst output path, ``up_data[21]``, went from
+0.379 ns with the pins moved to +0.049 ns after repair and routing, in the flow's extraction. A second
round of timing repair on the output paths alone, with 0.1 ns of setup in hand, changed nothing further
on r14, also after it was made to see the new buffers (commit abb4d93).

Port slacks
-----------

Slack in ns of the worst path of each port group, setup at the slow corner and hold at the fast one.
The first two columns come from ``make eco-budgets`` on the base, which reads the constraints before
the extracted wires; the others read the move's constraints after the wires, as the ECO stages do.

.. list-table::
   :header-rows: 1

   * - ports
     - check
     - r14, budgets 45% / 55%
     - r14, move's budgets
     - pins moved, before repair
     - e2
   * - lane inputs
     - setup
     - +1.625
     - +1.178
     - +1.150
     - +1.142
   * - lane inputs
     - hold
     - +0.165
     - +0.165
     - +0.168
     - +0.169
   * - ``up_ready``
     - setup
     - +1.280
     - +0.387
     - +0.307
     - +0.290
   * - ``up_ready``
     - hold
     - +0.381
     - +0.381
     - +0.411
     - +0.415
   * - ``up_data``, ``up_valid``
     - setup
     - +1.383
     - +0.490
     - +0.379
     - +0.049
   * - ``up_data``, ``up_valid``
     - hold
     - +0.379
     - +0.379
     - +0.383
     - +0.383

The worst setup slack of the whole layout fell from +0.219 to +0.049 ns (the output path above), and
the worst hold slack stayed at +0.118 ns, in the flow's own extraction.

The sign-off command's ``[[timing.port]]`` entries for the move's budgets do not bind: the locked
limits' entries for ``lane_*`` and ``up_*`` (45% and 55%) come first, and a copy of the move's
constraints with lane inputs at 4.2 ns and the uplink at 5.5 ns passed its sdc check on e1. The
project's ``make eco-port-budgets`` therefore holds the revision to them: it times the port groups
with the revision's constraints and again with the budgets set to 4.5 and 5.8 ns, and fails when a group
misses them or when the constraints give it more time. On e2 it read +1.142, +0.290 and +0.049 ns both
ways, and ``make eco-port-budgets-fails`` shows it refusing a copy with the lane budget cut to 4.2 ns.

Touched cells
-------------

``make eco-touched`` compares the final DEF with the base's by instance name, master, place and
orientation, and the nets by their wires. Fillers were laid again only in the gaps that changed and
are counted apart.

.. list-table::
   :header-rows: 1

   * - figure
     - e2
   * - cells added / removed
     - 13 / 0
   * - cells resized / moved
     - 3 / 2
   * - cells added and moved (at most 2,000)
     - 15
   * - fillers added / removed / changed
     - 12 / 15 / 3
   * - nets added / rerouted
     - 13 / 39
   * - pins changed
     - 34

Clock tree
----------

``make eco-clock-tree`` found the 2,183 cells, 2,184 nets and 17,814 sink pins of the two clock
networks equal to the base's in name, master, place and orientation, with every clock net on the same
pins. The clock check then gave the base's figures line for line: insertion 3.521 ns and skew 0.275 ns
at the slow corner, port registers 0.070 (lane) and 0.053 ns (uplink) from the mean. Both comparisons
are seen to fail on copies of the final DEF: ``eco-clock-tree-fails`` moves ``clkbuf_0_clk`` by one
site, and ``eco-touched-fails`` moves 2,001 more cells (2,016 counted, ``FAIL``).

Checks
------

The routed netlist of e2 is equivalent to the RTL (``make equiv DFT_STAGE=12_final
FLOW_BUILD=build/concentrator_eco DFT_BUILD=build/dft_eco`` ended ``EQUIVALENT``), and the scan bench
shifted 18,044 bits through the 8 chains of the final layout without error.

Sign-off
--------

Run s7 was the sign-off command's whole run of ``signoff/concentrator_eco.toml``, with ``--record``, on
e2 from the tree of commit 3df11e7. It took 38 minutes with 12 cores. Its verdict::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  crossings    6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  macros       11 of 11 items passed
    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  frozen       4 of 4 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS concentrator_eco: 31 passed; not applicable: levels, faults, record

The frozen check found logic, clock tree, outline and ports unchanged against the base's final DEF, and
counted 13 cells added, 0 removed, 3 resized, 2 moved and 52 nets rerouted (the 39 rerouted and 13 new
nets of the project's count), so the move's goal read 15 cells added and moved. Its figures equal the
base's run s6 but where the move touched them: setup +0.271 ns (``up_ready`` to the event builder's
skid register, at the slow corner; +0.343 ns in s6), the worst uplink output +0.291 ns, hold +0.053 ns,
clock latency 3.315 ns and skew 0.262 ns, clock slew 95.7 ps, port registers 0.089 ns from the mean,
IR drop 0.24% on each rail, 66.7 mW, 4.32 m of wire and 102,592 placed cells.

Sign-off reads the output paths 0.24 ns better than the flow. The flow's session loads both corners,
and there the mean-arrival reference of the constraints falls on a register behind a lane's clock gate
whose clock arrives early; sign-off times one corner at a time and picks a register at the mean, as the
hand-off SDC does, which OpenSTA reads at +0.27 ns.

What failed or was left unchecked
---------------------------------

- The new ``[[timing.port]]`` entries do not bind (above); the project's port-budget report stands in.
- ``placement`` and ``pins`` of the frozen check do not hold by design (two cells moved, 34 pins), and
  are not kept.
- The move needs no RTL or test change, so ``eco/`` holds no patch.

First run on r10 (e1)
---------------------

Run e1 used the stages of commit cb42377 on r10. It added 9 buffers, resized 32 cells and moved 5 (14
added and moved), rerouted 80 nets, left the worst output path at +0.078 ns and kept the whole layout's
+0.016 ns, and its clock network (2,088 cells) equalled r10's. Sign-off's ``--only
lock,design,frozen,timing`` run on it passed all 11 checks, with the frozen check counting the same
cells and 88 nets rerouted.

Run e3 on r18 (release 1.1)
---------------------------

Run e3 is the move made again by ``make eco`` on the base r18, which holds decaps and spare cells, with
the stages of commit c457b30. The stages now take the decaps and fill out while they legalise a new or
moved cell and put each back with its name where no changed cell stands, and they finish with the
base's finish script. The pins went to the same places as on r14.

After the pins moved, the flow read the outputs at +0.184 ns and the inputs at +0.227 ns. The repair
then buffered 17 long nets to the new pins for the slew limit, resized 2 cells for it and 11 for
timing, and left the outputs at +0.100 ns in its own estimate, but at +0.004 ns after routing and
extraction. That is the flow's reading with both corners in one session, which was 0.24 ns below
sign-off's for e2 (above) and is 0.20 ns below it for e3.

.. list-table::
   :header-rows: 1

   * - figure
     - e2 on r14
     - e3 on r18
   * - cells added, moved, resized, removed
     - 13, 2, 3, 0
     - 17, 3, 12, 0
   * - cells added and moved (at most 2,000)
     - 15
     - 20
   * - nets rerouted, added
     - 39, 13
     - 52, 17
   * - decap and fill cells displaced, added around the change
     - (plain fill, refilled)
     - 22, 19
   * - spare cells used or moved
     - (none in the base)
     - 0 of 994
   * - lane, uplink in, uplink out setup at 4.5 / 5.8 ns, flow (ns)
     - +1.142, +0.290, +0.049
     - +1.285, +0.213, +0.004
   * - clock network equal to the base's
     - 2,183 cells, 2,184 nets, 17,814 sinks
     - 1,954 cells, 1,954 nets, 17,812 sinks

``make eco-touched`` passed (``PASS 20 cells added or moved, at most 2000; 0 of 994 spare cells used or
moved``), and ``make eco-touched-fails`` showed it refusing a copy with 2,001 logic cells moved and one
with a spare cell moved by a site. ``make eco-clock-tree`` found the clock network equal to r18's and
the clock check's figures equal line for line. ``make eco-port-budgets`` passed at 4.5 and 5.8 ns. The
routed netlist is equivalent to the RTL (the equivalence checker's verdict ``EQUIVALENT``) and the scan bench shifted 18,044 bits
through the eight chains.

Run s11 was the sign-off command's whole run of ``signoff/concentrator_eco.toml``, with ``--record``,
on e3 from the tree of commit 5b51fd7 (the ECO stages of c457b30). A first start was stopped after 20
minutes, because the committed pin lists of the revision still held e2's pin order and the rebuilt check
failed on them. The run took 37 minutes with 12 cores::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  structure    6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  frozen       4 of 4 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    SIGNOFF PASS concentrator_eco: 31 passed; not applicable: levels, faults, record

The frozen check found logic, clock tree, outline and ports unchanged against r18's final DEF and
counted 17 cells added, 3 moved, 12 resized, 0 removed and 69 nets rerouted; the goal on cells added
and moved read 20 (at most 2,000). Sign-off's worst setup slack is the output path to ``up_data[23]``,
+0.202 ns, and the input path from ``up_ready`` reads +0.224 ns. Hold is +0.052 ns (shift mode, fast
corner), as on r18. IR drop 0.24% and 0.23%, 66.1 mW, 4.31 m of wire and 102,950 placed cells.
