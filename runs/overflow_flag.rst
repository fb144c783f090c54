Overflow flag in metal
======================

The change request "the lane overflow flag" adds ``STATUS`` bit 3, ``OVERFLOW``, after RTL freeze. It is
made in the metal layers of copies of both routed revisions of release 1.1, by ``make flag``
(``flow/overflow_flag.tcl`` inside the metal-only stage): on the base r18 and on the revision after the
uplink move e3. A first design (commit eaec7e8, revisions m2 and m3) and a second (commit ed680a4, m4 and
m5) kept the flag in the lanes and failed the sign-off command's transition check on spare-driven nets.
The third design (below) keeps the flags in the command decoder and places the patch again by annealing,
with repeaters planned for all long connections at once. Its placement m8 and m9 left 10 pins past the
0.5 ns transition limit; a smaller patch (72 cells in place of 93) and a wider search then gave m10 and
m11, which pass the transition limit, and with flops on stronger clock leaves the whole sign-off with the
release bars (s20 and s21).


Third design, fewer cells (m10, m11)
------------------------------------

After m8 and m9 the long taps that the search left were in the middle of the core, where few spares
stand. Commit 61aa7a2 makes the patch smaller there (specification, section The overflow flag in metal):

* The ``CONTROL`` and ``STATUS`` decodes share their common part, a lane register (not an SRAM) at address
  0x000 or 0x004, built once.
* Pieces that the netlist has in both polarities take the one that leaves no inverter: an AND of NAND and
  NOR pieces needs one only where the sum of the pieces' weights (1 for the AND, 2 for its complement) is
  a multiple of three. The ``CONTROL`` decode reaches the lanes as an AND, so each clear is one NAND. The
  two shallowest pieces of one polarity join first, so the shared decode is four gates deep, not six.
* The registered ``STATUS`` decode and the answer flop take an AND of two signals through their scan
  multiplexer (select and scan data, D on the tie).
* Where a lane's record write and full count cannot both reach the flag's group, the drop's complement is
  the XNOR of the record write and the FIFO's own write (``_001476_`` in lane 0, ``_001509_`` in lane 2, an
  and2_4), whose nets drive more.

