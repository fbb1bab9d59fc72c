Metal ECO 4: the change on the clean build's base, and two trials of the patch's mapping
=======================================================================================

The ECO stage of ``flow/eco`` on :doc:`top_route_9`'s databases, which are the clean build's base
(:doc:`signoff_make_3`; 9b is byte for byte that build's top), at 6 threads on a heavily loaded machine, and the
change's timing checks (``signoff run signoff/mmu_top.toml -D variant=eco --only slack,electrical``). Development
runs: the two trials changed ``flow/eco/patch.py`` in the development folders only, and neither change is
committed.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - base
     - patch
     - spares taken (gates, flops)
     - setup at SS (ps), endpoints
     - slew pins over (SS)
   * - the clean build's own stage (:doc:`signoff_make_3`)
     - 9b
     - as committed (6a7a726): ABC maps onto NAND, NOR, AOI21, OAI21, AOI22, OAI22 and XOR
     - 198, 15
     - -139.8, 11
     - 10
   * - trial on 9a (:doc:`top_route_9`)
     - 9a
     - as committed
     - 192, 15
     - -179.1, 15
     - 12
   * - a: NAND and NOR only
     - 9b
     - ``abc -g NAND,NOR``
     - 252, 15
     - -86.1, 6
     - 5
   * - b: split kept
     - 9a
     - each new flop's two cofactors on its late net as kept wires, the committed gate set
     - 219, 15
     - -132.4, 20
     - 18
   * - c: both
     - 9b
     - ``abc -g NAND,NOR`` and the cofactors kept
     - 292, 15
     - -502.8, 38
     - 59

Hold passes in every run read (+6.1 to +11.5 ps at FF). In (c) the worst path ends at
``u_bridge.response_rdata[25]`` and the worst slew pin is ``spare_band_1_nand2x1_4/A`` at 615.3 ps: with 121 of the
168 NOR2 taken, the cones reach clusters far from their flops.

What the paths show
-------------------

The worst path of the committed patch leaves the base's write decode (``_09895_``, whose net ``_04586_`` arrives at
1,033 ps) and crosses seven spare gates in the band's clusters 4, 3, 5, 3 and 4 before the new flop
``u_registers.irq_status[25]``. The patch splits that flop's D cone on the late net (D = late & one | ~late & zero),
but ABC maps the whole expression again and puts the late net six gates from the flop; ABC has no arrival times. With
NAND and NOR only (a), no cone waits for one of the six AOI21 of a cluster, and the worst path falls to -86.1 ps, but
the NOR2 run short near the band (94 of the 168 taken, 120 of them in the band), and the path's NOR came from the east
column (``spare_east_3_nor2x1_0``). With the cofactors kept as wires (b, c), ABC maps them as cones of their own and
the late net stays two gates from the flop (read from the mapped netlist), but the kept cones share less logic: 219
and 292 gates. In (b) the new flops no longer lead; the worst paths end at the changed read-data points
(``u_bridge.response_rdata[24]`` at -132.4 ps) and at ``u_axi.irq``, whose entering pins the patch chose again on the
base's slack.

The slew misses are on the patch's long nets (spare x1 gates driving wires between clusters) and on base nets that the
patch loads with long taps (``u_bridge.access_offset[2]``'s QN, ``place4596/A``, ``_10401_/A``,
``far_load_eco1_07476/A`` at 445 to 458 ps). Neither trial removes them; the patch took 21 to 31 of the 64 spare
BUFx2, of which the band holds 24.

Not closed. A patch that places by timing (the late nets' gates first, nearest their flop) and buffers the base
taps was not tried; repairing the change's routed database with the spare buffers left, as the route ECO does with
new cells, was not tried either.
