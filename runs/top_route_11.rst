Top route 11: the top on slice route 12, and a route ECO without repair_timing's setup repair
=============================================================================================

The top's flow on the views of :doc:`slice_route_12`, as the second step of ``make signoff`` in the clean clone of
0162351 (:doc:`signoff_make_5`). The top's RTL, constraints and flow scripts are those of :doc:`top_route_10` up to
the route ECO, which needed the five changes below before it ran through. The databases are those of 018166d.

.. image:: top_route_11.png

The routed top (``flow/common/layout_picture.py`` on the final DEF).

Synthesis to detailed route
---------------------------

Synthesis at 23:49, the tree at 23:59. The global route guided 9 band legs on M7 and estimated ``wns -303.0 ps``,
``tns -2561.7 ps`` and ``-47.0 ps`` of hold (top route 10: -85.6 ps; the release 1.2 base builds: -253.8 ps).
Detailed routing to 00:25 left 1,977, 191, 72, 14, 13, 12, 12 and 0 violations.

Route ECO
---------

The first extraction read -39.9 ps of setup at SS and -28.3 ps of hold at FF, in func and scan_shift alike. Every
setup miss is a west input into a slice, with the new slice's check arc on the far side::

   u_slice_6/credit_valid[0] (mmu_slice) 1019.13 1059.00  -39.86 (VIOLATED)
   u_slice_7/credit_valid[0] (mmu_slice) 1022.57 1058.20  -35.63 (VIOLATED)
   u_slice_1/credit_valid[0] (mmu_slice) 1026.64 1058.72  -32.08 (VIOLATED)

The worst runs from ``credit_valid[12]`` through two hold buffers of the tree's repair (``BUFx2`` RVT, the second
driving 11.2 fF to the slice at 65.7 ps of slew) with 161.8 ps of setup arc at the slice's pin, while its hold at
FF has 78.0 ps to spare.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what happened
   * - 11a
     - 0162351
     - ``repair_timing -setup`` stopped with a segmentation fault at its first move, in
       ``grt::GlobalRouter::addDirtyNet`` under ``dbInst::swapMaster`` (a flavor swap). Scratch sessions on the same
       database stopped in the same place with size moves alone, with ``-sequence buffer`` alone (after 30 passes
       without a move) and with every cell set dont_touch, while ``replace_cell`` outside ``repair_timing`` did not.
   * - 11b
     - d8e9551
     - The setup step now swaps cells on the paths short of ``ECO_SETUP_MARGIN`` itself: the next faster flavor, or
       at SLVT the next larger size of the same function, kept where the path gains and hold through the cell keeps
       ``ECO_HOLD_MARGIN``. 94 cells took setup from -39.9 ps to +3.1 ps. The round then stopped with FLW-1043:
       ``net4444`` and ``net4453`` (a ``BUFx3`` to an ``OAI22x1`` each, neither cell changed) had lost their wires.
   * - 11c
     - 0252c60
     - Nets without wires are routed again. The two read 525.9 ps of slew at the far load when routed in the ECO's
       scratch session, and the far-load buffers of rounds 2 and 3 left ``far_load_eco3_08118/A`` at 343.7 ps
       (limit 320).
   * - 11d
     - 0bf777d
     - A net that a repair left without wires, with its cells and pins as they were, takes them back from the
       database that the round started from. Round 1 (18 hold buffers, 8 moved to their loads) gave both nets back
       their wires and routed 142 nets; its extraction read setup +2.7 ps and hold +10.2 ps. Round 2 buffered the
       far loads of the moved hold buffers (8 cells, 16 nets) and ended clean: setup +2.7 ps, hold +10.2 ps, no
       slew or load miss. The top's whole sign-off run on 11d passed slack, electrical and 15 other checks and
       failed ``clocks``, before it was stopped for 11e::

          fail slew/func/TT: 71.697 ps (at most 60), u_axi.s_axi_rdata[17]$_SDFF_PN0_/CLK; 3 of 763 pins over

       That register lies 141.9 um from ``wire4597``, a repeater on the axi_clk tree's branch net
       ``clknet_3_5_0_axi_clk``, whose net also reaches ``u_axi.irq`` (79.9 um) and ``u_bridge.request_toggle``
       (74.4 um). The axi_clk tree has no leaf buffer near them, so the ECO's move of registers to leaf nets does
       not apply, and no other clock sink of the top lies more than 50 um from its driver but
       ``u_bridge.held_wdata[0]`` (76.7 um).
   * - 11e
     - 7f2bfce
     - Clock sinks further than ``ECO_CLOCK_BUFFER_REACH`` (70 um) from their net's driver get a ``BUFx12`` of their
       own, halfway between the driver and their mean place, before the first extraction: ``clock_reach_0`` for the
       three sinks of ``net4592`` and ``clock_reach_1`` for ``held_wdata[0]``. Round 1 gave 32 nets back their
       wires and routed 158, round 2 took 8 cells and 16 nets, and round 3 left one slew miss behind a far-load
       buffer of round 2. Sign-off passed ``clocks`` and failed ``electrical``, before it was stopped for 11f::

          fail slew/func/SS: 1 pins over; worst far_load_eco3_08125/A 0.3361 ns (at most 0.32)
   * - 11f
     - 018166d
     - After the last round, the driver of each net that still misses slew or load takes its next faster flavor,
       which keeps placement and routing: ``place4473`` (``BUFx2`` LVT to SLVT) on ``net4468``, with no miss left.
       The ECO ended at setup +2.7 ps and hold +6.2 ps on its own extraction. These are the databases of the
       README.

