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

Project scripts on the base
---------------------------

Each with its bad-input test, run by ``make signoff`` beside the change:

.. list-table::
   :header-rows: 1

   * - script
     - result on the base
     - bad inputs
   * - four-state
     - FOUR-STATE PASS
     - fail as expected
   * - scan-flush
     - SCAN FLUSH PASS, 99 chains, 26,828 flops
     - fail as expected
   * - bist-netlist
     - BIST NETLIST PASS (clean and stuck runs)
     - fail as expected
   * - flat-timing
     - FLAT TIMING PASS; func at SS setup +5.3 ps, hold at FF +5.8 ps in every mode
     - fail as expected
   * - routed-targets
     - ROUTED TARGETS PASS; slice utilization 54.22%, SLVT 18.7% (slice) and 6.1% (top) by count
     - **failed**: the bad copy's SLVT swap stopped on the first spare cell (ODB-0368, dont_touch). Fixed in
       ef3857e; on this build's databases the bad copies then fail with every listed line. The clone was moved to
       ef3857e at 07:37, before the same script ran on the change.
   * - nested-macros
     - NESTED MACROS PASS
     - fail as expected
   * - ir-map
     - **IR MAP FAIL**: VDD 3.617% in the top's own cells (limit 3%; top share 2.375% at 1.25 times), worst at
       ``band_station_s2_s6_pool_delta_20`` (90.67, 113.67 um) in the gap between slices 5 and 6; east column
       1.720%; VSS 1.696% passes; slice shares 0.361% and 0.365% pass
     - fail as expected

.. image:: signoff_make_3_ir_top_vdd.png

The IR map of the top's VDD grid at 1.25 times the workload, each register file at 1.0 mW (``make ir-map``): the
line in the gap between slices 5 and 6.

Every cell in that gap reads 15 to 25 mV of drop, so the drop lies in the gap's whole path to the straps rather than
along its rails. Read from the two databases (release 1.1's top route 6 build and this one): the gap's VDD M6 strap
lay at y 114.36 to 114.65 um inside the gap (112.728 to 115.788 um) in release 1.1, and lies at 115.90 to 116.18 um
here, over slice 5's edge, at the grid's regular 6 um pitch; the gap's M5 straps and M7 joints run to it there.
The slices stand where they stood. The slice's abstract with spares has obstructions 45 nm lower than release
1.1's (54.014 um against 54.059 um, :doc:`signoff_make_2`), a difference that the grid generator reads; that it
moves the strap was not shown. ``signoff``'s own ir check on the same database puts its worst at slice 7's
pins, as before.

Cause, read afterwards from the grid: the strap at 115.90 um has no V6 joint to M7, and so no path up to M8 but
through the rails to the columns. ``stacks.tcl`` joins each gap's M6 strap to the nearest M8 strap of its net only
when the strap lies in a channel under 10 um tall, measured between the slices' outlines; this strap lies 0.11 um
inside slice 5's outline, so the channel read as 60.7 um and the strap got none of its 13 joints (150 gap joints in
this build, 163 in release 1.1). 807f75f measures the channel 0.5 um inside each outline. Its gap-joint code run on
this build's final database (joints added after routing, for the map only; ``drc`` not run on that copy) gives 163
joints, and the IR map's top solve on that copy, with the same power, reads VDD 8.36 mV (1.19%) at worst, the
figure of release 1.1 (ir_map_3: 1.191%). The PDN stage with 807f75f on this build's tapcell database also gives
163 joints. The top has not been rebuilt with it.

The change
----------

``make eco`` (6 threads) on the base: the patch took 198 spare gates and 15 spare flops and 143 base nets, and
routed 392 nets; eco-verify proved 3,297 points equal, and its bad input (the base netlist) differed in 22.

.. list-table::
   :header-rows: 1

   * - spare type
     - used
     - left of
   * - SDFHx1 (flops)
     - 15
     - 29 of 44
   * - NAND2x1
     - 79
     - 137 of 216
   * - NOR2x1
     - 52
     - 116 of 168
   * - AOI21x1
     - 18
     - 26 of 44
   * - OAI21x1
     - 8
     - 36 of 44
   * - OAI22x1
     - 4
     - 20 of 24
   * - INVx1
     - 16
     - 104 of 120
   * - BUFx2
     - 21
     - 43 of 64
   * - AOI22x1, XOR2x2, HB2xp67
     - 0
     - 24, 32 and 52

::

   signoff run signoff/mmu_top.toml -D variant=eco --record
   FAIL  electrical   slew/func/SS: 10 pins over; worst spare_band_2_aoi21x1_5/A1 475.7 ps,
                      far_load_eco1_07476/A 449.8 ps
   FAIL  slack        setup/func/SS: -139.76 ps, u_bridge.access_offset[2]$_SDFFE_PN0P_/QN to spare_band_4_sdfhx1_3/D;
                      11 of 3379 endpoints miss, by 534.4 ps in all
   OPEN  ir, drc      the two 'tool:' rows (drc M4.W.3 466)
   figures: ... synth_cells=6410 ... power_mw=351.78 ... setup_slack_ns=-0.13976 hold_slack_ns=0.006346
   SIGNOFF FAIL mmu_top-eco (not signed off): 26 passed; failed: slack, electrical; open: ir, drc

``frozen`` (8 of 8), ``equiv``, ``rtl``, ``routing``, ``lvs``, ``clocks`` and ``grid`` pass.

The scripts on the change (``TOP_VARIANT=eco``, from ef3857e): scan flush, BIST on the netlists, routed targets
(and now its bad copies) and nested macros pass; flat timing fails (func and mbist at SS: -139.8 ps, 11 endpoints,
TNS -534.4 ps, the change's own paths); the IR map fails as on the base (VDD 3.618%, the same gap). Every bad
input failed as listed.

``make signoff`` ended at 08:50 with status 1, after 6 h 51 min: the steps that failed are the routed-targets bad
copy on the base, the IR map on both databases, the change's sign-off run and flat timing on the change. The misses are those of
:doc:`top_route_9`'s trial on 9a: the new interrupt flops' D cones leave the base's late write decode through
spare gates spread over three band clusters, and the patch's long nets and the base nets that it loads break the
slew limit.

Slice release run
-----------------

``signoff run signoff/mmu_slice.toml --release -j 4 --out build/release/mmu_slice``, started at 05:35 on the slice's
databases and the ``runs/signoff.csv`` that the recorded run wrote in the clone, beside the top's flow:

::

   PASS  record       15 of 15 items passed
   SIGNOFF PASS mmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
