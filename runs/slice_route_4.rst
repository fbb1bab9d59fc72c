Slice route 4: the 54% outline, and the first whole sign-off run
================================================================

Commit e51ad2a (RTL of 25b48da), rebuilt from synthesis at NUM_CORES = 8 in 73 minutes: the core reset registered
once at the slice input, the core narrowed from 157.41 to 145.692 um, M6 tracks at a 12 nm offset, and the macros'
clock pins moved off the macro tree onto leaves of the flops' tree. The picture is the flow's final image, reduced.

.. image:: slice_route_4.png

::

   tree, hold repair:          [INFO RSZ-0032] Inserted 1072 hold buffers.
   global routing:             Total 973542 323931 33.27% 0 / 0 / 0 (no overflow)
   repair after global route:  final | ... | -0.000 | ... | u_counters.counter\[1\].shared\[15\]$_DFF_P_/D
   detailed routing:           13975, 3061, 2815, 220, 14, 3, 3, 0 violations

Then ``signoff run signoff/mmu_slice.toml``, every check (out ``build/signoff/mmu_slice``):

::

   PASS  lock, placement, grid, macros, size, crossings, design, equiv, parasitics, electrical, corners,
         bench, coverage, lvs, routing, exceptions, constrained, sdc, rtl, drc, mutants, power
   FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   OPEN  slack        fail setup/func/SS: -0.025924 ns (at least 0), u_config.lookup[1].copy.memory/rdata_out[30]
                      to u_config.stage2_threshold[24]$_DFF_P_/D; 34 of 6798 endpoints miss, by 0.2103 ns in all
   FAIL  clocks       fail slew/func/TT: 77.139 ps (at most 60), u_config.stage2_min[49]$_DFF_P_/CLK; 9 of 3244 pins over
   FAIL  gatesim      8 of 24 items passed (every run from all ones, and bist_fault from every start)
   FAIL  ir           fail drop/VDD: 3.0361 % (at most 0.5), 21.3 mV at u_watchdog.store.memory (123.732, 45.168)
                      fail drop/VSS: 2.9711 % (at most 0.5), 20.8 mV at u_watchdog.store.memory (123.732, 44.4)
   ERROR record       runs/signoff.csv has no row for mmu_slice: run once with --record, and commit it
   figures: die_area_um2=8063.8 core_area_um2=7631.3 cell_area_um2=3555.8 utilisation_pct=53.74
            setup_slack_ns=-0.025924 hold_slack_ns=0.005626 power_mw=43.355 wire_length_um=1.9137e+05
   SIGNOFF FAIL mmu_slice (not signed off)

The reset fix worked: no path from ``rst_n`` is near the limit any more. Setup at TT is +133.7 ps and at FF
+216.9 ps, hold +5.6 ps at FF.

.. list-table::
   :header-rows: 1

   * - item
     - slice route 3 (157.41 um core)
     - slice route 4 (145.692 um core)
   * - utilization
     - 49.98%
     - 53.74%
   * - setup at SS
     - -46.4 ps (reset to clock-gate enables)
     - -25.9 ps (macro reads)
   * - hold at FF
     - +6.9 ps
     - +5.6 ps
   * - clock slew at TT
     - pass
     - 77.1 ps at 9 pins

Diagnosis.

- Slack and clock slew. The macros' clock pins load 25 fF each. Joined to the leaf of the nearest flop, the two
  pins of a macro brought that leaf to 62.5 fF, its slew to 80 to 97 ps, and the macro's clock to 297.6 ps against
  219.7 ps at the capturing flop. The 78 ps of lateness is the setup miss on the read paths. Fix: a BUFx8 for each
  macro beside its clock pins, fed from the net above that leaf, so that it is clocked at the flops' depth.
- IR drop. The core's M5 straps are 5.4 um apart and cross a 6.08 um macro once per net, so each M4 supply bar of a
  macro was fed at one point through a 0.12 um strap. Fix: a macro grid of M5 straps every 1.08 um, joined to the
  M4 bars and the M6 straps.
- gatesim. The bench checked the watchdog flags only while a queue was paused or a flag was high. From an all-ones
  start, flags high before reset fell unseen, and were judged 170 cycles later as early clears. The bench now checks
  every change of the flags. bist_fault planted no fault in the netlist, because sign-off's flat netlist renames
  ``u_config`` to ``u_u_config``; the macro model now takes ``*`` in a name, and the bench names macros as
  ``u_slice_0.*u_config.lookup[3]``. ``signoff run --only bench,gatesim`` then passed 24 of 24.
- structure. ``test_mode`` has no logic in the slice; it is now allowed, with its reason.
- record. The whole run must be made with ``--record`` and its row committed.
