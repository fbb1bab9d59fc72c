IR map 2: 1.25 times the workload's power on slice route 9 and top route 5
=========================================================================

``make ir-map`` at commit 8173dc0 on the final databases of slice route 9 and of top route 5 after its ECO 2. The
workload ran on both final netlists and gave its SAIF for 3,750 cycles of the sustained incast (``ir_map_activity:
PASS``, every pin annotated); each instance's power times 1.25 was then solved on both rails of each level, the
top fed at the 160 bump points of each rail on M9 and each slice drawing its copy's power on its own pins. The
script ended ``IR MAP FAIL``. It took about 62 minutes, most of it in compiling the netlists for simulation at
2 jobs.

::

   slice: u_slice_3: cells 10.741 mW (dynamic 10.662, leakage 0.0794), 5 register files 5.000 mW
   slice: scale 1.250: cells 13.426 mW, macros 6.250 mW, total 19.676 mW, 28.11 mA
   top: dut: cells 5.290 mW (dynamic 5.265, leakage 0.0245), 0 register files 0.000 mW
   top: scale 1.250: cells 6.612 mW, macros 157.227 mW, total 163.839 mW, 234.06 mA
   total VDD: 11.08 mV (1.583%) in a slice, 6.65 mV (0.951%) in the top's own cells; worst 1.583%, within the limit of 3%
   total VSS: 12.09 mV (1.727%) in a slice, 42.73 mV (6.105%) in the top's own cells; worst 6.105%, over the limit of 3%
   IR MAP FAIL

Worst drop by rail and region (the table that the report prints and writes as ``ir_map_regions.csv``):

::

   rail  level  region                                   worst mV      %  at
   VDD   slice  register-file band                           2.75  0.393  FILLER_35_775
   VDD   slice  register files                               0.38  0.055  u_config.lookup[3].copy.memory
   VDD   top    slices (at their pins)                       8.33  1.191  u_slice_7
   VDD   top    pool band                                    6.65  0.951  FILLER_910_1490
   VDD   top    gaps between slices                          5.92  0.845  FILLER_419_1582
   VDD   top    west column                                  2.73  0.391  FILLER_16_8
   VDD   top    east column                                  1.89  0.270  FILLER_915_2899
   VDD   top    north strip                                  1.63  0.233  clock_delay4644
   VSS   slice  register-file band                           2.81  0.402  clkbuf_4_5_0_clk_regs
   VSS   slice  register files                               0.44  0.063  u_config.lookup[1].copy.memory
   VSS   slice  logic rows north of the register files       0.07  0.010  wire6072
   VSS   top    gaps between slices                         42.73  6.105  band_station_s2_s6_pool_delta_18
   VSS   top    slices (at their pins)                       9.28  1.325  u_slice_3
   VSS   top    pool band                                    7.17  1.025  clkbuf_3_3_0_clk_regs
   VSS   top    north strip                                  4.74  0.678  u_bridge.held_wdata[20]$_DFFE_PP_
   VSS   top    west column                                  3.59  0.513  FILLER_8_8
   VSS   top    east column                                  2.57  0.368  u_slice_2_clock_leaf4626

The top's VDD and VSS maps (blue no drop, red the level's worst, a white cross at the worst) and the slice's VSS
map:

.. image:: ir_map_2_top_vdd.png

.. image:: ir_map_2_top_vss.png

.. image:: ir_map_2_slice_vss.png

Against ir_map_1 (slice route 6 and top route 1), the top's east column fell from 7.72% to 0.27% on VDD and from
6.49% to 0.37% on VSS with the column and gap joints of the present grid. Two weaknesses remain, and neither is
resolved here:

- VSS in one gap. The worst top cell is a band repeater station in the gap between slices 5 and 6
  (``band_station_s2_s6_pool_delta_18`` at 89.75, 113.94 um) at 42.73 mV, more than four times any other top cell.
  Top route 4's sign-off ir, with the slices drawing no power, read its worst (2.28% at 1.0 times) at a station in
  the same gap. The cause is in the grid of the database: the gap's only M6 VSS strap runs at slice 6's north edge
  (y 112.896 to 113.184 um), and ``flow/mmu_top/strap_ends.tcl``, which ends an M5 strap 0.5 um from a slice whose
  M5 band pins lie beside it, cut the 17 VSS straps from x = 50.2 to 136.6 um to start at y = 113.228 um, 44 nm
  short of that strap. Their vias to the gap's M1 and M2 rails remain, but the rails there reach the grid only
  through the straps at x = 44.8 and 142.0 um, about 97 um of rail apart. Every other gap has its VSS straps on
  the M6 strap (a query of the M5 and M6 shapes of both nets in all seven gaps), and VDD in this gap is joined.
  The fix belongs in the strap-end step (keep a join for a strap whose only M6 strap is at the trimmed end, or
  put the gap's VSS strap where no pin is beside it); it needs the top to be built again from its floorplan, and
  was not made here.
- The power is low against sign-off's. The map takes each slice's power from its window of the top's workload run
  on the netlists, 15.7 mW a slice with its register files, where sign-off's power check, on the same workload
  (``+test=workload``, slice 0, at TT), counts 43.41 mW a slice and 351.2 mW for the whole block. Whether the
  window (3,750 cycles of the sustained incast, with the pause protocol holding traffic) or the power model makes
  the difference was not looked into. The map's 1.25 times is therefore about 0.45 times sign-off's
  figure. Scaled to sign-off's slice power, the drop at the slice pins and inside the slices would be about 2.8
  times the figures above, over 3% on both rails. Sign-off's own ir check at 1.0 times reads 2.70% VDD and 2.88%
  VSS at the slice pins (top_route_5).

The 3% target at 1.25 times the peak workload is therefore not shown to be met: the map fails it in one gap on
VSS, and its pass on VDD rests on a power that is below sign-off's.
