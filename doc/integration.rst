Integration notes
=================

``concentrator`` is one flat hardened block. Its ports, records, packets and registers are defined in
the interface specification, and its function in the specification. These notes give what the top level
needs to place, connect and time it.

Outline and pins
----------------

The block is a rectangle of about 3300 by 2070 um, 1.6 wide to 1 tall, with its exact size fixed at RTL
freeze (README). Signals use met1 to met4 inside the block. Pins are on met2 (north and south edges) and
met3 (east and west edges).

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - place
   * - ``lane_high``, ``lane_low``, ``lane_valid``, ``lane_first``
     - west
     - lanes 2r and 2r + 1 together, beside the channel below macro row r
   * - ``up_data``, ``up_valid``, ``up_ready``
     - east
     - southern 300 um
   * - ``cmd_clk``, ``cmd_rst_n``, ``cmd_data``, ``cmd_valid``, ``cmd_ready``
     - north
     - eastern part, above the east strip
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - western 40%
   * - ``clk``, ``rst_n``
     - north
     - centre

Revisions
~~~~~~~~~

Two revisions ship. The base revision has the uplink on the east edge. The ECO revision follows the top
level's move of the uplink serializer beside its pads: its uplink pins lie on the eastern third of the
south edge and its lane inputs take a longer route from their receivers, so its budgets differ. It is
the base's routed layout changed by a script, with the same netlist function, clock tree and outline,
and every other pin as in the base. The top level takes the base revision until its floorplan revision
with the moved serializer is approved, and the ECO revision from then on.

.. list-table::
   :header-rows: 1

   * - ports
     - base: edge
     - base: budget
     - ECO: edge
     - ECO: budget
   * - ``lane_high``, ``lane_low``, ``lane_valid``, ``lane_first``
     - west
     - input 45% (4.02 ns)
     - west
     - input 4.5 ns (50%)
   * - ``up_ready``
     - east, southern 300 um
     - input 55% (4.91 ns)
     - south, x from 3128 to 3291 um
     - input 5.8 ns (65%)
   * - ``up_data``, ``up_valid``
     - east, southern 300 um
     - output 55% (4.91 ns)
     - south, x from 3128 to 3291 um
     - output 5.8 ns (65%)
   * - ``cmd_*``, ``scan_*``, ``clk``, ``rst_n``
     - north
     - as in the base
     - north
     - as in the base

The position, layer, width, clock and budget of each pin are given in the pin lists *Pins of the base
revision* and *Pins of the ECO revision*, which are generated from each final layout.

The 125 MHz grade (release 1.3) takes the base revision's slot for a core clock of 8.0 ns. Its outline
and pins are the base's, pin for pin (``make grade-pins`` compares the two lists), and its budgets are
the base's shares of the shorter period: lane inputs 45% (3.6 ns), uplink 55% in and out (4.4 ns),
command ports 40% of ``cmd_clk``. Its pin list, *Pins of the 125 MHz grade*, differs from the base's only
in those budgets. ``cmd_clk``, resets, scan and supplies are as in the base, and every latency counted in
core cycles is the same.

Clocks
------

``clk`` (8.928 ns) and ``cmd_clk`` (50 ns) are asynchronous to each other. Both enter on the north edge
and each has its own tree inside the block, built to at most 4.5 ns of insertion delay and 0.6 ns of
skew at the slow corner. The top level balances its own registers that talk to the block to the same
latency. The block's port budgets count from the mean clock arrival at its port registers, which are
held within 0.25 ns of that mean at the slow and fast corners.

Both clocks must run whenever either reset pin is low, because the reset sequence passes between the
domains. Either clock may stop while both reset pins are high. In the shift mode both clocks run at
25 MHz.

Resets and the command port
---------------------------

Each reset pin must stay low for at least 16 ``cmd_clk`` cycles (800 ns). After a reset, the command
source must hold ``cmd_valid`` low for 16 ``cmd_clk`` cycles from the edge at which ``cmd_ready`` rises
before its first packet, and must never leave a gap that long inside a packet. Lane data is discarded
while the core is in reset, and every lane is disabled afterwards; the pedestal SRAMs keep their contents.

