Slice route 12: pause flops with a fixed reset value
====================================================

The slice's flow from the RTL of 0162351, whose pause generator sets every pause flop to a fixed value in reset
(``pause_valid`` 1 and the refresh timer 1, with the all-ones vector) in place of the running timer of slice route 11.
It ran as the first step of ``make signoff`` in a fresh clone of 0162351 with an empty build folder
(:doc:`signoff_make_5`), from 21:39 to 23:48 (2 h 9 min, 1 h 50 min of it detailed routing). The slice's other RTL
files, its constraints and its flow scripts are those of slice route 11.

.. image:: slice_route_12.png

The routed slice as ORFS draws it at the end of its flow (``final_all``), scaled down.

Detailed routing left 14,402, 4,127, 3,410, 425, 92, 37, 28, 13, 9, 9, 3, 3, 1, 1 and 0 violations. Routing took
1 h 50 min against 50 min for slice route 11: more iterations, each slower (16 minutes at 92 violations), a last M3
spacing marker that held through four iterations before it cleared, and bench and mutant runs at three processes
beside it for its first hour.

Sign-off
--------

``signoff run signoff/mmu_slice.toml --record -j 4`` in the clone, after it was brought to bff6c66, whose bench,
model and four-state check follow the new reset rule. No file that the flow reads differs between the two commits.
The run that ``make signoff`` made with the bench of 0162351, which encodes the old rule, failed bench, gatesim,
coverage and mutants on this RTL and passed every other check::

   PASS  slack corners electrical clocks sdc constrained exceptions gatesim drc lvs routing rtl equiv
         crossings power ir mutants bench coverage placement grid macros size design lock structure goals
   figures: bench_enqueues_per_cycle=16 synth_cells=24829 die_area_um2=8063.8 core_area_um2=7631.3
            cell_area_um2=3609.5 wire_length_um=1.9401e+05 power_mw=43.464 period_ns=0.943
            setup_slack_ns=0.000916 hold_slack_ns=0.006887 timed_endpoints=20943
   SIGNOFF PASS mmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path runs from a group counter (``u_counters.counter[7].shared[9]``, behind its clock gate) through
the pool-use compare into ``u_access.shadow_pool[6]``, 0.9 ps inside the period at SS.

.. list-table::
   :header-rows: 1

   * - item
     - slice route 11
     - slice route 12
   * - synthesized cells
     - 24,901
     - 24,829
   * - cell area
     - 3,573.3 um2
     - 3,609.5 um2
   * - setup at SS, hold at FF (sign-off)
     - +11.3 ps, +3.6 ps
     - +0.9 ps, +6.9 ps
   * - power at the workload (TT)
     - 43.41 mW
     - 43.46 mW
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

The 72 fewer synthesized cells are the reset branch of the four ports' ``pause_valid`` and refresh timers, which
now load constants. The placement that followed differs from slice route 11's throughout, and the setup margin
of 11 ps on the counter paths did not survive it; the slice still meets the period at every corner and mode.
