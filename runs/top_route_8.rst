Top route 8: the route ECO in rounds, development run
=====================================================

Top route 7's detailed route (``5_2_route_pre_eco.odb``, on release 1.1's slice views, spares of bfbd173) with the
new route ECO of ``flow/mmu_top/route_eco.tcl``, then ORFS's fill and finish, at 8 threads. It tests the route ECO
that top route 7's sign-off failed; it is not the base of release 1.2 (the placement predates the spares' supply
fix, and the slice views are release 1.1's).

.. image:: top_route_8.png

The routed top (``flow/common/layout_picture.py`` on the final DEF).

Attempts
--------

All three start from the same extraction of top route 7's detailed route: setup -27.5 ps (func, SS), hold -44.4 ps
(FF).

- 8a, route ECO of 6a548ad's first form (setup repaired to 10 ps, ``repair_design`` after legalization, whole
  detailed route): stopped in its detailed route, since the next form routes only the changed nets.
- 8b, rounds with changed-net routing (``route_changed.tcl``): round 1 repaired setup to +10.2 ps and hold to
  +5.1 ps with 78 cells and routed 213 nets in 10 minutes; its extraction read +10.1 ps and +4.5 ps but the same two
  hold buffers as in top route 7 over the slew and load limits (``hold8029/Y`` 642 ps and 26.6 fF). The rounds'
  miss count read the report's text, which ``report_check_types`` printed instead of returning, so no second round
  ran; the count now comes from ``sta::max_slew_violation_count`` and ``max_capacitance_violation_count``. Rerun, a
  second round added 3 cells but ``repair_design`` left both hold buffers, and their far load buffers made the slew
  worse (691 ps). This database (8b) carried the metal ECO trial of :doc:`metal_eco_2`.
- 8c, with each new hold buffer whose loads lie over 10 um away moved to their mean place
  (``ECO_HOLD_BUFFER_REACH``): 16 of the 73 hold buffers moved (11 to 67 um); round 2's far-load repair buffered
  two drivers' longer wires, and the last extraction reads:

  ::

     [INFO FLW-1042] round 1, extracted, func, slow corner: setup 9.9 ps, hold 28.2 ps
     [INFO FLW-1042] round 1, extracted, func, fast corner: setup 228.5 ps, hold 4.4 ps
     [INFO FLW-1041] round 2: 3 cells added, 8 nets routed again
     [INFO FLW-1042] round 2, extracted, func, slow corner: setup 10.2 ps, hold 28.3 ps
     [INFO FLW-1042] round 2, extracted, func, fast corner: setup 228.5 ps, hold 5.9 ps

  with no slew or load miss. The route ECO took 20 minutes at 8 threads; top route 7's took 1 h 32 min at 6 for
  its detailed route alone.

Sign-off of 8c
--------------

Before the sign-off run, the spares' supply pins of this database were connected by a one-off script that does
what ``flow/common/spares.tcl`` does since be34b7f (894 spares released from dont_touch, ``global_connect``, held
again; 0 supply pins left open), and the GDS was merged again with release 1.1's slice GDS (the first merge had
taken an older slice GDS from another build folder, which the lvs check caught as 9 cells not drawn as in their
library). ``signoff run signoff/mmu_top.toml -j 6`` (variant base):

::

   PASS  slack        45 of 45 items passed
   PASS  electrical   19 of 19 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  routing      5 of 7 items passed
         fail rules/Corner_Spacing/M2: 1 ... band_leg_n0_s0_access_response_1 and far_load_eco1_net_27977 at 129.300 247.221 um
         fail rules/Corner_Spacing/M3: 7 ... _00342_ and _04337_ at 94.959 477.731 um, ...
   OPEN  ir           drop/VDD 2.7016 %, drop/VSS 2.8839 % (the 'tool:' row)

