Top route 3: clock leaves on the route, strap ends clear of the pins
====================================================================

Commit 6ff666b for the top's flow, with the views and GDS of slice route 7. Built from an empty ``build/mmu_top``
with ``make top-gds NUM_CORES=7`` while the slice's next run and an ECO trial shared the machine (load about 18 on
15 cores). Floorplan to global route took 12 minutes, detailed routing 85. The picture is the flow's final image,
reduced, with the one router marker as a cross.

.. image:: top_route_3.png

What changed against top route 2, each at the cause found in that run's record:

- Clock. Only M7 crosses a slice, between the stack columns, and the router took the nets from the band to the
  slices' leaf buffers through the east column and back, which the placement estimate did not see. The slices'
  clk pins came out 280 to 352 ps at SS on extracted wires against 307 to 333 ps estimated, and the top's own flops
  40 ps earlier than estimated, so the slices' flops lagged the top's by up to 70 ps. The leaves now stand in the
  east column at each channel's height and drive a second buffer in front of the clk pin.
- M5 strap ends. 17 M5 straps of the band and the gaps that came within 0.1 um of a slice pin's track now end
  0.5 um short of the slice (FLW-1051), and the north AXI pins keep 84 nm from the M5 straps.
- Joints. The gap and north-strip joints take their column's width, so that over a strap their V7 array is the
  slice stack's own.
- M7 along the slices' west and east edges (0.5 um) is kept free.

::

   floorplan:  [INFO FLW-1032] 25 stack columns, 3920 stacks; stacks a pin (pins): 24 (80), 25 (80)
               [INFO FLW-1036] 150 joints from the gaps' M6 straps to the slices' M8 straps
               [INFO FLW-1051] 17 M5 straps end 0.5 um short of the slices' pin edges, 17 vias removed
   tree:       [INFO FLW-0944] 1 delay buffers on each clk register branch
               [INFO FLW-0946] u_slice_0/clk .. u_slice_7/clk: slice flops -9.9 to +14.7 ps against the top's clk flops
               [INFO FLW-0947] axi_clk flops +2.1 ps against the clk flops after 15 delay buffers
               [INFO RSZ-0032] Inserted 1775 hold buffers.
   global routing (CUGR):  Total wire overflow: 2
   detailed routing:       1530, 119, 44, 3, 3, 2, 2, 1, 1, 1, 1, 1 violations

Global routing again ended with an overflow of 2, and detailed routing was started with it. Timing at global
route, read one corner a session on ``5_1_grt.odb`` with placement parasitics and propagated clocks: setup +0.8 ps
at SS, hold +35.9 ps at SS and +16.9 ps at FF, with the slices' clk pins at 336 to 361 ps (SS) and 211 to 229 ps
(FF). The 1,775 hold buffers against 295 in top route 2 are the cost of the slices' honest latency at FF, where
the long column wires weigh more than at SS.

``signoff run signoff/mmu_top.toml --record`` (whole run, out ``build/signoff/mmu_top_r3``, 70 minutes on the
loaded machine, recorded in ``runs/signoff.csv``):

::

   PASS  lock, size, placement, structure, design, equiv, grid, parasitics, corners, crossings, macros, power,
         exceptions, clocks, constrained, sdc, bench, rtl, coverage, gatesim, mutants, goals
   OPEN  slack       hold/func/FF: -0.006323 ns, u_bridge.response_rdata[17] to response_rdata[18]/SI; 3 of 3318
                     hold/func/TT: -0.001106 ns, u_registers.bist_done_q[1] to u_bridge.access_wdata[5]/SI; 1 of 3318
                     (setup_slack_ns=0.035491: every setup check passes)
   OPEN  electrical  slew/func/SS: 5 pins over; worst band_station_n2_access_offset_5/A 0.4518 ns,
                     band_station_n2_pool_free_65/A 0.3915 ns (at most 0.32)
   FAIL  lvs         pending/*: nothing fails under the pending row mmu_top:lvs:*: remove the row
   OPEN  routing     rules/Metal_Spacing/M5: 1, band_leg_n0_pool_free_5 and inst:u_slice_2 at 46.476 306.204 um
   OPEN  ir          drop/VDD: 2.703 % (at most 1.9), 18.9 mV at u_slice_7; drop/VSS: 2.8841 %, 20.2 mV at u_slice_3
   OPEN  drc         rule/M4.W.3: 564 at (129.80, 474.29) and 563 more; the deck ran on 157 of the die's 784 windows
   OPEN  levels      build/signoff/mmu_slice/report.json says FAIL
   SIGNOFF FAIL mmu_top (not signed off): 22 passed; failed: lvs; open: routing, ir, drc, slack, electrical, levels

.. list-table::
   :header-rows: 1

   * - item
     - top route 2
     - top route 3
   * - setup at SS (sign-off)
     - -23.1 ps, 6 endpoints (a slice's ``pool_delta``)
     - +35.5 ps
   * - hold (sign-off)
     - -46.5 ps SS, -34.2 ps FF, 280 to 551 input ports into the slices
     - -6.3 ps FF, 3 endpoints, and -1.1 ps TT, 1 endpoint, all scan links inside the bridge
   * - slew over 320 ps at SS
     - 1 pin, 320.9 ps
     - 5 pins, worst 451.8 ps at a band station's input
   * - router violations, LVS shorts
     - 18, 1
     - 1, 0
   * - drc
     - M4.W.3 636, V7.S.1-2-3 360, M7.AUX.3 4
     - M4.W.3 564
   * - static drop (sign-off), VDD and VSS
     - 2.70%, 2.88%
     - 2.70%, 2.88%

Diagnosis.

- Clock and boundary timing. With the leaves on the route, the hold misses into the slices are gone and setup
  passes at every corner. The four hold misses left are scan links between neighbouring bridge flops, a few ps
  each, which the repair after the tree did not see on placement parasitics. The flow's own extraction of the
  routed top reads the same -6.3 ps at FF.
- M4.W.3. Every marker sits on an M4 via pad of the slice's macro grid, over a register-file macro nested in a
  slice. Sign-off's drc draws a black box's pins only at the level that places it: at the slice the pads merge with
  the macro's 0.096 um supply bars and the markers on those bars are the abstract's own, while at the top the
  register files are empty cells, so the same pads stand alone. The pad at (36.212, 7.752) um of the slice's frame
  passes in the slice's run and reads as M4.W.3 at (42.212, 47.472) um in slice 7 here. This is a limit of the
  command, and ``make nested-macros`` stands in: with the register files' pins drawn it finds no M4 width marker on
  the whole die of top route 2 or of this run (NESTED MACROS PASS, 1,721,296 M4 shapes, 18 s).
- The V7 spacing and M7 bends of the centre column are gone with the joints at the column's width, and the M5 and
  M6 router violations at the strap ends and the east pins with the strap ends and the edge keep-out. One M5 spacing
  is left between a pool_free leg and slice 2's outline at its band-side edge.
- Slew. Five inputs of band stations in the north band read over 320 ps on extracted wires: the nets that feed
  them run longer than the station plan's legs.

Not run on this top: flat timing, the IR map at 1.25 times peak, scan flush, and BIST on the netlist.
