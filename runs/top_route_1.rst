Top route 1: tree, routing and GDS, and the first whole sign-off run of the top
===============================================================================

Commit bb99e4f for the top's flow (the scripts as they stood when the run started; see that commit), with the
views and GDS of slice route 6 (Vt-swapped). The top was placed, given its tree and globally routed in build/mmu_top
with NUM_CORES = 4; detailed routing ran to six iterations; the final report and GDS were made again with the net
renaming of ``final_names.tcl``. The picture is the flow's final image, reduced: slices 0 to 3 above the band, 4 to
7 mirrored below it, DRC markers as crosses.

.. image:: top_route_1.png

::

   tree:  [INFO FLW-0946] u_slice_0/clk: slice flops +14.4 ps against the top's clk flops  (slices -13.1 to +14.4 ps)
          [INFO FLW-0947] axi_clk flops -6.5 ps against the clk flops after 15 delay buffers
          [INFO RSZ-0032] Inserted 165 hold buffers.
   global routing (CUGR):  Nets with overflow: 31.  Total wire overflow: 3
   detailed routing:       1429, 180, 85, 31, 30, 30, 26 violations (stopped after six iterations)
   final report:           [INFO FLW-0970] 10 nets renamed apart from instances of the same name

The same route left to run to 64 iterations stalled at 25 to 27 violations from the fifth iteration to the
twentieth, and was stopped. Without the renaming, insert_buffer's ``clock_delay4045`` was both a cell and a net, so
Yosys refused the final netlist (rtl, structure, crossings, equiv, power and ir could not run) and SPEF lost ten
nets.

``signoff run signoff/mmu_top.toml --record`` (whole run, out ``build/signoff/mmu_top``):

::

   PASS  lock, placement, size, grid, parasitics, corners, equiv, design, crossings, bench, clocks, exceptions,
         rtl, constrained, gatesim, sdc, coverage
   FAIL  structure   10 unread inputs: s_axi_araddr[0], s_axi_araddr[1], s_axi_arprot[0] ... (now allowed with their
                     reason; --only structure then passed)
   FAIL  electrical  slew/func/SS: 18 pins over; worst _06194_/Y 0.6161 ns (at most 0.32)
   FAIL  slack       setup/func/SS: -0.5106 ns, u_pools.pool_free[92]$_SDFF_PP0_/QN to u_slice_0/pool_free[92];
                     22 of 3320 endpoints miss, by 4.883 ns in all
                     hold/func/FF: -0.004545 ns, scan_in[97] to u_bridge.access_valid[7]$_SDFF_PN0_/SI
   FAIL  macros      lef/mmu_slice: 12 differences from the LEF that the layout was made with (obstructions)
   FAIL  routing     rules/Short/M7: 10 (VDD and net3746 at 121.488 310.404 um ...), Short/M6: 5 (slices' east
                     pins), Metal_Spacing/M5: 9 (VSS in the band), shorts: 4
   FAIL  lvs         shorts: VDD to net3746, VSS to net3561, net1306 to net858, net1304 to net870
   SIGNOFF FAIL mmu_top (not signed off): 19 passed; failed: structure, macros, routing, power, ir, drc, lvs,
                slack, electrical, levels
   FAIL  drc         rule/M4.W.3: 758 (M4 vertical width an even multiple of its minimum) around (129.80, 474.29)
                     in the north strip; rule/M5.AUX.3: 2 (M5 may not bend) at (125.83, 112.90)
   FAIL  levels      mmu_slice: build/signoff/mmu_slice/report.json says FAIL (the slice's run before its slack
                     row was removed from signoff/pending)
   PASS  mutants, goals
   ERROR power, ir   power.macro_mw: fakeregfile_32x46 must be a macro of the layout (the register files are in
                     the slices; the top's [power] now names the bump feed points instead)

Diagnosis.

- Setup. ``pool_free`` leaves the band register through one INVx11 to all eight slices: 206.6 fF on one net, 3.2 ns
  of slew and 1.07 ns of wire to slice 0, the farthest. The broadcast needs repeaters in the channels (the plan's
  three repeated spans). The flow's repair after the tree was spent on ``scan_enable`` paths that the flow SDC leaves
  free (-145 ps) and that sign-off holds by case analysis, and the repair after global route ran only on slew, on
  CUGR estimates.
- Routing. One north-to-south M7 net runs beside the M6-to-M8 supply stacks over slices 1 and 2, and the M6 wires
  at the slices' east pins touch the slices' obstruction; the M5 spacing markers sit on the band's VSS strap at
  y = 112.9 um.
- macros. The top was routed with the LEF of slice route 5 and checked against that of route 6, whose obstruction
  outlines differ slightly; the pins are the same.

A later ``signoff run signoff/mmu_top.toml --only power,ir,structure`` with the bump feed points and the allowed AXI
inputs: structure and power pass (power_mw=350.27); ir fails, ``drop/VDD: 17.898 % (at most 1.9), 125 mV at
u_slice_7 (79.926, 26.856)`` and ``drop/VSS: 17.481 %`` at u_slice_6. The slices' current reaches the M8 and M9
grid only through the stacks under every fourth M9 strap; that joint and the bumps' spread are the next work.
