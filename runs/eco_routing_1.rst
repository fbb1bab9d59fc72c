ECO routing 1: routing only the changed nets
=============================================

Development test of ``flow/common/route_changed.tcl`` (with ``route_scratch.tcl`` and ``route_compare.py``), on the
database of the ECO trial (:doc:`metal_eco_1`, top route 7's detailed route), at 4 threads. It is not a flow run.

Why
---

A detailed route on the routed top goes over the whole die in every pass, however small the change. In the ECO
trial the router took 1 h 41 min at 6 threads for 192 gates and 15 flops, 43 and 40 minutes of it in the first
two passes; the route ECO of top route 7 took 1 h 32 min for 78 cells. Both stages now route only the nets that
they changed: the patched design goes to a DEF, a scratch session reads it, makes every other net special with its
wire's shapes as special boxes (which the router never moves and routes around), routes the changed nets globally
and in detail, and writes them back as DEF routing. The database then gets those wires through the wire encoder,
as ``read_def`` builds them, and no other wire of it is touched. Last, ``route_compare.py`` (KLayout) merges every
wire, special wire and via of the routed database's DEF and of the scratch session's DEF on each layer and wants
them equal: the router saw every held shape where the database has it, and the changed nets came back as routed.

Test
----

A script took every 400th routed signal net of the trial's base database by name (37 nets), removed their wires and
called ``route_changed_nets`` on them.

::

   [INFO FLW-1132] route scratch: 31244 patches read from the DEF
   [INFO FLW-1123] route scratch: 15273 nets held as 240667 special shapes, 37 nets to route
   [INFO GRT-0014] Routed nets: 37                       (3 s)
   detailed routing: 12, 0 violations                     (19 min 15 s at 4 threads)
   [INFO FLW-1116] route_changed_nets: 37 nets routed, 37 wires written, 0 router violations
   M2: 41601 and 41601 polygons; only in the first 0 (0 dbu2), only in the second 0 (0 dbu2)
   ... every layer from M1 to M9 and V1 to V8 the same
   EQUAL
   [INFO FLW-1118] route_changed_nets: the routed database has the scratch session's shapes on every layer
   route_changed_nets took 1272 s

The 37 nets' routing in the database's DEF was also compared as text with the scratch session's: the same for all
37. The router still visits the whole die in each pass (8 to 10 minutes a pass at 4 threads here), but it has only
the changed nets to route, and it converged in two passes.

The comparison failing on a bad input
--------------------------------------

The first version held each net by the database's wire path iterator alone, which leaves out the router's patches
(``RECT`` in a DEF). ``route_compare.py`` on that version's result (the routed database against its scratch
session) failed, as it must: the patches were missing from the held shapes, so the router had not seen them.

::

   M2: 41601 and 41601 polygons; only in the first 18029 (2918358 dbu2), only in the second 0 (0 dbu2)
     (131494,361638;131494,361656;131503,361656;131503,361638) props={}
   M3: 42768 and 42768 polygons; only in the first 1749 (177642 dbu2), only in the second 0 (0 dbu2)
   M4: 28306 and 28306 polygons; only in the first 3227 (2019936 dbu2), only in the second 0 (0 dbu2)
   M5: 8163 and 8163 polygons; only in the first 2856 (1530312 dbu2), only in the second 0 (0 dbu2)
   M6: 9198 and 9198 polygons; only in the first 1093 (468448 dbu2), only in the second 0 (0 dbu2)
   M7: 2156 and 2156 polygons; only in the first 11 (3872 dbu2), only in the second 0 (0 dbu2)
   DIFFERENT                                                           (exit status 1)

The patch at (131494, 361638) is ``NEW M2 ( 131517 361647 ) RECT ( -23 -9 0 9 )`` of a held net, of which only the
part under the via's enclosure had been held. The scratch session now reads the patches from the DEF's text (and
stops if one is not in the form it reads), and the test above passed with them.

Limits
------

- The clock nets' non-default rule (double spacing) is not carried into the scratch session: a changed net may pass
  a clock wire at the kit's spacing. The kit's rules are kept (the sign-off command's drc judges them), the clock
  tree's own rule is not.
- The router reports its violations against the held shapes; violations among held shapes alone were there before
  the change.
