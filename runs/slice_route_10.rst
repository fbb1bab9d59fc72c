Slice route 10: spare cells, development run
============================================

The slice's flow with the spare clusters of commit 7241b8a, built with ``make slice-gds NUM_CORES=9`` in a worktree
of that commit. Synthesis, floorplan and the placement steps before global placement were those of the release 1.1
build (signoff_make_1), copied in, since their inputs are the same; every step from global placement on ran again.
Two top runs, a sign-off run and the testbench work shared the machine, and detailed routing took about 2 h 40 min.
This run develops the spare plan. It is not the base of release 1.2, which one ``make signoff`` from a clean
checkout builds.

.. image:: slice_route_10.png

The picture shows the routed slice with its eight spare clusters in orange (``flow/eco/picture.py``, spare cells of
``spare_cells.txt``, no spare taken).

What it shows
-------------

- The clusters land where the plan puts them: 4 x 2 over the core, 27 cells each with three tie cells, 216 cells and
  22.5 um2. The one east of the watchdog macro sits against the macro's halo, as the nearest free site of its
  centre. Detailed placement moved no spare, since they are FIRM.
- Utilization is 54.22% (3,592.1 um2 of cells, 34.5 um2 of taps and 510.7 um2 of macros on 7,631.3 um2), in the band
  of 53% to 55%. Slice route 9 had 53.94%.
- The 16 spare flops joined the chains: 12 chains of 271 and 272 flops, 3,260 in all.
- Timing closed as before: setup +4.3 ps at SS, hold +5.5 ps at FF (sign-off, func), 0 router violations.

Fault found
-----------

``signoff run signoff/mmu_slice.toml`` (out ``signoff_slice`` of the run's build folder, 26 minutes) failed on
``grid`` and ``ir``::

   FAIL  grid   fail pins: 400 supply pins are on no net of their kind (global_connect ties cells that were added
                late): spare_core_0_0_invx1_1/VDD, spare_core_0_0_invx1_1/VSS, ... and 395 more
   ERROR ir     the current of spare_core_0_0_invx1_1, ... and 197 more cannot be counted, since their supply
                pins are on no supply net
   SIGNOFF FAIL mmu_slice (not signed off): 27 passed; failed: grid, ir

The spare script made each gate and tie dont_touch as it created it, and ``global_connect``, which the hook runs
after the spares, leaves a dont_touch cell alone. The 200 spare gates and ties therefore had no supply connection in
the database (the rails reach them in the layout, which is why ``lvs`` passed). CI's flow check on the globally
placed slice found the same cells (``FLOW FAIL supply: spare_core_0_0_invx1_1/VDD is not connected``). The script
now connects the supplies before it makes the cells dont_touch (be34b7f). On this run's globally placed slice with
the supplies connected so, the flow check, the target check and their bad-input tests pass.

Every other check passed: bench, coverage (100%, 100%), mutants (29 of 30), gatesim, equiv, rtl, crossings,
placement, macros, routing, lvs, drc, slack, corners, electrical, clocks, sdc, power and record.

.. list-table::
   :header-rows: 1

   * - item
     - slice route 9 (release 1.1)
     - slice route 10 (spares)
   * - cells placed, of them spares and ties
     - 25,610 (routed targets)
     - 25,829, 216
   * - utilization
     - 53.94%
     - 54.22%
   * - setup at SS, hold at FF (sign-off)
     - +2.1 ps, +6.4 ps
     - +4.3 ps, +5.5 ps
   * - chains
     - 12 of 270 and 271 flops
     - 12 of 271 and 272 flops
   * - SLVT share by count
     - 17.9%
     - 18.7%
   * - power at the workload (TT)
     - 43.41 mW
     - 43.45 mW
   * - verdict
     - SIGNOFF PASS
     - FAIL on grid and ir (the spares' supply pins)

Not run on this slice: the IR map, flat timing and the hand-off views. The top of top route 7 was built on the views
of release 1.1's slice, not on this one.
