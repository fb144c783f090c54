Release 1.5: the enable edge of an idle lane, and every revision laid out anew
==============================================================================

Fault and mend
--------------

On the RTL of release 1.4 (commit f1f4d74), an enabled lane that had not started lost strip 1 of the
event that its strip marked first started when a clearing ``CONTROL`` write took effect at the same edge
(edge 2 of the write). The start and stop of the strip marked first read the enable bit sampled with it,
but the valid flop of the strip behind it was masked by the enable bit one edge later and by ``active``,
which that start set only at the same edge. Strip 1 was discarded, the lane took the strips after it as
strips 1 to 254, never reached strip 255, and the event ended on the builder's timeout.

The mend (045ab8b) opens the mask of the stage 1 valid flop for the strip behind a strip that starts an
event, as the lane state does one edge later, so every strip of the event is taken on the enable value
of its strip marked first alone. It is the only place where the take of a strip reads the enable bit at
another edge: ``start`` and ``stop`` read ``s1_enable``, ``extend`` reads ``active``, and the event
builder's mask takes the bits sampled with the strips marked first (release 1.4). No stated rule
changed, so the specification, the interface and the reference model stay as they are. A model unit test
shows the model's expectation for the case (c9ffc3f).

The testbench run ``enable_clear`` (ea9d035, tb/README.rst) gives each lane alone a clearing write with
its strip marked first at edges 1 to 4 of the write and checks the event record exactly. It ends in
``BENCH FAIL`` on the RTL of f1f4d74 (``make bench-faults``, four-state simulator)::

    enable_clear: 102042.6 ns ERROR ENABLE 0 to idle lane 0, strip marked first at edge 5 after the data word: lane 0 took its strip marked first, but its event was not sent whole (status 01200000, 6 of 8 clusters)

and passes on 045ab8b with the rest of the last sign-off bench entry: seeds 1 to 10 in the four-state
simulator, seeds 1 to 5 in Verilator at 8.928 and 8.0 ns, and the sign-off command's bench check (16 of
16 items). It joins the last of the twelve sign-off bench entries (7d49b7a). No locked case changed what
it expects.

Layouts
-------

The mend changes a gate in each lane. Every revision was laid out again from ``rtl/``, as for release
1.4, instead of a metal change on the routed layouts: the new logic sits in six lanes, and the same
flow closes all three revisions from one netlist. The new netlist moved enough that four flow faults,
hidden by the layouts of release 1.4, came out, and two project checks had to follow the layout.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - run
     - base setup / hold (flow, ns)
     - ECO uplink in / out (ns)
     - finding
     - kept
   * - v1: release 1.4's flow on 045ab8b
     - +0.123 / +0.104
     - -0.544 / +0.455
     - ECO setup repair taken back; grade stopped at placement
     - no
   * - v2: fill out of the rows during the ECO repair (12a72d7)
     - as v1
     - +0.060 / +0.470
     - the ECO route patched a clock leaf wire
     - no
   * - v3: v2 with the clock wires fixed for the ECO route
     - as v1
     - route stopped
     - no access to a resized cell's pin under a clock wire
     - no
   * - v4: clock met1 wires block the ECO legalization (98cc87c)
     - as v1
     - +0.071 / +0.453
     - sign-off: 0.543 ns of clock slew at an SRAM pin
     - no
   * - v5: trim held to 0.35 ns of slew (d689fdc), spare sites mended (3f8cd5f)
     - +0.421 / +0.057
     - +0.006 / +0.777
     - ECO inputs left at their margin of 0
     - no
   * - v6: ECO uplink margin of 0.1 ns (301c969)
     - as v5
     - +0.137 / +0.753
     - sign-off: ten outputs without a buffer; scan trace stopped
     - no
   * - v7: every switching output buffered (b91f6c8)
     - +0.539 / +0.095
     - +0.182 / +0.841
     - sign-off slack, electrical and clocks passed on the ECO revision
     - yes

Flow faults
~~~~~~~~~~~

