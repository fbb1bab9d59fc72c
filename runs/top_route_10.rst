Top route 10: the top from the RTL with the interrupt and the AXI handshake fix
==============================================================================

The top's flow from the RTL of 502222e, which carries the pool exhaustion interrupt in the RTL and the AXI slave that
takes a transfer only at an edge with valid and ready both high, on the views of :doc:`slice_route_11`. ``make -j4
views`` and ``make top-gds NUM_CORES=10`` ran in the same worktree and build folder as the slice. Synthesis, floorplan,
placement, the tree and detailed routing ran once; the route ECO ran five times (10a to 10e), each from the same
detailed route, with the fixes below between them.

.. image:: top_route_10.png

The routed top of 10e (``flow/common/layout_picture.py`` on the final DEF).

Synthesis to detailed route
---------------------------

Synthesis at 17:05 (6,345 cells), the tree at 17:12. The global route guided 15 band legs on M7 that CUGR had sent
round a slice (17 in the release 1.2 base builds) and estimated ``wns -85.6 ps``, ``tns -737.2 ps`` (the base builds:
-253.8 ps and -450.4 ps). Detailed routing to 17:29 left 2,006, 218, 104 and 0 violations.

Route ECO
---------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - first extraction (func, SS setup and FF hold)
     - rounds
     - end
   * - 10a
     - 502222e
     - +5.9 ps, -27.7 ps
     - round 1: 20 cells (18 of them HB4xp67), 42 nets; hold repair left -5.1 ps
     - round 2 made no move and stopped with RSZ-0074
   * - 10b
     - d0ccbb4
     - +5.9 ps, -27.7 ps
     - round 1: 31 cells, 64 nets, extracted -1.7 ps of hold
     - round 2 stopped with RSZ-0074 again
   * - 10c
     - be58288
     - +5.9 ps, -27.7 ps
     - round 1 as 10b; round 2: 2 cells, 4 nets
     - setup +15.2 ps, hold +3.6 ps; sign-off setup -1.0 ps
   * - 10d
     - a9c3ca2
     - -11.5 ps, -16.5 ps
     - round 1: 53 cells, 116 nets
     - setup +12.1 ps, hold +3.6 ps; sign-off passes, flat hold -3.1 ps
   * - 10e
     - b685e29
     - -11.5 ps, -16.5 ps
     - round 1: 82 cells, 170 nets
     - setup +12.1 ps, hold +8.5 ps

10a. The ECO's session did not carry the flow's dont-use list, so its hold repair put in 18 ``HB4xp67`` delay cells,
which the list excludes. Four west inputs into slices stayed at up to -5.1 ps of hold at FF (``credit_valid[1]``
into slice 0), while their setup slack was 73 ps. The repair made no move on them at any margin, and with setup
violations allowed it took ``HB4xp67`` cells again and left -102.8 ps of setup. The second round, whose repairs
changed nothing, then stopped in the slew repair after legalization::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place4238/Y' and net 'net4233' at grid
   (133095, 476805): found route to 1 pins, expected 10

10b. The session now sets the dont-use list, a step moves the cells on paths still short of the hold margin to
their next slower flavor while setup through them keeps its margin (on 10a's round-1 database: ``enq_valid[0]`` into
slice 3 from -1.2 ps to +3.2 ps with two swaps), and a round that changes no cell ends the rounds. The second round
made a move and stopped in the same repair on the same net.

10c. The flavor step had compared slacks in seconds where the tool gives ps, so it took only paths below zero; and
the slew repair after legalization is now skipped with a warning when it stops (FLW-1051), leaving the slew to the
round's extraction and the next round. The rounds ended at setup +15.2 ps and hold +3.6 ps, and sign-off failed
``slack``::

   fail setup/func/SS: -0.000995 ns (at least 0), enq_valid[15] to u_slice_7/enq_valid[1]; 2 of 3394 endpoints miss

