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

Detailed route to 06:15 (1,925, 197, 79, 10, 9, 9, 0 violations), route ECO to 06:33 (the branch register moved
to ``clknet_leaf_1_clk_regs``; extracted setup 8.7 ps and hold -21.7 ps, one round of 21 cells and 47 nets, then
+22.3 ps and +6.4 ps), GDS at 06:37. The final database, netlist and DEF are byte for byte those of
:doc:`top_route_9`'s 9b (``cmp``); the GDS differs in its header only as far as was read (not compared further).

::

   signoff run signoff/mmu_top.toml --record
   PASS  lock placement size grid parasitics structure slack electrical corners design macros equiv crossings rtl
         bench gatesim clocks exceptions constrained routing coverage sdc power lvs mutants levels goals (27)
   OPEN  ir    drop/VDD 2.7041 % (at most 1.9) at u_slice_7, drop/VSS 2.8859 % at u_slice_3 [open: tool: ...]
   OPEN  drc   rule/M4.W.3: 466 on the 157 windows drawn [open: tool: ...]; every other rule passes
   figures: ... cell_area_um2=1645.5 wire_length_um=2.0673e+05 power_mw=351.76 period_ns=0.943
            setup_slack_ns=0.014835 hold_slack_ns=0.006425 ...
   SIGNOFF OPEN mmu_top-base (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt,
   faults, record

The base is what release 1.2 asks of it: the slice SIGNOFF PASS, the top open only on its two 'tool:' rows. Both rows
were tried again on this database and read as before: ir 2.7041% and 2.8859% (top route 6: 2.70% and 2.88%), and
M4.W.3 466 markers at the slices' via pads over the nested register files.

The change's stage, its sign-off and the scripts on both databases were still running when this version of the
record was committed.

Slice release run
-----------------

``signoff run signoff/mmu_slice.toml --release -j 4 --out build/release/mmu_slice``, started at 05:35 on the slice's
databases and the ``runs/signoff.csv`` that the recorded run wrote in the clone, beside the top's flow:

::

   PASS  record       15 of 15 items passed
   SIGNOFF PASS mmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
