Top route 5: on slice route 9's views, stopped in the route ECO
===============================================================

The top's flow at 16efe14 (the register-tree buffers moved beside their loads), built from synthesis with
``make top-gds NUM_CORES=6`` on the views and GDS of slice route 9. We stopped it in the route ECO's detailed
routing at the end of the session, so it has no GDS and no sign-off run. ``5_2_route_pre_eco.odb`` is kept, and
``make top-gds`` goes on from the ECO.

::

   [INFO FLW-1065] clkbuf_3_3_0_clk_regs moved 108.9 um to its 8 loads       (9 register-tree buffers moved)
   [INFO FLW-1063] far-load slew: 10 buffers at 288.0 ps and above              (global route)
   detailed routing:  1593, 122, 46, 0 violations
   [INFO FLW-1042] extracted, fast corner: setup 17.1 ps, hold 10.5 ps
   [INFO FLW-1063] far-load slew: 1 buffers at 288.0 ps and above              (ECO)
   [INFO FLW-1042] repaired, func, slow corner: setup 9.3 ps, hold 37.2 ps
   [INFO FLW-1041] 1 cells added, 2 nets routed again

On extracted wires before the ECO, hold at FF was +10.5 ps against -59.8 ps in top route 4, and the ECO had one
buffer to add where route 4's added 419 cells. The slow corner's setup in these lines is the flow's own
constraints, which leave ``scan_enable`` free. No sign-off figure exists for this run.

Slice routing trial
-------------------

On slice route 9's tree database, global routing with layer adjustments of 0.55 on M2, 0.40 on M3, 0.25 on M4
and 0.15 on M5 and M6 (the flow keeps the kit's 0.25 everywhere, set at the floorplan) moved demand up the stack
without overflow, and the detailed router's first pass ended with fewer violations. We stopped it in its second
pass. It is a trial outside the committed flow.

.. list-table::
   :header-rows: 1

   * - item
     - slice route 9
     - trial
   * - global-route demand, M2 / M3 / M4 / M5 / M6
     - 95,417 / 100,803 / 77,354 / 22,188 / 31,250
     - 61,241 / 89,343 / 92,157 / 39,917 / 48,236
   * - first detailed-routing pass
     - 13,750 violations
     - 9,929 violations in 16 min at 8 threads