The same path on the ECO's own extraction read +16.4 ps, with the same wire (21.49 fF), the same cell delays and the
same capture clock. The launch differed: the constraints refer every port delay to the register nearest the mean
clock arrival, chosen when they are read (``at_mean_arrival``). The ECO read them before its first extraction and
launched the west inputs at 543.3 ps, while sign-off, reading them on extracted wires, chose
``u_registers.pool_size[96]`` at 560.7 ps. The 17.4 ps also explains the west-input gaps between the flow and
sign-off seen before (top route 7: +1.0 ps against -8.5 ps).

10d. The ECO now reads the constraints after its first extraction. Its first extraction read -11.5 ps of setup,
as sign-off would, and one round repaired it. The top's whole sign-off run on 10d said SIGNOFF OPEN with 27 checks
passing and open only on its two 'tool:' rows (setup +12.2 ps, hold +3.9 ps). Flat timing failed hold at FF::

   FAIL func_FF hold slack -3.1 ps       (scan_in[96] to u_pools.pool_use[30]/SI)
   FAIL scan_shift_FF hold slack -1.0 ps

Flat timing refers the ports to the register nearest the mean arrival of all registers, the slices' among them
(``u_slice_4/u_config.stage2_headroom_room[0]``, 287.7 ps at FF), a few ps earlier at FF than the top's own
reference, so an input path that meets hold at the top's sign-off by 1 to 4 ps misses flat.

10e. The ECO repairs hold to 10 ps (``ECO_HOLD_MARGIN``, 5 before), and its rule now names ``config.mk``. One round,
82 cells and 170 nets, ended at setup +12.1 ps and hold +8.5 ps on the ECO's extraction.

Sign-off of 10e
---------------

``signoff run signoff/mmu_top.toml --record`` in the run's build folder, beside the project's scripts
(:doc:`netlist_checks_4`), 17 minutes::

   PASS  lock placement size structure grid parasitics equiv electrical slack crossings corners design macros rtl
         clocks bench exceptions constrained routing sdc gatesim coverage power lvs mutants levels goals (27)
   OPEN  ir    drop/VDD 2.7016 % (at most 1.9), 18.9 mV at u_slice_7; drop/VSS 2.8843 % at u_slice_3 [open: tool: ...]
   OPEN  drc   rule/M4.W.3: 554 on the 157 windows drawn [open: tool: ...]; every other rule passes
   figures: synth_cells=6345 cell_area_um2=1671.1 wire_length_um=2.0729e+05 power_mw=351.64 period_ns=0.943
            setup_slack_ns=0.012272 hold_slack_ns=0.01063 timed_endpoints=12405 exceptions=8
   SIGNOFF OPEN mmu_top-base (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt,
   faults, record

The worst setup path is ``enq_valid[14]`` into slice 7 (+12.3 ps), the worst hold path ``irq_enable[1]`` into the
scan input of ``pool_size[87]`` (+10.6 ps at FF). Port skew is 25.8 ps on ``clk`` and 31.1 ps on ``axi_clk``.
Mutants: 29 of 30, control logic 20 of 20; the survivor is the one in ``slice_access.sv`` of the earlier runs.
Both open rows are the top's 'tool:' rows of ``signoff/pending``, tried again on this database and read as on top
route 6 (2.70% and 2.88%; M4.W.3 613 there, 554 here).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2 base (signoff_make_3)
     - top route 10e
   * - synthesized cells
     - 6,204 (release 1.1's RTL)
     - 6,345
   * - routed cells
     - 13,481
     - 13,696
   * - setup at SS, hold at FF (sign-off)
     - +14.8 ps, +6.4 ps
     - +12.3 ps, +10.6 ps
   * - power at the workload (TT)
     - 351.8 mW
     - 351.6 mW
   * - verdict
     - SIGNOFF OPEN on the two 'tool:' rows
     - SIGNOFF OPEN on the two 'tool:' rows

The 141 more synthesized cells are the pool exhaustion interrupt and the AXI slave's handshake terms.
