The 125 MHz grade
=================

The grade is the base revision at a core clock of 8.0 ns, in the base's outline and pins, built from
``rtl/`` in ``build/concentrator_125`` (``make grade``) with ``flow/grade_125.tcl`` and
``constraints/grade_125/func.sdc``. Its port budgets are the base's shares of the period (lane inputs
3.6 ns, uplink 4.4 ns). Timing below is the functional mode at the slow corner with the derates and the
setup uncertainty of 0.27 ns.

Bench at the new clock ratio
----------------------------

The locked testbench ran first at 8.0 ns against ``cmd_clk`` at 50 ns (``signoff run
signoff/concentrator_125.toml --only lock,design,bench``). Eleven of twelve runs passed. ``reset_cmd``
failed::

    549556.0 ns ERROR 1 read requests still without a response
    549716.0 ns ERROR response header b3000102, expected opcode 3 lane 0 address 000
    BENCH FAIL: 11 errors in test reset_cmd

A read had been executed and its response was waiting for the event builder, which was sending an event
record, when ``cmd_rst_n`` fell. The command-path reset cleared the waiting response, so every later
response came one behind. The fault is not tied to 125 MHz: on the RTL before the fix the run failed at
7.5, 7.8, 8.0, 8.2 and 10 ns and passed from 8.4 to 9.5 ns, as the records fall. The command decoder now
keeps a response that the event builder has not taken through a command reset alone (commit e55c770,
specification section Changes after RTL freeze). All twelve runs pass at 8.0 and 8.928 ns, and the
ports are unchanged cycle for cycle in every other run at both periods.

The reset check (``make reset RESET_PERIOD=8.0`` through ``make grade-checks``) passes on the RTL and
the synthesised netlist at 8.0 ns, and still refuses the RTL without the ``ACCESS_DROPS`` reset. The
sign-off command's crossing check passed on the grade's netlist (s22).

Trial t1: the paths at 8.0 ns
-----------------------------

Trial t1 built the release 1.2 RTL, before the command fix, through the base's flow at 8.0 ns (commit
163a50a). Synthesis gave 76,353 cells and 17,802 registers. The worst placed setup slack, with ideal
clocks, was +0.141 ns (``make grade-paths GRADE_STAGE=8_place``, endpoints within 1 ns of failing):

=========================================  =========  ======  ===========================================
class                                      endpoints  worst   worst path
=========================================  =========  ======  ===========================================
common mode (products, sums, subtraction)  436        +0.141  ``mul_r[4]`` to ``high_lower_product[26]``
centre-of-gravity divider                  838        +0.219  ``partial[134]`` to ``record_cog[9]``
merge (saturation, ratio, selection)       215        +0.250  ``near_high[0]`` to ``s10_high[15]``
cluster state and running sum              36         +0.256  merge ``s13_value[0]`` to ``sum[26]``
pedestal                                   22         +0.327  ``s4_high[0]`` to ``s5_hit``
uplink and event builder                   116        +0.337  ``state[1]`` to FIFO ``row_count[4]``
command path                               14         +0.519  ``lane_code[0]`` to ``lane_rdata[4]``
record FIFO                                12         +0.661  ``read_row[2]`` to ``head_bits[22]``
=========================================  =========  ======  ===========================================

No SRAM read and no lane answer to the decoder came within 1 ns. Two endpoints lay between +0.1 and
+0.2 ns, 42 between +0.2 and +0.3 and 104 between +0.3 and +0.4. After the tree the flow read +0.235 ns,
and +0.026 ns on the routed layout, where the worst paths were the divider (``tail1[3]`` to
``partial[28]``), a record FIFO count read across lanes by the event builder and the CRC. The sign-off
command read +0.157 ns setup and +0.019 ns hold on the same layout (``--only
slack,clocks,electrical,sdc,constrained,exceptions``, folder ``build/signoff/g125_t1``).

Every class met the period with at least 0.14 ns at placement, so no path justified a change of logic
depth, and the RTL was not retimed: the command fix above is the only RTL change of the grade. With the
fix and the base's pins (t4 onwards) the worst placed slack was +0.061 ns, in the divider. The
synthesis, placement and repair settings of the base were kept. The difference between the flow's +0.026
and sign-off's +0.157 ns is traced in ``runs/correlation_125.rst``; with its setting the flow's last
timing reads sign-off's extraction.

Changes after t1
----------------

Each change below came from a report of the run before it.

