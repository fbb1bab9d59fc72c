IR map 1: 1.25 times the peak workload's power on the final databases
=====================================================================

``make ir-map`` at commit ec5cdd3 on slice route 6 and top route 1. The workload ran on both final netlists and gave
its SAIF for the sustained incast (``ir_map_activity: PASS``); each instance's power times 1.25 was then solved on
both rails of each level. The picture is the top's VDD map, reduced.

.. image:: ir_map_1_top.png

::

   slice VDD: worst drop 4.75 mV (0.678% of 0.7 V) at clkbuf_leaf_18_clk_regs (39.96, 15.39) um
   top VDD: worst drop 54.06 mV (7.723% of 0.7 V) at FILLER_1236_2872 (155.68, 334.53) um
   total VDD: 9.64 mV (1.377%) in a slice, 54.06 mV (7.723%) in the top's own cells; worst 7.723%, over the limit of 3%
   slice VSS: worst drop 5.33 mV (0.762% of 0.7 V) at u_config.stage2_headroom_room[8]$_DFF_P_ (27.57, 34.56) um
   top VSS: worst drop 45.45 mV (6.492% of 0.7 V) at wire4036 (155.68, 334.80) um
   total VSS: 11.93 mV (1.704%) in a slice, 45.45 mV (6.492%) in the top's own cells; worst 6.492%, over the limit of 3%
   IR MAP FAIL

The slices are within 3% with the top's drop at their pins added. The top's own worst cells stand in the east
column (x = 155.7 um), a 6 um strip beside the slices that the M8 and M9 straps cross but that has no M6 strap under
them to join to, so its rails are fed from far away. The sign-off command's own ir check on the top (at 1.0 times
the power, with the slices' power in the slices) reads 17.9% at slices 6 and 7, so the two analyses disagree on
where the grid is weakest; both say that the top's grid is the next work.
