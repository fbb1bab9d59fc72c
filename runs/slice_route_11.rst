Slice route 11: the pause generator's reset fix
===============================================

The slice's flow from the RTL of c72bda6, whose pause generator reports the change into reset's all-ones XOFF with
``pause_valid`` and keeps the refresh timer running through a reset. ``make slice-gds NUM_CORES=14`` ran in a
worktree of that commit with an empty build folder, from 15:56 to 17:02 (1 h 6 min, 50 min of it detailed routing).
The slice's other RTL files, its constraints and its flow scripts are those of the release 1.2 base builds
(signoff_make_3), and it carries the same 216 spare cells and ties. The top of :doc:`top_route_10` is built on this
slice's views.

.. image:: slice_route_11.png

The routed slice as ORFS draws it at the end of its flow (``final_all``), scaled down.

Detailed routing left 13,777, 3,033, 2,544, 214, 36, 4, 4 and 0 violations.

Sign-off
--------

``signoff run signoff/mmu_slice.toml --record`` in the run's build folder, 28 minutes beside the top's flow::

   PASS  slack corners electrical clocks sdc constrained exceptions gatesim drc lvs routing rtl equiv
         crossings power ir mutants bench coverage placement grid macros size design lock structure goals
   figures: bench_enqueues_per_cycle=16 synth_cells=24901 die_area_um2=8063.8 core_area_um2=7631.3
            cell_area_um2=3573.3 wire_length_um=1.9138e+05 power_mw=43.412 period_ns=0.943
            setup_slack_ns=0.01127 hold_slack_ns=0.003612 timed_endpoints=20943
   SIGNOFF PASS mmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2 base (signoff_make_3)
     - slice route 11
   * - synthesized cells
     - 24,878 (release 1.1's RTL, as in slice route 9)
     - 24,901
   * - cell area
     - 3,592.1 um2
     - 3,573.3 um2
   * - setup at SS, hold at FF (sign-off)
     - +5.3 ps, +6.5 ps
     - +11.3 ps, +3.6 ps
   * - power at the workload (TT)
     - 43.45 mW
     - 43.41 mW
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

The 23 more synthesized cells are the pause generator's reset branch: ``pause_valid`` and the refresh timer of each
of the four ports now take the rule's next value in reset instead of a constant.

The project's scripts on this slice are recorded with the top (:doc:`netlist_checks_4`).
