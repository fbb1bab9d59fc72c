Slice route 1: lost in detailed routing
=======================================

Commit bbe38ec (supply connections of post-grid buffers added), from placement through the clock tree, global
routing and five passes of detailed routing, NUM_CORES = 8. The run stopped at the end of detailed routing:

::

   [ERROR ODB-0269] Unable to open .../reports/asap7/mmu_slice/base/5_route_drc.rpt-5.rpt to write markers

Its work folder had been removed under it by a CI rehearsal in a clone, because the clone had received the
``build`` link from the repository and cleaned the slice's folder through it. The link is no longer tracked, and a
clone now builds in its own folder. The figures below come from the run's console output, which was kept.

Clock tree and repair
---------------------

The tree stage builds the tree, reads the constraints again with ``clock_tree_built`` set and repairs.

::

   Iter | Removed | Resized | Inserted | Cloned | Pin | Area | WNS | StTNS | EnTNS | Viol | Worst
      0*|       0 |       0 |        0 |      0 |   0 | +0.0% | -133.487 | -946.0 | -2850.6 | 182 | u_counters.counter[5].gate.gate/ENA
   final|       4 |     204 |       16 |      1 |  17 | +0.1% |    0.063 | -702.1 |     0.0 |   0 | u_counters.counter[4].gate.gate/ENA
   [INFO RSZ-0046] Found 494 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 344 hold buffers.

- Before repair the worst paths are the clock-gate enables of the group counters, whose gates are clocked early
  by the tree (gating checks). Repair brought setup to +0.06 ps.
- Hold took 344 buffers (1.8% of area). The macros' clock pins are still on the flops' tree.

Global and detailed routing
---------------------------

::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        206843   101507     49.07%     0 / 0 / 0
   M3        279415   102455     36.67%     0 / 0 / 0
   M4        216760    78215     36.08%     0 / 0 / 0
   M5        211521    20121      9.51%     0 / 0 / 0
   M6        140460    36046     25.66%     0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 247729 um

   repair after global routing:
   final | 1 | 100 | 62 | 5 | 20 | +0.2% | -14.257 | -725.5 | -23.4 | 4 | u_counters.counter[1].gate.gate/ENA

   detailed routing, violations after each pass: 13146, 2811, 2314, 96, 8, 4

- Global routing has no overflow, and M5 is lightly used because the straps and the band-side pins take it.
- After global routing four clock-gate enables miss by up to 14.3 ps (TNS -23.4 ps).
- Detailed routing converged to 4 violations in five passes.

The run was started again unchanged as slice route 2.
