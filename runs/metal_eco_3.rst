Metal ECO 3: the change entering the base's logic where it has slack
=====================================================================

The ECO stage of ``flow/eco`` on top route 8e's final database (:doc:`top_route_8`; development base on release
1.1's slice, built before the spares' supply fix, so ``grid`` fails on both the base and the change for that
reason alone), at 4 threads, with the patch of 0cece62 and then of 8ae3092, and the change's sign-off checks that
the patch decides (``signoff run signoff/mmu_top.toml -D variant=eco --only ...``). It follows :doc:`metal_eco_2`,
whose patch missed setup by 542 ps.

.. image:: metal_eco_3.png

The band of the changed top (8ae3092), with the spares taken in red and the change's new nets in blue
(``make eco-picture``).

What changed in the patch
-------------------------

``flow/eco/slack.tcl`` writes the base's setup slack and arrival at every logic pin (SS, the base's own SPEF), and
``patch.py --slack`` uses it:

- Each changed point enters the base's own logic at one input pin of a gate in its cone (``flow/eco/rewire.py``),
  the pin's net n replaced by n | E, n & E, n & ~E or n | ~E, where z3 proves the rewired base equal to the new
  point. All seven points entered so:

  .. list-table::
     :header-rows: 1

     * - point
       - pin
       - form
       - base slack at the pin (ps)
     * - ``u_axi.irq``
       - ``place4258/A`` (the interrupt term's buffer in the band)
       - n | E
       - 393.8
     * - read data bit 24, 26, 27
       - ``_10502_/B``, ``_10465_/B``, ``_10446_/B``
       - n & ~E
       - 350.2, 357.0, 359.9
     * - read data bit 25, 28
       - ``_10500_/B``, ``_10444_/B``, with the read enable held at 1 in E
       - n & E
       - 229.8, 234.6
     * - read data bit 4
       - ``_11100_/C``
       - n & ~E
       - 240.3

- A new flop's D cone with a base net at 900 ps or later is split on it where z3 proves the split (5 of 5).
- New flops take spares first; each gate then aims at the spares its readers took and takes the nearest free
  spare of its type, from the sinks back.
- 20 nets run through spare BUFx2: those whose readers lie over 20 um from the driver, and first the base nets
  that the patch loads with three pins or more.
- ``route_changed.tcl`` patches each corner spacing marker by carrying the changed net's line end one wire width
  past its neighbour's, and routes the nets of any marker left again.

Estimates and sign-off
----------------------

``make eco-estimate`` (placement parasitics, SS) on the way, each a commit or a trial of it:

.. list-table::
   :header-rows: 1

   * - patch
     - setup at SS (ps)
     - slew misses
   * - metal ECO 2's patch (9ad0e0e)
     - -594.0 (``u_axi.irq``)
     - 47
   * - points built as base | (late net & cone)
     - -362.8
     - 13
   * - and spares from the sinks back
     - -162.6
     - 8
   * - points entering at base pins (0cece62)
     - +10.4 (a base path; the worst new flop +12.8)
     - 6 (all on the base's ``test_mode`` net under estimates)
   * - flops split, gates aimed at readers, buffers (8ae3092)
     - +10.4 (a base path; the worst new flop +108.4)
     - 6 (the same)

Two trials were not kept: mapping to NAND2 and NOR2 alone (-109.7 ps, 3,721 um of patch wire against 2,279), and at
most three new flops in a cluster (the worst flop +48.8 ps, 2,711 um).

The estimate was 150 ps optimistic on the long patch wires: on 0cece62's routed change the worst new flop read
-141.0 ps at sign-off against +12.8 ps estimated, the same gates with 20 to 36% more load once routed.

Sign-off checks of the change, ``--only``:

::

   0cece62  PASS equiv, rtl, frozen (8 of 8); routing clean (the pending row is stale)
            FAIL slack  setup/func/SS -140.97 ps, u_bridge.slice_index[2] to spare_band_5_sdfhx1_2/D, 6 endpoints
            FAIL electrical  slew/SS: place4281/A 0.3353 ns, place4283/A 0.3351 ns (at most 0.32), on the reset
                             net with five spare pins added near its driver
            eco-verify: 3297 points proved equal; the base netlist as the change: 22 differ, as it must
            route check: 73 markers with a changed net; 71 patched; 6 left, their 12 nets routed again; 6 patched;
            0 left
   8ae3092  PASS slack (setup +1.87 ps at SS, the base's own paths; hold +5.51 ps), electrical (20 of 20 with the
                 stale row), routing (clean), frozen (8 of 8), equiv (6 of 6), rtl (6 of 6); the pending rows of
                 slack, electrical and routing are stale and are removed
            eco-verify: 3297 points proved equal; the base netlist as the change: 22 differ, as it must
            route check: 82 markers with a changed net; 81 patched; 13 left, their 12 nets routed again; 12 patched;
            0 left

The change of 8ae3092 took 191 spare gates (75 NAND2, 52 NOR2, 20 BUFx2, 16 AOI21, 14 inverters, 10 OAI21, 4
OAI22) and 15 spare flops, left 141 NAND2, 116 NOR2, 44 BUFx2, 28 AOI21, 106 inverters, 34 OAI21, 20 OAI22, 24
AOI22, 32 XOR2, 52 HB2xp67 and 29 flops, tapped 137 base nets and changed 377 nets, in 2,279 um of new wire
(HPWL of the edits). The routing of the changed nets took 21 min at 4 threads on a loaded machine, and the stage
about 45 minutes.

``signoff run signoff/mmu_top.toml -D variant=eco --only drc`` on the same change (33 minutes, 157 of the die's 784
windows drawn):

::

   FAIL  drc   3 of 6 items passed
         fail pending/rule/M2.S.6: nothing fails under the pending row: remove the row
         fail pending/rule/M3.S.6: nothing fails under the pending row: remove the row
         fail rule/M4.W.3: 612 [open: tool: ...] (the top's 'tool:' row, on the slices' via pads)

The kit's corner rules pass on the patched wires, so the change's two drc rows go too, and the change has no
pending row of its own left.

What was not run here: ``lvs``, ``grid`` (fails on this base's spares alone), ``ir`` and the project's scripts on
the change. These run in the change's sign-off from the clean ``make signoff``.
