Overflow flag in metal
======================

The change request "the lane overflow flag" adds ``STATUS`` bit 3, ``OVERFLOW``, after RTL freeze. It is
made in the metal layers of copies of both routed revisions of release 1.1: m2 from the base r18 and m3
from the revision after the uplink move e3, by ``make flag`` (``flow/overflow_flag.tcl`` inside the
metal-only stage). Both revisions pass the sign-off command's frozen check with the six joined flops
excepted, and its equivalence and RTL checks against the patched RTL, but they fail its transition check
at the slow corner, so neither is signed off and release 1.2 is not made.

The layouts of release 1.1 are rebuilt from that release's RTL, taken from the history at ad6ea47.
Synthesis of those files gave a netlist equal byte for byte to r18's, and the stages after it were left
as they were, since their inputs' content did not change.

Patch
-----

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
-------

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
----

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
----

* Transition at the slow corner: the decode nets of lanes 1, 3 and 5 are driven by size-1 cells that
  take 40 to 60 um of new wire at 0.5 ns, and their nearest groups stand 80 to 200 um away. The reach rule
  of the spare groups counts only the way back from a group to a register. Meeting the limit in metal
  needs either spares within reach of each lane's configuration decode or a patch that builds the decode
  from stronger nets with more spares than one group holds; neither was found in this run.
* The release run from a clean checkout, the record runs and the hand-off views of m2 and m3 were not
  made, since the revisions fail sign-off.
* The flag's spare flops are off the scan chains, and the flag is simulated on the RTL only (bench notes).
