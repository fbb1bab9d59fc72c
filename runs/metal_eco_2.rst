Metal ECO 2: the change on top route 8b and its first sign-off run
===================================================================

The ECO stage of flow/eco (patch, connections, changed-net routing, final views, proof) on top route 8b's final
database (:doc:`top_route_8`), at 6 threads, and the first sign-off run of the eco variant
(``signoff run signoff/mmu_top.toml -D variant=eco -j 6``). Development run: the base predates the spares' supply
fix and is built on release 1.1's slice views; the eco synthesis is that of :doc:`metal_eco_1` on the same views.

.. image:: metal_eco_2.png

The band of the changed top, with the spares taken in red and the change's new nets in blue
(``flow/eco/picture.py``).

Patch and routing
-----------------

The patch is that of the trial: 7 changed points (``u_axi.irq``, ``u_bridge.response_rdata[24]`` to ``[28]`` and
``[4]``), 15 new registers on 15 spare flops of the band (every one traced to ``clk``, as the new registers are;
b921de6 now makes the patch take a spare flop of the register's own clock), 192 spare gates and 141 base nets.

.. list-table::
   :header-rows: 1

   * - spare type
     - used
     - left of
   * - NAND2x1
     - 80
     - 136 of 216
   * - NOR2x1
     - 46
     - 122 of 168
   * - AOI21x1
     - 28
     - 16 of 44
   * - INVx1
     - 21
     - 99 of 120
   * - OAI21x1
     - 10
     - 34 of 44
   * - OAI22x1
     - 7
     - 17 of 24
   * - SDFHx1 (flops)
     - 15
     - 29 of 44
   * - AOI22x1, XOR2x2, BUFx2, HB2xp67
     - 0
     - 24, 32, 64 and 52

The slices were not touched (the top's GDS merges release 1.1's slice GDS as the base does). 395 nets changed and
were routed alone (``route_changed.tcl``): 1308, 262, 240, 4, 2, 2, 0 violations in 16 min 56 s at 6 threads (the
trial's whole-die route: 1 h 41 min), 380 wires written, and the routed database equal to the scratch session on
every layer. ``eco-verify`` then proved the final netlist equal to the synthesized patched RTL at all 3,297 points.
``make handoff`` built the 20 views from this change's databases in 2 min 47 s, and ``make handoff-readback``
passed all five parts on them (the GDS, and each level at SS and FF).

Sign-off of the change
----------------------

::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  frozen       4 of 17 items passed
         (base_layers, pins, pin_order and outline pass; every layer item M1 to M7 and V1 to V6 fails)
   FAIL  grid         fail pins: 1788 supply pins are on no net of their kind ... spare_band_0_tie_0/VDD, ...
   FAIL  electrical   fail slew/func/SS: 82 pins over; worst spare_north_2_oai21x1_1/A2 1.359 ns (at most 0.32)
                      fail capacitance/func/SS: 6 pins over; worst spare_band_4_sdfhx1_0/QN 59.96 fF (at most 46.08)
   FAIL  slack        fail setup/func/SS: -0.54217 ns, u_slice_1/slice_ready to u_bridge.response_rdata[24];
                      17 of 3379 endpoints miss, by 4.299 ns in all
                      fail setup/func/TT: -0.096736 ns, spare_band_5_sdfhx1_0/QN to u_axi.irq
   FAIL  routing      fail rules/Corner_Spacing/M2: 9, M3: 100, M4: 5
   FAIL  drc          fail rule/M2.S.6: 8, rule/M3.S.6: 97 (corner-to-corner spacing, in 157 of 784 windows)
                      fail rule/M4.W.3: 657 [open: tool: ...]
   OPEN  ir           (the spares' supply pins; the 'tool:' row matches every ir item of the top)
   PASS  bench, coverage, gatesim, mutants (top route 6's two survivors), crossings, power, macros, and the rest
   SIGNOFF FAIL mmu_top-eco (not signed off): 23 passed; failed: frozen, grid, routing, drc, slack, electrical,
   record; open: ir

What each result means:

- ``equiv`` and ``rtl``: the changed netlist is the patched RTL, register by register, with the new registers on
  their spares. This is what the ECO stage is for, and it holds on the routed database.
- ``frozen``: the command compares the layers listed under ``layers`` and fails on any change there, so the eco
  variant listed exactly the layers that the change must change. It now lists the grid's V7, M8, V8 and M9
  (21b7541). The four kept items passed: no cell was added, moved or resized, and pins, pin order and outline are
  the base's.
- ``grid`` and ``ir``: this base's spares have no supply connection (its placement predates be34b7f).
- ``routing`` and ``drc``: the scratch session's router does not judge corner spacing against the held special
  shapes, and the kit's deck flags the same corners (M2.S.6, M3.S.6). The check of ``route_check.tcl`` and the
  reroute of each marker's nets came after this run (21b7541). M4.W.3 is the top's 'tool:' row, which matches every
  M4.W.3 marker: 657 here against 617 in top route 8c's run. The 45 markers found only here lie at x 130.0 to
  132.2 um and y 2.4 to 9.4 um, in the slices' via-pad pattern over the lowest slice's register files, in a window
  that top route 8c's run did not draw (the 5 found only there lie at y = 117.4 um in the same pattern); none lies
  on the change's wires, which run in the band and the north strip. ``record`` fails as for any development run.
- ``electrical`` and ``slack``: the change is not timed. The read data bit 24 passes five x1 spare gates after the
  base's late read decode (``_10396_``, arrival 1.18 ns against 1.385 ns required), and the five sit in clusters
  1, 2, 4 and 5, joined by about 220 um of wire along the band, since the patch took each gate's nearest free spare
  in order of place and the nearest cluster's six AOI21 were gone. The interrupt's gates sit between the band and
  the AXI block, whose ``u_axi.irq`` is at y = 362 um (-490 ps at SS, in the axi_clk group), and spare flops drive
  the long wires (60 fF on an SDFHx1). The base's own paths that the patch taps still pass: the four AXI address
  registers nearest to failing read 16 to 24 ps of slack.

Trials on the timing
--------------------

``flow/eco/estimate.tcl`` (``make eco-estimate``, 682acad) connects a patch on the base database and times it on
placement estimates in about two minutes. On this base the committed patch reads -594.0 ps at SS (``u_axi.irq`` in
the axi_clk group, read data bit 26 at -453 ps) with 47 slew and 3 load misses. Two changes were tried and not
committed:

- taking spares from the sinks back (each gate the spare nearest what it drives): -336.3 ps, 66 slew and 0 load
  misses; the cones stay together, and their inputs run far instead;
- mapping to NAND2 and NOR2 alone, whose clusters hold more: 256 gates in place of 192, and longer wires in all
  (a sum of driver-to-pin distances of 16,305 um with places as committed, 12,571 um from the sinks back, against
  9,720 um for the committed patch).

Neither closes the change's timing. The cause lies in the patch's form as much as in the spares' places: a changed
register with an enable is rebuilt at its D pin, so the new cone repeats the enable after the late read decode,
and the spares are x1 gates. What is left to try, in order: rebuild such a register at its data input, ahead of
the base's enable logic, so that one spare gate follows the late signal; take the spares from the sinks back with
spare buffers on the long inputs; and give the band clusters stronger gates and more AOI21 and OAI21. This is the
first of the attempts on the change's timing.

The change again, with the router's check
-----------------------------------------

The ECO stage again on the same base with 21b7541 and 4b8b0df's filter (markers between two nets only), at
6 threads on a loaded machine: the patch and its 395 nets as before, then the check around them and three rounds
of routing each marker's nets again.

::

   [INFO FLW-1140] route check: 1 boxes around the changed nets, 113 markers with a changed net   (184 nets again)
   [INFO FLW-1140] route check: 1 boxes around the changed nets, 112 markers with a changed net   (169 nets again)
   [WARNING FLW-1121] route_changed_nets: 100 rule markers with a changed net are left after three rounds
   eco: 3297 points proved equal, 0 differ, 0 registers unmatched

``signoff run signoff/mmu_top.toml -D variant=eco -j 6 --only frozen,routing`` on it:

::

   PASS  frozen       8 of 8 items passed
   OPEN  routing      fail rules/Corner_Spacing/M2: 23, M3: 81, M4: 1 [open: the pool exhaustion change's nets ...]

``frozen`` passes with the grid's layers listed (V7, M8, V8, M9 unchanged) and the four kept items. The loop does not
clear the band: 105 markers at sign-off against 114 without it. Each round routes the markers' nets in a scratch
session where their neighbours are special shapes again, and the router makes new corners against them. The loop
now stops as soon as a round leaves no fewer markers (837c388). The change's routing in the band stays open, with
its timing; its nets need a router that sees the held wires as it sees its own, or fewer and shorter nets.
