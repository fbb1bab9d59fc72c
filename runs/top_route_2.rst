Top route 2: repeater stations, stacks on every slice pin
==========================================================

Commit e6ac302 for the top's flow, with the views and GDS of slice route 7 (written by ``make views`` from that
slice's final database). Built from an empty ``build/mmu_top`` with ``make top-gds NUM_CORES=10``. The picture is the
placed top: slices 0 to 3 above the band, 4 to 7 mirrored below it, the band's logic and the repeater stations in
the band's outer rows and in the gaps. The second is the flow's final image, reduced, with the router's markers as
crosses.

.. image:: top_place_2.png

.. image:: top_route_2.png

::

   floorplan:  [INFO FLW-1032] 25 stack columns, 3920 stacks; stacks a pin (pins): 24 (80), 25 (80)
               [INFO FLW-1034] 328 stacks in the band and the channels
               [INFO FLW-1036] 150 joints from the gaps' M6 straps to the slices' M8 straps
   placement:  [INFO FLW-1012] 31 band inputs split from their band loads, 159 band drivers resized to x4
               [INFO FLW-1011] 1876 band stations placed and locked
   tree:       [INFO FLW-0946] u_slice_0/clk .. u_slice_7/clk: slice flops -14.9 to +10.5 ps against the top's clk flops
               [INFO FLW-0947] axi_clk flops -2.8 ps against the clk flops after 14 delay buffers
               [INFO RSZ-0032] Inserted 295 hold buffers.
   global routing (CUGR):  Nets with overflow: 116.  Total wire overflow: 2
                           Bottleneck: (3, 163, 420), M4 in the band
   flow's report after global route (slow and fast corners in one session, global-route parasitics):
                           worst slack max -149.26, worst slack min -124.97
   detailed routing:       1579, 183, 85, 19, 19, 18, 18, 18, 18, 18 violations
                           Metal Spacing M4 2, M5 13; Short M6 3

Timing at global route was read again one corner a session (``report_checks`` on ``5_1_grt.odb`` with the SDC of
func, the slice view of that corner, placement parasitics and propagated clocks):

.. list-table::
   :header-rows: 1

   * - check
     - top route 1, sign-off on the final layout
     - top route 2, global route, one corner a session
   * - setup at SS
     - -510.6 ps (the ``pool_free`` broadcast)
     - +5.9 ps (``u_bridge.request_toggle`` to ``access_wdata[2]``); slices to ``u_pools`` +17.7 ps
   * - hold at FF
     - -4.5 ps
     - +20.0 ps
   * - hold at SS
     -
     - +25.9 ps
   * - setup at FF
     -
     - +257.3 ps

The flow's own figures after global route (-149.3 ps setup, -125.0 ps hold) come from a session with both corners
loaded and global-route parasitics, and do not match either single corner. We have not yet found which paths they
are. Sign-off reads one corner at a time on extracted wires, so its run decides.

Detailed routing no longer leaves any violation on M7: the stack columns and their reserved tracks cleared the
shorts of top route 1 there. The 18 left are of two kinds.

- M5 spacing between VSS and signals at y = 112.8 um (the south edge of the gap above slice 6, 12 markers, on
  ``band_leg_s2_*`` and the slice's band-side pins) and at y = 481.6 um (the die's north edge, on ``s_axi_*``
  pins). Both are where the core grid's M5 straps end against a slice or the die edge, beside M5 pins and the
  wires that reach them. The M5 straps there must stop short of the pins' tracks.
- M6 shorts at the slices' east pins (x = 153.65 to 153.85 um, slices 2 and 4), between a wire at the pin and the
  slice's abstract, whose obstruction covers the whole outline up to the pins.

Diagnosis so far.

- Band buses. The broadcast now meets setup with stations: the band-to-slice paths no longer appear among the
  worst. The three output buses that pass band logic before their register (``pool_delta``, ``access_done``,
  ``access_response``) miss the 450 ps leg budget of the plan (Band repeaters) but keep positive slack against the
  slice's real clock-to-output.
- Global routing left an overflow of 2 on M4 in the band, where the band's logic and the 938 stations of each
  side share the rows. Detailed routing was started with it, against the rule of starting only with none, because
  the session had no time for another placement; the next run needs more M4 room in the band (lower density in the
  band or the band's stations moved into the gaps).
- The tree aligns every slice to within 15 ps of the top's flops on placement parasitics.

Not run yet on this top: the whole ``signoff`` run, flat timing, the IR map, scan flush and BIST on the netlist.
