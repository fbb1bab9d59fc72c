Release 1.0
===========

Release 1.0 is commit 93cbfb6. It is made from the best routed databases, and the design is not
signed off as a whole: the slice says SIGNOFF PASS, and the top has two open sign-off items and misses two of the
project's own checks, listed below.

Databases
---------

Both levels' final databases lie in one build folder, built stage by stage, with stops between stages:

.. list-table::
   :header-rows: 1

   * - level
     - database
     - made by
   * - ``mmu_slice``
     - slice route 9
     - the slice flow at d7ba552, ``make slice-gds`` and ``make views`` (slice_route_9)
   * - ``mmu_top``
     - top route 5 after its route ECO 2
     - the top flow at 16efe14 to its detailed route on slice route 9's views, then the route ECO with the
       far-load lookup fix of dba310a, fill and finish (top_route_5)

The flow files at 93cbfb6 are those that made the slice, and those that made the top's ECO. The top's global
route and detailed route ran with the ``route.tcl`` of 16efe14, whose far-load repair skipped pins with brackets
in their names; a build from 93cbfb6 would apply the fix there too. ``make signoff`` from a clean checkout at
93cbfb6 was not run, so this release does not show that the committed files rebuild these databases.

Release runs
------------

Both whole runs with ``--release`` at 93cbfb6, in a checkout with no change, on the release databases in the
build folder above, each into a folder of its own (``--out``), at 6 jobs, side by side:

::

   signoff run signoff/mmu_slice.toml --release
   SIGNOFF PASS mmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (23 min)

   signoff run signoff/mmu_top.toml --release
   FAIL  ir           0 of 2 items passed   drop/VDD 2.7013 % (at most 1.9), drop/VSS 2.8823 % (at most 1.9)
   FAIL  drc          3 of 4 items passed   rule/M4.W.3: 523 markers
   SIGNOFF FAIL mmu_top (not signed off): 28 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt,
   faults                                                                                         (50 min)

With ``--release`` nothing may be open, so the top's two pending rows count as failures; every other check passes
at both levels, the ``record`` check among them (15 items at the slice and 16 at the top, against
``runs/signoff.csv``). The top's figures are those of its recorded run: setup +5.98 ps at SS, hold +12.2 ps at FF, 351.21 mW.

Runs behind the figures
-----------------------

.. list-table::
   :header-rows: 1

   * - figures
     - run
     - commit
   * - slice sign-off, every check (SIGNOFF PASS, 28 checks), ``runs/signoff.csv`` slice rows
     - slice_route_9 (whole run again in the release build folder, the same verdict and figures)
     - 97117d3, and 22100b9 in the release build folder
   * - top sign-off, every check (SIGNOFF OPEN, 27 checks pass), ``runs/signoff.csv`` top rows
     - top_route_5, sign-off of ECO 2
     - 8173dc0
   * - scan flush, BIST on the netlists, routed targets, nested macros, four-state, and their bad inputs
     - netlist_checks_2
     - 2a763c2 and 8173dc0
   * - flat timing of both levels in every mode at SS and FF
     - flat_timing_3
     - 8173dc0
   * - IR map at 1.25 times, both rails and both levels, with the table by region
     - ir_map_2
     - 8173dc0
   * - hand-off views and listing
     - handoff_2 (again at 93cbfb6, the same checksums)
     - 8173dc0 and 93cbfb6
   * - clock arrivals of the top's and the slices' flops at SS and FF
     - ``flow/mmu_top/clock_report.tcl`` on top route 5 (doc/integration.rst, Clocks)
     - 8173dc0
   * - bench, coverage and mutants at both levels
     - the whole sign-off runs above; coverage_1 and mutants_2 for the survivors and exclusions
     - as above

Misses and items not closed
---------------------------

- ``mmu_top`` ``ir``: 2.70% VDD and 2.88% VSS against the top's share of 1.9% (``signoff/pending``). The plan shows
  the required 50 um bump array cannot meet that share; a denser bump array or another share is a requirement
  decision.
- ``mmu_top`` ``drc`` M4.W.3: 523 markers on the slices' via pads over the nested register files, read by the
  command without those macros' pins (a 'tool:' row); ``make nested-macros`` finds none on the same GDS.
- Flat timing (``make flat-timing``): setup -27.3 ps at SS in func and mbist on 30 endpoints inside slice 7 behind
  ``credit_valid[15]``; the slice's Liberty view leaves its internal paths outside the top's OCV derates, so the
  sign-off run reads the path at +6.0 ps (flat_timing_3). It ran as three calls, one mode each.
- IR map (``make ir-map``): IR MAP FAIL, VSS 6.11% at one band station in the gap between slices 5 and 6; its VDD
  pass rests on a slice power of 15.7 mW against sign-off's 43.41 mW (ir_map_2).
- CI time: in a fresh clone at 93cbfb6 on an idle machine, ``.ci/run`` passed in 19 min 40 s (ci_1, rehearsal
  7), 20 s inside the 20 minutes; the CI of the landing before, with the previous order of its flow part, took
  1,560 s. The CI that runs on landing gives the figure of record.

Not run
-------

- ``make signoff`` from a clean checkout at 93cbfb6 (above).
- The hand-off views were not read back into a chip-level tool.
- The slice routing trial with stronger global-route layer adjustments (top_route_5) is not in the flow, and the
  fixes that flat_timing_3 and ir_map_2 name were not tried.
