Timing correlation of the 125 MHz grade
=======================================

The flow times its final layout in one session with both corners, on wires that the router extracts
with the kit's RC rules (``flow/corners.tcl``). The sign-off command extracts the layout again from
its DEF and times each mode and corner in a session of its own. On trial t1 of the 125 MHz grade
(8.0 ns), saved in ``build/g125_t1_flow``, the flow read a worst setup slack of +0.026 ns at the slow
corner and the sign-off command +0.157 ns on the same layout. The sign-off figures come from
``signoff run signoff/concentrator_125.toml --only slack,clocks,electrical,sdc,constrained,exceptions
--out build/signoff/g125_t1``, whose DEF is equal to the trial's. This record finds where the two
differ and adds a setting with which the flow's last timing predicts sign-off's.

Method
------

Eight paths of t1 were timed both ways. ``flow/correlate.tcl`` (commit fab4ab5) opens the saved layout
as ``open_corners`` and ``read_extracted`` do, with both corners, the run-time SRAM views and the
flow's SPEF files, and gives the trial's report exactly (setup and hold +0.026 and +0.341 ns at the
slow corner, +2.307 and +0.096 ns at the fast one). A copy of sign-off's own
``timing/func/ss_100C_1v60/sta.tcl`` was run in ``build/signoff/h_corr`` with the tool that its
``.cmd`` file names, with the procs of ``flow/correlate.tcl`` sourced at its end to report the same
paths, and gives sign-off's +0.157 ns. Each ingredient was then changed alone, in one session or the
other. The flow's runs are in ``build/h_corr_t1/reports`` (``build/h_corr/runs_t1.sh``). The SPEF with
via resistances alone and the two mixed SPEF files, in which the clock nets come from the other
extraction and every coupling is grounded on its own net (which leaves the flow's timing unchanged to
the picosecond), were made by scratch scripts in ``build/h_corr`` that are not kept in the repository.

==========  ========================================================  ======================================================  ======  ========
path        start                                                     end                                                     flow    sign-off
==========  ========================================================  ======================================================  ======  ========
divider     ``gen_lane[2].u_lane.u_cluster.u_divider.tail1[3]``       ``gen_lane[2].u_lane.u_cluster.u_divider.partial[28]``  +0.026  +0.241
fifo        ``gen_lane[1].u_lane.u_fifo.rec_tag[1]``                  ``gen_lane[3].u_lane.u_fifo.row_count[4]``              +0.043  +0.157
crc         ``u_event_builder.assembly_word[28]``                     ``u_event_builder.crc[12]``                             +0.042  +0.259
merge       ``gen_lane[4].u_lane.u_merge.s10_low[1]``                 ``gen_lane[4].u_lane.u_merge.s11_whole[14]``            +0.054  +0.237
uplink_out  ``u_event_builder.up_data[12]``                           ``up_data[12]``                                         +0.386  +0.666
uplink_in   ``up_ready``                                              ``u_event_builder.skid_data[23]``                       +0.441  +0.436
sram        ``gen_lane[1].u_lane.u_pedestal_sram.u_macro/dout1[16]``  ``gen_lane[1].u_lane.u_merge.saturation[5]``            +1.974  +1.923
lane_in     ``lane_high[55]``                                         ``gen_lane[3].u_lane.u_pedestal.s1_high[13]``           +1.303  +1.374
==========  ========================================================  ======================================================  ======  ========

The flow's worst path to ``row_count[4]`` starts at lane 5's ``rec_tag[1]`` (+0.026 ns), and sign-off's
at lane 1's. The tables below follow the path through lane 1's register, since the split needs one
path in both. Each is split into the launching clock's arrival at the start (the reference register's
for an input port), the capturing clock's at the end or, for an output, at the reference register
(period removed), the cell and wire delays of the data and the common path credit. Times are in ns
at the slow corner. The setup times differ by 4 ps at most and the port delays not at all, and both
are left out. A row names the session, the flow's or sign-off's, and the one ingredient taken from
the other side.

Cause
-----