* ECO repair and fill. The ECO's repair sized and buffered the uplink's cells while decap and fill cells
  filled the rows, so its own legalization failed (``Detailed placement failed on 255 instances, first
  FILLER_188_87``) and full timing parted from its estimate: ``The repair is taken back (WNS -0.858 ...):
  timed in full, it ended worse than it began``. The fill now stays out from before the repair until the
  changed cells are placed, and comes back with its names where no changed cell stands (12a72d7).
* ECO route and clock wires. With more cells changed, the router moved a short piece of
  ``clknet_leaf_79_clk`` beside the uplink registers to reach a resized ``o21ai`` placed under the
  leaf's met1 wire. Fixing the clock wires alone stopped the route (``DRT-0073 No access point for
  _081068_/B1``). The clock's met1 wires now block placement while the changed cells are legalized, and
  the clock nets' wires are fixed for the ECO route (98cc87c).
* SRAM clock trim. The trim hung a pin's buffer on the trunk net that brought its arrival nearest its
  gate's registers, however far the driver was. On v4 the buffers of lane 1's delay SRAM stood 1.1 and
  1.4 mm from their pins, and sign-off read ``gen_lane[1].u_lane.u_delay_sram.u_macro/clk0 0.543 ns (at
  most 0.5)``. A trunk net that gives the pin more than 0.35 ns of slew at the trim (the 0.5 ns limit
  less the routed margin of 30%) is no longer taken (d689fdc). On v7 the worst SRAM clock pin reads
  0.394 ns in the project's extraction, and the pins left untrimmed arrive up to 0.14 ns off their
  registers.
* Spare sites. On the grade's new netlist the coverage loop of ``flow/spare_sites.py`` added a group at
  280.0000000000001 um from a register, took it as out of reach and added it again until the stage
  stopped (``the reach is not met after four times the groups``). The loop now takes the same rounding
  step as the placement of that group (3f8cd5f).
* ECO input margin. The first repair aimed at a setup margin of 0, and left the uplink inputs at
  +0.006 ns on v5, while the outputs, repaired a second time, kept 0.1 ns for sign-off's extraction of
  the long wires. Both now keep 0.1 ns (301c969).
* Output buffers. Up to release 1.4 hold repair had put a buffer before every uplink output. On v6 it put
  none before ten ``up_data`` outputs, whose nets also carried their registers' other loads, and sign-off
  failed ``port_buffers: 10 ports meet logic with no buffer or pad between``. Placement now buffers every
  output that switches, 34 ports (b91f6c8).

* Hand-off parasitics. The hand-off SPEFs were the router's own extraction. On v7 the hand-off check
  (``make handoff-check``) read the base's functional setup at ss as +0.267 ns, on a path inside lane 3's
  common mode, against sign-off's +0.540 ns, 0.273 ns apart where the check allows 0.179 ns. The views
  now take the open tool's extraction of the final DEF with the kit's via resistances, as sign-off
  and the stages' last timing do, through one procedure (d4f10ac). The check then read +0.540 ns on the
  base and +0.184 ns on the ECO revision, and hold +0.021 ns on both against sign-off's +0.035 ns.

Project checks
~~~~~~~~~~~~~~

* Scan trace. The chain trace took any net with a port as a chain start. On the v6 base a chain passes
  through ``up_data[19]``'s register, whose Q also drove its port, and the trace stopped with ``chain 6:
  starts at up_data[19]``, so the shift check could not run. Only a net without a driving cell now starts
  a chain (5be9483). ``make scan-broken`` still fails the broken copy.
* ECO clock tree. The comparison now holds the clock nets' wires as well as their cells, sinks and pins,
  and must refuse a copy with one clock wire point changed; it found the patched wire of v2. It no longer
  compares the clock check's figures with the base's: on v4, with cells, sinks and wires equal, the ECO's
  new signal wires beside the uplink registers' clock wires moved their arrivals by up to 6 ps in the
  extraction (uplink offset 0.029 to 0.024 ns). The figures of both are printed, and the clock check must
  pass on the revision (9f4f0cd). On v7 they are equal.

Not checked
-----------

* Verilator was not run from a random start state on ``enable_clear``, and the run does not tell apart a
  decoder that takes the word one edge late and sees the write one edge early.
* The trim's slew bound is judged on the placement's estimate. The pins that it leaves untrimmed are not
  held to their registers by any check of the project beyond the clock check's skew.
