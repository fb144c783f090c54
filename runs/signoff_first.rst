First whole sign-off run
========================

Run s1 was the sign-off command's whole run on the routed layout r06 (commit b5a6332), in both modes at
the three corners, with 10 cores. It took 23 minutes to the LVS result; the DRC deck was still running
on a GDS known to be wrong (below) when the run was stopped, so DRC, goals and record were not judged.

Passed: lock, design, size, bench (14 of 14 items), structure, coverage, antenna, placement, equiv,
grid, parasitics, corners, macros, power (67 mW), exceptions, clocks, constrained, sdc, ir (0.03%,
fed at the met5 pins), routing, rtl (611 of 54,097 compare points on 20,000 random cycles, the
common-mode multipliers).

Failed, with the lines of the report:

::

    FAIL  crossings    fail static/scan_in: scan_in: matches no crossing that an earlier entry has not taken
    FAIL  electrical   fail slew/func/ss_100C_1v60: 1696 pins over; worst rebuffer526/A 1.494 ns (at most 0.5)
                       fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0] ...
    FAIL  slack        fail hold/shift/ss_100C_1v60: -2.4334 ns, u_command_fifo.write_gray[3] to
                         u_command_fifo.u_write_gray_sync.stage1_reg[3]; 91 of 36266 endpoints miss
                       fail removal/shift/ss_100C_1v60: -2.1703 ns, cmd_rst_n to
                         u_reset_control.u_cmd_pin_core.stage2_reg/RESET_B
    FAIL  gatesim      0 of 20 items passed: ERROR uplink word 51abe698 outside a record (at 4.5 ns)
    FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
    FAIL  lvs          fail gds/macros: 2 macros differ from their own GDS files

Causes and fixes:

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - check
     - cause
     - fix
   * - crossings
     - the scan inputs reach only disabled scan pins in func, so no crossing starts there
     - entry removed from the configuration
   * - electrical, slew
     - 1,154 of the pins over are scan enable pins of flops: both modes hold scan enable constant, so no
       repair had built its tree
     - placement repairs with scan enable and scan mode free (commit 4c89ff1)
   * - electrical, port buffers
     - the scan outputs are constant in func and were never buffered
     - one buffer on each scan output at placement (commit 4c89ff1)
   * - slack, shift
     - the shift constraints had no bound between the clocks and timed the reset pins against one clock
     - the same bounds as in func (commit fc92f76)
   * - gatesim
     - the bench judged up_valid before the first reset had reached the netlist's arbitrary state
     - bench judges the uplink once the core reset has acted (commit 31c8c75)
   * - mutants
     - a fraction bit of the ratio product, cluster width bit 5 and a refusal in lane 3 were not seen
     - sharper cases and refusals on every lane (commit 2bff7ef); a separate mutant run then passed
       both bars
   * - lvs
     - the SRAM LEFs name no FOREIGN cell, so their abstracts were streamed into the GDS
     - every macro taken from its GDS (commit e464017)

Random testing found one more fault during this run: dropped events still took a tag, so lanes' entries
could lie 8 or more tags from the event being sent (commit 67cb4e0).
