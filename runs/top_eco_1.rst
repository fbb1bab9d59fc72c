Top ECO 1: slew and hold on top route 3's extracted wires
=========================================================

The route ECO stage (``flow/mmu_top/route_eco.tcl`` with ``flow/mmu_top/extract.tcl``, rules in
``flow/mmu_top/rules.mk``) ran on top route 3's detailed route, kept as ``5_2_route_pre_eco.odb``, with
``make .../5_2_route.odb NUM_CORES=6``, and ``make top-gds`` then went on with fill, the final report and the GDS.
The picture is the flow's final image after the ECO, reduced.

.. image:: top_eco_1.png

The stage extracts the routed top in a session of its own, reads that SPEF at both corners of the flow's session
(nets that the repair adds get placement estimates), repairs slew and capacitance, then hold with a 5 ps margin,
legalizes only the new cells, destroys the wires of every net that they touch and routes incrementally.

::

   [INFO FLW-1042] extracted, slow corner: setup -140.1 ps, hold 7.9 ps
   [INFO FLW-1042] extracted, fast corner: setup 29.1 ps, hold -6.3 ps
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   [INFO FLW-1042] repaired, fast corner: setup 29.1 ps, hold 5.4 ps
   [INFO FLW-1041] 8 cells added, 16 nets routed again
   detailed routing:  118, 98, 95, 3, 3, 1, 1, 1, 1, 1 violations, 65 minutes

The setup figure of the slow corner is the flow's own constraints, which leave ``scan_enable`` free and time it
into the slices at speed; sign-off holds it constant in func and times it at 10 ns in scan_shift. The fast corner's
hold of -6.3 ps equals sign-off's on top route 3.

``signoff run signoff/mmu_top.toml --only slack,electrical,routing,lvs,clocks`` (out ``build/signoff/mmu_top_eco``):

::

   PASS  lvs, clocks
   FAIL  slack       pending/*: nothing fails under the pending row mmu_top:slack:*: remove the row
                     (setup_slack_ns=0.035434, hold_slack_ns=0.005494)
   OPEN  electrical  slew/func/SS: 4 pins over; worst band_station_n2_access_offset_5/A 0.4518 ns,
                     band_station_n2_pool_free_65/A 0.3915 ns (at most 0.32)
   OPEN  routing     rules/Metal_Spacing/M5: 1, band_leg_n0_pool_free_5 and inst:u_slice_2 at 46.476 306.204 um

.. list-table::
   :header-rows: 1

   * - item
     - top route 3
     - after the ECO
   * - setup at SS (sign-off)
     - +35.5 ps
     - +35.4 ps
   * - hold (sign-off, worst corner)
     - -6.3 ps at FF, 3 endpoints
     - +5.5 ps
   * - slew over 320 ps at SS
     - 5 pins
     - 4 pins, the same two worst
   * - router violations, LVS shorts
     - 1, 0
     - 1, 0

Diagnosis.

- Hold is closed, and the slack row of the pending list is removed.
- Slew. The repair found one slew violation on the extracted wires where sign-off reads five pins on the same
  corner, and the two worst station inputs are unchanged. We have not found why the repair passes them; the next
  step is to read the slew of those pins in the ECO session.
- The detailed router worked over the whole die for 65 minutes for 16 nets, about as long as a full detailed
  route of the top on this machine. It started at 118 violations (M1 and M2 spacing) and ended at the one M5
  spacing of top route 3.

Not run on the ECO's layout: drc, ir and the other checks of a whole sign-off run, which stays the one of top
route 3, and the project scripts.