The whole difference on register paths, lane inputs and SRAM reads is the extraction. Given the same
SPEF, the router's timer and sign-off's agree within 4 ps on every path but the output. The router
reads short nets heavier than sign-off's extraction with the same rules file. The median of sign-off's
capacitance is 0.73 of the router's on nets under 2 fF, 0.80 from 2 to 5 fF, 0.85 from 5 to 20 fF and
0.98 over 50 fF (741 against 814 pF on all signal nets). Cells on the data paths are therefore 1 to 4%
slower in the flow, 0.12 to 0.24 ns on the register paths of about 7 ns. The long nets at the top of
the clock tree go the other way. The 177 clock nets over 50 fF read 6 to 10% more capacitance and 12%
more resistance at sign-off, since the platform's technology LEF gives the vias no resistance and
sign-off takes them from the kit's (9.3 ohm for mcon down to 0.38 ohm for via4). Over 17,645 registers
the clock arrives 0.079 ns later at sign-off on average (standard deviation 0.016 ns, from 0.029 to
0.136 ns), and within 2 ps of sign-off when the flow reads sign-off's SPEF. This is the offset that
m11 showed (0.087 ns). On a register path it shifts launch and capture alike and costs sign-off 2 to
18 ps. It costs 63 ps on the SRAM read, whose launch at the SRAM's clock pin moves 0.159 ns, and 51 ps
on ``up_ready``, which launches at the reference register.

The output is timed differently by the two timers. The constraints give the uplink outputs a delay
against the register at the mean clock arrival (``at_mean_arrival``). The router's timer takes that
register's early arrival and credits the common path with the launching register. Sign-off's timer
takes its late arrival and no credit. With sign-off's SPEF this is worth 0.187 ns on ``up_data[12]``:

::

    flow, open_extraction 1
       0.1239    0.0015   10.9731 ^ gen_lane[3].u_lane.u_fifo.entry_drops[0][3]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                -0.2700   10.7031   clock uncertainty
                 0.1259   10.8290   clock reconvergence pessimism
                -4.4000    6.4290   output external delay
    sign-off
       0.1075    0.0027   11.2849 ^ gen_lane[3].u_lane.u_cluster.width[4]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                -0.2700   11.0149   clock uncertainty
                 0.0000   11.0149   clock reconvergence pessimism
                -4.4000    6.6149   output external delay

With the output delay restated against the clock edge, less the reference register's late arrival
(4.4 - 3.285 ns), in a session of the slow corner alone, the router reads +0.665 ns on this path
against sign-off's +0.666 ns (``build/h_corr_t1/reports/output_late.txt``). The same holds on m11,
where the flow read the uplink output at +0.004 ns and sign-off at +0.202 ns. Sign-off's timer reads
+0.216 ns there on the flow's own SPEF, so the timers account for 0.212 ns and the extraction takes
0.014 ns back (table below). The router's reading is the cautious one, so no change is made for it.

The other ingredients move these slacks by 4 ps at most:

* One corner or two in the session, with either SPEF.
* The run-time SRAM views or the kit's, on either side. They differ only in the 0.04 ns slew limit.
* The order of reads. SPEF, constraints, SPEF as sign-off reads them gives the flow's figures.
* The derates. With the same SPEF every stage has the same delay on both sides, the SRAM's read arc
  included (0.4485 ns with its 1.10 derate).
* The clock port. Neither side has a source latency, and ``clkbuf_0_clk/A`` sees the clock at 0.1063
  and 0.1064 ns.
* The via resistances by themselves, in the router's extraction (1 to 4 ps, clocks 4 to 7 ps later).

The reference register is not the same. The flow's session picks
``u_command_decoder.response_header[8]``, a session of the flow's slow corner alone
``gen_lane[1].u_lane.u_cluster.u_divider.partial[123]`` and sign-off
``gen_lane[3].u_lane.u_cluster.width[4]``. Swapping them moves the input paths by 2 to 6 ps and,
through the common path credit, the router's output by 41 ps. The choice follows the wires, and with
sign-off's SPEF the flow's pick lies within 1 ps of sign-off's in arrival.

Per path
--------

divider
~~~~~~~