Budgets and loads
-----------------

The table gives the base revision's budgets. The ECO revision's lane and uplink budgets are in the
table of revisions above. The base was closed at the ECO's figures too (50% and 65% in its own
constraints), so its slack at its own budgets is larger than the hand-off constraints show.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - lane inputs
     - 45% of the ``clk`` period (4.02 ns)
     -
   * - uplink
     - 55% (4.91 ns)
     - 55% (4.91 ns)
   * - command port
     - 40% of the ``cmd_clk`` period (20 ns)
     - 40% (20 ns)
   * - every port, shift mode
     - 20 ns
     - 20 ns

Inputs are assumed driven by ``sky130_fd_sc_hd__buf_2`` and the clocks by
``sky130_fd_sc_hd__clkbuf_8``; outputs drive 20 fF.

Power
-----

The supply pins are ``VDD`` and ``VSS``. Inside the block they join the cells' ``VPWR`` and ``VGND`` and
the SRAMs' ``vccd1`` and ``vssd1``. The block's grid has met1 rails, met4 straps between the macros and
met5 straps over the whole block. The static drop inside the block is held to 3% per rail with 4 mW for
each 512x32 SRAM and 3 mW for each 256x32. The top level's own drop adds to it.

Supply connections
~~~~~~~~~~~~~~~~~~

Every met5 strap is 1.6 um wide and runs west to east across the whole die, from x = 0 to
x = 3301.42 um, so that both of its ends lie on the block's edge. Each supply has 75 straps at a pitch of
27.2 um, and the straps of the two supplies alternate 13.6 um apart. Every strap is a pin shape of its
net, and the pin also has a 1.6 um square at each end of the strap.

.. list-table::
   :header-rows: 1

   * - pin
     - straps
     - strap centre lines, y (um)
     - west end, x (um)
     - east end, x (um)
   * - ``VDD``
     - 75
     - 2050.88 - 27.2 k for k = 0 to 74 (2050.88 down to 38.08)
     - 0
     - 3301.42
   * - ``VSS``
     - 75
     - 2037.28 - 27.2 k for k = 0 to 74 (2037.28 down to 24.48)
     - 0
     - 3301.42

Because met5 is the kit's top metal, the top level can't run its own straps over the block. It joins
every strap at both ends, on the west and east edges, with a met5 wire of the strap's width on the
strap's centre line that abuts the end square. That makes 150 joins for each supply.

The sign-off IR check feeds each supply at exactly these joins, in the 1.6 um square at each strap
end. ``make edge-feeds`` writes that list from the routed layout, and ``make check-edge-feeds`` fails
when the committed list no longer matches it. The drop fed this way is given in the run record
*Static IR drop fed at the strap ends*.

Test
----

Full scan uses eight chains. ``scan_in[i]`` and ``scan_out[i]`` belong to chain ``i``; chain 7 is clocked
by ``cmd_clk`` and chains 0 to 6 by ``clk``. ``scan_mode`` and ``scan_en`` are both 1 in the shift mode
and both 0 in operation, and ``scan_out`` is 0 while ``scan_mode`` is 0. Capture is not signed off.

Views
-----

``make handoff`` writes the views of each revision into the ``handoff`` folder of its build folder
(``build/concentrator/handoff/`` for the base, ``build/concentrator_eco/handoff/`` for the ECO
revision). It builds the ECO revision's layout first, from the base's, with the ECO's own stages. The
release run ``make signoff`` writes the 125 MHz grade's views into ``build/concentrator_125/handoff/``,
with its hand-off SDCs at 8.0 ns and its budgets of 45% and 55%.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``concentrator.odb``, ``concentrator.def``
     - the routed database and its DEF
   * - ``concentrator.gds``
     - the layout, with pin shapes on datatypes 16 and 20
   * - ``concentrator.lef``
     - pins, and obstructions over the whole block on li1 to met5
   * - ``concentrator.v``
     - netlist without decap, fill and tap cells, with no supply connections
   * - ``concentrator_<corner>.spef``
     - parasitics at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, extracted from the final DEF with the
       kit's via resistances, as the sign-off command extracts them
   * - ``concentrator_<corner>.lib``
     - timing model at each corner (functional mode, scan inputs at 0)
   * - ``concentrator_func.sdc``, ``concentrator_shift.sdc``
     - constraints of each mode
   * - ``concentrator_pins.csv``, ``concentrator_pins.rst``
     - edge, layer, position, width, clock and budget of every signal pin
   * - ``concentrator_spares.csv``
     - group, instance, master, position and orientation of every spare cell
   * - ``concentrator_signoff.txt``
     - verdict, main figures and checks of the revision's last sign-off run

