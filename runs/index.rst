Runs
====

Besides the flow runs below, :doc:`mutants_1` and :doc:`mutants_2` record the mutant runs and their survivors, :doc:`ci_1` a
rehearsal of CI in a fresh clone, and :doc:`four_state_1` the four-state reset run that found a reset fault in the
bridge, and :doc:`coverage_1` the first coverage run, which joined CI. :doc:`flat_timing_1`, :doc:`flat_timing_2` and
:doc:`flat_timing_3` and :doc:`flat_timing_4` record the flat timing runs, :doc:`netlist_checks_1`,
:doc:`netlist_checks_2` and :doc:`netlist_checks_3` the routed targets, scan flush, BIST and other project checks on the
final netlists, :doc:`handoff_1`, :doc:`handoff_2`, :doc:`handoff_3` and :doc:`handoff_4` the hand-off views, :doc:`ir_map_1`,
:doc:`ir_map_2` and :doc:`ir_map_3` the IR map at 1.25 times the workload's power, :doc:`release_1` release 1.0
and :doc:`release_2` release 1.1 with their release runs, and :doc:`signoff_make_1` the first ``make signoff`` from a clean checkout, :doc:`signoff_make_2` and :doc:`signoff_make_3` the first and second attempts at
release 1.2's. :doc:`eco_function_1` records the eco variant's
bench, coverage and mutants on the patched RTL of the pool exhaustion interrupt. :doc:`eco_routing_1` records the test of routing only the
changed nets of an ECO. :doc:`metal_eco_2` and :doc:`metal_eco_3` record the change on development bases, and :doc:`top_route_9` the clean
build's top carried on from its tree with the fixes that its first attempt needed. :doc:`slice_route_11` and
:doc:`top_route_10` record both levels laid out from the RTL with the reset fixes and the interrupt, and
:doc:`netlist_checks_4` the project's scripts on that pair; :doc:`signoff_make_4` rebuilt the pair from a clean
checkout. :doc:`signoff_make_5` built both levels from the RTL whose pause flops all take a fixed value in reset,
:doc:`slice_route_12` and :doc:`top_route_11` record them, and :doc:`netlist_checks_5` the project's scripts on them.
:doc:`signoff_make_6` rebuilt both levels from a clean checkout with the route ECO of :doc:`top_route_12`, and
:doc:`netlist_checks_6` records the project's scripts on that pair.

