Make signoff 3: release 1.2 from a clean checkout, second attempt
=================================================================

``make signoff`` in a fresh clone of commit a61ae35 with an empty build folder, started at 01:59 on the machine's
15 cores (slice at 14 threads, top at 10, the change at 6), beside the development runs of :doc:`top_route_9`.

The clone was moved forward twice while it ran, each time before any stage that reads the changed files:

.. list-table::
   :header-rows: 1

   * - time
     - commit
     - what changed
     - running then
   * - 02:28
     - 55e6d1e
     - ``flow/mmu_top/global_route.tcl`` and ``route.tcl`` (straight legs)
     - the slice's global route; the top's flow had not started
   * - 05:35
     - 6a7a726
     - ``flow/mmu_top/route_eco.tcl`` and ``config.mk`` (the branch register moved)
     - the top's detailed route

``config.mk`` is read by each ORFS stage when it starts, and none of the top's stage results depend on it in ORFS's
rules; the top's stages that ran before 05:35 read no setting that 6a7a726 added or changed.

Slice
-----

Synthesis at 01:59, GDS at 05:02 (3 h 3 min at 14 threads beside the development runs), views at 05:03. Detailed
routing: 14168, 3526, 2631, 234, 45, 6, 0 violations, as in :doc:`signoff_make_2`.

::

   signoff run signoff/mmu_slice.toml --record
   SIGNOFF PASS mmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=3592.1 ... power_mw=43.445 period_ns=0.943 setup_slack_ns=0.005349 hold_slack_ns=0.006543

The same figures as :doc:`signoff_make_2`'s slice.

Top
---

Synthesis at 05:04 and the tree at 05:25. The tree database is byte for byte the one that :doc:`top_route_9` started
from (``cmp``), and the global route printed the same 17 straight legs, the same 3 far-load buffers and the same
estimate (``wns -253.83``, ``tns -450.43``); the detailed route's first iteration left the same 1,925 violations.

The top's detailed route, its route ECO, the top's sign-off, the change and the scripts were still running when this
record was first committed; the figures of the top and of the change follow in a later version of this record.

Slice release run
-----------------

``signoff run signoff/mmu_slice.toml --release -j 4 --out build/release/mmu_slice``, started at 05:35 on the slice's
databases and the ``runs/signoff.csv`` that the recorded run wrote in the clone, beside the top's flow:

::

   PASS  record       15 of 15 items passed
   SIGNOFF PASS mmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