=============================  ======  ======  =======  =====  =====  ======
run                            slack   launch  capture  cells  wires  credit
=============================  ======  ======  =======  =====  =====  ======
flow                           +0.026  3.172   2.888    7.180  0.028  0.221
sign-off                       +0.241  3.262   2.964    6.955  0.029  0.228
flow, sign-off's SPEF          +0.239  3.262   2.965    6.958  0.029  0.228
sign-off, flow's SPEF          +0.028  3.171   2.887    7.178  0.028  0.221
flow, slow corner alone        +0.026  3.172   2.888    7.180  0.028  0.221
flow, kit's SRAM views         +0.026  3.172   2.888    7.180  0.028  0.221
sign-off, run-time SRAM views  +0.241  3.262   2.964    6.955  0.029  0.228
flow, SPEF before SDC          +0.026  3.172   2.888    7.180  0.028  0.221
flow, sign-off's reference     +0.026  3.172   2.888    7.180  0.028  0.221
sign-off, flow's reference     +0.241  3.262   2.964    6.955  0.029  0.228
flow, via resistances          +0.025  3.179   2.894    7.180  0.028  0.221
flow, sign-off's clock nets    +0.022  3.262   2.965    7.174  0.028  0.228
flow, sign-off's other nets    +0.242  3.172   2.888    6.964  0.029  0.221
flow, ``open_extraction 1``    +0.239  3.262   2.965    6.958  0.029  0.228
=============================  ======  ======  =======  =====  =====  ======

fifo
~~~~

=============================  ======  ======  =======  =====  =====  ======
run                            slack   launch  capture  cells  wires  credit
=============================  ======  ======  =======  =====  =====  ======
flow                           +0.043  3.225   2.893    6.976  0.019  0.078
sign-off                       +0.157  3.320   2.981    6.855  0.022  0.082
flow, sign-off's SPEF          +0.155  3.321   2.981    6.856  0.022  0.082
sign-off, flow's SPEF          +0.044  3.224   2.893    6.975  0.019  0.078
flow, slow corner alone        +0.043  3.225   2.893    6.976  0.019  0.078
flow, kit's SRAM views         +0.043  3.225   2.893    6.976  0.019  0.078
sign-off, run-time SRAM views  +0.157  3.320   2.981    6.855  0.022  0.082
flow, SPEF before SDC          +0.043  3.225   2.893    6.976  0.019  0.078
flow, sign-off's reference     +0.043  3.225   2.893    6.976  0.019  0.078
sign-off, flow's reference     +0.157  3.320   2.981    6.855  0.022  0.082
flow, via resistances          +0.042  3.230   2.897    6.976  0.020  0.078
flow, sign-off's clock nets    +0.041  3.321   2.981    6.971  0.019  0.082
flow, sign-off's other nets    +0.157  3.225   2.893    6.861  0.022  0.078
flow, ``open_extraction 1``    +0.155  3.321   2.981    6.856  0.022  0.082
=============================  ======  ======  =======  =====  =====  ======

crc
~~~

=============================  ======  ======  =======  =====  =====  ======
run                            slack   launch  capture  cells  wires  credit
=============================  ======  ======  =======  =====  =====  ======
flow                           +0.042  3.356   2.972    7.006  0.014  0.151
sign-off                       +0.259  3.416   3.005    6.767  0.014  0.157
flow, sign-off's SPEF          +0.259  3.416   3.006    6.768  0.014  0.157
sign-off, flow's SPEF          +0.042  3.356   2.972    7.006  0.014  0.151
flow, slow corner alone        +0.042  3.356   2.972    7.006  0.014  0.151
flow, kit's SRAM views         +0.042  3.356   2.972    7.006  0.014  0.151
sign-off, run-time SRAM views  +0.259  3.416   3.005    6.767  0.014  0.157
flow, SPEF before SDC          +0.042  3.356   2.972    7.006  0.014  0.151
flow, sign-off's reference     +0.042  3.356   2.972    7.006  0.014  0.151
sign-off, flow's reference     +0.259  3.416   3.005    6.767  0.014  0.157
flow, via resistances          +0.041  3.360   2.975    7.006  0.014  0.151
flow, sign-off's clock nets    +0.024  3.416   3.006    7.000  0.014  0.157
flow, sign-off's other nets    +0.277  3.356   2.972    6.774  0.014  0.151
flow, ``open_extraction 1``    +0.259  3.416   3.006    6.768  0.014  0.157
=============================  ======  ======  =======  =====  =====  ======

merge
~~~~~

