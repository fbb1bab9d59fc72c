Make signoff 2: release 1.2 from a clean checkout, first attempt
================================================================

``make signoff`` in a fresh clone of commit 9ad0e0e with an empty build folder, started at 18:42 on the machine's
15 cores (slice at 14 threads, top at 10), beside the development work of :doc:`metal_eco_3` in another folder.
It stopped in the top's route ECO; the slice is built and signed off.

The clone was moved forward four times while it ran, each time before any stage that reads the changed files:

.. list-table::
   :header-rows: 1

   * - time
     - commit
     - what changed
     - running then
   * - 20:30
     - 0cece62
     - ``flow/eco``, ``flow/common/route_changed.tcl`` (corner patches, off outside the change's stage), tests,
       the plan
     - the slice's detailed route; the top's flow had not started
   * - 22:05
     - 8ae3092
     - ``flow/eco/patch.py``, the plan
     - the top's detailed route
   * - 22:44 to 23:17
     - cb40f54, 4a1e008, ab0c627
     - records, README, ``signoff/pending`` (the change's rows removed)
     - the top's route ECO

No file that the slice's stages, the views or the top's stages up to its route ECO read differs between 9ad0e0e and
ab0c627.

Slice
-----

Synthesis at 18:42, GDS at 21:10 (2 h 28 min at 14 threads on a loaded machine), views at 21:11. Detailed
routing: 14168, 3526, 2631, 234, 45, 6, 0 violations.

::

   signoff run signoff/mmu_slice.toml --record
   SIGNOFF PASS mmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +5.3 ps at SS, hold +6.5 ps at FF, utilization 54.2% (cell area 3,592.1 um2 with the spares and macros
against the core of 7,631.3 um2), static drop 0.343%, 43.45 mW, drc clean, mutants 29 of 30 and 20 of 20 in control
logic. ``make four-state`` passed, with its bad input failing.

Top
---

Synthesis at 21:12 and the detailed route before the ECO at 22:22. The route ECO's first round routed its changed
nets and left two Corner Spacing markers after three rounds of the router's check; its second round added 29
cells, routed 133 nets, found 14 markers and stopped while routing their 25 nets again:

::

   [ERROR FLW-1128] route scratch: net4644: TAPER in its routing is not read

``net4644`` is the clock net from a slew repair buffer to the register tree's root, with the tree's non-default rule.
A marker on it put it among the nets to route again, and the scratch router wrote TAPER segments near its pins,
which the wire-code reader did not accept. ``make`` then ran the remaining targets with ``-k``: the top's
sign-off, the change and every script on the top failed for want of the top's database, and ``make signoff`` ended
with status 1 at 23:33.

The reader now takes a TAPER segment as the path it is (260e82f): on ASAP7 the rule's widths are the layers' own
and only its spacing is double, and the comparison with the scratch session's shapes judges every width. The
clone was moved to 260e82f at 23:34 and the top's flow started again from its route ECO with
``make signoff-top-flow``, the step of ``make signoff`` that had failed.

``signoff run signoff/mmu_slice.toml --release --out build/release/mmu_slice`` in the clone at ab0c627, on the same
slice databases and the ``runs/signoff.csv`` that the slice's recorded run wrote there:

::

   PASS  record       15 of 15 items passed
   SIGNOFF PASS mmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's detailed route is much worse here than on the development tops. The route ECO's first extraction reads
-345.7 ps of setup at SS (top route 8e: -27.5 ps), with far-load slew of 641 ps at a band station's input. After
its first round (22 cells, 51 nets routed again) the extraction read -462.3 ps, and ``sta`` on that round's
database and SPEF shows the path: slice 0's ``pool_delta[8]`` through the band stations n3, n1 and n0 of its leg,
with 228 ps and 193 ps of wire delay on two leg segments after a far-load buffer of that round
(``far_load_eco1_07484``, BUFx8, 33.7 fF) and to the next station, then the pool adder, to
``u_pools.g_pool[1].north_part[9]``; TNS -7,947 ps. The legs are the band's repeater stations, which the flow
places and locks before global placement. Their layers differ: in this build's routed database before the ECO
the leg from station n3 to n1 of ``pool_delta[8]`` runs 115.3 um on M3 and 137.1 um on M2, and the leg from n1 to
n0 57.6 um on M3 and 136.2 um on M2, where top route 8e runs the same legs on M7 (114.5 um and 57.6 um). Global
route already saw them slow: its far-load repair met 15 legs at 406 to 520 ps of slew (``FLW-1062``). The guides of the n3 to n1 leg in this build's
``route.guide`` lie on M1 to M3 only (top route 8e's reach M7). Read from the scripts, not yet from a run: the
far-load repair (``repair_load_slew`` in ``route.tcl``) deliberately adds a station on a slow leg, and the
incremental global route that follows in ``global_route.tcl`` is FastRoute's, which counts M7 over the slices as
blocked; so a leg that the repair splits after CUGR would be routed again on the low layers. Which of the two
routers put these legs low, and why the legs were slow at CUGR in this build and not in top route 8e, is the next
thing to read. Over all 1,876 legs (the highest layer of each leg's guides), 1,196 reach M7 here against 1,217 in
top route 8e, and 23 legs that reach M7 there stay on M3 to M6 here, most of them slice 0's ``pool_delta`` legs
between stations n3, n1 and n0. The two builds' slice abstracts have the same pins; their obstructions differ only
in height (54.014 um here, 54.059 um there). A leg that must reach M7 is left to the global router's judgement
today.

Which router: CUGR alone, run by hand on this build's tree database with the top's routing setup
(``global_route -use_cugr`` after ``route.tcl``, 5 s), gives 1,219 legs reaching M7, the slow leg of
``pool_delta[8]`` among them on M7, and no leg that is low there while top route 8e has it on M7 but 3; the
final guides, after repair, detailed placement and the incremental FastRoute of ``global_route.tcl``, have the 23
low legs. So the incremental reroute after repair puts them low (FastRoute counts M7 over the slices as blocked).
A second full CUGR route in place of the incremental one, tried once, stopped with GRT-0076 (a clock-delay net
with no route guides). Keeping the legs' CUGR routes through the repair is the next step.

What makes those legs change: the band stations are PLACED, not locked, in the tree database, and the
``detailed_placement`` after repair in ``global_route.tcl`` moves some of them (``band_station_n1_s0_pool_delta_8``
from x 85.050 to 85.698 um, ``band_station_n1_s0_pool_delta_12`` from 86.994 to 87.642 um; the n3 and n0 stations
of the same legs and the ``access_done`` stations stay), so their legs are routed again by the incremental
FastRoute. Read from the two databases.

With the stations held (LOCKED) through that legalization, ``global_route.tcl`` run by hand on this build's tree
database (its results written outside the build): 1,876 stations held, 1,216 legs reach M7 (1,196 without, 1,217 in
top route 8e), the same three legs below M7 as CUGR alone, and the global-route estimate of setup at SS -253.8 ps
with TNS -1,696 ps, against -376.2 ps and -6,287 ps in this build's own global route. The flow now holds them
(the commit after this paragraph); the detailed route and the route ECO have not run with it, and -253.8 ps at
global route is not yet explained.

The route ECO again from 260e82f: its first round left 2 Corner Spacing markers after three rounds of routing
their nets again (5, 2, 2), its second 11 (14, 12, 11), and its third added 180 cells and routed 430 nets. The
patches of the change's stage were then tried by hand on the second round's routed DEF and markers
(``patch_corners`` with the check session, as ``route_changed.tcl`` runs them): 11 patched, and 4 markers left, all
end-of-line spacing between one patched net and its neighbour on the same track, which the loop then routes again.
The top's route ECO now patches corner markers too (the commit after this record's first version); the clone keeps
260e82f, so this attempt's top has the route ECO without patches.

The rerun finished the top's flow at 00:56 (route ECO round 3 added 180 cells and routed 430 nets; its last
extraction read -428.9 ps of setup at SS and -14.4 ps of hold at FF, 11 markers left). The top's checks were then
run by hand on it (``signoff run signoff/mmu_top.toml --only slack,electrical,routing,grid,ir,drc,lvs,clocks
--out build/signoff_top_diag``), not as ``make signoff``'s recorded run:

::

   FAIL  slack       setup/func/SS -428.9 ps, u_slice_0/pool_delta[2] to u_pools.g_pool[0].north_part[8], 60 of
                     3364 endpoints (TNS -9.49 ns); TT -146.8 ps; hold/FF -14.4 ps (29 endpoints);
                     output_hold/FF -7.6 ps (131 of 741 outputs)
   FAIL  electrical  slew/SS: 29 pins over, worst hold7566/A 0.560 ns (at most 0.32)
   FAIL  clocks      clock slew at TT 95.2 ps on u_bridge.access_wdata[14]'s CLK (at most 60)
   FAIL  routing     Corner Spacing M2 3, M3 19; Metal Spacing M5 1 (band_leg_n0_pool_free_5 against u_slice_2)
   FAIL  drc         M2.S.6 3 and M3.S.6 14 (the routing check's corners); M4.W.3 466 (the 'tool:' row, tried
                     again: the same slice via pads over the nested register files)
   PASS  grid, lvs
   OPEN  ir          drop/VDD 2.7041%, drop/VSS 2.8869% (the 'tool:' row, tried again: the same figures as top
                     route 6)

This base is not a base to build the change on; the change's stage was not run on it.

Not done in this attempt: the top's sign-off, the change, the project's scripts on the top, the top's release run,
the hand-off. Release 1.2 needs one ``make signoff`` from a clean checkout that completes.