A probe in a scratch session showed ``replace_cell`` keeping the wires of both nets through flavor and size swaps
and back, so the step that drops them was not found; it lies among the repairs of round 1 after the setup swaps.
A round whose repairs change no cell ends before that step and before the check that every net is routed, so a
wire dropped in such a round would be found only by sign-off's routing check.

Sign-off
--------

``signoff run signoff/mmu_top.toml --record`` on 11f in the clone at 018166d, beside the project's scripts
(:doc:`netlist_checks_5`), about 20 minutes::

   PASS  lock placement size grid structure parasitics electrical slack equiv corners macros crossings design rtl
         bench clocks constrained exceptions gatesim sdc routing power coverage lvs mutants levels goals (27)
   OPEN  ir    drop/VDD 2.7049 % (at most 1.9), 18.9 mV at u_slice_7; drop/VSS 2.887 % at u_slice_3 [open: tool: ...]
   OPEN  drc   rule/M4.W.3: 617 on the 157 windows drawn [open: tool: ...]; every other rule passes
   figures: synth_cells=6345 cell_area_um2=1711.4 wire_length_um=2.0905e+05 power_mw=352.08 period_ns=0.943
            setup_slack_ns=0.002736 hold_slack_ns=0.006217 timed_endpoints=12405
   SIGNOFF OPEN mmu_top-base (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt,
   faults, record

.. list-table::
   :header-rows: 1

   * - item
     - top route 10e
     - top route 11f
   * - setup at SS, hold at FF (sign-off)
     - +12.3 ps, +10.6 ps
     - +2.7 ps, +6.2 ps
   * - cell area
     - 1,671.1 um2
     - 1,711.4 um2
   * - power at the workload (TT)
     - 351.64 mW
     - 352.08 mW
   * - flat timing (:doc:`netlist_checks_4`, :doc:`netlist_checks_5`)
     - passes, hold +3.6 ps at FF
     - fails hold at FF, -7.2 ps
   * - verdict
     - SIGNOFF OPEN on the two 'tool:' rows
     - SIGNOFF OPEN on the two 'tool:' rows

The 94 setup swaps and the clock buffers cost 40 um2 of cell area. The hold that sign-off reads (+6.2 ps) is that
of the ECO's last extraction, under the 10 ps that the ECO repairs to, because its rounds end once nothing misses
zero; flat timing, whose port reference is earlier at FF, then misses by 7.2 ps (:doc:`netlist_checks_5`).
