Overflow flag in metal
======================

The change request "the lane overflow flag" adds ``STATUS`` bit 3, ``OVERFLOW``, after RTL freeze. It is
made in the metal layers of copies of both routed revisions of release 1.1, by ``make flag``
(``flow/overflow_flag.tcl`` inside the metal-only stage): on the base r18 and on the revision after the
uplink move e3. A first design (commit eaec7e8, revisions m2 and m3, below) failed the sign-off command's
transition check on about 17 drivers. The second design (commit ed680a4, revisions m4 and m5) splits the
flag between the lanes and the command decoder; it meets the flow's timing and the clock targets, but the
sign-off command still finds spare-driven nets over 0.5 ns at the slow corner, so neither revision is
signed off and release 1.2 is not made.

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
