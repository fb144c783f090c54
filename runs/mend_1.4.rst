Release 1.4: four faults at the ports, and every revision laid out anew
=======================================================================

Four faults were found at the ports of ``concentrator`` in simulation of the RTL of commit 69e388e, the
same lines standing in the RTL of releases 1.1 and 1.2. Each was mended at its cause, each has a
testbench run that fails on the old RTL and passes on the new, and the three revisions that ship were
laid out again from ``rtl/`` instead of being changed in metal.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - fault
     - cause
     - mend (commit)
   * - a lane in the event's mask without its strip marked first
     - the lane's valid flop took the enable bit before the strip's input edge, its start and stop the bit
       one edge later, and the event builder's mask the later one
     - the enable bit is sampled with the strip in stage 1, and the mask takes it one edge earlier
       (3f6027f)
   * - a lane closed as missing and then disabled never drains while no event is built
     - stale records and statuses were popped only in the builder's ``BODY`` state, for open lanes and
       lanes outside the mask
     - entries behind the event being assembled, or behind the next event while none is, are discarded in
       every state and for every lane (035d825)
   * - a live lane marked absent by an older event's timeout loses its data of the next event
     - the timeout set the absent mark even when the lane had already taken the next event's strip marked
       first
     - the builder keeps the tag that each lane's last strip marked first joined, and a timeout marks
       absent only a lane that joined no later event (bb64d1b)
   * - a read executed but never answered at a command reset alone
     - the decoder left its ``ACCESS`` state and cleared ``lane_done`` at the command-path reset while the
       lane completed the access
     - an access that the lanes have taken, and its response, run on through a command reset alone
       (583f914)

The runs ``enable_meet``, ``stale_drain``, ``absent_rejoin`` and ``reset_access`` (tb/README.rst) end in
``BENCH FAIL`` on the RTL of 69e388e with these lines (``make bench-faults``, four-state simulator) and
pass on 583f914 at 8.928 and 8.0 ns, seeds 1 to 10 in the four-state simulator and 1 to 5 in Verilator:

.. code-block:: text

   enable_meet: ERROR ENABLE 1 to lane 3, strip marked first at edge 5: lane 3 is in the mask with a missing status 61b00000
   stale_drain: ERROR lane 0 STATUS 0004 after 5000 cycles with every lane disabled and no event built, expected inactive and drained
   absent_rejoin: ERROR round 0: lane 0 missing from event Y, whose strip marked first it took 174 cycles before event X was sent
   reset_access: ERROR round 0: lane 0 ACCESS_DROPS rose by 1 over a command reset, with 0 error responses

They run in the last entry of the sign-off bench list, so the sign-off command's bench, coverage, mutant
and gatesim checks take them. The twelve entries passed on the mended RTL in the sign-off command's bench
check at 8.928 ns (16 of 16 items, commit d4d10a4's list), and the twelve entries of before, run one by
one in Verilator, passed on 583f914 at 8.928 and 8.0 ns. No locked case changed its expected records.
The reference model already took an enable write after the strips of its own cycle in both directions;
a unit test now shows it (46dbb5f).

Layouts
-------

A metal-only change would have needed new logic in three places on three routed layouts. The revisions
were laid out again from ``rtl/`` instead, with the settings that had closed the 125 MHz grade for the
base as well (d89f61a). The base keeps release 1.1's pins from ``flow/plans/pins_base.txt``, and the ECO
stages make the revision after the uplink move from it, with its pins now taken from its committed pin
list (8c32520), since the old rule (each pin below the cell that drives it) gave another order on a new
base.

The first base met timing (+0.072 ns at the flow's last timing) but its clock tree came out deeper than
r18's (4.090 ns of insertion, 0.547 ns of skew, uplink registers 0.172 ns from the mean), and the ECO
stages then left the uplink paths short of the move's budgets. The worst output path ran from
``up_data[3]``, beside the event builder at (2104, 653) um, through seven buffers along the channel to the
old pin at the east edge and on to the new one. Clock to output took 0.757 ns, the wire and buffers 2.05 ns.
The input paths from ``up_ready`` to the 66 enables were as long. The uplink flops were then held to the
south-east corner by a region during global placement (0d52373). A first region, kept through
legalization, pushed the enable logic and the ECO's moved input cell out of the corner (the input cell to
x = 2987 um, 290 um from its pin), so the region is removed after global placement.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - run
     - base setup (flow)
     - base clock, insertion / skew / uplink offset (ns)
     - ECO uplink in / out (ns)
     - kept
   * - u1: grade's settings
     - +0.072
     - 4.090 / 0.547 / 0.172
     - -0.043 / -0.069
     - no
   * - u2: u1 without the SRAM clock buffers
     - +0.015
     - tree 4.22 to 4.33 at CTS
     - not run
     - no
   * - u3: u1 and a second ECO repair on the routed wires
     - as u1
     - as u1
     - -0.037 / +0.058
     - no
   * - u4: corner region kept to the end, ECO pins below their cells
     - +0.424
     - 3.853 / 0.511 / 0.139
     - -0.471 / -0.417
     - no
   * - u5: region up to y = 250 um
     - stopped at placement: no spare group within reach of every register
     - -
     - -
     - no
   * - u6: u4 with the ECO pins from the pin list
     - +0.424
     - as u4
     - -0.756 / -0.204
     - no
   * - u7: region removed after global placement, ECO pins from the list
     - +0.422
     - 4.080 / 0.399 / 0.130
     - +0.293 / +0.593
     - yes

On u7 the ECO revision's pins equal ``doc/pins_eco.csv``, its clock tree and the clock check's figures
equal the base's, and it adds or moves 51 cells with no spare cell used (the ECO stages of 8c32520, without
u3's second repair, which a trial of u7 had run to no gain: +0.294 / +0.592 ns). With the corner region, the
grade's final layout left one register (lane 3's ``u_merge.near_cm_low[4]``) 381 um from every spare group
(limit 300 um). The grade has no revision after the move, and its budgets had passed without the region
(+0.372 / +0.695 ns on u1's grade), so it is built without it.

Not checked
-----------

* Release 1.2's metal change, its trial and the rebuilds of releases 1.1 and 1.2 no longer run in the
  build or in CI. They run at commit 69e388e.