=============================  ======  ======  =======  =====  =====  ======
run                            slack   launch  capture  cells  wires  credit
=============================  ======  ======  =======  =====  =====  ======
flow                           +0.054  3.145   2.884    7.214  0.009  0.255
sign-off                       +0.237  3.243   2.963    7.020  0.009  0.264
flow, sign-off's SPEF          +0.236  3.243   2.963    7.021  0.009  0.264
sign-off, flow's SPEF          +0.054  3.145   2.884    7.213  0.009  0.255
flow, slow corner alone        +0.054  3.145   2.884    7.214  0.009  0.255
flow, kit's SRAM views         +0.054  3.145   2.884    7.214  0.009  0.255
sign-off, run-time SRAM views  +0.237  3.243   2.963    7.020  0.009  0.264
flow, SPEF before SDC          +0.054  3.145   2.884    7.214  0.009  0.255
flow, sign-off's reference     +0.054  3.145   2.884    7.214  0.009  0.255
sign-off, flow's reference     +0.237  3.243   2.963    7.020  0.009  0.264
flow, via resistances          +0.053  3.151   2.889    7.214  0.009  0.256
flow, sign-off's clock nets    +0.044  3.243   2.963    7.211  0.009  0.264
flow, sign-off's other nets    +0.247  3.145   2.884    7.024  0.009  0.255
flow, ``open_extraction 1``    +0.236  3.243   2.963    7.021  0.009  0.264
=============================  ======  ======  =======  =====  =====  ======

uplink_out
~~~~~~~~~~

=============================  ======  ======  =======  =====  =====  ======
run                            slack   launch  capture  cells  wires  credit
=============================  ======  ======  =======  =====  =====  ======
flow                           +0.386  3.222   2.897    2.639  0.058  0.078
sign-off                       +0.666  3.297   3.285    2.591  0.061  0.000
flow, sign-off's SPEF          +0.479  3.298   2.973    2.592  0.061  0.126
sign-off, flow's SPEF          +0.613  3.222   3.201    2.638  0.058  0.000
flow, slow corner alone        +0.386  3.222   2.897    2.639  0.058  0.078
flow, kit's SRAM views         +0.386  3.222   2.897    2.639  0.058  0.078
sign-off, run-time SRAM views  +0.666  3.297   3.285    2.591  0.061  0.000
flow, SPEF before SDC          +0.386  3.222   2.897    2.639  0.058  0.078
flow, sign-off's reference     +0.427  3.222   2.895    2.639  0.058  0.120
sign-off, flow's reference     +0.671  3.297   3.290    2.591  0.061  0.000
flow, via resistances          +0.387  3.225   2.901    2.638  0.059  0.078
flow, sign-off's clock nets    +0.394  3.298   2.972    2.634  0.058  0.082
flow, sign-off's other nets    +0.425  3.222   2.897    2.596  0.061  0.078
flow, ``open_extraction 1``    +0.479  3.298   2.973    2.592  0.061  0.126
=============================  ======  ======  =======  =====  =====  ======

uplink_in
~~~~~~~~~

=============================  ======  ======  =======  =====  =====  ======
run                            slack   launch  capture  cells  wires  credit
=============================  ======  ======  =======  =====  =====  ======
flow                           +0.441  3.202   2.917    1.991  0.174  0.000
sign-off                       +0.436  3.285   2.951    1.947  0.172  0.000
flow, sign-off's SPEF          +0.433  3.286   2.951    1.950  0.172  0.000
sign-off, flow's SPEF          +0.445  3.201   2.917    1.989  0.173  0.000
flow, slow corner alone        +0.442  3.202   2.917    1.991  0.174  0.000
flow, kit's SRAM views         +0.441  3.202   2.917    1.991  0.174  0.000
sign-off, run-time SRAM views  +0.436  3.285   2.951    1.947  0.172  0.000
flow, SPEF before SDC          +0.441  3.202   2.917    1.991  0.174  0.000
flow, sign-off's reference     +0.444  3.200   2.917    1.991  0.174  0.000
sign-off, flow's reference     +0.431  3.290   2.951    1.947  0.172  0.000
flow, via resistances          +0.437  3.207   2.920    1.990  0.177  0.000
flow, sign-off's clock nets    +0.390  3.284   2.951    1.991  0.174  0.000
flow, sign-off's other nets    +0.485  3.202   2.917    1.950  0.172  0.000
flow, ``open_extraction 1``    +0.433  3.286   2.951    1.950  0.172  0.000
=============================  ======  ======  =======  =====  =====  ======

sram
~~~~

