Slice route 5: macros on their own clock buffers and supply straps; the whole sign-off run recorded
===================================================================================================

Commit 6d854a1, rebuilt from the floorplan at NUM_CORES = 8 in 59 minutes: each macro clocked by a BUFx8 of its
own fed from the net above its nearest ungated leaf, and a macro grid of M5 straps every 1.08 um. The bench, model
and configuration fixes of 3da75da came with it.

.. image:: slice_route_5.png

::

   [INFO FLW-0944] clkbuf_macro_0 on clknet_4_7_0_clk_regs, above leaf clknet_leaf_66_clk_regs, clocks u_config.lookup\[0\].copy.memory
   [INFO RSZ-0032] Inserted 1050 hold buffers.
   repair after global route:  final | ... | 0.207 | ... | u_pause.pause_xoff\[8\]$_SDFF_PP1_/D
   detailed routing:           13878, 3204, 2864, 259, 10, 2, 0 violations

Then ``signoff run signoff/mmu_slice.toml --record`` (out ``build/signoff/mmu_slice``), every check:

::

   PASS  lock, placement, grid, macros, size, structure, design, equiv, electrical, parasitics, corners, crossings,
         lvs, bench, routing, exceptions, clocks, constrained, sdc, coverage, rtl, gatesim, drc, power, mutants
   OPEN  slack   fail setup/func/SS: -0.027263 ns (at least 0), u_counters.counter[6].shared[8]$_DFF_P_/QN to
                 u_pause.priority_map[49]$_SDFFE_PN0P_/D; 74 of 6798 endpoints miss, by 0.5039 ns in all
   FAIL  ir      fail drop/VDD: 0.81229 % (at most 0.5), 5.69 mV at clkbuf_macro_3 (39.852, 9.45)
                 fail drop/VSS: 0.832 % (at most 0.5), 5.82 mV at clkbuf_macro_0 (22.464, 45.36)
   figures: utilisation 53.8%, cell_area_um2=3565.2, setup_slack_ns=-0.027263, hold_slack_ns=0.008528,
            power_mw=43.379
   SIGNOFF FAIL mmu_slice (not signed off): 25 passed; failed: ir; open: slack

.. list-table::
   :header-rows: 1

   * - item
     - slice route 4
     - slice route 5
   * - setup at SS
     - -25.9 ps, macro reads
     - -27.3 ps, counters to the map-write refusal
   * - clock slew at TT
     - 77.1 ps
     - pass
   * - static drop
     - 3.04% at the watchdog macro
     - 0.81% at the macros' clock buffers
   * - gatesim
     - 8 of 24
     - 24 of 24

Diagnosis.

- Slack. The flow's repair after global route ended at +0.2 ps, and the extracted wires read 27.3 ps worse, on the
  long AND tree from every group counter to the map-write refusal (74 endpoints). An ECO on the routed database was
  tried as a hook of the fill stage, on the flow's own extraction (which read exactly sign-off's -27.3 ps).
  repair_timing with incremental global routing stopped with RSZ-0074 (a net whose global route reached 2 of its
  20 pins), and with sizing alone OpenROAD crashed in the global router's callback on swapMaster (signal 11).
  Next: a 30 ps setup margin in the flow's repair after the tree and after global route.
- IR drop. The worst cells are now the macros' clock buffers, which the flow placed just outside the macro halo,
  where the core's straps stop and the cell rails reach the grid only further out. Next: the buffers go 6 um out.
