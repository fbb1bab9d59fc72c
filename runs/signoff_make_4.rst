Make signoff 4: the reset fixes and the interrupt from a clean checkout
======================================================================

``make signoff`` in a fresh clone of commit 5312241 with an empty build folder, started at 19:07 on the machine's 15
cores (slice at 14 threads, top at 10), alone on the machine but for the writing of records. No file that the build
reads differs between 5312241 and b685e29, at which slice route 11 and top route 10e were built.

Slice
-----

Synthesis at 19:07, GDS at 20:04 (57 min), views at 20:05. The tree database is byte for byte that of
:doc:`slice_route_11`, and so are the final database, netlist and DEF (``cmp``); the SPEF differs in its ``*DATE``
line only. Detailed routing: 13,777, 3,033, 2,544, 214, 36, 4, 4, 0 violations, as in slice route 11.

::

   signoff run signoff/mmu_slice.toml --record
   figures: ... synth_cells=24901 ... cell_area_um2=3573.3 ... power_mw=43.412 period_ns=0.943
            setup_slack_ns=0.01127 hold_slack_ns=0.003612 timed_endpoints=20943
   SIGNOFF PASS mmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

Synthesis at 20:06, the tree and global route by 20:15, detailed route to 20:32 (2,006, 218, 104, 0 violations),
one route ECO from the first extraction's -11.5 ps of setup and -16.5 ps of hold (82 cells, 170 nets), GDS at 20:39.
The tree, the global route, the detailed route before the ECO, the final database, netlist and DEF are byte for byte
those of :doc:`top_route_10`'s 10e (``cmp``).

::

   signoff run signoff/mmu_top.toml --record
   OPEN  ir    drop/VDD 2.7016 % (at most 1.9) at u_slice_7, drop/VSS 2.8843 % at u_slice_3 [open: tool: ...]
   OPEN  drc   rule/M4.W.3: 554 on the 157 windows drawn [open: tool: ...]; every other rule passes
   figures: ... synth_cells=6345 ... cell_area_um2=1671.1 ... power_mw=351.64 period_ns=0.943
            setup_slack_ns=0.012272 hold_slack_ns=0.01063
   SIGNOFF OPEN mmu_top-base (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt,
   faults, record

The same verdict and figures as top route 10e.

Project scripts
---------------

Every script passed and all 17 bad inputs failed as listed, with the figures of :doc:`netlist_checks_4`: four-state
in its four cases, scan flush (99 chains, 26,843 flops), BIST on both netlists, routed targets at both levels,
nested macros, flat timing (+7.4 ps setup at SS, +3.6 ps hold at FF, in every mode) and the IR map (1.547% VDD and
1.708% VSS, the top's grid 1.193% and 1.329%).

``make signoff`` ended at 21:05 with status 0, after 1 h 58 min. Not run here: the ``--release`` runs, ``make
handoff`` and ``make handoff-readback`` (those ran on the development databases, which are the same files).