- Pins. The pin placer placed the grade's scan and lane pins away from the base's, because its netlist
  differs (``make grade-pins`` listed them). The grade now takes the base's pins from
  ``flow/plans/pins_base.txt``, written by ``flow/pin_places.py`` from release 1.1's base layout, and
  ``grade-pins`` shows its pin list equal to ``doc/pins_base.csv`` in name, direction, edge, layer,
  place and width.
- Hold. On t2 sign-off read +0.019 ns of hold at the fast corner from the lane inputs to the pedestal's
  first stage, where repair had aimed at 0.05 ns. The grade's hold margin is 0.1 ns.
- Slew. On t4 sign-off read 0.542 and 0.536 ns on two address pins of lane 5's pedestal SRAM (limit
  0.5 ns, s22). Repair on global routes now keeps 30% in hand, and the next trial passed the electrical
  check.
- SRAM clock pins, below.

SRAM clock pins
---------------

With the base's pins, the tree builder alone put the SRAM clock pins 0.648 ns apart at the slow corner,
which set the project's skew over its limit of 0.6 ns (trial t5, flops alone 0.280 ns). The tree builder
gives the SRAM pins a macro tree of its own, balanced against the registers only coarsely. The grade
therefore builds a structure of its own (``flow/sram_clocks.tcl``):

- before the tree is built, each of the 24 SRAM clock pins gets a clock buffer of its own beside it, which
  the builder balances as a register sink, with the buffer's delay as insertion delay;
- after the tree, a pin more than 0.1 ns off the mean arrival of its clock gate's registers is hung
  again, through its buffer, on the trunk net of its branch that brings it nearest, the buffer moving
  beside that net's driver.

All trials below share one placement, so the columns differ only by the clock structure (project clock
check, slow corner, routed layout):

=======================================  ===========  ===========  ============  =========
trial                                    SRAM pins    flops alone  every sink    insertion
=======================================  ===========  ===========  ============  =========
t5, the builder alone                    0.648        0.280        0.648 (fail)  3.67
t4, buffers before the tree              0.423        0.327        0.498         3.92
t6, buffers and trim                     0.465        0.322        0.465         3.79
t7, as t6 with the slew margin of 30%    0.456        0.318        0.456         3.78
=======================================  ===========  ===========  ============  =========

At the tree stage the trim holds every pin within -0.16 and +0.11 ns of its gate's registers, on the
placement's wire estimate. Routing moves the pins that were hung on trunk nets by up to 0.2 ns, since
the estimate reads their long wires slower than the extraction does.

Two other structures were built and dropped. Hanging the pins after the tree on trunk nets, with no buffer
before the tree, left them 0.41 to 0.48 ns apart at the tree stage, because a pin 1.6 mm from its gate
arrives 0.3 ns after the gate's registers even from the gate's own output. Trimming again on global
routes, with an incremental route after each pass, left 0.517 ns on the routed layout, and the flops'
skew rose to 0.439 ns.

Trials t5 to t7 were built in the trial folder ``build/concentrator_125_x``, whose settings are the
grade's; t7's final DEF is equal byte for byte to that of the grade's own folder at commit a3986cc.

The released layout
-------------------

The release runs (``make signoff SIGNOFF_FLAGS=--release`` from clean clones, s24 and s25) built t7
again. The sign-off command read, at 8.0 ns:

=====================================  =======================  ==============================================
figure                                 value                    path or item
=====================================  =======================  ==============================================
worst setup                            +0.329 ns (ss)           ``u_event_builder.assembly_word[28]`` to ``crc[12]``
worst hold                             +0.032 ns (ff, shift)    ``scan_in[0]`` to lane 4's ``wordb_addr1[0]``
worst functional hold                  +0.073 ns (ff)           ``lane_low[31]`` to lane 2's ``s1_low[3]``
clock latency, skew, port skew         3.464, 0.328, 0.139 ns   registers only
clock slew at typical                  104.7 ps                 limit 150 ps
power at the workload                  68.68 mW                 ss
cells, synthesis and placed            76,820 and 107,389       utilisation 59.0%
=====================================  =======================  ==============================================

The flow's last timing, on sign-off's extraction, read +0.328 ns at the slow corner, 1 ps from sign-off's.
The project's clock check read an insertion of 3.783 ns and a skew of 0.456 ns with the SRAM pins at ss
(1.341 and 0.151 ns at ff), and the port registers 0.073 ns (lane) and 0.104 ns (uplink) from the mean.

Not done
--------

- The trim works on the placement's wire estimate, and routing moves the hung pins by up to 0.2 ns. A
  trim on the extracted layout was not built.
- The insertion delay rose from 3.41 ns (t1, the base's pins placed by the placer) to 3.8 ns with the
  buffers, 0.7 ns below the limit.
