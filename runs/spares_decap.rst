Decap fill and spare cells
==========================

The base layout r14 left its free row space to plain fill and held no spare cells. From commit c457b30
the rows take decap cells before detailed routing, and spare-cell groups are placed after global
placement (specification, sections Decoupling fill and Spare cells). Runs r15 to r17 were trials of
uncommitted states on the way; r18 is the new base, built by ``make gds`` at c457b30 with four threads,
and e3 the uplink move on it.

Decaps
------

Placed before detailed routing, with a one-site fill beside each tie cell, the decaps routed clean in
every trial. The sign-off command's DRC and LVS passed on r17, the first layout with both decaps and
spares, and the router repaired timing after routing without trouble: it takes out and puts back the
fill around the cells that it adds. On r18 (``make fill-report``):

::

    decap cells                        214334
    decap area                      2466302.9 um2
    decap share of free row area        97.5 %
    decap leakage                       0.757 uW

The leakage is the kit's Liberty value at the slow corner. The block's power at the workload is given
below for r14 and r18; the decaps' leakage is far below the difference between them.

Spares
------

r15 placed 91 groups for a reach of 200 um. The floorplan check then failed on one register 203.1 um
from its group, because sites were chosen at 200 um before legalisation. From r16 the sites aim 20 um
inside the reach. r16 and r17 (110 and 112 groups at 200 um) put groups in the 80 um gaps between a
lane's macros. On r17 the sign-off command's electrical check failed on one net in such a gap, whose
route ran 2,040 um for a span of 52 by 174 um (346 fF):

::

    fail slew/func/ss_100C_1v60: 3 pins over; worst rebuffer2641/A 1.553 ns (at most 0.5), _061106_/A 1.487 ns (at most 0.5)

The flow read 0.32 ns on that pin and saw nothing to repair, and routing the net again on its own
kept the detour (2,035 um). A spare group stood among the net's pins, its tie cell 23 um from one load. With the gaps closed to
groups a reach of 250 um could not be met, since registers in the middle of a gap lie about 230 um
from its ends in y, so r18 uses 300 um, which the spares' drive still allows (specification). r18
has 71 groups of 14 cells (994 spares, 1% of the placed cells), and its farthest register lies
271.6 um from a group (``make check-floorplan``). On r18 ``make check-floorplan-fails`` removes
group g19, whose farthest register is then 628.0 um from the next group, and the check fails on it:

::

    FAIL register gen_lane\[4\].u_lane.u_merge.s10_ratio\[4\]$_DFF_P_ lies 628.0 um from the nearest spare group, over 300

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r14 (release 1.0)
     - r18
   * - groups, spare cells
     - none
     - 71, 994
   * - decap cells
     - none
     - 214,334 (97.5% of the free row area)
   * - flow, global route: setup, hold
     - +0.317, +0.097 ns
     - +0.279, +0.113 ns
   * - flow, extracted: setup, hold
     - +0.219, +0.118 ns
     - +0.155, +0.081 ns
   * - congestion report entries at global route
     - 36
     - 117
   * - sign-off: setup, hold
     - +0.343, +0.053 ns (s6)
     - +0.304, +0.052 ns (s10)
   * - power at the workload
     - 66.7 mW (s6)
     - 66.1 mW (s10)

Not checked
-----------

The decaps' capacitance is not modelled by any check here, and the IR drop check takes the supply as
ideal at its feed points, so the decaps change no figure of it. No transient supply noise was
simulated. The reach rule is measured on the placed layout (8_place), not on the final one, where
repair and legalisation may have moved registers by a few microns.