=============================  ======  ======  =======  =====  =====  ======
run                            slack   launch  capture  cells  wires  credit
=============================  ======  ======  =======  =====  =====  ======
flow                           +1.974  7.211   2.852    1.095  0.024  0.150
sign-off                       +1.923  7.370   2.945    1.082  0.026  0.156
flow, sign-off's SPEF          +1.924  7.370   2.946    1.082  0.026  0.156
sign-off, flow's SPEF          +1.973  7.211   2.851    1.095  0.024  0.150
flow, slow corner alone        +1.974  7.211   2.852    1.095  0.024  0.150
flow, kit's SRAM views         +1.974  7.211   2.852    1.095  0.024  0.150
sign-off, run-time SRAM views  +1.923  7.370   2.945    1.082  0.026  0.156
flow, SPEF before SDC          +1.974  7.211   2.852    1.095  0.024  0.150
flow, sign-off's reference     +1.974  7.211   2.852    1.095  0.024  0.150
sign-off, flow's reference     +1.923  7.370   2.945    1.082  0.026  0.156
flow, via resistances          +1.974  7.216   2.857    1.095  0.024  0.150
flow, sign-off's clock nets    +1.911  7.370   2.946    1.095  0.024  0.156
flow, sign-off's other nets    +1.986  7.211   2.852    1.082  0.026  0.150
flow, ``open_extraction 1``    +1.924  7.370   2.946    1.082  0.026  0.156
=============================  ======  ======  =======  =====  =====  ======

lane_in
~~~~~~~

=============================  ======  ======  =======  =====  =====  ======
run                            slack   launch  capture  cells  wires  credit
=============================  ======  ======  =======  =====  =====  ======
flow                           +1.303  3.202   2.881    1.903  0.095  0.000
sign-off                       +1.374  3.285   2.962    1.831  0.097  0.000
flow, sign-off's SPEF          +1.373  3.286   2.962    1.830  0.098  0.000
sign-off, flow's SPEF          +1.303  3.201   2.881    1.903  0.094  0.000
flow, slow corner alone        +1.303  3.202   2.881    1.903  0.095  0.000
flow, kit's SRAM views         +1.303  3.202   2.881    1.903  0.095  0.000
sign-off, run-time SRAM views  +1.374  3.285   2.962    1.831  0.097  0.000
flow, SPEF before SDC          +1.303  3.202   2.881    1.903  0.095  0.000
flow, sign-off's reference     +1.305  3.200   2.881    1.903  0.095  0.000
sign-off, flow's reference     +1.368  3.290   2.962    1.831  0.097  0.000
flow, via resistances          +1.301  3.207   2.885    1.902  0.097  0.000
flow, sign-off's clock nets    +1.298  3.284   2.962    1.903  0.095  0.000
flow, sign-off's other nets    +1.379  3.202   2.881    1.830  0.098  0.000
flow, ``open_extraction 1``    +1.373  3.286   2.962    1.830  0.098  0.000
=============================  ======  ======  =======  =====  =====  ======

Release 1.2's m11 was copied from ``build/concentrator_eco_flag`` into ``build/h_corr_m11``, with a DEF
equal to that of sign-off's record run of it in ``build/signoff/concentrator_eco_flag_record``. That
run's SPEF was not kept and was made again by the same extraction, which gives its +0.202 ns. The
constraints are ``constraints/eco/func.sdc``. The paths run to ``up_data[23]``, from ``up_ready`` to
``u_event_builder.skid_data[9]``, from ``lane_valid[3]`` to lane 3's ``s1_valid``, from lane 2's
delay SRAM to its ``delay_high[2]``, and from ``divisor[2]`` to ``partial[27]`` in lane 5's divider
(``build/h_corr_m11/endpoints.txt``).

===========================  ==========  =========  =======  ======  ======
run                          uplink_out  uplink_in  lane_in  sram    reg
===========================  ==========  =========  =======  ======  ======
flow                         +0.004      +0.213     +1.305   +2.619  +0.155
sign-off                     +0.202      +0.224     +1.326   +2.517  +0.381
sign-off, flow's SPEF        +0.216      +0.212     +1.304   +2.619  +0.155
flow, ``open_extraction 1``  -0.013      +0.224     +1.327   +2.517  +0.381
===========================  ==========  =========  =======  ======  ======

Fix
---