The netlist holds the spare cells (names ``spare_g<group>_<function>_<index>``), each with its inputs on
its group's tie net and its outputs open, so a top-level netlist check sees them as cells without loads.
Both revisions hold the same spares in the same places, and the committed lists (``doc/spares_base.csv``
and ``doc/spares_eco.csv``) equal the built ones. The rows are filled with decap cells, which the
netlist leaves out like fill.

The timing models carry the block's 5% derates, and 10% on the SRAMs, inside their arcs, so the top
level should not derate the block again. The SRAMs have typical views only, which every corner's model
uses. Each model is written in a session with only its own corner loaded.

The hand-off SDCs read no other file. Each holds the mode's constraints with the drivers, loads and
derates of the common file written in, and sets the clocks propagated. Every port delay counts from one
register clock pin of its clock, the pin that the sign-off command's ``at_mean_arrival`` picks at the
mean clock arrival in a session of the router at the slow corner. For the base revision and the ECO
revision of release 1.5 these are ``gen_lane[4].u_lane.u_fifo.gen_row[0].data[39]$_DFF_P_/CLK`` for
``clk`` and ``u_command_fifo.words[3][5]$_DFFE_PP_/CLK`` for ``cmd_clk``.
``at_mean_arrival`` picks
its pin again at each corner, so at the fast corner it may pick another register; on layout r10 of
release 1.1 that register's clock arrived 0.023 ns earlier than the slow corner's pin. The budgets are those at which each layout was closed: 50% of the period on the
lane inputs and 65% on the uplink for the base, 4.5 ns and 5.8 ns for the ECO revision.

The excerpt of the sign-off report is taken from ``build/signoff/<name>/report.json`` of the revision's
configuration, or from a text report saved as ``report.txt`` beside it. ``make handoff`` stops when
neither exists, or when the report names another final DEF than the one in the build folder.

Check of the hand-off SDCs
--------------------------

``make handoff-check`` reads each mode's hand-off SDC in OpenSTA with only the hand-off netlist and SPEF
and the kit's cell and SRAM Liberty, at the slow and the fast corner, and compares the slacks with the
revision's figures in the sign-off record. It fails when a slack lies more than 2% of the ``clk`` period
(0.179 ns) from the record. The record holds the worst setup and hold slack over every mode and corner,
and the check compares a slack for each mode and corner as well where the record holds one.
``make handoff-check-fails`` shows the check refusing a copy of the functional SDC with the uplink budget
raised to 95%, and a copy that sources another file.

On the base revision of release 1.5 the check gave these slacks (ns), in CI on commit d4f10ac:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - functional
     - ss
     - +0.540
     - +0.252
   * - functional
     - ff
     - +2.074
     - +0.095
   * - shift
     - ss
     - +14.157
     - +0.243
   * - shift
     - ff
     - +17.965
     - +0.021

The ECO revision gave the same hold slacks and a functional setup slack of +0.184 ns at ss. The base's
worst setup slack equals the sign-off record's (+0.540), and its worst hold slack lies 0.014 ns below it
(+0.035), within the tolerance. The worst hold, in the shift mode at ff, is from ``scan_in[1]`` to a flop
of lane 4's merge. On layout r14, with the uplink budget raised to 95%, the functional setup slack fell
to -2.290 ns and the check failed.
