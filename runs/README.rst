Runs
====

One row for each run that decided something. Timing is the functional mode at the slow corner
(ss, 1.60 V, 100 C) with 5% derates and the setup uncertainty of 0.27 ns. Before the clock tree the
clocks are ideal and wires are estimated from placement. Area is the standard-cell area after scan
replacement, without the 2.85 mm2 of macros. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
     - record
   * - r01
     - 241c30c
     - synthesis
     - (estimate +0.22)
     - -
     - -
     - -
     - -
     - 0.746 (before scan)
     - first_synthesis.rst
   * - r02
     - e7f39b7
     - placement
     - -0.213
     - -1.07
     - +0.236
     - -
     - -
     - not recorded
     - placement_timing.rst
   * - r03
     - 3fe11f4
     - placement
     - -0.457
     - -0.70
     - +0.218
     - -
     - -
     - 0.823
     - placement_timing.rst
   * - r04
     - 3f3a491
     - placement
     - -0.934
     - -19.14
     - +0.223
     - -
     - -
     - 0.849
     - placement_timing.rst
   * - r05
     - 63f695e
     - placement
     - +0.170
     - 0.00
     - +0.223
     - -
     - -
     - 0.849
     - placement_timing.rst
   * - r06
     - b5a6332
     - GDS
     - +0.009
     - 0.00
     - +0.100
     - 0 (2,700 tracks over the adjusted capacity)
     - 0
     - 0.849
     - routing.rst
   * - s1
     - b5a6332
     - whole sign-off of r06
     - see record
     - -
     - -
     - -
     - -
     - -
     - signoff_first.rst
   * - r07
     - 4c89ff1
     - GDS
     - +0.022
     - 0.00
     - +0.120
     - 0 (2,141 tracks over the adjusted capacity)
     - 0
     - 0.848
     - routing.rst
   * - s2
     - e464017
     - whole sign-off of r07
     - +0.114
     - 0.00
     - +0.071
     - -
     - 0
     - 1.030 (with repair)
     - signoff_second.rst
   * - r08
     - 49accaf
     - GDS
     - +0.016
     - 0.00
     - +0.123
     - 0 (2,230 tracks over the adjusted capacity)
     - 0
     - 0.848
     - routing.rst
   * - s3
     - 49accaf
     - sign-off of r08, stopped after electrical (3 slew pins over)
     - see r10
     - -
     - -
     - -
     - -
     - -
     - routing.rst
   * - r09
     - 9b0d468 with an east-strip region
     - clock tree; global route failed
     - -0.237
     - -7.14
     - +0.058
     - GRT-0116, 11,344 nets over 2,416 tracks
     - -
     - -
     - east_strip.rst
   * - r10
     - 488ed35
     - GDS
     - +0.016
     - 0.00
     - +0.123
     - 0 (as r08)
     - 0
     - 0.848
     - routing.rst
   * - s4
     - 488ed35
     - whole sign-off of r10: SIGNOFF PASS
     - +0.134
     - 0.00
     - +0.073
     - -
     - 0
     - 1.035 (with repair)
     - signoff_final.rst
   * - s5
     - d3508c9
     - power and IR drop of r10, fed at the met5 strap ends
     - -
     - -
     - -
     - -
     - -
     - -
     - ir_edge_feed.rst
   * - r11
     - 775ecf5 with the pair gap at 290 um
     - GDS
     - +0.165
     - 0.00
     - +0.075
     - 0 (79 tracks over the adjusted capacity)
     - 0
     - 0.848
     - floorplan_gap.rst
   * - r12
     - 775ecf5 as r11, with a builder region
     - GDS
     - -0.187
     - -0.44
     - +0.104
     - 0 (978 tracks over the adjusted capacity)
     - 0
     - 0.848
     - floorplan_gap.rst
   * - r13
     - f9ced8e
     - GDS
     - +0.207
     - 0.00
     - +0.091
     - 0 (47 tracks over the adjusted capacity)
     - 0
     - 0.848
     - floorplan_gap.rst
   * - r14
     - 9078577
     - GDS
     - +0.219
     - 0.00
     - +0.118
     - 0 (39 tracks over the adjusted capacity)
     - 0
     - 0.848
     - floorplan_gap.rst
   * - s6
     - 1b87a1f
     - whole sign-off of r14: SIGNOFF PASS
     - +0.343
     - 0.00
     - +0.053
     - -
     - 0
     - 1.021 (with repair)
     - signoff_r14.rst
   * - e1
     - cb42377 on r10
     - uplink move, GDS
     - +0.016
     - 0.00
     - +0.123
     - -
     - 0
     - -
     - eco.rst
   * - e2
     - see eco.rst, on r14
     - uplink move, GDS
     - +0.049
     - 0.00
     - +0.118
     - -
     - 0
     - 1.021 (with repair)
     - eco.rst
   * - s7
     - 3df11e7
     - whole sign-off of e2: SIGNOFF PASS
     - +0.271
     - 0.00
     - +0.053
     - -
     - 0
     - 1.021 (with repair)
     - eco.rst
   * - s8
     - e71f4f8, clean clone
     - make signoff with the release bars, base r14: SIGNOFF PASS
     - +0.343
     - 0.00
     - +0.053
     - -
     - 0
     - 1.021 (with repair)
     - release.rst
   * - s9
     - e71f4f8, clean clone
     - make signoff with the release bars, ECO e2: SIGNOFF PASS
     - +0.271
     - 0.00
     - +0.053
     - -
     - 0
     - 1.021 (with repair)
     - release.rst
   * - r15
     - uncommitted trial
     - GDS, 91 spare groups at 200 um, decaps
     - +0.139
     - 0.00
     - +0.101
     - -
     - 0
     - -
     - spares_decap.rst
   * - r16
     - uncommitted trial
     - GDS, 110 groups
     - +0.101
     - 0.00
     - +0.072
     - -
     - 0
     - -
     - spares_decap.rst
   * - r17
     - uncommitted trial
     - GDS, 112 groups, some in the lane gaps; sign-off trial: electrical failed
     - +0.021
     - 0.00
     - +0.063
     - -
     - 0
     - -
     - spares_decap.rst
   * - r18
     - c457b30
     - GDS, 71 groups at 300 um, none in the lane gaps
     - +0.155
     - 0.00
     - +0.081
     - 0 (117 congestion entries)
     - 0
     - 1.033 (with repair)
     - spares_decap.rst
   * - s10
     - 1292bd9
     - whole sign-off of r18: SIGNOFF PASS
     - +0.304
     - 0.00
     - +0.052
     - -
     - 0
     - 1.033 (with repair)
     - signoff_r18.rst
   * - e3
     - c457b30 on r18
     - uplink move, GDS
     - +0.004
     - 0.00
     - +0.081
     - -
     - 0
     - -
     - eco.rst
   * - m1
     - d8848f7 on r18
     - metal-only change trial: frozen base layers PASS
     - +0.155
     - 0.00
     - +0.081
     - -
     - 0
     - -
     - metal_trial.rst
   * - s11
     - 5b51fd7
     - whole sign-off of e3: SIGNOFF PASS
     - +0.202
     - 0.00
     - +0.052
     - -
     - 0
     - 1.033 (with repair)
     - eco.rst
   * - s12
     - ad6ea47, clean clone
     - make signoff with the release bars, base r18: SIGNOFF PASS
     - +0.304
     - 0.00
     - +0.052
     - -
     - 0
     - 1.033 (with repair)
     - release.rst
   * - s13
     - ad6ea47, clean clone
     - make signoff with the release bars, ECO e3: SIGNOFF PASS
     - +0.202
     - 0.00
     - +0.052
     - -
     - 0
     - 1.033 (with repair)
     - release.rst
   * - r19
     - e71f4f8, in a copy
     - final layout: r14 rebuilt, its figures equal to r14's; clock check skew 0.275 ns
     - +0.219
     - 0.00
     - +0.118
     - 0 (39 tracks, 36 congestion entries)
     - 0
     - -
     - clock_congestion.rst
   * - r20
     - c8d346c on the placed layout of r18
     - clock tree only, built again with and without the spare groups: skew 0.416 and 0.500 ns
     - -
     - -
     - -
     - -
     - -
     - -
     - clock_congestion.rst
   * - m2
     - eaec7e8 on r18
     - overflow flag in metal, 73 spares: frozen PASS, transition FAIL
     - +0.151
     - 0.00
     - +0.080
     - -
     - 0
     - -
     - overflow_flag.rst
   * - m3
     - eaec7e8 on e3
     - overflow flag in metal, the same 73 spares
     - +0.004
     - 0.00
     - +0.080
     - -
     - 0
     - -
     - overflow_flag.rst
   * - s14
     - c9a7703, m2 of 61 spares
     - whole sign-off: SIGNOFF FAIL (frozen exceptions, electrical, record)
     - +0.306
     - 0.00
     - +0.052
     - -
     - 0
     - 1.033 (with repair)
     - overflow_flag.rst
   * - s15
     - 09b6285, m2
     - whole sign-off: SIGNOFF FAIL (electrical, record), 30 passed
     - +0.305
     - 0.00
     - +0.052
     - -
     - 0
     - 1.033 (with repair)
     - overflow_flag.rst
   * - s16
     - 09b6285, m3
     - whole sign-off: SIGNOFF FAIL (electrical, record), 30 passed
     - +0.201
     - 0.00
     - +0.052
     - -
     - 0
     - 1.033 (with repair)
     - overflow_flag.rst
   * - m4
     - ed680a4 on r18
     - overflow flag in metal, second design, 124 spares: frozen PASS, transition FAIL
     - +0.153
     - 0.00
     - +0.080
     - -
     - 0
     - -
     - overflow_flag.rst
   * - m5
     - ed680a4 on e3
     - overflow flag in metal, second design, the same 124 spares
     - +0.004
     - 0.00
     - +0.080
     - -
     - 0
     - -
     - overflow_flag.rst
   * - s17
     - ed680a4, m4
     - whole sign-off: SIGNOFF FAIL (electrical, rebuilt, record), 29 passed
     - +0.303
     - 0.00
     - +0.052
     - -
     - 0
     - 1.033
     - overflow_flag.rst
   * - s18
     - ed680a4, m5
     - whole sign-off: SIGNOFF FAIL (electrical, record), 30 passed
     - +0.222
     - 0.00
     - +0.052
     - -
     - 0
     - 1.033
     - overflow_flag.rst
   * - m6
     - this record's commit, on r18
     - overflow flag in metal, third design, 117 spares: frozen PASS, electrical FAIL (4 pins over at ss)
     - -2.994
     - -5.02
     - +0.081
     - -
     - 0
     - -
     - overflow_flag.rst
   * - m7
     - this record's commit, on e3
     - overflow flag in metal, third design, the same 117 spares: frozen PASS, uplink out -0.021 ns
     - -2.994
     - -5.04
     - +0.081
     - -
     - 0
     - -
     - overflow_flag.rst
   * - m8
     - 60d6d78, on r18
     - overflow flag in metal, third design, chains in the annealing, 117 spares: frozen PASS, electrical
       FAIL (10 pins over at ss), patch setup +0.607 ns
     - +0.155
     - 0
     - +0.091
     - -
     - 0
     - -
     - overflow_flag.rst
   * - m9
     - 60d6d78, on e3
     - overflow flag in metal, third design, the same 117 spares: frozen PASS, port budgets met (uplink
       out +0.005 ns), patch setup +0.600 ns
     - +0.005
     - 0
     - +0.091
     - -
     - 0
     - -
     - overflow_flag.rst
   * - m10
     - 7e506c0, on r18
     - overflow flag in metal, third design with 72 patch cells, seed 143, 105 spares: frozen PASS,
       electrical and clocks PASS, patch setup +0.417 ns, hold +0.230 ns
     - +0.155
     - 0
     - +0.091
     - -
     - 0
     - -
     - overflow_flag.rst
   * - m11
     - 7e506c0, on e3
     - overflow flag in metal, the same 105 spares: frozen PASS, port budgets met (uplink out +0.004 ns),
       patch setup +0.412 ns
     - +0.004
     - 0
     - +0.091
     - -
     - 0
     - -
     - overflow_flag.rst
   * - s19
     - 2cd77c3, clean clone
     - make signoff with the release bars: release 1.1's layouts rebuilt byte for byte; the flag on r18:
       SIGNOFF FAIL, clocks (163.38 ps at tt on 7 pins of a clkbuf_4 leaf) and record (no row yet); the
       run stopped there
     - +0.304
     - 0.00
     - +0.052
     - -
     - 0
     - 1.033
     - overflow_flag.rst
   * - s20
     - 3183100, clean clone
     - make signoff with the release bars, m10 (the flag on r18): SIGNOFF PASS
     - +0.304
     - 0.00
     - +0.052
     - -
     - 0
     - 1.033
     - overflow_flag.rst
   * - s21
     - 3183100, clean clone
     - make signoff with the release bars, m11 (the flag on e3): SIGNOFF PASS
     - +0.202
     - 0.00
     - +0.052
     - -
     - 0
     - 1.033
     - overflow_flag.rst
   * - t1
     - 163a50a, release 1.2 RTL
     - GDS, trial at 8.0 ns with the base's flow
     - +0.026 (sign-off +0.157)
     - 0.00
     - +0.096 (sign-off +0.019)
     - not read
     - 0 (router)
     - not recorded
     - grade_125.rst
   * - t2
     - aefa4ae
     - GDS, SRAM clock buffers before the tree
     - +0.159 (sign-off +0.251)
     - 0.00
     - +0.022 (sign-off +0.019)
     - not read
     - not read
     - not recorded
     - grade_125.rst
   * - t3
     - 1fabdfb
     - GDS, hold margin 0.1 ns, last timing on sign-off's extraction
     - +0.241
     - 0.00
     - +0.082
     - not read
     - not read
     - not recorded
     - grade_125.rst
   * - t4
     - 9b966b9
     - GDS, the base's pins; whole sign-off s22
     - +0.392
     - 0.00
     - +0.087
     - not read
     - 0 (sign-off, s22)
     - 1.061
     - grade_125.rst
   * - s22
     - 9b966b9
     - whole sign-off of t4 with --record: two SRAM address pins over the slew limit, all else passed
     - +0.394
     - 0.00
     - +0.032
     - -
     - 0
     - 1.061
     - grade_125.rst
   * - t5
     - 40aae33, SRAM clock buffers off
     - GDS, the tree builder alone: project skew 0.648 ns, over the limit
     - +0.396
     - 0.00
     - +0.086
     - not read
     - not read
     - not recorded
     - grade_125.rst
   * - t6
     - 40aae33
     - GDS, SRAM clock buffers and trim: project skew 0.465 ns
     - +0.243
     - 0.00
     - +0.081
     - not read
     - not read
     - not recorded
     - grade_125.rst
   * - t7
     - a3986cc
     - GDS, slew margin 30% on global routes: project skew 0.456 ns
     - +0.328 (sign-off +0.329)
     - 0.00
     - +0.074 (sign-off +0.032)
     - 0 (163 tracks over the adjusted capacity)
     - 0 (router)
     - 1.057
     - grade_125.rst
   * - s23
     - 51d1085
     - sign-off of t7 limited to the figure-bearing checks, with --record
     - +0.329
     - 0.00
     - +0.032
     - -
     - -
     - 1.057
     - grade_125.rst
   * - s24
     - 51d1085, clean clone
     - make signoff with the release bars: SIGNOFF PASS on the grade, then stopped at release 1.2's checksums
     - +0.329
     - 0.00
     - +0.032
     - 0 (163 tracks over the adjusted capacity)
     - 0
     - 1.057
     - release.rst
   * - s25
     - 4adcbb9, clean clone
     - make signoff with the release bars: SIGNOFF PASS on the grade, hand-off views, release 1.1 and 1.2 checksums OK
     - +0.329
     - 0.00
     - +0.032
     - 0 (163 tracks over the adjusted capacity)
     - 0
     - 1.057
     - release.rst
   * - u1
     - d89f61a
     - base with the grade's settings, and the ECO on it: ECO uplink paths short
     - +0.072 (ECO -0.069)
     - 0.00
     - +0.079
     - -
     - 0 (router)
     - -
     - mend_1.4.rst
   * - u2
     - d89f61a, trial
     - u1 without the SRAM clock buffers: tree 4.22 to 4.33 ns at CTS
     - +0.015
     - 0.00
     - +0.056
     - -
     - -
     - -
     - mend_1.4.rst
   * - u3
     - d89f61a, trial
     - u1 and a second ECO repair on routed wires
     - ECO -0.037
     - -
     - -
     - -
     - 0 (router)
     - -
     - mend_1.4.rst
   * - u4
     - d89f61a, trial
     - uplink flops in a corner region kept to the end, ECO pins below their cells
     - +0.424 (ECO -0.471)
     - 0.00
     - -
     - -
     - 0 (router)
     - -
     - mend_1.4.rst
   * - u5
     - d89f61a, trial
     - region up to y = 250 um: no spare group within reach of every register
     - -
     - -
     - -
     - -
     - -
     - -
     - mend_1.4.rst
   * - u6
     - d89f61a, trial
     - u4 with the ECO pins from the pin list
     - +0.424 (ECO -0.756)
     - -
     - -
     - -
     - 0 (router)
     - -
     - mend_1.4.rst
   * - u7
     - 8c32520
     - region removed after global placement, ECO pins from the list
     - +0.422 (ECO +0.293)
     - 0.00
     - +0.102
     - -
     - 0 (router)
     - -
     - mend_1.4.rst
   * - s26
     - bc4c81d
     - base of u7, sign-off limited to the figure-bearing checks, with --record
     - +0.425
     - 0.00
     - +0.015
     - -
     - -
     - 1.047
     - mend_1.4.rst
   * - s27
     - 6eea28e
     - grade of release 1.4, the same, with --record
     - +0.214
     - 0.00
     - +0.014
     - -
     - -
     - 1.051
     - mend_1.4.rst
   * - s28
     - 6eea28e
     - ECO revision of u7, the same, then frozen and constrained, with --record
     - +0.296
     - 0.00
     - +0.015
     - -
     - -
     - 1.047
     - mend_1.4.rst
   * - s29
     - db73db3, clean clone, advanced to f1b221a before the grade
     - make signoff with the release bars: SIGNOFF PASS on the base, the ECO revision and the grade
     - +0.425 / +0.296 / +0.214
     - 0.00
     - +0.015 / +0.015 / +0.014
     - -
     - 0
     - 1.047 / 1.047 / 1.051
     - release.rst
   * - v1
     - 045ab8b
     - release 1.4's flow on the mended RTL; ECO setup repair taken back, grade stopped at placement
     - +0.123 (ECO -0.544)
     - 0.00
     - +0.104
     - -
     - 0 (router)
     - -
     - mend_1.5.rst
   * - v2
     - 12a72d7
     - fill out of the rows during the ECO repair; the ECO route patched a clock leaf wire
     - +0.123 (ECO +0.060)
     - 0.00
     - +0.104
     - -
     - 0 (router)
     - -
     - mend_1.5.rst
   * - v3
     - 12a72d7, trial
     - v2 with the clock wires fixed for the ECO route: no access point to a resized cell
     - ECO route stopped
     - -
     - -
     - -
     - -
     - -
     - mend_1.5.rst
   * - v4
     - 98cc87c
     - clock met1 wires block the ECO legalization; sign-off: 0.543 ns of slew at an SRAM clock pin
     - +0.123 (ECO +0.071)
     - 0.00
     - +0.104
     - -
     - 0 (router)
     - -
     - mend_1.5.rst
   * - v5
     - 3f8cd5f
     - SRAM clock trim held to 0.35 ns of slew, spare sites mended
     - +0.421 (ECO +0.006)
     - 0.00
     - +0.057
     - -
     - 0 (router)
     - -
     - mend_1.5.rst
   * - v6
     - 301c969
     - ECO uplink margin of 0.1 ns; sign-off: ten outputs without a buffer
     - +0.421 (ECO +0.137)
     - 0.00
     - +0.057
     - -
     - 0 (router)
     - -
     - mend_1.5.rst
   * - v7
     - b91f6c8
     - every switching output buffered at placement
     - +0.539 (ECO +0.182, grade +0.158)
     - 0.00
     - +0.095
     - -
     - 0 (router)
     - -
     - mend_1.5.rst
   * - s30
     - 8f976c1
     - base of v7, sign-off limited to the figure-bearing checks, with --record; routing check killed for memory
     - +0.540
     - 0.00
     - +0.035
     - -
     - -
     - 1.052
     - mend_1.5.rst
   * - s31
     - 8f976c1
     - ECO revision of v7, the same with frozen, with --record
     - +0.183
     - 0.00
     - +0.035
     - -
     - -
     - 1.052
     - mend_1.5.rst
   * - s32
     - 8f976c1
     - grade of v7, the same, with --record
     - +0.158
     - 0.00
     - +0.019
     - -
     - -
     - 1.055
     - mend_1.5.rst
   * - s33
     - db9de2a
     - ECO revision of v7, sign-off limited to its frozen and goals checks, with --record: 37 cells touched
     - -
     - -
     - -
     - -
     - -
     - -
     - mend_1.5.rst
   * - s34
     - 8f976c1, clean clone, advanced to db9de2a during the base's sign-off
     - make signoff with the release bars: SIGNOFF PASS on the base, the ECO revision and the grade
     - +0.540 / +0.183 / +0.158
     - 0.00
     - +0.035 / +0.035 / +0.019
     - -
     - 0
     - 1.052 / 1.052 / 1.055
     - release.rst
