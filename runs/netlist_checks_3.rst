Netlist checks 3: slice route 9 with top route 6
===============================================

The project's own checks with their bad-input targets on the final databases of slice route 9 and of top route 6,
the pair that top route 6's sign-off run judged, at commit eb91bb6, one after another beside that run.
``make ir-map`` and ``make flat-timing`` have records of their own (ir_map_3, flat_timing_4).

.. list-table::
   :header-rows: 1

   * - target
     - verdict
   * - ``make scan-flush`` (slice, then top)
     - ``scan_flush: PASS``: 12 chains of the slice (3,244 flops); 99 chains of the top with the slices' chains
       inside (26,656 flops)
   * - ``make scan-flush-bad``
     - fails as expected on a chain length off by one and on a broken link
   * - ``make bist-netlist`` (slice, then top)
     - ``bist_netlist: PASS``: the slice fault-free and with macro 2 stuck; the top fault-free and with a stuck bit
       in slice 0 macro 0, slice 2 macro 1, slice 3 macro 4, slice 5 macro 2 and slice 7 macro 3, read back
       through ``TEST_ACCESS`` and ``SLICE_STATUS``
   * - ``make bist-netlist-bad``
     - fails as expected on all three bad inputs
   * - ``make routed-targets``
     - ``ROUTED TARGETS PASS`` at both levels (below)
   * - ``make routed-targets-bad``
     - fails as expected at both levels
   * - ``make nested-macros``
     - ``NESTED MACROS PASS``: no M4.W.1, M4.W.2 or M4.W.3 marker on the top's GDS with the register files' 174
       pin boxes drawn in all 40 places (30 s)
   * - ``make nested-macros-bad``
     - fails as expected
   * - ``make four-state``, ``make four-state-bad``
     - ``four_state: PASS`` in all three reset orders; both bad inputs fail as expected

::

   clean: check test_access: TEST_ACCESS 0000ff00 (OKAY): running 00000000, done 11111111, failed 00000000
   stuck: check test_access: TEST_ACCESS 00adff00 (OKAY): running 00000000, done 11111111, failed 10101101

Routed targets:

::

   slice  routed signal nets   25857 of 25857
          utilization          53.94% (3570.8 + 34.5 + 510.7 of 7631.3 um2)   54% (53.0 to 55.0%)
          SLVT share by count  17.9% (4572 of 25610 cells)                    at most 32.0%
          scan chains          12 complete, 270 to 271 flops                  at most 500 flops
   top    routed signal nets   14754 of 14754
          columns and strips   west 6.00, north 5.88 um                       0 to 12.0 um
          gaps between slices  2.87 to 3.06 um
          SLVT share by count  6.5% (825 of 12646 cells)
          scan chains          3 of 93 to 306 flops, 96 through the slices of 270 to 271

The whole block counts 8 x 25,610 + 12,646 = 217,526 cells. The slice's database is the one of netlist checks 2,
so its rows repeat those figures.
