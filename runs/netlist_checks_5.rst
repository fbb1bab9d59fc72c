Netlist checks 5: slice route 12 with top route 11
==================================================

The project's own checks with their bad-input targets on the final databases of slice route 12 and of top route
11 (11f, route ECO at 018166d), in the clone of :doc:`signoff_make_5`, as the second step of ``make signoff`` runs
them (``make -k -j8 signoff-top`` with the ``signoff-script-*`` targets, ``FLAT_JOBS=3 IR_MAP_THREADS=4``), beside the
top's sign-off run. The four-state check ran there at bff6c66 on its own (``make four-state four-state-bad``).

.. list-table::
   :header-rows: 1

   * - target
     - verdict
   * - ``make four-state``, ``make four-state-bad``
     - ``four_state: PASS`` in all four cases, ``pause_valid`` checked with the other control outputs; all three
       bad inputs fail as expected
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
     - ``FLAT TIMING FAIL``: hold at FF misses by 7.2 ps (below)
   * - ``make flat-timing-bad``
     - fails as expected on all three bad inputs
   * - ``make ir-map``
     - ``IR MAP PASS`` on both rails at both levels, and each level's share (below)
   * - ``make ir-map-bad``
     - fails as expected on all three bad inputs

Routed targets:

::

   slice  routed signal nets   26124 of 26124
          utilization          54.44% (3609.5 + 34.5 + 510.7 of 7631.3 um2)   54% (53.0 to 55.0%)
          SLVT share by count  17.0% (4432 of 26058 cells)                    at most 32.0%
          scan chains          12 complete, 271 to 272 flops                  at most 500 flops
   top    routed signal nets   15599 of 15599
          columns and strips   west 6.00, east 6.00, north 5.88, south 0.78 um    0 to 12.0 um
          gaps between slices  2.87 to 3.06 um
          SLVT share by count  6.7% (958 of 14288 cells)
          scan chains          3 of 101 to 331 flops, 96 through the slices of 271 to 272

The whole block counts 8 x 26,058 + 14,288 = 222,752 cells.

IR map at 1.25 times the workload, each register file at 1.0 mW:

::

   slice: scale 1.250: cells 13.500 mW, macros 6.250 mW, total 19.750 mW, 28.21 mA
   top: scale 1.250: cells 7.148 mW, macros 157.871 mW, total 165.019 mW, 235.74 mA
   share slice VDD: 2.71 mV (0.388%) inside a slice, within the slice's share of 0.625% at 1.25 times
   share top VDD: 8.37 mV (1.196%) in the top's grid, at the slice pins or its own cells, within the top's share of 2.375%
   share slice VSS: 2.97 mV (0.424%) inside a slice, within the slice's share of 0.625% at 1.25 times
   share top VSS: 9.32 mV (1.331%) in the top's grid, at the slice pins or its own cells, within the top's share of 2.375%
   total VDD: 11.08 mV (1.583%) in a slice, 6.20 mV (0.886%) in the top's own cells; worst 1.583%, within the limit of 3%
   total VSS: 12.29 mV (1.755%) in a slice, 7.77 mV (1.110%) in the top's own cells; worst 1.755%, within the limit of 3%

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
     - +5.7
     - +18.7
     - +261.9
     - -7.2
     - +44.0, +7.1
   * - scan_shift
     - +294.3
     - +21.7
     - +563.8
     - -5.6
     - +9,097.1, +7.1
   * - mbist
     - +5.7
     - +18.7
     - +261.9
     - -7.2
     - +44.0, +7.1

The misses are scan inputs into the pool registers' scan inputs, as on top route 10d::

   Startpoint: scan_in[97] (input port clocked by clk)
   Endpoint: u_pools.g_pool[4].south_part[7]$_SDFF_PN0_
                                 -7.2   slack (VIOLATED)
   Startpoint: scan_in[96] (input port clocked by clk)
   Endpoint: u_pools.pool_use[30]$_SDFF_PN0_
                                 -0.7   slack (VIOLATED)

Flat timing refers the ports to the register nearest the mean arrival of all registers, the slices' among them,
earlier at FF than the top's own reference. The route ECO repairs hold to 10 ps for that reason (top route 10e), but
its rounds end once nothing misses zero, and the last round's extraction read +6.2 ps of hold at FF: a margin of 10
ps was not kept. The miss stands in ``signoff/pending`` (``flat_timing``).
