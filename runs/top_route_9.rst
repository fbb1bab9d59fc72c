Top route 9: the clean build's top from its tree, with straight legs and the branch register moved
================================================================================================

Development runs of the top's flow from the tree database (``4_cts.odb``) and slice views of the first clean build of
release 1.2 (:doc:`signoff_make_2`, clone at 9ad0e0e), at 10 threads as ``make signoff`` runs the top, niced beside
the second clean build (:doc:`signoff_make_3`). No file that the top's stages up to the tree read differs between
9ad0e0e and the commits below, so the clean build's top, at the same thread count, starts from the same tree.

.. image:: top_route_9.png

The routed top of 9b (``flow/common/layout_picture.py`` on the final DEF).

9a: global route with straight legs (55e6d1e's scripts)
-------------------------------------------------------

The remaining -253.8 ps of a61ae35's global route was read first, with ``global_route.tcl``'s steps run by hand on
the same tree database and its path reports written outside the build:

- The worst path (-253.8 ps) is ``scan_enable`` into slice 7. Sign-off holds ``scan_enable`` constant in every mode,
  so it times no such path; the flow leaves it free.
- The worst functional path (-227.4 ps) runs from slice 1's ``pool_delta[2]`` through stations n2 and n0 of its leg
  to ``u_pools.g_pool[0].north_part[8]``: 127.4 ps and 129.9 ps of wire delay on the two halves of the leg, which the
  far-load repair had split (``far_load_grt_47477``), 383 ps and 392 ps of slew at their ends.
- CUGR's own route of that leg (``grt::write_segments``): M4 76 um east from station n2 at x 82.4 um, M3 115 um
  down the east column at x 158.2 um, M4 76 um back (267 um for a 115 um span), where its neighbours run straight
  on M7. FastRoute then routed both halves after the split round the slice again.

``plan_straight_legs`` (``route.tcl``) found 17 band legs routed more than 20 um longer than their pins' span, all
of them 115 um or 58 um legs across one or two slices, routed 143 to 320 um:

::

   [INFO FLW-1072] straight legs: band_leg_n2_s1_pool_delta_2 on M7 at x 77.805 um (267.3 um routed, pins span 116.8 um)
   [INFO FLW-1072] straight legs: band_leg_n0_pool_free_65 on M7 at x 70.395 um (315.8 um routed, pins span 116.8 um)
   ...
   [INFO FLW-1073] straight legs: 17 band legs to route on M7, 0 left as routed
   [INFO FLW-1063] far-load slew: 3 buffers at 288.0 ps and above
   [INFO FLW-1074] straight legs: 17 band legs guided on M7

Reading the legs' new routes back into the global router (``grt::read_segments``) was tried first and refused:
reading replaces every net's route, and CUGR's routes reach their pins through pin shapes that the reader does not
accept (GRT-0263 on nets the step had not touched). The legs therefore keep CUGR's route inside the global router,
so the global-route estimate (``wns -253.8 ps``, ``tns -450.4 ps``, against -1,696 ps before) still reads the
detour on them, and only the guides that the detailed router follows are new.

Detailed route (1 h 37 min at 10 threads, niced on a loaded machine): 1,925, 197, 79, 10, 9, 9, 0 violations. In its
result all 17 straight legs run on M7 (114.0 to 115.4 um of M7 on the 115 um legs, 57.1 to 58.0 um on the others),
and 1,231 of the 1,876 legs reach M7 (1,216 at a61ae35's global route, 1,217 in top route 8e).

The route ECO's first extraction:

::

   [INFO FLW-1042] extracted, func, slow corner: setup 22.4 ps, hold 10.3 ps
   [INFO FLW-1042] extracted, func, fast corner: setup 257.5 ps, hold -1.8 ps

against -345.7 ps of setup on the same tree in :doc:`signoff_make_2`. Two rounds (5 cells and 10 nets, then 1 cell
and 2 nets, no router marker) ended at setup +22.3 ps and hold +6.8 ps. ``signoff run signoff/mmu_top.toml --only
slack,electrical,routing,clocks,grid,lvs`` on the final database:

::

   PASS  grid, electrical, slack (45 of 45), routing, lvs
   FAIL  clocks   slew/func/TT: 95.569 ps (at most 60), u_bridge.access_wdata[14]$_SDFFE_PN0P_/CLK; 1 of 748 pins over
   figures: setup_slack_ns=0.0148 hold_slack_ns=0.011987

The same clock pin failed in :doc:`signoff_make_2` (95.2 ps). Read from the tree database: the tree builder left
that register alone on ``clkbuf_3_3__f_clk_regs``'s net, 81.4 um from the driver, on a branch net of 57 fF that
spans 177 um to eight leaf buffers; no other register of the register tree sits more than 20 um from a branch driver.

9b: the branch register moved in the route ECO (6a7a726)
--------------------------------------------------------

The route ECO of 9a again from the same detailed route, with ``move_branch_registers`` (``route_eco.tcl``) before
the first extraction:

::

   [INFO FLW-1047] u_bridge.access_wdata\[14\]$_SDFFE_PN0P_/CLK moved from clknet_3_3__leaf_clk_regs (81.4 um) to clknet_leaf_1_clk_regs (29.1 um)
   [INFO FLW-1116] route_changed_nets: 2 nets routed, 2 wires written, 0 router violations
   [INFO FLW-1140] route check: 1 boxes around the changed nets, 0 markers with a changed net
   [INFO FLW-1042] extracted, func, slow corner: setup 8.7 ps, hold 10.3 ps
   [INFO FLW-1042] extracted, func, fast corner: setup 257.5 ps, hold -21.7 ps
   [INFO FLW-1041] round 1: 21 cells added, 47 nets routed again
   [INFO FLW-1042] round 1, extracted, func, slow corner: setup 22.3 ps, hold 35.2 ps
   [INFO FLW-1042] round 1, extracted, func, fast corner: setup 257.4 ps, hold 6.4 ps

A first form, which moved the register inside the first round, stopped the estimator (EST-0104, a net whose pins
changed under extracted parasitics); the register now moves, and its two nets are routed, before the first
extraction.

One round was enough (21 cells, 47 nets, markers 6, 4, 0 through the router's check). ``signoff run
signoff/mmu_top.toml --only slack,electrical,routing,clocks`` on 9b's final database:

::

   PASS  electrical (19 of 19), slack (45 of 45), routing (6 of 6), clocks (24 of 24)
   figures: setup_slack_ns=0.014835 hold_slack_ns=0.006425

Setup +14.8 ps at SS, hold +6.4 ps at FF. The rest of the sign-off run (drc, lvs, grid, ir and the others) was not
run on 9b; 9a passed grid and lvs.

The metal-only change on 9a's database
--------------------------------------

``make eco`` (6 threads) on 9a's final database, then ``signoff run signoff/mmu_top.toml -D variant=eco --only
slack,electrical,routing,frozen,equiv,rtl``. The patch took 192 spare gates (21 BUFx2) and 15 spare flops, and
routed 382 nets; eco-verify proved 3,297 points equal and its bad input (the base netlist) differed in 22.

::

   PASS  frozen (8 of 8), equiv, routing, rtl
   FAIL  slack       setup/func/SS: -179.1 ps, u_bridge.access_offset[2]$_SDFFE_PN0P_/QN to spare_band_4_sdfhx1_3/D;
                     15 of 3379 endpoints miss, by 937.9 ps in all
   FAIL  electrical  slew/func/SS: 12 pins over; worst spare_band_2_aoi21x1_5/A1 441.4 ps (at most 320)

The failing paths end at the change's new flops (``spare_band_4_sdfhx1_3`` holds ``u_registers.irq_status[25]``).
The worst one leaves the base's write decode (``_09895_``, 1,033 ps) through seven spare stages in the band's
clusters 4, 3, 5, 3 and 4 in turn (a BUFx2 with 18 fF, a NOR2, a BUFx2 with 22 fF, an AOI21, a BUFx2, an AOI21
and a NOR2): the cone of one flop is spread over three clusters 26 um apart. The slew misses are at spare inputs on
the patch's long nets and on base nets that the patch loads (``u_bridge.access_offset[2]``'s QN at 334 ps,
``place4596/A`` at 379 ps, ``band_station_n0_access_wdata_27/A`` at 399 ps). The same patch met timing on top route
8e's base (:doc:`metal_eco_3`, +1.9 ps); on this base it does not. Not yet changed.
