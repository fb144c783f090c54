Uplink move
===========

Run e1 is the revision after the top level's uplink move, made by ``make eco`` with the stages of commit
cb42377 on a copy of the routed base, layout r10 (commit 488ed35). The stages are ``flow/eco_pins.tcl``,
``flow/eco_repair.tcl``, ``flow/eco_route.tcl`` and ``flow/eco_finish.tcl``, timed with
``constraints/eco/func.sdc`` (lane inputs 4.5 ns, uplink 5.8 ns). From a fresh copy of the base they
took 39, 26, 36 and 36 s with four threads, while a sign-off run shared the machine, and the GDS 15 s
more. That second run gave the same cells, pins and wires as the first.

What moved
----------

The 34 uplink pins (``up_data``, ``up_valid``, ``up_ready``) left the southern 300 um of the east edge
for the south edge, on met2 with the base's pin shape, between x = 2912.49 and 3290.61 um. Each pin is
placed below the cells that drive or take it, within the eastern third (2200.95 to 3291.42 um), two
tracks apart at least. Every other pin kept its shape, layer and place.

``up_ready`` feeds a single inverter (``remap48217``), which stood beside the old pin at y = 261 um.
The first trials read the constraints before the extracted wires. That put the mean-arrival reference
on another register and read this path 0.094 ns worse than sign-off's order does (+0.186 against
+0.280 ns on r10). Read so, the input path missed setup by 0.127 ns once the pin had moved, because
the outside driver of the constraints (``buf_2``) then drove 261 um of wire. A buffer at the new pin
left -0.139 ns, since it added two stages, while the inverter moved beside the new pin gave +0.096 ns.
The stages now read the constraints after the wires, and with the inverter moved the input path meets
setup by 0.191 ns before any repair.

Repair
------

The repair may change only the cells on the uplink's paths between its pins and registers, 409 cells
found by fan-in and fan-out from the ports. Every other cell and net, the clock network and the
registers that it clocks are held. It found 9 slew violations, all on the long output nets to the new pins,
and buffered them (``load_slew*``), which took the worst output path (``up_data[27]``) from +0.317 to
+0.032 ns. A second round on the output paths alone, with 0.1 ns of setup in hand for the longer wires,
resized 30 inverters and buffers and brought it to +0.078 ns. Unchanged cells were locked around
legalization, so only new and resized cells moved (four of the resized ones, by 2 to 16 sites).
Only the nets of changed cells and moved pins were routed again.

Port slacks
-----------

Slack in ns of the worst path of each port group, setup at the slow corner and hold at the fast one.
The first column comes from ``flow/report_eco_budgets.tcl`` on the base, run through a scratch folder
of links so that nothing was written into the base's build. The others read the move's constraints
after the extracted wires, as the ECO stages do.

.. list-table::
   :header-rows: 1

   * - ports
     - check
     - r10, budgets 45% / 55%
     - r10, move's budgets
     - pins moved, before repair
     - e1
   * - lane inputs
     - setup
     - +1.710
     - +1.228
     - +1.231
     - +1.228
   * - lane inputs
     - hold
     - +0.158
     - +0.145
     - +0.144
     - +0.145
   * - ``up_ready``
     - setup
     - +1.170
     - +0.280
     - +0.191
     - +0.180
   * - ``up_ready``
     - hold
     - +0.293
     - +0.280
     - +0.295
     - +0.296
   * - ``up_data``, ``up_valid``
     - setup
     - +1.249
     - +0.360
     - +0.317
     - +0.078
   * - ``up_data``, ``up_valid``
     - hold
     - +0.174
     - +0.188
     - +0.186
     - +0.186

The worst slack of the whole layout stayed at +0.016 ns (setup, slow) and +0.123 ns (hold, fast) in
the flow's own extraction.

Touched cells
-------------

``make eco-touched`` compares the final DEF with the base's by instance name, master, place and
orientation, and the nets by their wires. Fillers were laid again only in the gaps that changed and
are counted apart.

.. list-table::
   :header-rows: 1

   * - figure
     - e1
   * - cells added / removed
     - 9 / 0
   * - cells resized / moved
     - 32 / 5
   * - cells added and moved (at most 2,000)
     - 14
   * - fillers added / removed / changed
     - 68 / 63 / 7
   * - nets added / rerouted
     - 9 / 80
   * - pins changed
     - 34

The sign-off command's frozen check gave the same cells (9 added, 0 removed, 32 resized, 5 moved) and
88 nets rerouted.

Clock tree
----------

``make eco-clock-tree`` found the 2,088 cells, 2,089 nets and 17,814 sink pins of the two clock
networks equal to the base's in name, master, place and orientation, with every clock net on the same
pins. The clock check then gave the base's figures line for line: insertion 4.024 ns and skew 0.445 ns
at the slow corner, port registers 0.070 (lane) and 0.106 ns (uplink) from the mean. Both comparisons
were seen to fail on copies of the final DEF: ``eco-clock-tree-fails`` moves ``clkbuf_0_clk`` by one
site, and ``eco-touched-fails`` moves 2,001 more cells (2,015 counted, ``FAIL``).

Checks
------

The routed netlist is equivalent to the RTL (``make equiv DFT_STAGE=12_final
FLOW_BUILD=build/concentrator_eco DFT_BUILD=build/dft_eco`` ended ``EQUIVALENT``), and the scan bench
shifted 18,044 bits through the 8 chains of the final layout without error. The stage check
passed on the final layout (legal placement, no unrouted net), and the hand-off views were written
from it.

The sign-off command's run with ``--only lock,design,frozen,timing`` on e1 (``signoff/concentrator_eco.toml``,
8 min 43 s with four jobs) ended::

    PASS  lock         1 of 1 items passed
    PASS  design       14 of 14 items passed
    PASS  frozen       4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        42 of 42 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    SIGNOFF PARTIAL concentrator_eco (not signed off): 11 passed

The frozen check kept logic, clock tree, outline and ports against the base's final DEF. The run's
figures equal those of the base's run s4: setup +0.134 ns, hold +0.073 ns, clock latency 3.625 ns, skew
0.455 ns, clock slew 103.9 ps and port registers 0.088 ns from the mean. Its setup report at the slow
corner shows the ``up_ready`` path at +0.177 ns (the flow read +0.180 ns). No output path of the uplink
is among the five worst paths of the core clock there, the fifth of which has +0.184 ns. An earlier run
that also asked for the goals group passed the move's goal (14 cells added and moved, at most 2,000)
and failed the locked goals on the bench's throughput and the die area, whose figures come from groups
that it did not run.

What failed or was left unchecked
---------------------------------

- The new ``[[timing.port]]`` entries do not bind. A copy of the move's constraints with lane inputs at
  4.2 ns and the uplink at 5.5 ns passed the sdc check (21 of 21), with the entries in ns and again in
  percent. The locked limits' entries for ``lane_*`` and ``up_*`` (45% and 55%) come first, and for
  each key the first entry that matches binds. The move's budgets are held only by its own
  constraints file.
- The hand-off SDC and timing models are made from the base's constraints, so those written for e1
  carry the base's budgets.
- ``placement`` and ``pins`` of the frozen check do not hold by design (five cells moved, 34 pins).
- No whole sign-off run was made on e1: DRC, LVS, routing, antenna, power, IR drop, the benches and the
  equivalence checks of the sign-off command have not run on it.
- Sign-off's slack of the uplink outputs is known only to lie above +0.184 ns. The table gives the
  flow's figures.
