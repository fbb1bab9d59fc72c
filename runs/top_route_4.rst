Top route 4: far-load slew, route ECO by mode
=============================================

The top's flow at cf5f37e, built from synthesis with ``make top-gds NUM_CORES=6`` on the views of slice route 8,
with slice route 8's GDS merged in, while slice route 9 and later a second top run shared the machine. Two
differences from the committed scripts: the global route stage ran the first version of ``repair_load_slew``,
which put its buffers halfway along the leg and left them to the legalizer (the committed one first moves the
point to the nearest row), and the first attempt stopped after the tree (below). Detailed routing took 75 minutes
and the ECO's routing 73.

.. image:: top_route_4.png

Changes against top route 3:

- Far-load slew. Top route 3's four slew misses were band legs that the router took 115 um down the east column on
  M3. Their drivers switched in 20 ps while the far stations read 342 to 452 ps at SS, and repair_design passed
  them, since it judges a net by its driver and the legs are dont_touch. ``repair_load_slew``
  (``flow/mmu_top/route.tcl``) now puts one more station halfway along any net with a load above 90% of the
  320 ps limit, after global routing and again in the route ECO on extracted wires.
- Hold in the ECO is repaired with ``scan_enable`` and ``test_mode`` held at 0 and then at 1, as sign-off holds
  them, because the flow's constraints leave both free and time the scan enable's own tree at speed.
- The first attempt stopped in the tree step with DPL-0033: repair sized a station up (BUFx10 over a BUFx8) into
  its locked neighbour. The stations are unlocked before the legalization after the tree.

::

   [INFO FLW-1063] far-load slew: 6 buffers at 288.0 ps and above          (global route)
   detailed routing:  1510, 122, 34, 2, 2, 0 violations
   [INFO FLW-1042] extracted, fast corner: setup 50.5 ps, hold -59.8 ps
   [INFO FLW-1063] far-load slew: 5 buffers at 288.0 ps and above          (ECO)
   [INFO RSZ-0032] Inserted 414 hold buffers.
   [INFO FLW-1042] repaired, func, fast corner: setup 275.6 ps, hold -13.4 ps
   [INFO FLW-1041] 419 cells added, 833 nets routed again
   ECO detailed routing:  433, 88, 84, 0 violations

``signoff run signoff/mmu_top.toml --record`` at 97117d3 (out ``build/signoff/mmu_top``, 46 minutes):

::

   PASS  slack        45 of 45 items passed            (setup_slack_ns=0.024159, hold_slack_ns=0.00723)
   FAIL  electrical   pending/*: nothing fails under the pending row mmu_top:electrical:*: remove the row
   FAIL  routing      pending/*: nothing fails under the pending row mmu_top:routing:*: remove the row
   FAIL  clocks       port_skew/func/SS/clk: 0.056651 ns (at most 0.04715),
                      u_pools.pool_use[97]$_SDFF_PN0_/CLK at 0.5293, mean 0.4727; 1 of 4 port registers over
   OPEN  ir           drop/VSS: 2.2786 % (at most 1.9), 15.9 mV at band_station_s2_s6_pool_delta_18 (89.748, 113.94)
   OPEN  drc          rule/M4.W.3: 478 (the tool row)
   OPEN  levels       mmu_slice: no run of its own has judged this GDS
   PASS  lvs, mutants, gatesim, equiv, crossings, macros, bench, coverage and 15 more
   SIGNOFF FAIL mmu_top (not signed off): 23 passed; failed: routing, clocks, electrical; open: ir, drc, levels

.. list-table::
   :header-rows: 1

   * - item
     - top route 3 (and its ECO)
     - top route 4
   * - setup at SS, hold (sign-off)
     - +35.5 ps, -6.3 ps (+35.4, +5.5 after the ECO)
     - +24.2 ps, +7.2 ps
   * - slew pins over 320 ps at SS
     - 5 (4 after the ECO)
     - 0
   * - router violations
     - 1
     - 0, before the ECO and after it
   * - port skew at SS
     - within 47.15 ps
     - 56.7 ps, one port register
   * - drc markers (M4.W.3, tool row)
     - 564
     - 478
   * - hold buffers, tree step and ECO
     - 1,775 and 7
     - 549 and 414

Diagnosis.

- Slew, routing, setup and hold now pass. The electrical and routing checks fail only on their stale pending rows,
  which are removed.
- The port skew and the 414 hold buffers of the ECO have one cause. The tree builder put
  ``clkbuf_3_5__f_clk_regs`` where its branch divides, over slice 3, and the legalizer took it to the gap above
  that slice at y = 304 um, 70 um from the band flops that it feeds. On extracted wires its leaves came late
  (``clkbuf_leaf_23_clk_regs`` took 124.6 ps against 34 ps for its neighbours at FF), so scan links into those
  flops missed hold by up to 59.8 ps and ``u_pools.pool_use[97]``, a port register under the same buffer, stood
  57 ps after the mean. The tree step now moves each register-tree buffer that stands more than 10 um from the row
  point nearest its loads to that point (16efe14).
- Hold into slice 0's inputs stayed at -13.4 ps in the flow's own timing after the ECO, and repair inserted no
  more buffers there (RSZ-0064). Sign-off, with the slices' views, reads hold +7.2 ps at its worst.
- The slices drew no power in this run: levels found no passing run of slice route 8's GDS, so sign-off counted
  only what the slice's Liberty states. Power reads 4.03 mW and static drop 2.28% on VSS from the top's own
  cells alone, at a band station in the gap between slices 5 and 6, so the ir figures do not compare with top
  route 3's. That the top's cells in the gaps read 2.28% by themselves is a finding of its own.
- The top is built on slice route 8, whose LEF differs from route 9's in the obstructions' top edge, so its levels
  check cannot close. Top route 5 is built on slice route 9's views.

Stopped trials (not recorded as routes): two runs from this route's placement on slice route 8's views with the
tree-buffer move, stopped at global route. Moving every tree buffer, the slices' branches too, made the slices'
clocks early, and the input ports into the slices missed setup by up to 109 ps at global route (with
``scan_enable`` held at 0). With the register trees alone the slices' ports met setup (+49.8 ps) and the run was
stopped because slice route 9's views had changed the LEF.

Not run on this layout: the project scripts (``make routed-targets``, ``make scan-flush``, ``make bist-netlist``,
flat timing, ``make ir-map``, ``make nested-macros``).
