Slice route 9: rows under the core straps beside the macros, SIGNOFF PASS
=========================================================================

The slice's flow as committed at d7ba552 (the slice's files are the same at 97117d3). The floorplan and every
later stage were built again with ``make slice-gds NUM_CORES=9`` and the views with ``make views``; synthesis was
that of slice route 8, whose inputs this change does not touch. Two top runs shared the machine. Detailed routing
took 126 minutes of the 155.

.. image:: slice_route_9.png

Cause. Slice route 8 read 0.53343% of static drop on VSS at a clock buffer at (40.12, 8.64) um, east of the south
pair of register files. Its record put that down to the macro halo removing a core M5 strap, which is wrong: the
grid keeps the core M5 pair at 39.12 to 39.43 um, just outside the 1.5 um halo. The rows of the macro band,
however, began 2.16 um from the macros at 39.42 um, past the VSS strap, so no via joined that strap to the VSS rails
of those rows. Each rail there reached VSS first at 44.58 um, 5.2 um along a dead end. West of the pairs the rows
ended at 22.896 um, before both straps of the pair at 22.92 and 23.11 um.

::

   VSS M5 39120 3636 39240 52524                 (strap, slice route 8)
   ROW_0_3 39420 1080 146772 1350                (first site east of the south pair)
   VSS VIA23 at x = 39.18 um: y 19.44 to 35.10 um only, none in the macro rows

Fix. The tap placer now cuts the rows 1.62 um beside each macro (``MACRO_ROWS_HALO_X``, was 2.16), so the rows of
the macro band start at 38.88 um and end at 23.436 um, under both straps of each pair. The grid itself is
unchanged, and so are the slice's pins (the pin shapes of route 8 and route 9 compare equal after the grid step).

::

   [INFO RSZ-0032] Inserted 1073 hold buffers.            (after the tree)
   [INFO RSZ-0038] Inserted 6 buffers in 6 nets.           (slew, after global route)
   detailed routing:  13750, 3313, 2635, 210, 27, 19, 19, 0 violations
   [INFO FLW-0960] 0 cells swapped to SLVT

``signoff run signoff/mmu_slice.toml`` at d7ba552 failed only on the pending row of the VSS drop, which the run
no longer needed. With the row removed (97117d3), ``signoff run signoff/mmu_slice.toml --record`` (out
``build/signoff/mmu_slice`` of the run's build folder, 21 minutes, recorded in ``runs/signoff.csv``):

::

   PASS  ir           2 of 2 items passed
         drop/VDD  0.30871 % (at most 0.5), 2.16 mV at clkbuf_macro_3 (43.578, 10.53)
         drop/VSS  0.343 % (at most 0.5), 2.4 mV at u_config.lookup[1].copy.memory (34.2, 44.4)
   figures: setup_slack_ns=0.002127 hold_slack_ns=0.006375 cell_area_um2=3570.8 power_mw=43.41
   SIGNOFF PASS mmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Static drop at the run's power, drawn by ``flow/check/drop_picture.py`` on the scale of slice routes 7 and 8 (red
at 3.5 mV). Route 8's VSS map, for comparison, is in its own record.

.. image:: slice_route_9_VDD.png

.. image:: slice_route_9_VSS.png

.. list-table::
   :header-rows: 1

   * - item
     - slice route 8
     - slice route 9
   * - static drop, VDD
     - 0.312%, 2.18 mV at (22.65, 9.45)
     - 0.309%, 2.16 mV at (43.58, 10.53)
   * - static drop, VSS
     - 0.53343%, 3.73 mV at a clock buffer (40.12, 8.64)
     - 0.343%, 2.40 mV at the macro ``u_config.lookup[1]``
   * - setup at SS, hold at FF
     - +2.5 ps, +6.8 ps
     - +2.1 ps, +6.4 ps
   * - cell area, power
     - 3,565.8 um2, 43.42 mW
     - 3,570.8 um2, 43.41 mW
   * - verdict
     - FAIL (ir, and a stale pending row)
     - SIGNOFF PASS

Diagnosis.

- The worst VSS point is again a register file's own node (2.40 mV, as in route 8), and the rows beside the pairs
  no longer stand out.
- The LEF abstract of route 9 differs from route 8's only in the top edge of its obstructions (54.059 um, was
  54.014), so a top routed on route 8's views is not clean by construction with this slice. The top is built again
  on route 9's views.
- Setup keeps only 2.1 ps at SS, within the 4 to 6 ps by which flat timing has read paths inside a slice worse
  than the slice's own run.

Not run on this slice: ``make ir-map``, ``make bist-netlist``, ``make scan-flush``, ``make routed-targets`` and
flat timing.
