Top route 7: spare cells, development run
=========================================

The top's flow with the spare clusters of commit bfbd173 (band clusters of 28 NAND2, 20 NOR2 and 6 flops), built
with ``make top-gds NUM_CORES=6`` in a worktree of that commit on the views and GDS of release 1.1's slice (not on
slice route 10). Synthesis and floorplan were those of the release build, copied in; every step from global
placement on ran again. It gives the ECO stage a routed base with spares. It is not the base of release 1.2.

.. image:: top_route_7.png

The band of the routed top, with the six band clusters in orange (``flow/eco/picture.py``).

What happened
-------------

- 26 clusters and 938 spare cells with their ties: six of 109 cells along the middle of the band, four of 27 in the
  north strip and sixteen of 11 in the columns. The top holds 14,064 cells, 847 of them SLVT (6.0%).
- The 24 band and 8 north spare flops joined the chains: 323 and 324 flops on ``clk``, 101 on ``axi_clk``.
- The route ECO of the top's own flow (``route_eco.tcl``) stopped in its first setup move::

     [INFO FLW-1042] extracted, slow corner: setup -243.1 ps, hold -16.4 ps
     [INFO RSZ-0094] Found 15 endpoints with setup violations.
            0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -27.540 |   -16567.5 |  ... u_slice_7/credit_valid[0]
     [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

  (The -243.1 ps is the flow's own view with ``scan_enable`` and ``test_mode`` free; with both held at 0, as in
  func, the worst was -27.5 ps at a west input of slice 7.) The first move of the repair is buffer removal, and on
  a routed database the merged net's wires no longer reach every pin that it gathers. Top route 6 never reached this
  repair, because its extracted setup was positive. The repair now runs without buffer removal (eef3efd), and the
  flow went on from the kept detailed route::

     [INFO FLW-1042] setup repaired, func, slow corner: setup 1.0 ps, hold -16.4 ps
     [INFO RSZ-0032] Inserted 73 hold buffers.
     [INFO FLW-1042] repaired, func, fast corner: setup 223.4 ps, hold 5.1 ps
     [INFO FLW-1041] 78 cells added, 187 nets routed again
     detailed routing of the repair: 443, 12, 9, 9, 0 violations

- ``make routed-targets`` on this top passes: channels 2.87 to 6.0 um, three top chains and 96 through the slices.

The spare gates and ties of this run have no supply connection in the database, as in slice route 10, and for the
same reason; the fix (be34b7f) came after this run.

.. list-table::
   :header-rows: 1

   * - item
     - top route 6 (release 1.1)
     - top route 7 (spares)
   * - top cells
     - 12,646
     - 14,064 (938 spares and ties)
   * - top chains
     - 93 to 306 flops
     - 101 to 324 flops
   * - SLVT share by count
     - 6.5%
     - 6.0%
   * - extracted setup before the route ECO (func, SS)
     - positive, no repair
     - -27.5 ps, repaired to +1.0 ps
   * - router violations after the route ECO
     - 0
     - 0

Sign-off
--------

``signoff run signoff/mmu_top.toml`` (variant base, out ``signoff_top`` of the run's build folder, on the release
1.1 slice's passing run for ``levels``, 45 minutes)::

   SIGNOFF FAIL mmu_top-base (not signed off): 24 passed; failed: grid, slack, electrical, record; open: ir, drc
   OPEN  drc         fail rule/M4.W.3: 617 ... (the 'tool:' row; 613 on top route 6)

   FAIL  grid        fail pins: 1788 supply pins are on no net of their kind ... spare_band_0_tie_0/VDD, ...
   FAIL  electrical  fail slew/func/SS: 4 pins over; worst place4478/A 0.7602 ns (at most 0.32), hold8029/Y 0.7253 ns
                     fail capacitance/func/SS: 2 pins over; worst hold8029/Y 30.13 fF (at most 23.04)
   FAIL  slack       fail setup/func/SS: -0.008525 ns (at least 0), credit_valid[11] to u_slice_5/credit_valid[1];
                     26 of 3364 endpoints miss, by 0.1286 ns in all
   OPEN  ir          error run: the current of spare_band_0_tie_0, spare_band_0_nand2x1_0, ... and 891 more cannot
                     be counted, since their supply pins are on no supply net
   PASS  equiv, rtl, lvs, bench, coverage, mutants, gatesim, crossings, clocks, constrained, exceptions, sdc,
         routing, power, macros, placement, size, structure, parasitics, corners, design, lock

The ``ir`` item reads OPEN only because the pending row of the top's drop (a 'tool:' row, about the macros' power)
matches every ``ir`` item of the top. On this run the drop was not computed at all, for the spares' supply pins.

Diagnosis, for the base of release 1.2:

- grid: the spares' supply pins, fixed in be34b7f.
- record: the run was not recorded, and its figures differ from ``runs/signoff.csv`` of release 1.1.
- electrical: two hold buffers of the route ECO (``hold8029``, ``hold7994``) drive loads that the ECO's repair did
  not see on extracted wires, and a placement buffer (``place4478``) is behind one of them. Top route 6 had none.
- slack: 8.5 ps of setup on west inputs into slice 5 after the route ECO's setup repair had read +1.0 ps. The repair
  runs on the flow's own parasitics, and the hold buffers that it then inserts load the same inputs.

Not run on this top: the IR map, flat timing, scan flush and the hand-off views.