Each row is one run of the flow or of a synthesis count. Timing is setup at the slow corner (SS, 0.63 V, 100 C) on
placement parasitics with ideal clocks, 5% OCV and 30 ps uncertainty, unless the record says otherwise. Hold is
the worst slack over both corners before any hold repair. Area is the standard-cell area with taps and macros
against the core.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - commit
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2), utilization
   * - :doc:`slice_count`
     - slice
     - synthesis at ``GROUPS_PER_PORT`` 4 to 8
     - c5e91a7
     - not timed
     -
     -
     -
     -
     - 21,621 to 29,780
     -
   * - :doc:`slice_place_1`
     - slice
     - detailed placement
     - c5e91a7
     - -106.3
     - -1,550
     - -0.3
     - not routed
     - not routed
     - 25,469
     - 4,048 of 10,016, 40.4%
   * - :doc:`slice_place_2`
     - slice
     - detailed placement
     - not committed
     - -112.6
     - -3,557
     - -0.2
     - not routed
     - not routed
     - 25,887
     - 4,100 of 8,245, 49.7%
   * - :doc:`slice_place_3`
     - slice
     - detailed placement
     - not committed
     - -84.8
     - -2,092
     - -0.4
     - not routed
     - not routed
     - 25,278
     - 4,026 of 8,245, 48.8%
   * - :doc:`slice_place_4`
     - slice
     - detailed placement
     - 3705368
     - +5.2
     - 0
     - -0.4
     - not routed
     - not routed
     - 24,350
     - 3,960 of 8,245, 48.0%
   * - :doc:`top_place_1`
     - top
     - detailed placement
     - 3705368
     - +13.8
     - 0
     - +34.1 (SS)
     - not routed
     - not routed
     - 7,924
     - 971 of standard cells, die 171.57 x 481.86
   * - :doc:`slice_route_1`
     - slice
     - detailed routing, stopped (folder removed)
     - bbe38ec
     - -14.3 (global route)
     - -23.4
     - +10.0 (after the tree)
     - 0
     - 4 (router)
     - not counted
     - not measured
   * - :doc:`slice_route_2`
     - slice
     - detailed routing
     - 1583f71
     - -14.3 (global route)
     - -23.4
     - +10.0 (after the tree)
     - 0
     - 0 (router)
     - not counted
     - not measured
   * - :doc:`slice_route_3`
     - slice
     - GDS, sign-off layout and timing checks
     - c36e645
     - -46.4 (sign-off, SS)
     - -368.7
     - +6.9 (sign-off, FF)
     - 0
     - 0 (sign-off routing check)
     - 25,622
     - 4,121 of 8,245, 50.0%
   * - :doc:`slice_route_4`
     - slice
     - GDS, whole sign-off run
     - e51ad2a
     - -25.9 (sign-off, SS)
     - -210.3
     - +5.6 (sign-off, FF)
     - 0
     - 0 (sign-off drc and routing)
     - 25,507
     - 4,101 of 7,631, 53.7%
   * - :doc:`slice_route_5`
     - slice
     - GDS, whole sign-off run
     - 6d854a1
     - -27.3 (sign-off, SS)
     - -503.9
     - +8.5 (sign-off, FF)
     - 0
     - 0 (sign-off drc and routing)
     - not counted
     - 4,111 of 7,631, 53.8%
   * - :doc:`slice_route_6`
     - slice
     - GDS, Vt swap, whole sign-off run
     - 7157790
     - +12.3 (sign-off, SS)
     - 0
     - +5.9 (sign-off, FF)
     - 0
     - 0 (sign-off drc and routing)
     - 25,803
     - 4,130 of 7,631, 54.1%
   * - :doc:`slice_route_7`
     - slice
     - GDS, whole sign-off run
     - 3ff0002
     - +0.2 (sign-off, SS)
     - 0
     - +5.4 (sign-off, FF)
     - 0
     - 0 (sign-off drc and routing)
     - 25,849
     - 4,133 of 7,631, 54.2%
   * - :doc:`top_route_1`
     - top
     - GDS, whole sign-off run
     - bb99e4f
     - -510.6 (sign-off, SS)
     - -4,883
     - -4.5 (sign-off, FF)
     - 3 (CUGR)
     - 26 (router), 4 shorts
     - 8,299
     - not measured
   * - :doc:`top_route_2`
     - top
     - GDS and whole sign-off run
     - e6ac302
     - +5.9 (global route, SS, one corner)
     - 0
     - +20.0 (global route, FF, one corner)
     - 2 (CUGR)
     - 18 (router)
     - not counted
     - not measured
   * - :doc:`top_route_3`
     - top
     - GDS and whole sign-off run
     - 6ff666b
     - +35.5 (sign-off, SS)
     - 0
     - -6.3 (sign-off, FF)
     - 2 (CUGR)
     - 1 (router)
     - not counted
     - not measured
   * - :doc:`slice_route_8`
     - slice
     - GDS and whole sign-off run
     - 6ff666b
     - +2.5 (sign-off, SS)
     - 0
     - +6.8 (sign-off, FF)
     - not read
     - 0 (router)
     - not counted
     - 3,565.8 (cell area)
   * - :doc:`top_eco_1`
     - top
     - route ECO on top route 3 to GDS, sign-off slack, electrical, routing, lvs, clocks
     - 6ff666b and the ECO stage
     - +35.4 (sign-off, SS)
     - 0
     - +5.5 (sign-off)
     - not run
     - 1 (router)
     - 11,519
     - not measured
   * - :doc:`slice_route_9`
     - slice
     - GDS and whole sign-off run, SIGNOFF PASS
     - d7ba552 (run), 97117d3 (sign-off)
     - +2.1 (sign-off, SS)
     - 0
     - +6.4 (sign-off, FF)
     - 0 (FastRoute)
     - 0 (router)
     - not counted
     - 3,570.8 (cell area)
   * - :doc:`top_route_4`
     - top
     - GDS and whole sign-off run
     - cf5f37e (run), 97117d3 (sign-off)
     - +24.2 (sign-off, SS)
     - 0
     - +7.2 (sign-off)
     - 4 (CUGR)
     - 0 (router)
     - not counted
     - 1,520.8 (cell area)
   * - :doc:`top_route_4` (trials)
     - top
     - global route, stopped
     - 16efe14 and the version before it
     - -109 at the slice ports (all tree buffers moved); +49.8 (register trees only), ``scan_enable`` held at 0
     -
     - -56.4 (flow, FF)
     - 3 (CUGR)
     - not run
     - not counted
     - not measured
   * - :doc:`top_route_5` (ECO 1)
     - top
     - GDS and whole sign-off run
     - 16efe14 (run), 2a763c2 (sign-off)
     - +6.0 (sign-off, SS); 38 slew misses on scan-enable pins
     - 0
     - +12.2 (sign-off)
     - 1 (CUGR's total wire overflow, at one edge)
     - 0 (router)
     - 11,987 (routed targets, ECO 2)
     - 1,512.5 (cell area)
   * - :doc:`top_route_5` (ECO 2)
     - top
     - GDS and whole sign-off run (OPEN: ir, drc)
     - 16efe14 to the detailed route, dba310a (ECO), 8173dc0 (sign-off)
     - +6.0 (sign-off, SS)
     - 0
     - +12.2 (sign-off)
     - 1 (CUGR's total wire overflow, at one edge)
     - 0 (router)
     - 11,987 (routed targets)
     - 1,512.5 (cell area)
   * - :doc:`top_route_6`
     - top
     - GDS and whole sign-off run (OPEN: ir, drc, both 'tool:' rows)
     - cf602c3 and the route ECO of 4823890 (run), eb91bb6 (sign-off)
     - +26.1 (sign-off, SS, derated slice views); flat +2.1, +20.9 across the boundary
     - 0
     - +7.9 (sign-off); flat +6.4
     - 1 (CUGR's total wire overflow, at one edge)
     - 0 (router); drc M4.W.3 613 ('tool:' row)
     - 12,646 (routed targets)
     - 1,561.5 (cell area)
   * - :doc:`top_route_5` (slice trial)
     - slice
     - first detailed-routing pass, stopped
     - 97117d3 and trial layer adjustments
     - not timed
     -
     -
     - 0 (FastRoute)
     - 9,929 after pass 0
     - not counted
     - not measured
   * - :doc:`signoff_make_1`
     - slice
     - GDS and whole sign-off run, SIGNOFF PASS (``make signoff`` from a clean checkout)
     - bf54a34
     - +2.1 (sign-off, SS)
     - 0
     - +6.4 (sign-off, FF)
     - 0 (FastRoute)
     - 0 (router)
     - 25,610 (sign-off placed cells)
     - 3,570.8 (cell area)
   * - :doc:`signoff_make_1`
     - top
     - GDS and whole sign-off run (OPEN: ir, drc, both 'tool:' rows; ``make signoff`` from a clean checkout)
     - bf54a34
     - +26.1 (sign-off, SS); flat +2.1, +20.9 across the boundary
     - 0
     - +7.9 (sign-off); flat +6.4
     - 1 (CUGR's total wire overflow, at one edge)
     - 0 (router); drc M4.W.3 613 ('tool:' row)
     - 12,646 (routed targets)
     - 1,561.5 (cell area)
   * - :doc:`slice_route_10`
     - slice
     - GDS and whole sign-off run with spare cells (FAIL: grid, ir, the spares' supply pins; development run)
     - 7241b8a (run), be34b7f (sign-off)
     - +4.3 (sign-off, SS)
     - 0
     - +5.5 (sign-off, FF)
     - 0 (FastRoute)
     - 0 (router); drc passes
     - 25,829 (216 spares and ties)
     - 3,592.1 (cell area), 54.22%
   * - :doc:`top_route_7`
     - top
     - GDS with spare cells on release 1.1's slice views; whole sign-off run (FAIL: grid, electrical, slack, record)
     - bfbd173, route ECO of eef3efd
     - -8.5 (sign-off, SS)
     - -128.6 (26 endpoints)
     - +5.1 (route ECO, FF)
     - not read
     - 0 (router)
     - 14,064 (938 spares and ties)
     - 1,691.4 (cell area)
   * - :doc:`metal_eco_1`
     - top
     - ECO trial on top route 7's detailed route: patch found, mapped, wired, proved and routed
     - 31844b3
     - not timed
     -
     -
     - incremental, passed
     - 0 (router)
     - 192 spare gates and 15 spare flops taken
     -
   * - :doc:`eco_routing_1`
     - top
     - test of routing only the changed nets, on the ECO trial's database (37 nets); not a flow run
     - 3b4d7d3
     - not timed
     -
     -
     - 37 nets routed (FastRoute)
     - 0 (router); EQUAL to the scratch session on every layer
     -
     -
   * - :doc:`top_route_8`
     - top
     - route ECO in rounds on top route 7's detailed route: 8c with whole sign-off run (FAIL: routing, 8 Corner
       Spacing markers; OPEN: ir, the 'tool:' row), 8e with the router's check and three rounds (routing,
       electrical and slack pass); development runs
     - b9c2879 (8c), 7523689 (8e)
     - +2.2 (sign-off, SS, 8e)
     - 0
     - +5.7 (sign-off, FF, 8e)
     - not read
     - 0 (router); routing passes on 8e, 8 Corner Spacing markers on 8c
     - not counted (the route ECO added 81 cells)
     -
   * - :doc:`metal_eco_2`
     - top
     - the change on top route 8b: patch, changed-net routing, proof, hand-off views and readback, and the eco
       variant's first whole sign-off run (FAIL: frozen, grid, electrical, slack, routing)
     - 6a548ad (ECO stage), 990b60c (sign-off configuration)
     - -542.2 (sign-off, SS)
     - -4,299 (17 endpoints)
     - not read
     - 395 nets routed (FastRoute)
     - 0 (router); routing 114 Corner Spacing markers at sign-off
     - 192 spare gates and 15 spare flops taken
     -
   * - :doc:`metal_eco_3`
     - top
     - the change on top route 8e with the points entering the base's logic at pins with slack, flops split on
       the write decode, buffers on long nets, corner markers patched; sign-off checks of the change (slack,
       electrical, routing, frozen, equiv, rtl pass)
     - 8ae3092 (ECO stage)
     - +1.9 (sign-off, SS; base paths)
     - 0
     - +5.5 (sign-off, FF)
     - 377 nets routed (FastRoute)
     - 0 (router); routing clean at sign-off
     - 191 spare gates (20 BUFx2) and 15 spare flops taken
     -
   * - :doc:`top_route_9`
     - top
     - the clean build's top from its tree: straight legs on M7 at global route (9a), the branch register moved in
       the route ECO (9b); sign-off checks slack, electrical, routing and clocks pass on 9b; the change on 9a fails
       slack and electrical; development runs
     - 55e6d1e (9a), 6a7a726 (9b)
     - +14.8 (sign-off, SS, 9b)
     - 0
     - +6.4 (sign-off, FF, 9b)
     - 17 legs guided on M7; all 17 routed on M7
     - 0 (router); routing passes
     - not counted (the route ECO added 21 cells)
     -
   * - :doc:`signoff_make_3`
     - slice
     - GDS, whole sign-off run SIGNOFF PASS and release run SIGNOFF PASS (``make signoff`` from a clean checkout)
     - a61ae35 (moved to 55e6d1e, 6a7a726, ef3857e)
     - +5.3 (sign-off, SS)
     - 0
     - +6.5 (sign-off, FF)
     - 0 (FastRoute)
     - 0 (router)
     - 25,829 (routed targets)
     - 3,592.1 (cell area), 54.22%
   * - :doc:`signoff_make_3`
     - top
     - GDS and whole sign-off run (OPEN: ir, drc, both 'tool:' rows); the change's run FAILs slack and electrical;
       ``make ir-map`` fails (gap joints, fixed after)
     - a61ae35 (moved to 55e6d1e, 6a7a726, ef3857e)
     - +14.8 (sign-off, SS); change -139.8
     - 0; change -534.4 (11 endpoints)
     - +6.4 (sign-off, FF)
     - 17 legs guided on M7
     - 0 (router); drc M4.W.3 466 ('tool:' row)
     - 13,481 (routed targets)
     - 1,645.5 (cell area)
   * - :doc:`metal_eco_4`
     - top
     - the change on the clean base and two trials of the patch's mapping (NAND and NOR only; cofactors kept);
       development runs, not committed
     - 6a7a726 and trials
     - -86.1 (best trial, sign-off, SS); -502.8 (both changes)
     - 6 endpoints
     - +6.1 (sign-off, FF)
     - 392 to 496 nets routed (FastRoute)
     - not read
     - 198 to 292 spare gates and 15 spare flops taken
     -
   * - :doc:`slice_route_11`
     - slice
     - GDS and whole sign-off run, the pause generator's reset fix (SIGNOFF PASS)
     - c72bda6
     - +11.3 (sign-off, SS)
     - 0
     - +3.6 (sign-off, FF)
     - 0 (FastRoute)
     - 0 (router); drc passes
     - 25,830 (216 spares and ties)
     - 3,573.3 (cell area), 53.97%
   * - :doc:`top_route_10`
     - top
     - GDS and whole sign-off run from the RTL with the interrupt and the AXI handshake fix, route ECO five times
       (10e: SIGNOFF OPEN on the two 'tool:' rows)
     - 502222e (flow), b685e29 (10e's route ECO)
     - +12.3 (sign-off, SS)
     - 0
     - +10.6 (sign-off, FF)
     - 3 (global route)
     - 0 (router); drc M4.W.3 554 ('tool:' row)
     - 13,696 (routed targets)
     - 1,671.1 (cell area)
   * - :doc:`netlist_checks_4`
     - both
     - the project's scripts on slice route 11 and top route 10e (all pass)
     - b685e29
     - +7.4 (flat, SS)
     - 0
     - +3.6 (flat, FF)
     - not read
     - not read
     - 220,336 (whole block)
     - 53.97% (slice)
   * - :doc:`signoff_make_4`
     - both
     - ``make signoff`` from a clean checkout: both levels byte for byte as slice route 11 and top route 10e, every
       check and script (status 0)
     - 5312241
     - +11.3 (slice), +12.3 (top), sign-off, SS
     - 0
     - +3.6 (slice), +10.6 (top), sign-off, FF
     - 0 (FastRoute), 3 (top, global route)
     - 0 (router); top drc M4.W.3 554 ('tool:' row)
     - 220,336 (whole block)
     - 53.97% (slice)
   * - :doc:`slice_route_12`
     - slice
     - GDS, whole sign-off run and ``--release`` run, pause flops with a fixed reset value (SIGNOFF PASS)
     - 0162351 (flow), aede3f2 (release run)
     - +0.9 (sign-off, SS)
     - 0
     - +6.9 (sign-off, FF)
     - 0 (FastRoute)
     - 0 (router); drc passes
     - 26,058 (216 spares and ties)
     - 3,609.5 (cell area), 54.44%
   * - :doc:`top_route_11`
     - top
     - GDS and whole sign-off run on slice route 12, route ECO six times (11f: SIGNOFF OPEN on the two 'tool:' rows)
     - 0162351 (flow), 018166d (11f's route ECO)
     - +2.7 (sign-off, SS)
     - 0
     - +6.2 (sign-off, FF)
     - not read
     - 0 (router); drc M4.W.3 617 ('tool:' row)
     - 14,288 (routed targets)
     - 1,711.4 (cell area)
   * - :doc:`netlist_checks_5`
     - both
     - the project's scripts on slice route 12 and top route 11 (flat timing fails hold at FF, the rest pass)
     - 018166d
     - +5.7 (flat, SS)
     - 0
     - -7.2 (flat, FF)
     - not read
     - not read
     - 222,752 (whole block)
     - 54.44% (slice)
   * - :doc:`signoff_make_5`
     - both
     - ``make signoff`` from a clean checkout of 0162351: the slice to sign-off, the top to its route ECO, which
       stopped; the top finished in the same clone after five fixes
     - 0162351, 018166d
     - +0.9 (slice), +2.7 (top), sign-off, SS
     - 0
     - +6.9 (slice), +6.2 (top), sign-off, FF
     - not read
     - 0 (router); top drc M4.W.3 617 ('tool:' row)
     - 222,752 (whole block)
     - 54.44% (slice)
   * - :doc:`top_route_12`
     - top
     - route ECO with the clk inputs' hold against the flat reference and CUGR in its scratch session; trials
       12a to 12d on top route 11's detailed route, final = 12d (SIGNOFF OPEN on the two 'tool:' rows)
     - 42ba724
     - +2.3 (sign-off, SS)
     - 0
     - +10.1 (sign-off, FF)
     - not read
     - 0 (router); drc M4.W.3 595 ('tool:' row)
     - 14,282 (routed targets)
     - 1,710.2 (cell area)
   * - :doc:`netlist_checks_6`
     - both
     - the project's scripts on slice route 12 and top route 12 (every script passes, bad inputs fail)
     - 42ba724
     - +5.7 (flat, SS)
     - 0
     - +6.0 (flat, FF)
     - not read
     - not read
     - 222,746 (whole block)
     - 54.44% (slice)
   * - :doc:`signoff_make_6`
     - both
     - ``make signoff`` from a clean checkout of 42ba724, both levels and every script
     - 42ba724
     - +0.9 (slice), +2.3 (top), sign-off, SS
     - 0
     - +6.9 (slice), +10.1 (top), sign-off, FF
     - not read
     - 0 (router); top drc M4.W.3 595 ('tool:' row)
     - 222,746 (whole block)
     - 54.44% (slice)