The slack and electrical misses of top route 7 are gone. The routing markers are new: every one of the 8 has a net
that the route ECO routed, against a net that the scratch session held as a special shape, and the router does not
judge corner spacing against special shapes. ``flow/common/route_check.tcl`` (21b7541) runs the router's own check
(``drt::check_drc``) around the changed nets on the routed DEF with every net regular; on this database's round 2
(216 changed nets, 17 boxes, 2 min 42 s) it found exactly these 8 markers, and each marker's nets are now routed
again; in a whole route ECO (8d below) the loop cleared them.

The run's verdict and the rest of its failures:

::

   SIGNOFF FAIL mmu_top-base (not signed off): 26 passed; failed: routing, drc, record; open: ir
   FAIL  drc   fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (129.30, 247.22)
               fail rule/M3.S.6: 4 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (133.15, 241.82), ...
               fail rule/M4.W.3: 617 ... [open: tool: ...]   (157 of the die's 784 windows)

The kit's deck flags the same corner markers (those in its sampled windows) as M2.S.6 and M3.S.6; M4.W.3 is the
'tool:' row (613 on top route 6). ``record`` fails because a development run's figures differ from
``runs/signoff.csv``, which holds release 1.1's. Mutants passed, with top route 6's two survivors.

8d: the router's check in the rounds
------------------------------------

The route ECO again from the same detailed route, with ``route_check.tcl`` after each routing (837c388's loop, at
6 threads):

::

   round 1: 78 cells added, 213 nets routed again
   [INFO FLW-1140] route check: 17 boxes around the changed nets, 8 markers with a changed net
   [INFO FLW-1140] route check: 3 boxes around the changed nets, 2 markers with a changed net     (15 nets again)
   [INFO FLW-1140] route check: 2 boxes around the changed nets, 0 markers with a changed net     (4 nets again)
   round 2: 5 cells added, 14 nets routed again; check: 0 markers
   [INFO FLW-1042] round 2, extracted, func, slow corner: setup 10.4 ps, hold 28.3 ps
   [INFO FLW-1042] round 2, extracted, func, fast corner: setup 228.3 ps, hold 5.7 ps
   [WARNING FLW-1044] round 2 left 1 slew and capacitance violators and 0 timing misses; sign-off judges them

The first check's 8 markers are exactly the 8 of 8c's sign-off run. ``signoff run ... --only
routing,electrical,slack`` on 8d after fill and finish:

::

   PASS  routing      6 of 6 items passed
   PASS  slack        45 of 45 items passed        (setup_slack_ns=0.002158, hold_slack_ns=0.005708)
   FAIL  electrical   fail slew/func/SS: 1 pins over; worst far_load_eco2_28060/A 0.3264 ns (at most 0.32)

Routing is clean. The one slew pin is the input of a far-load buffer that round 2 made, which the flow's own
extraction read the same (326 ps); the route ECO now has up to three rounds (7523689). Setup at sign-off is
+2.2 ps where the flow's extraction read +10.4 ps: the margin of 10 ps covered the difference here, with 2 ps left.

8e: three rounds
----------------

The route ECO again from the same detailed route with 7523689 (up to three rounds), at 8 threads:

::

   round 1: 78 cells added, 213 nets routed again; route check: 8, 2, 0 markers
   round 2: 5 cells added, 14 nets routed again; route check: 0 markers
   [INFO FLW-1042] round 2, extracted, func, slow corner: setup 10.4 ps, hold 28.3 ps
   round 3: 1 cells added, 2 nets routed again; route check: 1, 0 markers
   [INFO FLW-1042] round 3, extracted, func, slow corner: setup 10.4 ps, hold 28.3 ps
   [INFO FLW-1042] round 3, extracted, func, fast corner: setup 228.3 ps, hold 5.7 ps
   (no slew or load miss left)

About 44 minutes on a loaded machine. After fill and finish, ``signoff run ... -j 12 --only
routing,electrical,slack``:

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed        (setup_slack_ns=0.002158, hold_slack_ns=0.005708)
   PASS  routing      6 of 6 items passed

The route ECO's faults of top route 7 and 8c are closed on this database: slack, slew and load, and routing. The
rest of the sign-off run (drc among it) was not run on 8e; 8c's run passed everything else but its 'tool:' rows
and ``record`` (and grid, lvs once its spares' supplies were connected).
