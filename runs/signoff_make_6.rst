Make signoff 6: the route ECO's port hold and CUGR, from a clean checkout
=========================================================================

``make signoff`` in a fresh clone of 42ba724 with an empty build folder, started at 06:19 on the machine's 15 cores
(slice at 14 threads, top at 10). Until 07:50 trials of the top's route ECO ran beside it in another clone, at a
lower priority (:doc:`top_route_12`). The make ended at 10:32 with status 0, after 4 h 13 min.

Slice
-----

Synthesis at 06:19, GDS at 09:01, views next. The detailed route, the final database, netlist and DEF are byte for
byte those of :doc:`slice_route_12` (``cmp``). Its whole sign-off run in the make::

   signoff run signoff/mmu_slice.toml --record
   figures: bench_enqueues_per_cycle=16 synth_cells=24829 ... cell_area_um2=3609.5 ... power_mw=43.464
            period_ns=0.943 setup_slack_ns=0.000916 hold_slack_ns=0.006887 timed_endpoints=20943
   SIGNOFF PASS mmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

Detailed route before the ECO at 09:44, byte for byte that of :doc:`top_route_11` (``cmp``). The route ECO ran two
rounds (round 1: setup +2.3 ps, hold +8.1 ps on its extraction; round 2: +2.3 ps and +10.1 ps, no slew or load
miss) and wrote its database at 09:58; the ECO database, final database, netlist and DEF are byte for byte those of
trial 12d in :doc:`top_route_12` (``cmp``). GDS at 09:59.

::

   signoff run signoff/mmu_top.toml --record
   OPEN  ir    drop/VDD 2.7049 % (at most 1.9), 18.9 mV at u_slice_7; drop/VSS 2.887 % at u_slice_3 [open: tool: ...]
   OPEN  drc   rule/M4.W.3: 595 on the 157 windows drawn [open: tool: ...]; every other rule passes
   figures: bench_enqueues_per_cycle=16 synth_cells=6345 ... cell_area_um2=1710.2 wire_length_um=2.0802e+05
            power_mw=352.08 period_ns=0.943 setup_slack_ns=0.002274 hold_slack_ns=0.010147 timed_endpoints=12405
   SIGNOFF OPEN mmu_top-base (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt,
   faults, record

Project scripts
---------------

Every script passed with its bad inputs failing as listed (:doc:`netlist_checks_6`), the four-state check among
them, run by the make beside the top's flow.

Not run on these databases: the top's ``--release`` run, ``make handoff`` and ``make handoff-readback``. The
slice's ``--release`` run at aede3f2 (:doc:`signoff_make_5`) was made on the same slice database.
