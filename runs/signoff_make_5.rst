Make signoff 5: the pause reset RTL from a clean checkout
========================================================

``make signoff`` in a fresh clone of 0162351 with an empty build folder, started at 21:39 on the machine's 15 cores
(slice at 14 threads, top at 10). 0162351 holds the pause generator whose flops all take a fixed value in reset,
with the bench of the RTL before it. The bench, model and four-state check for the new rule were written beside the
run and pulled into the clone before any sign-off run that counts (bff6c66); no file that the flow reads differs
between the two commits.

What the make did
-----------------

- Slice: synthesis at 21:39, GDS at 23:48, views by 23:49 (:doc:`slice_route_12`).
- The slice's sign-off run in the make, with the bench of 0162351, failed bench, gatesim, coverage and mutants (the
  bench checked the old reset rule) and passed the other 24 checks. The four-state check failed on the old bench
  in the same way.
- Top: synthesis at 23:49, detailed route by 00:25, then the route ECO stopped with a segmentation fault in its setup
  repair (:doc:`top_route_11`, 11a). The top's sign-off run and the scripts that read the top's final database then
  failed for want of it, and the make ended with an error at 00:41.

What followed in the same clone
-------------------------------

.. list-table::
   :header-rows: 1

   * - time
     - commit
     - step
     - result
   * - 00:00
     - bff6c66
     - ``signoff run signoff/mmu_slice.toml --record -j 4``
     - SIGNOFF PASS, 28 checks (slice route 12)
   * - 00:30
     - aede3f2
     - ``signoff run signoff/mmu_slice.toml --release -j 4 --out build/release/mmu_slice``
     - SIGNOFF PASS, 29 checks, ``record`` 15 of 15 (18 min)
   * - 00:31
     - bff6c66
     - ``make four-state four-state-bad``
     - four cases pass, three bad inputs fail as expected
   * - 01:02 to 02:37
     - d8e9551 to 018166d
     - ``make top-gds NUM_CORES=10``, five times from the route ECO on
     - :doc:`top_route_11` 11b to 11f; the sign-off runs on 11d and 11e were stopped when each failed a check
   * - 02:37
     - 018166d
     - the top's sign-off run with ``--record`` and every project script with its bad inputs
     - SIGNOFF OPEN, 27 passed, open only on the two 'tool:' rows; every script passes with its bad inputs
       failing but flat timing, which fails hold at FF (:doc:`netlist_checks_5`)

Between 0162351 and 018166d, the files that the flow reads differ only in ``flow/mmu_top/route_eco.tcl`` and
``flow/mmu_top/config.mk``, both read first by the top's route ECO, so the slice, its views and the top up to the
detailed route are those of the make. The make was not run again from the start at 018166d. Not run on these
databases: the top's ``--release`` run, ``make handoff`` and ``make handoff-readback``.
