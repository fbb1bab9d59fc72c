Netlist checks 4: slice route 11 with top route 10e
===================================================

The project's own checks with their bad-input targets on the final databases of slice route 11 and of top route
10e, the pair whose whole sign-off runs the README's figures come from. They ran in the build folder of top route
10e at commit b685e29, as the second step of ``make signoff`` runs them (``make -k -j8 signoff-top`` with the
``signoff-script-*`` targets, ``FLAT_JOBS=3 IR_MAP_THREADS=4``), beside the top's sign-off run; the make ended with
status 0. The same scripts on top route 10d, before its hold margin was raised, are in :doc:`top_route_10`.

.. list-table::
   :header-rows: 1

   * - target
     - verdict
   * - ``make four-state``, ``make four-state-bad``
     - ``four_state: PASS`` in all four cases: both resets together, each order, and a second core reset from the
       running state; all three bad inputs fail as expected
   * - ``make scan-flush`` (slice, then top)
     - ``scan_flush: PASS``: 12 chains of the slice (3,260 flops); 99 chains of the top with the slices' chains
       inside (26,843 flops)
   * - ``make scan-flush-bad``
     - fails as expected on a chain length off by one and on a broken link
   * - ``make bist-netlist`` (slice, then top)
     - ``bist_netlist: PASS``: the slice fault-free and with macro 2 stuck; the top fault-free and with a stuck bit
       in slice 0 macro 0, slice 2 macro 1, slice 3 macro 4, slice 5 macro 2 and slice 7 macro 3
   * - ``make bist-netlist-bad``
     - fails as expected on all three bad inputs
   * - ``make routed-targets``
     - ``ROUTED TARGETS PASS`` at both levels (below)
   * - ``make routed-targets-bad``
     - fails as expected at both levels
   * - ``make nested-macros``
     - ``NESTED MACROS PASS``: no M4.W.1, M4.W.2 or M4.W.3 marker on the top's GDS with the register files' 174
       pin boxes drawn in all 40 places
   * - ``make nested-macros-bad``
     - fails as expected
   * - ``make flat-timing``
     - passes in every mode at SS and FF (below)
   * - ``make flat-timing-bad``
     - fails as expected on all three bad inputs
   * - ``make ir-map``
     - ``IR MAP PASS`` on both rails at both levels, and each level's share (below)
   * - ``make ir-map-bad``
     - fails as expected on all three bad inputs

Routed targets:

::

   slice  routed signal nets   25898 of 25898
          utilization          53.97% (3573.3 + 34.5 + 510.7 of 7631.3 um2)   54% (53.0 to 55.0%)
          SLVT share by count  18.3% (4732 of 25830 cells)                    at most 32.0%
          scan chains          12 complete, 271 to 272 flops                  at most 500 flops
   top    routed signal nets   15007 of 15007
          columns and strips   west 6.00, east 6.00, north 5.88, south 0.78 um    0 to 12.0 um
          gaps between slices  2.87 to 3.06 um
          SLVT share by count  6.7% (915 of 13696 cells)
          scan chains          3 of 101 to 331 flops, 96 through the slices of 271 to 272

The whole block counts 8 x 25,830 + 13,696 = 220,336 cells.

Flat timing, worst slack of each mode and corner (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - across the boundary (SS setup, FF hold)
   * - func
     - +7.4
     - +20.4
     - +236.8
     - +3.6
     - +7.4, +6.9
   * - scan_shift
     - +259.7
     - +20.4
     - +545.6
     - +3.6
     - +9,064.4, +9.0
   * - mbist
     - +7.4
     - +20.4
     - +236.8
     - +3.6
     - +7.4, +6.9

On top route 10d the same script read -3.1 ps of hold at FF in func and mbist and -1.0 ps in scan_shift, on
``scan_in[96]`` into ``u_pools.pool_use[30]`` (:doc:`top_route_10`).

IR map at 1.25 times the workload, each register file at 1.0 mW:

::

   slice: scale 1.250: cells 13.452 mW, macros 6.250 mW, total 19.702 mW, 28.15 mA
   top: scale 1.250: cells 7.125 mW, macros 157.487 mW, total 164.613 mW, 235.16 mA
   share slice VDD: 2.48 mV (0.354%) inside a slice, within the slice's share of 0.625% at 1.25 times
   share top VDD: 8.35 mV (1.193%) in the top's grid, at the slice pins or its own cells, within the top's share of 2.375%
   share slice VSS: 2.65 mV (0.379%) inside a slice, within the slice's share of 0.625% at 1.25 times
   share top VSS: 9.30 mV (1.329%) in the top's grid, at the slice pins or its own cells, within the top's share of 2.375%
   total VDD: 10.83 mV (1.547%) in a slice, 6.17 mV (0.882%) in the top's own cells; worst 1.547%, within the limit of 3%
   total VSS: 11.96 mV (1.708%) in a slice, 7.81 mV (1.116%) in the top's own cells; worst 1.708%, within the limit of 3%

.. image:: netlist_checks_4_ir_top_vdd.png

The top's VDD grid (``make ir-map``, blue no drop, red 8.35 mV, the cross at the worst place).

The top's grid reads as in release 1.1 (IR map 3: 1.191% and 1.327%). The gap between slices 5 and 6, which the
second clean build of release 1.2 left without M7 joints on its VDD strap (3.617%), is joined here, since this top
was built with the grid script that measures the gaps inside the slices' outlines.

Hand-off views
--------------

``make -j6 handoff`` then ``make handoff-readback handoff-readback-bad`` in the same build folder, after the scripts
above: all 20 views and the listing were built (each file listed at b685e29 and marked dirty, since the tree's
``runs/signoff.csv`` held the sign-off runs' new figures), and the readback passed every part with its bad copy
failing::

   HANDOFF READBACK PASS gds
   readback mmu_slice SS: chip-level slack with ideal clocks and no wire, setup 401.4 ps, hold 105.7 ps (for information)
   readback mmu_slice FF: chip-level slack with ideal clocks and no wire, setup 647.7 ps, hold 54.9 ps (for information)
   readback mmu_top SS: chip-level slack with ideal clocks and no wire, setup 408.3 ps, hold -62.1 ps (for information)
   readback mmu_top FF: chip-level slack with ideal clocks and no wire, setup 588.3 ps, hold -41.9 ps (for information)
   handoff_readback fails as expected on handoff_readback_bad.expected

The top's view gives its insertion delay as 229.9 to 294.7 ps on ``clk`` and 479.1 to 534.1 ps on ``axi_clk`` at SS
(release 1.1: 241.6 to 287.6 ps and 422.5 to 441.6 ps). With ideal clocks in the chip netlist the block's
registers see their clock that much later than the chip's flops, which the negative hold figures above include; the
integration notes (Clocks) give the chip's side of it.