The patch falls from 93 cells to 72 before repeaters. ``make equiv`` found the patched netlist equivalent
to the patched RTL on a build (seed 1) after the first step and after the second, and on m10 and m11. The
search then left fewer connections past a load (the model's count, each seed once):

.. list-table::
   :header-rows: 1

   * - patch
     - seeds run
     - connections left
   * - m8's (93 cells)
     - about 120
     - 2 to 20
   * - shared decode only (86 cells)
     - 1 to 40
     - 4 to 18
   * - and the forms, the flops' AND (72 cells)
     - 1 to 56
     - 2 to 24
   * - and the XNOR drop and the shallow decode (72 cells, 61aa7a2)
     - 195 of 1 to 196
     - 0 (seeds 143 and 185), 1 (10 seeds), 2 (17), 3 to 15 (the rest)

Placements built on r18 (figures from the project's extraction and ``make patch-timing``; the report
also times the scan multiplexer's pins since 61aa7a2). With the third patch, seeds 5, 26, 12 and 16 gave
a patch setup of +0.419 ns (D pins only), -0.518, -0.423 and -2.012 ns, with 9 to 28 pins past 0.5 ns,
lane 2's drop the worst in three; seed 16's clear ran through twenty cells.

.. list-table::
   :header-rows: 1

   * - seed (61aa7a2)
     - connections left
     - patch setup, slow
     - pins past 0.5 ns, worst
     - sign-off, electrical only
   * - 39
     - 1
     - +0.443 ns
     - 15, 0.615 ns (``net7665``, lane 2's record write, tapped 300 um from its buf_2)
     - FAIL, 4 pins at ss, worst 0.612 ns on that net
   * - 15
     - 2
     - -1.486 ns
     - 19, 0.917 ns
     - not run
   * - 21
     - 2
     - -0.692 ns
     - 18, 2.268 ns
     - not run
   * - 59
     - 1
     - -1.914 ns
     - 4, 1.982 ns (a clear register's output)
     - not run
   * - 78
     - 1
     - -1.778 ns
     - 8, 1.517 ns
     - not run
   * - 84
     - 1
     - +0.494 ns
     - 14, 0.601 ns (the ``CONTROL`` decode's tree)
     - FAIL, 5 pins at ss, worst 0.628 ns
   * - 95
     - 1
     - +0.441 ns
     - 17, 1.515 ns
     - not run
   * - 143 (kept: m10, m11)
     - 0
     - +0.429 ns
     - 7, 0.529 ns (``_002841_``, a lane select of the design)
     - PASS, 0 pins past 0.5 ns at every corner (19 of 19 items)

Seed 143 is kept (commit 2cd77c3). Its first release run (s19, below) failed the sign-off command's clock
check: two flops of group g36 had joined a leaf driven by a clkbuf_4 170 um away, and its seven pins read
163.38 ps at the typical corner (limit 150). Since commit 7e506c0 each flop joins the nearest leaf whose
driver keeps 0.24 ns at the slow corner with the flop's way added (specification, section The overflow
flag in metal); five flops change leaf, and the spare flops' clock pins read 0.182 ns at most at ss
(0.271 before). m10 (r18) and m11 (e3) are the layouts of 7e506c0: the same 105 spares in 22 groups (22
buf, 20 nand2, 14 sdfxtp, 12 a21oi, 10 mux2, 9 inv, 8 o21ai, 6 nor2, 4 xnor2); 202 nets are routed
again. The fourteen joined flops are the frozen check's except lists. By group: g10 (buf, inv); g12
(buf); g13 (buf); g14 (buf, nand2); g15 (a21oi, buf, inv, nand2, o21ai, 2 sdfxtp, xnor2); g16 (buf,
sdfxtp); g18 (buf); g20 (a21oi, buf, mux2, nand2, o21ai, sdfxtp, xnor2); g23 (buf); g24 (a21oi, buf,
mux2, 2 nand2, sdfxtp); g26 (a21oi, buf, inv, mux2, 2 nand2, nor2, xnor2); g28 (a21oi, buf, mux2, 2 nand2,
nor2); g33 (a21oi, buf, inv, mux2, 2 nand2, o21ai, 2 sdfxtp); g34 (a21oi, buf, inv, mux2, 2 nand2, nor2,
o21ai, 2 sdfxtp); g35 (a21oi, buf, inv, mux2, 2 nand2, nor2, o21ai, sdfxtp); g36 (a21oi, buf, nand2,
o21ai, 2 sdfxtp); g38 (a21oi, buf, inv, mux2, 2 nand2, nor2, o21ai, sdfxtp); g39 (a21oi, buf, inv, mux2,
2 nand2, nor2, o21ai, sdfxtp, xnor2); g40 (buf); g41 (buf); g67 (buf, inv); g68 (a21oi, buf, mux2). The
spare lists (``doc/spares_flag.csv``, ``doc/spares_eco_flag.csv``) mark them used.

.. list-table::
   :header-rows: 1

   * - item
     - r18 (before)
     - m10 (after)
     - source
   * - clock sinks, func slow
     - 17,655
     - 17,669
     - clock check
   * - insertion, skew at slow
     - 3.428 ns, 0.470 ns
     - 3.429 ns, 0.457 ns (m11: the same)
     - clock check
   * - lane and uplink registers from the mean, slow
     - 0.076, 0.080 ns
     - 0.078, 0.084 ns (m11: the same)
     - clock check
   * - patch setup, func slow; hold, func fast
     - -
     - +0.417 ns; +0.230 ns (m11: +0.412 ns; +0.231 ns)
     - ``make patch-timing``
   * - flow's last slack, slow setup and fast hold
     - +0.155 / +0.081 ns
     - +0.155 / +0.091 ns (m11: +0.004 / +0.091 ns, uplink output +0.004 ns)
     - finish stage
   * - frozen check against r18 (m11: against e3)
     - -
     - PASS, 6 of 6 items, 14 flops excepted (m11: PASS, 6 of 6)
     - sign-off, frozen only
   * - transition; clock pins at tt
     - clean; 93.7 ps
     - 0 pins past 0.5 ns at every corner; within 150 ps (a build of the same placement and commit)
     - sign-off, electrical and clocks only
   * - equivalence with the patched RTL, scan, reset
     - -
     - EQUIVALENT; 18,044 bits through 8 chains; 40 registers at their reset values (m11: the same)
     - ``make flag-checks``
   * - port budgets of m11 at 4.5 and 5.8 ns
     - -
     - every group meets its target: lane +1.274 ns, uplink in +0.213 ns, uplink out +0.004 ns
     - ``make flag-checks``

A trial that let the lanes take their groups before the decodes (so that lane 2 takes g28 beside its
record FIFO) was built once and not searched, since seed 143 passed.

Release runs of m10 and m11
~~~~~~~~~~~~~~~~~~~~~~~~~~~

s19 was ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 2cd77c3 beside the
project's checkout, with an empty HOME (43 min). It rebuilt release 1.1's layouts (both DEFs equal to
their checksums), checked the edge feeds, made the flag on both, passed ``make flag-checks`` on both and
then ran the sign-off command on the flag on r18: ``SIGNOFF FAIL concentrator_flag: 30 passed; failed:
clocks, record; not applicable: levels, faults``. The clock check read ``slew/func/tt_025C_1v80: 163.38 ps
(at most 150), spare_g36_sdfxtp_0/CLK; 7 of 17802 pins over``, and the record check ``runs/signoff.csv
has no row for concentrator_flag``. Every other check passed, among them electrical (19 of 19), slack
(42 of 42: setup +0.304 ns, hold +0.052 ns), frozen (6 of 6), equiv, rtl, lvs, drc, bench, coverage
(99.1% of lines, 98.9% of branches) and mutants (93.3% and 90%). The run stopped there.

Commit 7e506c0 then moved the five flops to stronger leaves (above). The sign-off command wrote the rows
of both new revisions to ``runs/signoff.csv`` in runs limited to the checks that give the recorded figures
(``--only bench,size,placement,routing,power,slack,constrained,exceptions,goals --record``, with
``frozen`` added on m11 for its goal of touched cells), on m10 and m11 of 7e506c0: setup +0.304 and
+0.202 ns, hold +0.052 ns on both, power 66.42 mW, 14 and 15 figures.

s20 and s21 are ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 3183100 beside the
project's checkout, with an empty HOME: release 1.1's layouts rebuilt (both DEFs equal to their
checksums), the edge feeds checked, the flag made on both, ``make flag-checks`` passed on both (clock
targets, equivalence, scan, reset, spare and pin lists, the patch's timing, and the port budgets of m11),
then the sign-off command on each new revision, one at a time, and the hand-off views of both.

m10, the flag on r18 (s20), with the release bars::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  bench        16 of 16 items passed, 54 s
    PASS  structure    6 of 6 items passed, 75 s
    PASS  grid         7 of 7 items passed, 123 s
    PASS  antenna      1 of 1 items passed, 138 s
    PASS  macros       11 of 11 items passed, 224 s
    PASS  crossings    8 of 8 items passed, 246 s
    PASS  coverage     3 of 3 items passed, 247 s
    PASS  equiv        6 of 6 items passed, 294 s
    PASS  mutants      2 of 2 items passed, 304 s
    PASS  parasitics   3 of 3 items passed, 324 s
    PASS  electrical   19 of 19 items passed, 325 s
    PASS  slack        42 of 42 items passed, 334 s
    PASS  corners      12 of 12 items passed, 361 s
    PASS  placement    4 of 4 items passed, 405 s
    PASS  gatesim      24 of 24 items passed, 405 s
    PASS  frozen       6 of 6 items passed, 476 s
    PASS  constrained  19 of 19 items passed, 509 s
    PASS  exceptions   3 of 3 items passed, 509 s
    PASS  clocks       16 of 16 items passed, 509 s
    PASS  sdc          21 of 21 items passed, 510 s
    PASS  power        4 of 4 items passed, 543 s
    PASS  ir           2 of 2 items passed, 696 s
    PASS  routing      6 of 6 items passed, 752 s
    PASS  rtl          7 of 7 items passed, 1175 s
    PASS  lvs          11 of 11 items passed, 1382 s
    PASS  drc          3 of 3 items passed, 2592 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS concentrator_flag: 32 passed; not applicable: levels, faults

The sign-off command read setup +0.304 ns and hold +0.052 ns, clock skew 0.276 ns and clock pins at
116.8 ps at the typical corner, power 66.42 mW, IR drop 0.24%, 0 DRC markers, 213 nets rerouted against
r18 with only the fourteen joined flops excepted, 99.1% of lines and 98.9% of branches covered, 93.3% and
90% of mutants caught, and all 16 recorded figures within their tolerance.

m11, the flag on e3 (s21), with the release bars::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  bench        16 of 16 items passed, 65 s
    PASS  structure    6 of 6 items passed, 87 s
    PASS  antenna      1 of 1 items passed, 190 s
    PASS  grid         7 of 7 items passed, 201 s
    PASS  macros       11 of 11 items passed, 243 s
    PASS  coverage     3 of 3 items passed, 246 s
    PASS  crossings    8 of 8 items passed, 259 s
    PASS  parasitics   3 of 3 items passed, 303 s
    PASS  equiv        6 of 6 items passed, 304 s
    PASS  electrical   19 of 19 items passed, 305 s
    PASS  slack        42 of 42 items passed, 316 s
    PASS  mutants      2 of 2 items passed, 326 s
    PASS  corners      12 of 12 items passed, 371 s
    PASS  gatesim      24 of 24 items passed, 447 s
    PASS  placement    4 of 4 items passed, 456 s
    PASS  exceptions   3 of 3 items passed, 501 s
    PASS  constrained  19 of 19 items passed, 502 s
    PASS  clocks       16 of 16 items passed, 502 s
    PASS  sdc          21 of 21 items passed, 504 s
    PASS  frozen       6 of 6 items passed, 532 s
    PASS  power        4 of 4 items passed, 615 s
    PASS  ir           2 of 2 items passed, 794 s
    PASS  routing      6 of 6 items passed, 839 s
    PASS  rtl          7 of 7 items passed, 1312 s
    PASS  lvs          11 of 11 items passed, 1586 s
    PASS  drc          3 of 3 items passed, 2957 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS concentrator_eco_flag: 32 passed; not applicable: levels, faults

The sign-off command read setup +0.202 ns and hold +0.052 ns, clock skew 0.274 ns and clock pins at
116.8 ps at the typical corner, power 66.42 mW, 0 DRC markers, 212 nets rerouted against e3
with only the fourteen joined flops excepted, and every recorded figure within its tolerance. The port
budgets of m11 then read lane +1.274 ns at 4.5 ns, uplink in +0.213 ns and uplink out +0.004 ns at
5.8 ns: every group meets its target.
``make handoff`` then wrote the views of both revisions (database, GDS, LEF, Liberty at each corner,
netlist, SPEF, SDC, pin list and spare list); the sign-off command's rebuilt check had found each
revision's pin list equal to release 1.1's and its spare list equal to the committed one.
The whole command took 111 minutes; CI ran ``.ci/run`` on another clean clone of the same commit beside
it for its last 35 minutes and passed all 37 steps.

Third design, chains in the annealing (m8, m9)
----------------------------------------------

On m6 the patch missed setup by 2.994 ns: the ``CONTROL`` write's decode ran nine to eleven gates from
the access bus to the clear registers, and the planner had sent one of its branches through a relaxed
chain of seven repeaters round the east of the core. ``flow/patch_place.py`` (commit 0b4cdfb) now
anneals the repeater chains with the gates (specification, section The overflow flag in metal): a chain
of free repeaters may take some of a net's sinks, and every stage of it counts against its driver's
load; the nets of that deepest path count their wire four times and each stage of their chains 60 more,
which keeps that path short; every driver is held to 0.97 of its limit, a net of the design to 0.9. The report now also counts a net whose load comes from its chains' first repeaters
alone and a chain stage past its load (the first runs of the new search left these uncounted and
reported none left where the layout had 49 pins past 0.5 ns). The planner no longer returns a way that
passes one repeater twice (once in each polarity), which it had done once.

Placements tried on copies of r18 or e3 (both revisions take the same placement; the figures are the
project's extraction after ``make flag``, the patch's worst setup at the slow corner from
``make patch-timing``):

.. list-table::
   :header-rows: 1

   * - placement
     - connections left (model)
     - patch setup, slow
     - pins past 0.5 ns, worst
     - the worst net
   * - seed 2, first version: limits at full load, chains' first repeaters and stages not counted (r18)
     - 0 reported
     - -0.814 ns
     - 49 pins, 0.670 ns
     - a clear register's output (sdfxtp_1, 45 fF) to its first repeater, which the model had past its
       load but did not report
   * - seed 4, before chains past a load went back to the planner (e3)
     - 7
     - +0.614 ns
     - 21 pins, 0.883 ns
     - ``overflow_answer_none_4``, a nor2 over 200 um; uplink output budget +0.004 ns
   * - seed 7 (r18)
     - 3
     - -0.045 ns
     - 13 pins, 1.056 ns
     - lane 2's drop, over 600 um, and ``record_write`` of lane 2 tapped 330 um away (1.028 ns)
   * - seed 36 (r18)
     - 2
     - -0.935 ns
     - 12 pins, 0.950 ns
     - lane 0's flag register output
   * - seed 38 (r18)
     - 4
     - -1.517 ns
     - 12 pins, 2.579 ns
     - two sinks moved onto a weak gate of the decode
   * - seed 46, kept (m8 on r18, m9 on e3)
     - 4
     - +0.607 ns (m9: +0.600 ns)
     - 14 pins, 0.897 ns
     - ``cfg_request[2]`` tapped for lane 2's clear 700 um from its driver; uplink output +0.005 ns on e3

Two trials did not help and were dropped. Twice the layers' spacing (a non-default rule) on every net
that the change routes again raised the transitions (seed 4's placement: 56 pins past 0.5 ns, worst
0.951 ns; seed 7's: 34 pins, worst 0.996 ns, setup -0.161 ns). The repair pass
(``FLAG_REPAIRS=1``) on seeds 4 and 7 repeated 4 and 2 nets and left 12 and 9 past 0.47 ns, with no free
repeater within reach of them. A third trial built the clear registers and their NANDs beside the decode
with no tree, the decode turned once (nine cells fewer): the search then left 9 to 23 connections
(seeds 1 to 14) and was dropped. A fourth put lane 2's clear register in the group that a copy of its
request reaches (g26), since its tap of ``cfg_request[2]`` is m8's worst pin: the search left 5 to 13
connections (seeds 1 to 8), and its best, built on r18, had a patch setup of +0.265 ns and 29 pins past
0.5 ns (worst 0.987 ns); it was dropped.

Searches of the model (each row seeds run and the connections left by each): limits at 0.93 and 0.85,
seeds 1 to 14: 6 to 16; at 0.97 and 0.9, seeds 1 to 7 and 21 to 64: 2 to 20, best seed 36 (2), then 7,
51 (3), 38, 46, 47, 49 (4); at 1.0 and 0.95, seeds 1 to 7: 5 to 15; with the further rounds hotter
(a third of the first round's temperature for half its steps) or the first round three times hotter,
seeds 40 to 46: 3 to 14 and 6 to 18. The model's count and the layout's transitions rank placements
differently, so the kept placement is the one with the best layout of those built, not the model's best.

Why the search stops short: lane 2's record FIFO and the decoder both stand in the middle of the core,
where a few spare groups must hold the two decodes (about 20 gates), the answer (17 cells), the clear
registers that the deepest path pulls there and lane 2's drop; every placement built leaves a weak net or
a design net of lane 2 or of the decode with a long tap. Within 350 um of the decoder (1650, 900 um)
stand five groups (g26, g28, g34, g35, g38): of their 45 gates and repeaters of a function that the
patch uses, the kept placement takes 40, among them every buffer, nand2, nor2, a21oi and o21ai; their
five xor2 serve no function of the patch, and 13 of their 15 flops stay free.

m8 (seed 46 on r18; m9 on e3 takes the same spares): 117 spares in 22 groups (27 nand2, 19 buf, 14
a21oi, 14 sdfxtp, 13 o21ai, 9 nor2, 8 inv, 7 mux2, 6 xnor2), 218 nets routed again. The fourteen spare
flops are in both frozen except lists.

.. list-table::
   :header-rows: 1

   * - item
     - r18 (before)
     - m8 (after)
     - source
   * - clock sinks, func slow
     - 17,655
     - 17,669
     - clock check
   * - insertion, skew at slow
     - 3.428 ns, 0.470 ns
     - 3.430 ns, 0.457 ns
     - clock check
   * - lane and uplink registers from the mean, slow
     - 0.076, 0.080 ns
     - 0.078, 0.082 ns
     - clock check
   * - patch setup, func slow; hold, func fast
     - -
     - +0.607 ns; +0.286 ns (m9: +0.600 ns; +0.286 ns)
     - ``make patch-timing``
   * - flow's last slack, slow setup and fast hold
     - +0.155 / +0.081 ns
     - +0.155 / +0.091 ns (m9: +0.005 / +0.091 ns, uplink output +0.005 ns)
     - finish stage
   * - frozen check against r18 (m9: against e3)
     - -
     - PASS, 6 of 6 items, 14 flops excepted (m9: PASS, 6 of 6)
     - sign-off, frozen only
   * - transition
     - clean
     - FAIL: 10 pins past 0.5 ns at ss, worst 0.920 ns (``spare_g18_o21ai_0/A1`` on ``cfg_request[2]``,
       and the design's ``rebuffer3571/A`` on the same net at 0.919 ns); 4 pins at tt, worst 0.538 ns
     - sign-off, electrical only (15 of 19 items; m9: 12 pins at ss, worst 0.921 ns on the same net)
   * - equivalence with the patched RTL, scan, reset
     - -
     - EQUIVALENT; 18,044 bits through 8 chains; 40 registers at their reset values (m9: the same)
     - ``make flag-checks``
   * - port budgets of m9 at 4.5 and 5.8 ns
     - -
     - every group meets its target; uplink output +0.005 ns at 5.8 ns
     - ``make flag-checks``

Open, after m8 and m9:

* The transition limit at the slow corner, on the long taps that the search leaves: lane 2's clear takes
  ``cfg_request[2]`` 700 um from its driver, and lane 2's drop and parts of the decode stay long. A
  placement that fits needs free spares of the patch's functions in the middle of the core, where the
  decoder, the answer register and lane 2's record FIFO stand and release 1.1's groups are used up; a
  search that ranks placements by the layout's transitions rather than the model's count may find one,
  and more spares there would need a change to the base, outside this change's metal-only rule.
* Then the two whole sign-off runs, the release run from a clean checkout (``make signoff`` now runs
  release 1.2's steps and stops at the first revision that fails), the record runs and the hand-off
  views of both revisions.
* The fourteen spare flops are off the scan chains, and the flag is simulated on the RTL only.

Third design
------------

RTL (commits 6f0febe, then 67c235a and 3c85b8a for the mutants and the bench notes): the command decoder
keeps one flag for each lane on the core clock. The lane sends its dropped clusters
(``cluster_dropped``); ``overflow_keep``, the NAND of the lane's request and the decode of a ``CONTROL``
write, registered once, clears the flag at stage 0; the flag of the lane that the lane code selects
joins the answer with the registered ``STATUS`` decode, as before. The interface's edges are unchanged.
All twelve bench runs were not rerun on it; ``overflow`` and ``overflow_meet`` pass in the four-state
simulator, and ``make bench-flag-mutants`` gives 12 of 13 mutants failing as they should
(``bus_moves`` by its assertion, ``held_count`` surviving as before; tb/README.rst).

Why the flags moved. In the second design every lane's flag needed three long ways (the decoder's
decode to the lane, the record FIFO's drop to the lane's configuration logic and the flag back to the
decoder), 700 to 1,200 um each, and one chain of lane 2 went round the east of the die (3,000 um, eight
buffers). In the decoder, the flags stand beside the record FIFOs in the middle of the core, and only the
``CONTROL`` decode to the flags and the flags to the answer register go 300 to 800 um.

Why the load model changed. The second design's sign-off figures set it: buffers of the patch failed
from 114 fF (sign-off 0.500 ns) and passed at 110 fF and below, long new nets measured 0.2 fF/um against
the 0.168 of the model, and the sign-off command read the patch about 0.05 ns below the project's
extraction. New wire now counts 0.2 fF/um, taps on the design's nets too. The script had also read the
extracted load of a design net after joining the patch's pins to it, which counted them twice
(``net8064``: 77 fF read, 31 fF extracted before the patch).

Placement (``flow/patch_place.py``): the annealing takes a gate or flop to any free spare of its
function, swaps two, moves a cell with the cells on its weak nets, or takes another copy of an input;
``flow/repeater_plan.py`` then chains the farthest sinks of each net still past its load through free
repeaters, for all connections at once by negotiated congestion, and connections left without a chain
weigh more in up to six further rounds. Each seed gives a different placement. The problems of r18 and
e3 are the same (the same checksum), so one placement serves both.

.. list-table::
   :header-rows: 1

   * - placement (seed)
     - connections without a chain
     - longest chain
     - repeaters
     - result
   * - seed 3, before flops were kept off port registers' leaves (layout of 11:40)
     - 1 (marginal)
     - -
     - -
     - sign-off electrical PASS on r18 (19 of 19 items); equiv PASS; uplink offset 0.173 ns at ss
   * - seed 2 of 16
     - 3
     - -
     - -
     - sign-off electrical FAIL on r18, 6 pins over, worst 1.089 ns (``spare_g26_inv_0/A``); on e3 13 of 19
       items passed
   * - seed 13 of 42 (m6 on r18, m7 on e3)
     - 1
     - 7
     - 23
     - sign-off electrical FAIL, 4 pins over at ss, worst 0.939 ns (``spare_g24_nand2_1/A``, the connection
       without a chain); patch setup -2.994 ns (the clear of lane 5 through a seven-stage chain); on e3 the
       uplink output budget -0.021 ns at 5.8 ns

On m6 the pins over the limit lie on the connection that the planner left without a chain
(``spare_g35_nand2_0/Y`` to ``spare_g24_nand2_1/A``, 0.939 ns) and on one net that the model held within
its load (``spare_g20_a21oi_0/A1`` and ``A2``, 0.507 ns), so the model reads close to the sign-off
command but not with margin everywhere. What stops the change is the search: no placement run on the
final problem (seeds 1 to 154, some twice, with the weights 2 and 0.5, 3 and 0.3, and 5 and 0.3 for a
fF past a strong driver's load and for the wire) left every connection with a chain; the best left one
(seeds 13 and 122) or two with chains of at most two stages (seeds 72 and 136). The relaxed second pass
(up to seven stages at full load) costs setup on the chains that it makes longer.

m6 (seed 13 on r18, layout of commit db0fdbf): 117 spares in 27 groups (24 buf, 28 nand2, 13 a21oi,
10 inv, 9 nor2, 8 o21ai, 6 mux2, 5 xnor2, 14 sdfxtp), 227 nets routed again. The fourteen spare flops
(six flags, six clear registers, the registered ``STATUS`` decode and the answer flag) join leaves of
the core clock that clock no port register; they are listed under the frozen check's ``except``.

.. list-table::
   :header-rows: 1

   * - item
     - r18 (before)
     - m6 (after)
     - source
   * - clock sinks, func slow
     - 17,655
     - 17,669
     - clock check
   * - insertion, skew at slow
     - 3.428 ns, 0.470 ns
     - 3.431 ns, 0.469 ns
     - clock check
   * - lane and uplink registers from the mean, slow
     - 0.076, 0.080 ns
     - 0.078, 0.083 ns
     - clock check
   * - patch setup, func slow; hold, func fast
     - -
     - -2.994 ns; +0.202 ns
     - ``make patch-timing``
   * - flow's last slack, slow setup and fast hold
     - +0.155 / +0.081 ns
     - -2.994 / +0.081 ns (m7: -2.994 / +0.081 ns, uplink out -0.021 ns)
     - finish stage
   * - frozen check against r18 (m7: against e3)
     - -
     - PASS, 6 of 6 items, 14 flops excepted (m7: PASS, 6 of 6)
     - sign-off, frozen only
   * - equivalence with the patched RTL, scan, reset
     - -
     - EQUIVALENT; 18,044 bits through 8 chains; 40 registers at their reset values
     - ``make equiv scan reset`` on m6
   * - transition at ss
     - clean
     - 4 pins over 0.5 ns, worst 0.939 ns
     - sign-off, electrical only

The project's equivalence check refuted a first layout of the third design at ``up_data[3]``: the
script took the inverted strong copy of a flag for the flag itself. With the copy's polarity kept, the
two layouts that it ran on after that (seed 3 and m6) were proven equivalent.

Open, for the third design's first placements (m6, m7):

* A placement with every connection within its driver's load and the patch's setup met: more seeds, a
  search that also weighs the free repeaters left near weak drivers, or a timing bound on the relaxed
  chains. Then the two whole sign-off runs, the release run from a clean checkout, the record runs and
  the hand-off views of both revisions.
* On e3 the placement's clock leaves also move the uplink output budget (-0.021 ns at 5.8 ns with seed
  13, +0.005 ns with seed 7 of an earlier run); the flops' leaves may need to keep off the uplink
  registers' parents too.
* The fourteen spare flops are off the scan chains, and the flag is simulated on the RTL only.

Second design
-------------

Why the first failed. Its load model read no wire on existing nets: ``extract_parasitics`` fills the
database but not the timing session, so each net's load was its pins alone (``_014105_``, and3_1: 8.2 fF
read, 17.3 fF with its routed wire from the SPEF). Read from the SPEF, the lanes' configuration decode
(size-1 cells deep in the lane logic) has 10 to 150 um of room at 0.48 ns, and its nearest spare groups
stand 80 to 200 um away; in lane 5 no copy of address bits 4 to 7 or of the write flag reaches any group.
The command decoder's access bus, by contrast, is buffered across the core (inv_4 to inv_8 copies with
300 to 600 um of room near every group).

RTL (commit 0cf2239): each lane keeps its flag and clears it at stage 0 with ``cfg_control_write``, the
decoder's registered decode of a ``CONTROL`` write from its access bus; the lane sends its flag at
stage 2, and the decoder registers the decode of a ``STATUS`` read and the OR of the lanes' flags at a
``STATUS`` read, which sets bit 3 of the answer register (specification, section The overflow flag in
metal). The bench's twelve runs pass; the flag mutants are in tb/README.rst.

Patch on r18 (m4): 124 spares in 37 groups, 212 nets routed again by the metal stage.

.. list-table::
   :header-rows: 1

   * - part
     - spares
   * - address decode and the two registered decodes (three groups beside the decoder)
     - 4 nor2 with 2 a21oi as NOR, 5 nand2, 3 inv, 2 sdfxtp on the core clock's leaves
   * - ``CONTROL`` write tree to the lanes
     - buffers and multiplexers as repeaters
   * - each lane's flag (groups g61, g31, g10, g39, g14, g41)
     - sdfxtp on the macro branch, nand2 for the clear and the hold, a21oi for the next state, a
       NAND for the flag at stage 2, the drop's NAND beside the record FIFO
   * - the answer (group g28, beside ``lane_rdata[3]``)
     - sdfxtp on the answer register's leaf, mux2 into the register's data, and the OR of the lanes
       in NANDs, NORs and inverters beside the lanes nearest the decoder on each side
   * - repeaters in all
     - 52 (buffers, multiplexers with the select on the tie, inverter and NAND pairs)

By master: 31 buf, 33 nand2, 16 inv, 10 mux2, 10 o21ai, 9 a21oi, 9 sdfxtp, 4 nor2, 2 xnor2. The spare
list of the revision marks them used (``make flag-checks``). The nine spare flops are
``spare_g61_sdfxtp_0``, ``g31_sdfxtp_0``, ``g10_sdfxtp_2``, ``g39_sdfxtp_0``, ``g14_sdfxtp_0``,
``g41_sdfxtp_1`` (the lanes' flags), ``g38_sdfxtp_0`` and ``g38_sdfxtp_1`` (the registered decodes) and
``g28_sdfxtp_1`` (the answer); both revisions take the same spares.

.. list-table::
   :header-rows: 1

   * - item
     - r18 (before)
     - m4 (after)
     - source
   * - clock sinks, func slow
     - 17,655
     - 17,664
     - ``make flag-checks`` (clock check)
   * - insertion, skew at slow
     - 3.428 ns, 0.470 ns
     - 3.431 ns, 0.472 ns
     - clock check
   * - lane and uplink registers from the mean, slow
     - 0.076, 0.080 ns
     - 0.078, 0.083 ns
     - clock check
   * - patch setup, func slow / fast
     - -
     - +0.524 / +6.102 ns
     - ``make patch-timing``
   * - patch hold, func fast / slow
     - -
     - +0.302 / +1.032 ns
     - ``make patch-timing``
   * - flow's last slack, slow setup and fast hold
     - +0.155 / +0.081 ns
     - +0.153 / +0.080 ns (m4), +0.004 / +0.080 ns (m5)
     - finish stage
   * - transition at ss, patch nets, the project's extraction
     - -
     - 53 pins over 0.5 ns, worst 0.650 ns (``spare_g10_a21oi_0/A1``)
     - ``make patch-timing``
   * - transition at ss, the sign-off command
     - clean
     - 29 pins over, worst 0.595 ns (``spare_g10_a21oi_0/A1``)
     - sign-off, electrical only, on the layout of ed680a4

Every pin over the limit is a spare's pin. The
project's extraction reads the patch's transitions 0.05 ns above the sign-off command's.

Runs of the second design:

s17 was the sign-off command's whole run on m4, the layout of commit ed680a4 (the same as 709264e):
``SIGNOFF FAIL concentrator_flag (not signed off): 29 passed; failed: electrical, rebuilt, record``.
frozen passed against r18 (``clock_tree: frozen.except allows 9 changes``; cells added, removed, resized
and moved 0, nets rerouted 236), and so did equiv (17,803 of 17,803 registers' next states equal to the
patched RTL's synthesis), rtl (611 of 54,127 compare points on random cycles, the common-mode multipliers
as before), bench (the twelve runs), coverage (lines 99.12%, branches 98.86%), mutants (28 of 30 and 18
of 20, the same survivors), gatesim, slack (+0.303 ns setup at ss, the design's own worst path outside
the patch; hold +0.052 ns at ff in shift mode, on a scan input as in release 1.1), clocks, crossings, structure, antenna, drc, lvs, power (66.34 mW) and
ir. electrical failed as in the table above. rebuilt failed only because the run read the spare list
before its new copy was written; ``--only rebuilt`` passed once it was (3 of 3). ``record`` fails because
``runs/signoff.csv`` has no row for a revision that is not signed off.

s18 was the whole run on m5, the layout of ed680a4 on e3: ``SIGNOFF FAIL concentrator_eco_flag (not
signed off): 30 passed; failed: electrical, record``. frozen passed against e3 (9 changes excepted; cells
added, removed, resized and moved 0, nets rerouted 235), and so did equiv, rtl, slack (+0.222 ns setup
at ss, as on e3; hold +0.052 ns), goals (cells touched 0), clocks, drc and lvs. electrical failed with 25
pins over 0.5 ns at ss, worst 0.592 ns (``spare_g28_nor2_0/B``): the same spares, routed a little
differently. m5's clock check reads 17,664 sinks, insertion 3.433 ns, skew 0.474 ns and the lane and
uplink registers 0.078 and 0.081 ns from the mean (e3: 17,655, 3.428, 0.470, 0.076, 0.080 ns); the
project's port-budget report keeps the uplink move's budgets: lane +1.276 ns at 4.5 ns, uplink in +0.213
and out +0.004 ns at 5.8 ns.

The landing checks on a clean clone of commit dc75508 (CI, 37 of 37, beside s18) rebuilt r18 and e3 with
DEFs equal to the committed checksums, made m4 and m5 and passed the frozen check of each.

Open, for the second design:

* Transition at the slow corner on spare nets (29 pins on m4, worst 0.595 ns). Meeting it in metal
  needs more repeaters on the long ways than release 1.1's groups give: more or stronger buffers in the
  groups, or groups between the decoder, the record FIFOs and the lanes' configuration logic (a base
  change, outside this change's metal-only rule), or a repair whose added delay the setup slack allows.
* The release run from a clean checkout, the record runs and the hand-off views of m4 and m5 were not
  made, since the revisions fail sign-off.
* The nine spare flops are off the scan chains, and the flag is simulated on the RTL only (bench notes).

Trials of the second design, on copies of r18, with the figures of the flow's finish stage:

* The decode built once from the bus copies and sent to the lanes unregistered: no connection over the
  model, but the decode and its way to the lanes set the slow setup at -6.5 ns; with the decodes
  registered, -0.8 ns and three connections over. Building the answer's pieces before the ``CONTROL``
  write's tree, and that before the drops, gave +0.154 ns and none over.
* New wire counted at 0.20 or 0.24 fF/um (the long new nets of a trial measured 0.195 fF/um at the
  median, 0.218 at the 90th percentile and 0.31 on one that went round a lane's SRAM, 1,053 um of wire
  for 615 um between its pins): chains were no longer found, 3 to 14 connections stayed past the model
  and the slow setup fell to -3.4 to -5.4 ns. The way around a macro that blocks every rectilinear path
  is counted since then, at 0.168 fF/um.
* One pass of ``flow/overflow_repair.tcl``: 16 pins over at ss, worst 0.593 ns (sign-off, electrical),
  but the slow setup fell to -0.280 ns. Two and three passes left 10 to 20 nets past 0.47 ns, with no
  free repeater within reach of both pieces.
* The flags kept in the decoder, beside the record FIFOs and the decoder: the decoder's own registers
  (``pending``, ``lane_all``) are weak and 150 to 200 um from the nearest group, and 25 to 31
  connections stayed past the model.
* A transition target of 0.44 ns in the model: four connections past it and a chain that ended on a net
  without a driver (the script stopped).

First design
------------

The layouts of release 1.1 are rebuilt from that release's RTL, taken from the history at ad6ea47.
Synthesis of those files gave a netlist equal byte for byte to r18's, and the stages after it were left
as they were, since their inputs' content did not change.

Patch
~~~~~

Each lane gets a spare flop on the nearest leaf of its macro branch tree, its next-state logic and a
multiplexer into the data input of ``register_rdata[3]``. The terms (drop, clear and read select) are
built from nets found by their function over the lane's registers, joined by spare gates. Both revisions
take the same 73 spares (the same nets and places in both), 12 to 14 in each lane:

.. list-table::
   :header-rows: 1

   * - group
     - spares used
   * - g10, g14, g32, g38, g41, g61 (the flags' groups)
     - sdfxtp, a21oi, mux2 (not g32), nand2 (two in g14 and g38), nor2, o21ai (not g14), inv (not
       g61), xnor2 (g38, g41), buf (g32, g38)
   * - g31, g39
     - buf, mux2, and nand2, nor2, o21ai (g31)
   * - g24, g26, g28, g33, g40, g68
     - nand2 of the drop, with inv (g24, g28) and buf (g26, g28, g33)
   * - g07, g12, g15, g16, g20, g23, g35, g42
     - buf on the way from the drop to the flag, with nor2 (g16, g35, g42)

By function: 15 buf, 15 nand2, 10 nor2, 7 inv, 6 each of sdfxtp, a21oi, o21ai and mux2, 2 xnor2. The
change routes 162 nets again. The spare lists (``doc/spares_flag.csv``, ``doc/spares_eco_flag.csv``)
mark the 73 as used; the groups' reach stays 274.1 um on every final layout, as on r18 and e3.

Every connection is held to its driver's load at 0.48 ns of transition (slow corner, 0.4 ns at the
input). Four connections stay past that limit, because no spare can be reached within it:

.. list-table::
   :header-rows: 1

   * - lane
     - net (driver)
     - over the limit
   * - 1
     - ``_003782_`` (nand3_1, address 4 decode)
     - 17.0 fF
   * - 3
     - ``_003815_`` (input of the clear decode)
     - 2.4 fF
   * - 5
     - ``_031804_`` (and2_0, address decode)
     - 5.9 fF
   * - 5
     - ``_014202_`` (nand3_1, access stage, write and register access)
     - 7.9 fF

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - r18 / e3 (before)
     - m2 / m3 (after)
     - source
   * - clock sinks, func slow
     - 17,655
     - 17,661
     - ``make check-clocks``
   * - insertion, skew at slow
     - 3.428 ns, 0.470 ns
     - 3.429 ns, 0.471 ns
     - ``make check-clocks``
   * - lane and uplink registers from the mean, slow
     - 0.076, 0.080 ns
     - 0.078, 0.079 ns
     - ``make check-clocks``
   * - patch setup, func slow / fast
     - -
     - +1.549 / +6.620 ns
     - ``make patch-timing``
   * - patch hold, fast / slow
     - -
     - +0.270 / +1.002 ns
     - ``make patch-timing``
   * - flow's last slack, slow setup and fast hold
     - +0.155 / +0.081 ns (r18)
     - +0.151 / +0.080 ns (m2), +0.004 / +0.080 ns (m3)
     - finish stage
   * - sign-off transition at ss
     - clean
     - 104 pins over, worst 0.892 ns (``_063543_``, lane 1)
     - sign-off, electrical

The clock figures are equal on e3 and m3. The patch's worst setup and hold are the same on both
revisions; the shift mode gives +1.002 and +0.270 ns of hold as well. The sign-off command's transition
check lists 17 drivers over 0.5 ns at ss on m2, from 0.511 to 0.892 ns: the four above, the lanes' other
decode nets whose drivers the model held just inside 0.48 ns, and two register outputs. It reads 0.1 to
0.4 ns more than the model, since the model takes 0.4 ns at every input and the extraction counts more
wire than the nearest-pin estimate. tt and ff are clean.

Runs
~~~~

s14 was the sign-off command's whole run on m2 from commit c9a7703 (61 spares, 8 connections past the
limit): ``SIGNOFF FAIL concentrator_flag (not signed off): 29 passed; failed: frozen, electrical,
record``. equiv, rtl (609 of 54,118 points on random cycles, as on r18), bench, coverage, mutants,
gatesim, structure, crossings, clocks, slack (+0.306 / +0.052 ns), drc, lvs, antenna and power passed.
The frozen check failed only on its exception list, which named flops of an earlier trial
(``fail listed: 2 frozen.except names that match no change``); ``record`` fails because no record run was
made. Electrical failed with 82 pins over at ss, worst 1.466 ns on lane 1's old read data (o21ai_1),
which the later commit makes again beside the spares.

s15 was the whole run on m2 of commit 09b6285 (the layout of eaec7e8, with the exception list corrected):
``SIGNOFF FAIL concentrator_flag (not signed off): 30 passed; failed: electrical, record``. frozen
passed (``clock_tree: frozen.except allows 6 changes``; cells added, removed, resized and moved 0, nets
rerouted 206), and so did equiv, rtl (608 of 54,118 points on random cycles), bench, coverage, mutants,
gatesim, slack (+0.305 / +0.052 ns, the design's worst paths, outside the patch), clocks, crossings,
structure, rebuilt (the pin lists equal to release 1.1's), antenna, drc, lvs, power (66.3 mW) and ir.
electrical failed as in the table, and ``record`` because ``runs/signoff.csv`` has no row for a
revision that is not signed off, so no record run was made.

s16 was the whole run on m3 of commit 09b6285: ``SIGNOFF FAIL concentrator_eco_flag (not signed off):
30 passed; failed: electrical, record``, with the same electrical failure as m2 (104 pins over at ss,
worst 0.892 ns). frozen passed against e3 (6 changes excepted, nets rerouted 206), and so did equiv, rtl,
slack (+0.201 / +0.052 ns, as on e3), goals (cells touched 0), drc and lvs. The project's port-budget
report on m3 keeps the uplink move's budgets: lane +1.284 ns at 4.5 ns, uplink in +0.213 and out +0.004 ns
at 5.8 ns, as on e3.

The landing checks on a clean clone of commit c834444 (CI, 37 of 37) rebuilt r18 and e3 with DEFs equal
to the committed checksums, made the flag on both and passed the frozen check of each.

Trials that did not help, on a scratch copy: placing each spare at the mean of its inputs (up to 2.35 ns
from long spare-to-spare wires), a buffer after every gate whose output left its group (more spares, worse
spills), leaving decode nets that cannot reach the flag's group out of the cover (up to 107 spares, with
register-level decodes spilling to far groups and negative setup), running the change again without the
weak nets of the round before (91 spares after four rounds, 15 connections past the limit), and making an
AND3 again from spare NANDs (97 spares, 13 past the limit).

Open
~~~~

* Transition at the slow corner: the decode nets of lanes 1, 3 and 5 are driven by size-1 cells that
  take 40 to 60 um of new wire at 0.5 ns, and their nearest groups stand 80 to 200 um away. The reach rule
  of the spare groups counts only the way back from a group to a register. Meeting the limit in metal
  needs either spares within reach of each lane's configuration decode or a patch that builds the decode
  from stronger nets with more spares than one group holds; neither was found in this run.
* The release run from a clean checkout, the record runs and the hand-off views of m2 and m3 were not
  made, since the revisions fail sign-off.
* The flag's spare flops are off the scan chains, and the flag is simulated on the RTL only (bench notes).
