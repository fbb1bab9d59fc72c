Make signoff 1: both levels from a clean checkout
================================================

``make signoff`` in a fresh clone of commit bf54a34, with an empty build folder, on the machine's 15 cores. It
started at 18:02 and built the slice from synthesis to GDS at 9 threads, the slice's views, and the top from
synthesis to GDS at 10 threads, with the slice's whole ``signoff`` run beside the top's flow. The top's whole run
and the project's scripts then ran side by side.

The script targets of bf54a34 did nothing: they were an implicit pattern rule on phony targets, which make never
applies, so make printed ``Nothing to be done for 'signoff-script-four-state'`` and went on. The fix (fe33e4b, a
static pattern rule) changes only the Makefile's sign-off section. It was pulled into the clone while the top's
flow ran, so the second half of the same ``make signoff`` ran the scripts with it. The four-state check, which the
first half had skipped, was run by hand in the clone with ``make signoff-script-four-state``. No file that the flow,
the views or the sign-off command read differs between bf54a34 and fe33e4b.

Slice
-----

The slice's results were compared with slice route 9's. The synthesized netlist and every database from synthesis
through the tree are the same files, byte for byte. The global route database is 40 bytes shorter with the same
log, apart from paths and times; the detailed route, the final database, DEF, netlist and SDC are again the same
files. The SPEF differs only in its date line, and the GDS, whose bytes differ, has the same geometry (KLayout's
layout comparison). Detailed routing took 129 minutes (route 9: 126), with the same violation counts in every
iteration. The views are the same files as those that top route 6 was built on.

::

   detailed routing:  13750, 3313, 2635, 210, 27, 19, 19, 0 violations        (2 h 9 min at 9 threads)
   signoff run signoff/mmu_slice.toml --record
   SIGNOFF PASS mmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run's figures leave ``runs/signoff.csv`` unchanged: setup +2.1 ps at SS, hold +6.4 ps at FF, static drop 0.343%.

Top
---

The top's databases are those of top route 6, byte for byte from placement through the detailed route before the
ECO (the synthesized netlist differs only in the source paths that Yosys writes into its attributes). The route ECO
printed the same lines as in top route 6 and added the same 7 cells.

::

   detailed routing:  1439, 157, 70, 11, 11, 0 violations
   route ECO:         [INFO FLW-1042] extracted, slow corner: setup -245.7 ps, hold 36.9 ps   (scan_enable free)
                      [INFO FLW-1042] repaired, func, slow corner: setup 24.9 ps, hold 36.9 ps
                      [INFO FLW-1042] repaired, func, fast corner: setup 262.8 ps, hold 8.2 ps
                      [INFO FLW-1041] 7 cells added, 14 nets routed again

The final database, DEF, netlist and SDC of the top are those of top route 6; the SPEF differs only in its date
line. The top's flow took from 20:55 to 22:57, the slice's whole run and the four-state check beside it.

Sign-off and scripts
--------------------

From 22:57 the top's whole run and the scripts ran side by side (``FLAT_JOBS=3``, ``IR_MAP_THREADS=4``).

.. list-table::
   :header-rows: 1

   * - target
     - result in this run
   * - ``signoff run signoff/mmu_top.toml --record``
     - SIGNOFF OPEN, 27 passed; open: ir, drc, the two 'tool:' rows, with top route 6's figures (setup +26.1 ps
       at SS, hold +7.9 ps at FF, 351.37 mW, drop 2.88% VSS, M4.W.3 613 markers); 35 minutes
   * - ``make flat-timing``
     - ``FLAT TIMING PASS``, the table of flat timing 4 to the tenth of a picosecond (func SS +2.1 ps, +20.9 ps
       across the boundary; hold FF +6.4 ps)
   * - ``make flat-timing-bad``
     - fails as expected on all three bad inputs
   * - ``make scan-flush``, ``make scan-flush-bad``
     - ``scan_flush: PASS`` (12 chains and 3,244 flops in the slice; 99 chains and 26,656 flops in the top); both
       bad inputs fail as expected
   * - ``make bist-netlist``, ``make bist-netlist-bad``
     - ``bist_netlist: PASS`` at the slice and at the top, fault-free and with the planted stuck bits; all three
       bad inputs fail as expected
   * - ``make routed-targets``, ``make routed-targets-bad``
     - ``ROUTED TARGETS PASS`` at both levels with the figures of netlist checks 3 (53.94% utilization, 12,646 top
       cells, gaps 2.87 to 3.06 um); both bad inputs fail as expected
   * - ``make nested-macros``, ``make nested-macros-bad``
     - ``NESTED MACROS PASS``; the bad input fails as expected
   * - ``make four-state``, ``make four-state-bad`` (by hand, see above)
     - ``four_state: PASS`` in all three reset orders; both bad inputs fail as expected
   * - ``make ir-map``, ``make ir-map-bad``
     - ``IR MAP PASS`` with ir_map_3's figures (worst 1.583% VDD and 1.728% VSS with both levels' drops; top
       grid 1.191% and 1.327% against 2.375%); all three bad inputs fail as expected

``runs/signoff.csv`` as written by both ``--record`` runs is the same file as before the run, so the figures of the
README stand, now from a clean rebuild.

The make ended with exit status 0 after 5 h 38 min 35 s (18:02 to 23:41). ``git status`` in the clone then showed
no change: ``runs/signoff.csv`` as written by both ``--record`` runs is the file as committed.

Not done in this run: ``make handoff`` from the clean checkout, and the release runs.
