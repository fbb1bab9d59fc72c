Top route 12: port hold against the flat reference, and the route ECO's changed nets on M7
==========================================================================================

The top's flow on the views of :doc:`slice_route_12`, with the route ECO changed so that flat timing meets hold at
FF. Four trials ran the new ECO on the detailed route of :doc:`top_route_11` (the same database that the clean
``make signoff`` of 0162351 had built, in a clone outside the repository, at 10 threads); the final layout is the
top of :doc:`signoff_make_6`, built from a clean checkout of 42ba724.

.. image:: top_route_12.png

The routed top (``flow/common/layout_picture.py`` on the final DEF).

Cause of the flat hold miss
---------------------------

Flat timing on top route 11 missed hold at FF by 7.2 ps from ``scan_in[97]`` into
``u_pools.g_pool[4].south_part[7]/SI`` (:doc:`netlist_checks_5`). The same path met hold at the top's sign-off by
18.7 ps, with the same data path and capture clock: the port delays count from the register nearest the mean clock
arrival, which at the top is one of the top's own (``u_pools.g_pool[1].south_part[0]``) and across the hierarchy
a register of slice 5 (``u_slice_5/u_pause.level[1].xon_level[4]``, 275.3 ps at FF), since the slices' registers
are most of the mean. The flat reference is 25.9 ps earlier at FF. A hold margin of 10 ps at the top could not
have covered that path, which had 18.7 ps.

The route ECO now reads the top's constraints with the ``clk`` inputs' minimum delay ``ECO_CLK_INPUT_HOLD_SHIFT``
(26 ps) below 0, a flow-only setting that sign-off and every other step do not see, so that ``repair_timing
-hold`` works every ``clk`` input path to the 10 ps margin against the earlier reference; the ``axi_clk`` inputs
are left as they are, since no slice register is on ``axi_clk``. Its rounds also go on while the extraction reads
hold under the margin, not only under zero. At SS no input path came within 36 ps of a hold miss on top route 11
(the top's sign-off, every input port's worst hold slack), so the shift adds delay only where FF needs it.

Trials on top route 11's detailed route
---------------------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - commit
     - what happened
   * - 12a
     - 694ac55
     - The shift and the margin rule. Round 1 added 37 cells (34 in top route 11); rounds 2 and 3 ran for far-load
       slew, each repaired hold to 10.1 ps on its estimates and the next extraction read 6.2 ps again on
       ``u_axi.s_axi_rdata[4]`` into ``u_axi.irq/SI``. ``make flat-timing`` passed: +5.7 ps setup at SS and
       +6.2 ps hold at FF, ``scan_in[96]`` into ``u_pools.pool_use[30]`` at +36.4 ps at the top. The top's whole
       sign-off run failed ``electrical``: a third round's far-load buffer, ``far_load_eco3_28129/A``, read
       342.6 ps of slew (at most 320) behind ``place4473``, a ``BUFx2``.
   * - 12b
     - e233363
     - After the last round, the next size of a slew miss's SLVT driver: ``place4473`` went to ``BUFx3`` SLVT and
       the ECO's extraction still read 335.1 ps there. Sign-off not run.
   * - 12c
     - 15627da
     - A slew round after the last round in place of the size step. Its far-load buffer on the same net was
       legalized beside its load, in the gap under slice 7, and the ECO's last extraction read 384.8 ps at its input.
       Sign-off not run.
   * - 12d
     - 42ba724
     - The changed nets are global-routed with CUGR in the scratch session (below). Two rounds: the first
       extraction after round 1 read setup +2.3 ps and hold +8.1 ps with no far-load slew, and round 2 took hold to
       +10.1 ps; no slew or load miss was left.

Why 12a to 12c missed slew: the ECO routes the nets that it changed in a scratch session with FastRoute, which
counts M7 over the slices as blocked (the top's own global route step uses CUGR for this reason). ``net4468``, from
``place4473`` in the north strip to a load in the gap under slice 7, was 56.5 um of M7 before the ECO; routed again
in the scratch session it ran east along the north strip on M2, 55 um down the east column on M3 and back west in
the gap on M2, about 160 um. A far-load buffer cannot halve that wire, since its halfway point lies over slice 7,
and a larger driver gained 7.5 ps. A global route of the same scratch design with CUGR put ``net4468`` on M7 again
(and with FastRoute and M7's layer adjustment at 0 it still ran round the slice). The top's route setup
(``flow/mmu_top/route.tcl``) now names CUGR for the scratch session.

Trial 12d, before the make
--------------------------

``signoff run signoff/mmu_top.toml -j 4`` (without ``--record``) and ``make flat-timing`` on 12d, in the same
clone, beside the slice's flow of the make::

   SIGNOFF OPEN mmu_top-base (not signed off): 28 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt,
   faults
   OPEN  ir    drop/VDD 2.7049 % (at most 1.9) at u_slice_7; drop/VSS 2.887 % at u_slice_3 [open: tool: ...]
   OPEN  drc   rule/M4.W.3: 595 on the 157 windows drawn [open: tool: ...]
   figures: ... cell_area_um2=1710.2 ... power_mw=352.08 period_ns=0.943 setup_slack_ns=0.002274
            hold_slack_ns=0.010147
   FLAT TIMING PASS   func SS setup 5.7 ps, hold 28.4 ps; func FF hold 6.0 ps (across the boundary)

The route ECO of the make, on the same input, ended as 12d did: round 1 extracted at setup +2.3 ps and hold
+8.1 ps, round 2 at +2.3 ps and +10.1 ps, with no slew or load miss, so no slew round ran. The sign-off run of the
make is in :doc:`signoff_make_6`.
