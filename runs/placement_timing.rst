Setup timing at placement
=========================

Runs r02 to r05 took the full design from synthesis through the floorplan, scan replacement,
placement and scan stitching, and timed the placed layout in the functional mode at the slow corner
with ideal clocks (``flow/report_stage.tcl``). The target for this stage is a worst setup slack no
worse than 5% of the period (-0.45 ns).

r02, commit e7f39b7
-------------------

The placed layout missed by 0.21 ns. The worst path ran from the common-mode register of lane 0 to
the merge's subtraction::

    gen_lane[0].u_lane.u_common_mode.cm_low[0]   -> gen_lane[0].u_lane.u_merge.s9_low[14]   -0.21 (VIOLATED)
    gen_lane[0].u_lane.u_common_mode.high_lower_product[26]                                -0.17 (VIOLATED)

The common mode is computed in the arrival channel below the macros and the merge sits in the
channel above them, so a 17-bit subtraction spanned a macro's height.

r03, commit 3fe11f4
-------------------

A new synthesis of the same RTL (only the constraints of the scan ports had changed) missed by
0.46 ns, on two other paths::

    gen_lane[3].u_lane.u_pedestal.s5_hit                 -0.46 (VIOLATED)   subtraction, then compare
    u_command_decoder.response_data[0]                   -0.24 (VIOLATED)   lane answer across the die

The hit test waited for the carry of the pedestal subtraction before its compare, and the decoder
took each lane's configuration answer through its multiplexer in the cycle it arrived.

Fixes, in commit 0e4b044: the hit test became one three-operand sum; the decoder registers the lane
answers first; the merge takes the common mode and the captured strip through one register stage
before the subtraction, which puts the first merged strip 13 cycles after a chip's last strip
(limit 14). Synthesis also aims 0.4 ns short of the period (commit 3f3a491). A run of that state
gave -0.218 ns and -1.00 ns TNS.

r04, commit 3f3a491
-------------------

The next synthesis of the same RTL missed by 0.93 ns (TNS -19.1 ns). The worst paths were the
merge's common-mode subtraction, now on its own stage, and the threshold products::

    gen_lane[1].u_lane.u_merge.s10_low[15]               -0.93 (VIOLATED)
    gen_lane[5].u_lane.u_merge.s12_neighbour_level[10]   -0.61 (VIOLATED)

The subtraction had been mapped as a chain of full adders with buffers between them, which the
synthesis tool's estimate had rated fast enough. A trial with 0.8 ns of synthesis margin instead
of 0.4 ns gave -1.94 ns and was dropped. A trial of setup repair on the placed database, with ideal
clocks, gave +0.24 ns and no failing endpoint.

r05, commit 63f695e
-------------------

The placement stage now repairs setup after the design repair. The placed layout meets the clock:

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r05
   * - worst setup slack (ns)
     - -0.934
     - +0.170
   * - total negative slack (ns)
     - -19.14
     - 0.00
   * - worst hold slack, ideal clocks (ns)
     - +0.223
     - +0.223
   * - utilisation after placement
     - 58.3%
     - 58.2%
   * - die (mm2)
     - 6.843
     - 6.843

Not checked at this stage: the fast corner, the shift mode and hold with a real clock tree.
