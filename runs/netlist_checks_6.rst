Netlist checks 6: the project's scripts on slice route 12 and top route 12
==========================================================================

The project's own checks with their bad-input targets on the final databases of slice route 12 and top route 12,
as the second step of ``make signoff`` ran them in the clean clone of 42ba724 (:doc:`signoff_make_6`; ``make -k
-j8 signoff-top`` with the ``signoff-script-*`` targets, ``FLAT_JOBS=3 IR_MAP_THREADS=4``), and the four-state
check beside the top's flow.

.. list-table::
   :header-rows: 1

   * - target
     - verdict
   * - ``make four-state``, ``make four-state-bad``
     - ``four_state: PASS`` in all four cases; the bad inputs fail as expected
   * - ``make scan-flush``, ``make scan-flush-bad``
     - ``scan_flush: PASS``: 12 chains of the slice (3,260 flops); 99 chains of the top with the slices' chains
       inside (26,843 flops); fails as expected on a chain length off by one and on a broken link
   * - ``make bist-netlist``, ``make bist-netlist-bad``
     - ``bist_netlist: PASS`` on the slice (fault-free, macro 2 stuck) and the top (fault-free, five stuck
       macros); fails as expected on all three bad inputs
   * - ``make routed-targets``, ``make routed-targets-bad``
     - ``ROUTED TARGETS PASS`` at both levels; fails as expected at both levels
   * - ``make nested-macros``, ``make nested-macros-bad``
     - ``NESTED MACROS PASS``; fails as expected
   * - ``make flat-timing``, ``make flat-timing-bad``
     - ``FLAT TIMING PASS`` (below); fails as expected on all three bad inputs
   * - ``make ir-map``, ``make ir-map-bad``
     - ``IR MAP PASS`` on both rails at both levels, and each level's share; fails as expected on all three bad
       inputs

Routed targets::

   slice  routed signal nets   26124 of 26124
          utilization          54.44% (3609.5 + 34.5 + 510.7 of 7631.3 um2)   54% (53.0 to 55.0%)
          SLVT share by count  17.0% (4432 of 26058 cells)                    at most 32.0%
          scan chains          12 complete, 271 to 272 flops                  at most 500 flops
   top    routed signal nets   15593 of 15593
          gaps between slices  2.87 to 3.06 um
          SLVT share by count  6.7% (959 of 14282 cells)
          scan chains          3 complete, 101 to 331 flops

The whole block counts 8 x 26,058 + 14,282 = 222,746 cells.

IR map at 1.25 times the workload, each register file at 1.0 mW (the same figures as netlist checks 5)::

   share slice VDD: 2.71 mV (0.388%), VSS: 2.97 mV (0.424%), within the slice's share of 0.625%
   share top VDD: 8.37 mV (1.196%), VSS: 9.32 mV (1.331%), within the top's share of 2.375%
   total VDD: 11.08 mV (1.583%) in a slice; total VSS: 12.29 mV (1.755%) in a slice; limit 3%

Flat timing, worst slack of each mode and corner (ps):

::

   mode        SS setup  SS hold  FF setup  FF hold  across the boundary (SS setup, FF hold)
   func             5.7     28.4     262.3      6.0   44.2, 6.0
   scan_shift     294.3     28.9     563.6      6.0   9,097.3, 6.0
   mbist            5.7     28.4     262.3      6.0   44.2, 6.0

No hold slack at FF is negative on any path. ``scan_in[96]`` into ``u_pools.pool_use[30]`` reads +36.4 ps at the
top's sign-off (it read +25.3 ps on top route 11), and is no longer among the worst flat paths.
