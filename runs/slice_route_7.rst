Slice route 7: macro grid halo opened east and west
=====================================================

Commit f7b0e10 for the slice's flow (the macro grid's halo is 1.5 um east and west and none north and south, so
that the core's M5 straps reach the rows beside the configuration macros). Built from an empty ``build/`` with
``make slice-gds NUM_CORES=8`` at commit 3ff0002, views with ``make views``. Other runs shared the machine, and the
whole build took 203 minutes, 156 of them in detailed routing, whose guide and stubborn iterations ran at 5 to 30
minutes each even with five violations left. This is the slice that the top's views and GDS come from.

.. image:: slice_route_7.png

::

   [INFO RSZ-0032] Inserted 1112 hold buffers.
   repair after global route:  final | ... | 10.077 | 0.000 | u_counters.counter[10].headroom[2]$_DFF_P_/SI
   detailed routing:           13835, 3149, 2993, 152, 34, 5, 5, 0 violations
   [INFO FLW-0960] 0 cells swapped to SLVT

``signoff run signoff/mmu_slice.toml --record``, every check:

::

   PASS  26 checks, among them slack (setup_slack_ns=0.000234, hold_slack_ns=0.005383), routing, drc, lvs,
         power (power_mw=43.43), mutants and bench
   FAIL  electrical  slew/func/SS: 46 pins over; worst _42341_/A 0.3968 ns (at most 0.32), place4376/A 0.3967 ns
                     slew/func/FF: 48 pins over; worst _27145_/A2 0.3501 ns (at most 0.32), _27144_/B 0.35 ns
   OPEN  ir          drop/VSS: 0.50043 % (at most 0.5), 3.5 mV at u_config.lookup[0].copy.memory (28.12, 44.4)
                     (drop/VDD passes at 0.424%, 2.97 mV at (21.38, 15.39))
   SIGNOFF FAIL mmu_slice (not signed off): 26 passed; failed: electrical; open: ir

Static drop at the signoff run's power, drawn by ``flow/check/drop_picture.py`` on a fixed scale (red at 3.5 mV):

.. image:: slice_route_7_VDD.png

.. image:: slice_route_7_VSS.png

The maps of slice route 6 were drawn in the same way but are not committed, and the build that held them is gone,
so only its figures stand here for the before side.

.. list-table::
   :header-rows: 1

   * - item
     - slice route 6 (Vt-swapped)
     - slice route 7
   * - static drop, VDD
     - 0.535%, 3.74 mV at clkbuf_leaf_18_clk_regs (39.96, 15.39), between the configuration macros
     - 0.424%, 2.97 mV at (21.38, 15.39)
   * - static drop, VSS
     - 0.556%, 3.89 mV at a flop of u_config (27.57, 34.56), between the configuration macros
     - 0.500%, 3.50 mV on the macro u_config.lookup[0] itself
   * - setup at SS, hold at FF
     - +12.3 ps, +5.9 ps
     - +0.2 ps, +5.4 ps
   * - slew pins over 320 ps (SS, FF)
     - 0, 0
     - 46, 48
   * - utilization, placed cells
     - 54.1%, 25,803
     - 54.2%, 25,849

Diagnosis.

- Drop. The rows between the configuration macros no longer carry the worst drop: in both maps they now read
  like the rest of the core. The worst VSS point is the node of the register-file macro ``lookup[0]``, where the
  analysis hangs the macro's 1.0 mW, and it is 0.0004 points over the limit. The macro's VSS reaches the core grid
  only through its own M4 bars and the macro grid's M5 straps every 1.08 um, so the next step is more cuts from
  those bars into M5, or wider macro straps.
- Slew. Two kinds of net break the limit on extracted wires: a scan flop with only an x1 QN output
  (``u_mbist.expected``) driving four loads across the slice, and a BUFx10 that repair placed in front of 110 loads
  (``net4887``, 0.35 ns at FF). Both passed on route 6, and the repair after global route meets them on its estimates,
  so the cure is a repair of slew on the extracted routed slice, as a scripted stage like the Vt swap, or a slew
  margin in the repair after global route.
- Setup is now +0.2 ps with no Vt swap needed (the swap found nothing to do).

Not run on this slice: ``make ir-map``, ``make bist-netlist``, ``make scan-flush`` and ``make routed-targets``.
