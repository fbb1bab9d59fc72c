Netlist checks 1: slice route 7 with the top after its route ECO
================================================================

``make routed-targets``, ``make scan-flush`` and ``make bist-netlist`` on the final databases of slice route 7 and
of the top after top_eco_1, the pair that flat_timing_2 timed. The scripts were those of commit 9f3d988 (03db34d
changed none of them). The bad-input targets were not run in this batch, and ``make ir-map`` was stopped
unfinished.

Routed targets (``ROUTED TARGETS PASS`` at both levels):

::

   slice  routed signal nets   26091 of 26091
          utilization          54.15% (3587.3 + 34.5 + 510.7 of 7631.3 um2)   54% (53.0 to 55.0%)
          SLVT share by count  17.9% (4622 of 25849 cells)                    at most 32.0%
          scan chains          12 complete, 270 to 271 flops                  at most 500 flops
   top    routed signal nets   13627 of 13627
          columns and strips   west 6.00, east 6.00, north 5.88, south 0.78 um   0 to 12.0 um
          gaps between slices  2.87 to 3.06 um
          SLVT share by count  7.2% (826 of 11519 cells)
          scan chains          3 of 93 to 306 flops, 96 through the slices of 270 to 271

Scan flush on the final netlists with the kit's cells (``scan_flush: PASS``): 12 chains of the slice, and 99
chains of the top with the slices' chains inside (26,656 flops).

BIST on the final netlists (``bist_netlist: PASS``): the slice fault-free and with macro 2 stuck, and the top
fault-free and with a stuck bit in slices 0, 2, 3, 5 and 7, one in each of the five macro positions, each read
back through ``TEST_ACCESS`` and ``SLICE_STATUS``.

::

   clean: check test_access: TEST_ACCESS 0000ff00 (OKAY): running 00000000, done 11111111, failed 00000000
   stuck: check test_access: TEST_ACCESS 00adff00 (OKAY): running 00000000, done 11111111, failed 10101101
   stuck: check slice 0 status: SLICE_STATUS 00000043 (OKAY): done 1, macros failed 00001
