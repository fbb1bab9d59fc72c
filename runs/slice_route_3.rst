Slice route 3: routed, GDS, and the sign-off layout and timing checks
=====================================================================

Commit c36e645 (the RTL of ef9d7b9), rebuilt from synthesis because the RTL changed, through the tree, routing,
fill and GDS at NUM_CORES = 8. The picture is the flow's own final routing image, reduced.

.. image:: slice_route_3.png

::

   placed:                     cells 24052  flops 3243  SLVT 17.1%  utilization 47.7%  setup WNS 5.6 ps
   tree, hold repair:          [INFO RSZ-0032] Inserted 864 hold buffers.
   global routing:             no overflow (M2 49.9%, M3 37.3%, M4 37.9%, M5 8.8%, M6 21.4%)
   repair after global route:  final | ... | -11.920 | -726.4 | -65.9 | 11 | u_counters.counter[6].gate.gate/ENA
   detailed routing:           13058, 2831, 2498, 100, 5, 5, 0 violations
   Total wire length = 199932 um.

Then ``signoff run signoff/mmu_slice.toml --only placement,macros,grid,routing,antenna,corners,parasitics,slack,
clocks,electrical,sdc,constrained,exceptions`` on 6_final.odb (drc, lvs, power, ir and the function checks were
left out of this run):

::

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        52 of 54 items passed
         fail setup/func/SS: -0.046437 ns (at least 0), rst_n to u_counters.counter[6].gate.gate/ENA;
              37 of 6796 endpoints miss, by 0.3687 ns in all
         fail setup/mbist/SS: the same
   PASS  electrical, corners, routing, exceptions, constrained, clocks, sdc
   figures: utilisation_pct=49.98 cell_area_um2=3574.7 setup_slack_ns=-0.046437 hold_slack_ns=0.006917
            clock_latency_ns=0.225 clock_skew_ns=0.024 port_skew_ns=0.0136

Setup at TT is +69.6 ps and at FF +128.5 ps; hold is +6.9 ps at FF, +25.5 ps at SS. Scan shift has 9 ns of setup
slack.

Diagnosis. Every failing path starts at ``rst_n`` (450 ps after the mean clock arrival of 138 ps), runs through the
counters' enable logic and ends at a clock-gate enable. The gate's own clock pin sits near the root of the tree, so
the gating check gets about 90 ps less than a flop at a leaf would. The reset reaches the gate enables because a
counter's enable includes the reset, so that the gated flops see it.

Next. Take the reset into the slice through a local register stage (it is already one register from the band, so
the path from the pin ends at one flop) or take it out of the gate enables by clearing the counters through an
ungated path, and move the macros' clock pins off the flops' tree. The slice is at 50.0% against 54%, so the
outline can shrink by about 7% at the next floorplan.
