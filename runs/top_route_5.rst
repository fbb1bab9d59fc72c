Top route 5: on slice route 9's views, the tree-buffer move and the far-load lookup fix
=======================================================================================

The top's flow at 16efe14 (the register-tree buffers moved beside their loads), built from synthesis with
``make top-gds NUM_CORES=6`` on the views and GDS of slice route 9, to its detailed route. The route ECO then ran
twice on the kept ``5_2_route_pre_eco.odb``: first with the flow as it stood (ECO 1, 10 threads), and after its
sign-off run showed a slew miss, again with the far-load lookup fix of dba310a (ECO 2, 10 threads), each followed
by the flow's fill and finish. The global route and detailed route stages ran with the ``route.tcl`` of 16efe14,
before that fix (see Far-load lookup below). ECO 2's database is the top of this run.

.. image:: top_route_5.png

::

   [INFO FLW-1065] clkbuf_3_3_0_clk_regs moved 108.9 um to its 8 loads       (9 register-tree buffers moved)
   [INFO FLW-1063] far-load slew: 10 buffers at 288.0 ps and above              (global route)
   detailed routing:  1593, 122, 46, 0 violations                               (103 min at 6 threads)
   [INFO FLW-1042] extracted, fast corner: setup 17.1 ps, hold 10.5 ps
   ECO 1:  [INFO FLW-1063] far-load slew: 1 buffers at 288.0 ps and above       (58 pins skipped, FLW-1064)
           detailed routing:  112, 87, 81, 1, 1, 0 violations                   (56 min)
   ECO 2:  [INFO FLW-1063] far-load slew: 1 buffers at 288.0 ps and above       (60 loads, none skipped)
           [INFO FLW-1042] repaired, func, slow corner: setup 9.3 ps, hold 37.2 ps
           [INFO FLW-1041] 1 cells added, 2 nets routed again
           detailed routing:  117, 89, 89, 1, 1, 0 violations                   (50 min)

On extracted wires before the ECO, hold at FF was +10.5 ps against -59.8 ps in top route 4, and the ECO had one
buffer to add where route 4's added 419 cells. The slow corner's setup in these lines is the flow's own
constraints, which leave ``scan_enable`` free.

Sign-off of ECO 1
-----------------

``signoff run signoff/mmu_top.toml --record`` at 2a763c2, after the slice's whole run in the same build folder
(SIGNOFF PASS, 28 checks, on slice route 9's GDS): SIGNOFF FAIL, 24 passed.

::

   FAIL  electrical   10 of 19 items passed
         fail slew/func/SS: 38 pins over; worst u_registers.bist_running_q[1]$_SDFF_PN0_/SE 0.3643 ns (at most 0.32)
   FAIL  clocks       24 of 25 items passed
         fail pending/port_skew/*: nothing fails under the pending row mmu_top:clocks:port_skew/*: remove the row
   FAIL  levels       1 of 2 items passed
         fail pending/*: nothing fails under the pending row mmu_top:levels:*: remove the row
   OPEN  ir           0 of 2 items passed   (2.7013% VDD at u_slice_7, 2.8823% VSS at u_slice_3)
   OPEN  drc          3 of 4 items passed   (M4.W.3: 523 on 157 of 784 windows, the 'tool:' row)

Port skew, open since top route 4, passes: 10.6 ps at SS for ``clk`` against 47.15 ps (top route 4: 56.7 ps), and
1.95 ps for ``axi_clk``, so the tree-buffer move closed it. ``levels`` passes with the slices of slice route 9, and
the slices draw their own run's power in ``ir`` again (2.70% and 2.88%, as in top route 3). Both stale pending rows
were removed (8173dc0).

Far-load lookup
---------------

The 38 slew misses were the scan-enable pins of the band's registers on one net: a BUFx6f at (113.1, 240.7) um
drove 80 loads, most of them 20 to 25 um east. ``repair_load_slew`` had listed all of them, but found each pin by
the name that ``report_check_types`` prints, which drops the database's escapes of brackets, so every pin with a
bracket in its name was skipped::

   [WARNING FLW-1064] far-load slew 399.1 ps at u_bridge.bist_failed[0]$_SDFFE_PN0P_/SE: no such cell pin in the
   database, left as it is                                          (58 such lines in ECO 1, 31 at global route)

It now finds each pin through the timer (dba310a). On ECO 1's final database, a test session of the fixed
procedure put one BUFx8 in front of 59 of those loads, and ECO 2 did the same on the kept database with no pin
skipped. A clean rebuild would apply the fix at global route as well, which this run did not.

Sign-off of ECO 2
-----------------

``signoff run signoff/mmu_top.toml --record`` at 8173dc0 on ECO 2's database, in the same build folder as the
slice's passing run: SIGNOFF OPEN, 27 passed; open: ir, drc. Nothing fails.

::

   PASS  electrical   19 of 19 items passed   (slew/func/SS: 0 pins over; worst input2738/A 0.3175 ns, at most 0.32)
   PASS  slack        45 of 45 items passed
         setup/func/SS  +5.98 ps, credit_valid[15] to u_slice_7/credit_valid[1]
         hold/func/FF   +12.2 ps, scan_in[97] to u_pools.pool_use[91]$_SDFF_PN0_/SI
   PASS  clocks       24 of 24 items passed   (port_skew/func/SS/clk 10.6 ps, at most 47.15)
   PASS  levels       1 of 1 items passed
   PASS  power        4 of 4 items passed     (total 351.2 mW on the run test=workload, mode func, corner TT)
   OPEN  ir           0 of 2 items passed     (2.7013% VDD at u_slice_7, 2.8823% VSS at u_slice_3, at most 1.9)
   OPEN  drc          3 of 4 items passed     (M4.W.3: 523 on 157 of 784 windows, the 'tool:' row)
   SIGNOFF OPEN mmu_top (not signed off): 27 passed; open: ir, drc

The two open items are the rows of ``signoff/pending``: the top's static drop against its 1.9% share, which the
plan shows the required 50 um bump array cannot meet, and M4.W.3 on the slices' via pads over the nested register
files, which ``make nested-macros`` finds clean on this GDS (netlist_checks_2). The run wrote the top's rows of
``runs/signoff.csv``. Setup at SS fell from +24.2 ps (top route 4) to +6.0 ps on a west input into slice 7, behind
two hold buffers; flat timing reads the same path at -27.3 ps (flat_timing_3).

Slice routing trial
-------------------

On slice route 9's tree database, global routing with layer adjustments of 0.55 on M2, 0.40 on M3, 0.25 on M4
and 0.15 on M5 and M6 (the flow keeps the kit's 0.25 everywhere, set at the floorplan) moved demand up the stack
without overflow, and the detailed router's first pass ended with fewer violations. We stopped it in its second
pass. It is a trial outside the committed flow.

.. list-table::
   :header-rows: 1

   * - item
     - slice route 9
     - trial
   * - global-route demand, M2 / M3 / M4 / M5 / M6
     - 95,417 / 100,803 / 77,354 / 22,188 / 31,250
     - 61,241 / 89,343 / 92,157 / 39,917 / 48,236
   * - first detailed-routing pass
     - 13,750 violations
     - 9,929 violations in 16 min at 8 threads