``open_extraction`` in the timing-repair group of ``flow/settings.tcl`` (commit 5d7952f) makes
``extract_corners`` take each corner's SPEF from an open tool that reads the stage's DEF, sets the
via resistances of the kit's technology LEF and extracts with the same rules, as sign-off does. Both
corners run side by side, one thread each, and the stage's log folder keeps their scripts and logs.
``extract_corners`` runs only after ``save_stage``, so the database and DEF of every stage stay as
they are, and repair in ``tools/hooks/detail_route.tcl`` keeps the router's extraction. The default
of 0 leaves the flow as it was. The finish stage of release 1.1's r18, run again from its
``11_detail_route.odb`` in ``build/h_corr_rel``, wrote a DEF equal to its checksum in
``runs/release_1.1_layouts.sha256`` and a database, SPEF files and timing report equal to those of
``build/concentrator`` with the setting at 0. With 1 the database and DEF were the same again. On t1
the open extraction gives SPEF files equal to sign-off's but for the date line, and re-timing the
saved layout took 66 s against 10 s:

::

    FLOW_BUILD=build/h_corr_t1 CORRELATE_SETTINGS="open_extraction 1" CORRELATE_EXTRACT=1 \
      CORRELATE_SDC=constraints/grade_125/func.sdc $(LAYOUT_RUN) flow/correlate.tcl
    slow   setup   0.155 hold   0.336
    fast   setup   2.293 hold   0.088

================  ======  ===============  =====================  ===============
layout            corner  flow             ``open_extraction 1``  sign-off
================  ======  ===============  =====================  ===============
t1, 125 MHz       slow    +0.026 / +0.341  +0.155 / +0.336        +0.157 / +0.336
t1, 125 MHz       fast    +2.307 / +0.096  +2.293 / +0.088        +2.293 / +0.088
r18, release 1.1  slow    +0.155 / +0.347  +0.305 / +0.327        +0.304 / +0.327
r18, release 1.1  fast    +1.947 / +0.081  +1.937 / +0.091        +1.938 / +0.091
m11, release 1.2  slow    +0.004 / +0.346  -0.013 / +0.327        +0.202 / +0.327
m11, release 1.2  fast    +1.884 / +0.091  +1.868 / +0.095        +1.924 / +0.095
================  ======  ===============  =====================  ===============

The figures are worst setup / hold in ns. r18's sign-off figures come from its run kept in
``build/signoff/concentrator`` (setup +0.304 ns, as in ``runs/signoff.csv``). Where a register path
sets the worst slack (t1 and r18) the flow now predicts sign-off within 2 ps. Where an uplink output
sets it (m11) the flow reads 0.215 ns below sign-off, for the reason above, and the setting makes that
reading 17 ps worse, because sign-off's wires are slower on that path.

The grade takes the setting in ``flow/grade_125.tcl``::

    # timing repair
    set open_extraction 1

Repair
------

Repair still sees the router's wires. On t1 that makes it aim 0.11 to 0.22 ns beyond sign-off on the
register paths, 0.07 ns on the lane input and 0.28 ns on the uplink output (0.20 ns on m11). It sees the
SRAM read 0.051 ns and ``up_ready`` 5 ps better than sign-off does, and hold at the fast corner 8 ps
better. These paths keep 1.92, 0.43 and 0.088 ns at sign-off, and ``hold_margin`` (0.05 ns) covers
the hold, so no margin is changed. Repair could aim about 0.1 ns lower on register paths (a setup
margin near -0.1 ns) and still meet sign-off on t1's paths, but SRAM reads would then need 0.05 ns
of their own. This was not tried.

Not checked
-----------

* The grade's finish stage with the setting was not run in ``build/concentrator_125``, which is being
  built. Only the saved trial was re-timed, and r18's finish stage was run on a copy.
* Why the router's extraction reads short nets heavier was not found. The via resistances, the
  process corner, a coupling reach of 3 tracks, a context depth of 1 layer and the router's older
  extraction engines gave a worst setup of +0.025 to +0.106 ns at the slow corner, against sign-off's
  +0.157 ns (SPEF files in ``build/h_corr``).
* The uplink outputs still read 0.19 to 0.22 ns below sign-off. Restating their delays for the
  report needs a session of each corner and the port budgets outside the constraints, and was left out.
* The clock check (``flow/check_clocks.tcl``) and the other users of ``flow/parasitics.tcl`` keep the
  router's extraction, so their arrivals stay about 0.08 ns earlier than sign-off's. They were not
  compared with sign-off's clocks check.
* Hold was compared only as the worst slack of each corner, not path by path. The shift mode and the
  typical corner were not compared.
