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

The revision after the top level's uplink move puts the uplink pins on the eastern third of the south
edge; all other pins stay.

Clocks
------

``clk`` (8.928 ns) and ``cmd_clk`` (50 ns) are asynchronous to each other. Both enter on the north edge
and each has its own tree inside the block, built to at most 4.5 ns of insertion delay and 0.6 ns of
skew at the slow corner. The top level balances its own registers that talk to the block to the same
latency. The block's port budgets count from the mean clock arrival at its port registers, which are
held within 0.25 ns of that mean at the slow and fast corners.

Both clocks must run whenever either reset pin is low, because the reset sequence passes between the
domains. In the shift mode both clocks run at 25 MHz.

Resets and the command port
---------------------------

Each reset pin must stay low for at least 16 ``cmd_clk`` cycles (800 ns). After a reset, the command
source must hold ``cmd_valid`` low for 16 ``cmd_clk`` cycles before its first packet, and must never
leave a gap that long inside a packet. Lane data is discarded while the core is in reset, and every lane
is disabled afterwards; the pedestal SRAMs keep their contents.

Budgets and loads
-----------------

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

Every met5 strap is 1.6 um wide and runs west to east across the core, from x = 10.12 um to
x = 3291.30 um (block coordinates, layout r10). Each supply has 75 straps at a pitch of 27.2 um, and the
straps of the two supplies alternate 13.6 um apart. Every strap is a pin shape of its net.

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
     - 10.12
     - 3291.30
   * - ``VSS``
     - 75
     - 2037.28 - 27.2 k for k = 0 to 74 (2037.28 down to 24.48)
     - 10.12
     - 3291.30

Because met5 is the kit's top metal, the top level can't run its own straps over the block. It joins
every strap at both ends, on the west and east edges, with a met5 wire of the strap's width on the
strap's centre line that overlaps the strap's end. That makes 150 joins for each supply.

The strap ends lie 10.12 um inside the outline. The block has no other met5 shape in that margin, but
the abstract view obstructs met5 over the whole outline, so the top level's joining wires must be
allowed to cross 10.12 um of the obstruction.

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

``make handoff`` writes the views of the routed block into ``build/concentrator/handoff/``:
``concentrator.gds`` (pin shapes on datatypes 16 and 20), ``concentrator.lef`` (pins and obstructions
over the whole block on li1 to met5), ``concentrator_<corner>.lib`` for ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 (functional mode, scan inputs at 0), ``concentrator.v`` (without fill and tap cells, with no
supply connections), ``concentrator_<corner>.spef`` and ``concentrator_func.sdc`` and
``concentrator_shift.sdc``.

The timing models carry the block's 5% derates, and 10% on the SRAMs, inside their arcs, so the top
level should not derate the block again. The SRAMs have typical views only, which every corner's model
uses. The delivered SDCs take the port budgets from the mean clock arrival through the sign-off
command's own helper, which the top level reads as well.
