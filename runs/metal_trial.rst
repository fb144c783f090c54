Metal-only change trial
=======================

The metal-only change stage (``flow/eco_metal.tcl``, then the finish script that the base and the
uplink move share) was tried by ``make metal-trial`` at commit d8848f7 on a scratch copy of the routed
base r18 in ``build/metal_trial``. The trial is not a revision and ships nothing. A first trial at
commit 42390bd, with its own checks in place of the finish script, gave the same results.

The edit (``tests/eco/metal_trial.tcl``) puts a spare inverter pair before the data input of
``u_event_builder.enable_delay[1][1]``, a register with 7.5 ns of setup slack on r18. The stage took
the free inverter nearest the register, ``spare_g24_inv_0`` at (1608.6, 538.6) um, and the next,
``spare_g32_inv_0`` at (1818.4, 389.0) um, freed their inputs from their groups' tie nets and moved
the register's data pin behind them:

::

    metal trial: spare_g24_inv_0 and spare_g32_inv_0 into u_event_builder.enable_delay\[0\]\[1\] before u_event_builder.enable_delay\[1\]\[1\]$_DFF_P_/D
    eco metal: 5 nets to route again

A first choice on the trial layout r17, ``u_event_builder.absent[2]``, missed setup by 1.098 ns after
the edit: its data path already held about 8 ns of logic, and an ``a211oi_1`` drove the new wire to the
first inverter (1.74 ns). The trial register was then chosen by its slack, as a real fix must be.

The five nets are the register's old data net, the two new nets and the two tie nets that lost a pin.
Only their wires were removed. Global routing and detailed routing took under 4 s of wall time, and
no cell, decap or fill cell differed from the start. The router's DRC check found 0 violations and the
antenna check 0 nets.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off frozen check, ``keep = ["base_layers"]`` (``signoff/metal_trial.toml``)
     - PASS, 0 changes; cells added, removed, resized and moved 0, nets rerouted 5
   * - setup at the edited register's data pin, slow corner, flow extraction
     - +6.332 ns
   * - hold there, fast corner
     - +0.563 ns
   * - worst setup and hold of the block, flow extraction
     - +0.155 and +0.081 ns, as on r18

::

    PASS  frozen       1 of 1 items passed, 126 s
    SIGNOFF PARTIAL metal_trial (not signed off): 1 passed; not run: lock, design, bench, ...

Not run on the trial: the rest of the sign-off (DRC and LVS of a GDS, equivalence, timing at every
corner). The edit keeps the function, since the two inverters cancel, but no check proved that here.
A revision made by this stage would need the whole sign-off.
