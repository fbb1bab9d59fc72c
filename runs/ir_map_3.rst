IR map 3: 1.25 times the workload's power on slice route 9 and top route 6
=========================================================================

``make ir-map IR_MAP_THREADS=3`` at commit eb91bb6 on the final databases of slice route 9 and of top route 6,
beside the top's sign-off run. The workload ran on both final netlists and gave its SAIF for 3,750 cycles of the
sustained incast (``ir_map_activity: PASS``, window 2970.4 to 6506.7 ns); each instance's power times 1.25 was
then solved on both rails of each level, the top fed at the 160 bump points of each rail on M9 and each slice
drawing its copy's power on its own pins. Each level's drop is now also judged against its share in its limits
file, scaled to 1.25 times (0.625% for the slice, 2.375% for the top). The script ended ``IR MAP PASS`` after
about 60 minutes, most of it in compiling the netlists for simulation. ``make ir-map-bad`` then failed as
expected on all three bad inputs (one bump a rail, four times the power, and a top share of 0.1%).

::

   slice: u_slice_3: cells 10.741 mW (dynamic 10.662, leakage 0.0794), 5 register files 5.000 mW
   top: dut: cells 5.448 mW (dynamic 5.423, leakage 0.0244), 0 register files 0.000 mW
   total VDD: 11.08 mV (1.583%) in a slice, 6.21 mV (0.887%) in the top's own cells; worst 1.583%, within the limit of 3%
   share slice VDD: 2.75 mV (0.393%) inside a slice, within the slice's share of 0.625% at 1.25 times
   share top VDD: 8.33 mV (1.191%) in the top's grid, at the slice pins or its own cells, within the top's share of 2.375% at 1.25 times
   total VSS: 12.10 mV (1.728%) in a slice, 7.84 mV (1.120%) in the top's own cells; worst 1.728%, within the limit of 3%
   share slice VSS: 2.81 mV (0.402%) inside a slice, within the slice's share of 0.625% at 1.25 times
   share top VSS: 9.29 mV (1.327%) in the top's grid, at the slice pins or its own cells, within the top's share of 2.375% at 1.25 times
   IR MAP PASS

Worst drop by rail and region:

::

   rail  level  region                                   worst mV      %  at
   VDD   slice  register-file band                           2.75  0.393  FILLER_35_775
   VDD   slice  register files                               0.38  0.055  u_config.lookup[3].copy.memory
   VDD   top    slices (at their pins)                       8.33  1.191  u_slice_7
   VDD   top    pool band                                    6.21  0.887  clkbuf_3_1_0_clk_regs
   VDD   top    gaps between slices                          6.08  0.868  FILLER_419_1582
   VDD   top    west column                                  3.39  0.485  FILLER_13_8
   VDD   top    east column                                  1.83  0.262  FILLER_915_2899
   VDD   top    north strip                                  1.53  0.219  clock_delay4632
   VSS   slice  register-file band                           2.81  0.402  clkbuf_4_5_0_clk_regs
   VSS   slice  register files                               0.44  0.063  u_config.lookup[1].copy.memory
   VSS   slice  logic rows north of the register files       0.07  0.010  wire6072
   VSS   top    slices (at their pins)                       9.29  1.327  u_slice_3
   VSS   top    gaps between slices                          7.84  1.120  band_station_n2_s1_pool_delta_20
   VSS   top    pool band                                    7.32  1.045  clkbuf_3_1_0_clk_regs
   VSS   top    north strip                                  4.93  0.704  clkbuf_3_7__f_axi_clk
   VSS   top    west column                                  4.44  0.635  FILLER_8_8
   VSS   top    east column                                  2.49  0.356  FILLER_1128_2899

The top's VDD and VSS maps (blue no drop, red the level's worst, a white cross at the worst):

.. image:: ir_map_3_top_vdd.png

.. image:: ir_map_3_top_vss.png

The gaps between slices fell on VSS from 6.105% (IR map 2, at ``band_station_s2_s6_pool_delta_18`` in the gap
between slices 5 and 6) to 1.120%, now in the gap between slices 1 and 2: the M6 strip of top route 6 joins the 17
VSS straps there. Every other region is within 0.2 points of IR map 2, and the slice, whose database did not
change, reads the same.

Power basis. IR map 2 found the map's slice power (15.7 mW with the register files) well below sign-off's 43.41
mW, and left the cause open. It is the register files: sign-off counts each at its Liberty power on the workload
(5.84 mW) plus the configured 1.0 mW, 34.21 mW for a slice's five, while the map counts each at the 1.0 mW that
the specification sets for IR analysis. The cells agree within their windows (10.74 mW here, 9.20 mW in sign-off).
The map's figures are therefore at the specification's count, and it stands in for sign-off's ``ir`` of the top,
which cannot count a macro at a set power (``signoff/pending``). The register file has a typical view only, so
its share of the figures is an estimate.

The IR map's target, 3% at 1.25 times the peak workload on both rails and both levels with the slices' and the
top's drops added, is met, and so is each level's share; its row leaves ``signoff/pending``.
