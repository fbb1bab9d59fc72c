Slice route 8: macro strap pairs astride the bars' middles, slew margin
=======================================================================

The slice's flow as committed at 6ff666b (the slice's files there are those of the run; ``flow/common/pins.tcl``
gained an optional argument whose default keeps the slice's pins where they were). Built from an empty build
folder with ``make slice NUM_CORES=7``, views with ``make views``, while the top's run and an ECO trial shared the
machine. Detailed routing took 212 minutes of the 245.

.. image:: slice_route_8.png

Changes against slice route 7:

- Macro grid. Sign-off's analysis draws a register file's current from the middle of each of its 0.096 um M4
  supply bars. With the pairs 0.54 um apart only the VDD strap stood over that middle, and VSS read 0.50043% at a
  bar of ``u_config.lookup[0]``. The VDD and VSS straps of a pair now stand 0.108 um apart, one pair astride the
  macro's middle (VDD at +0.162 um and VSS at -0.162 um from it in every orientation).
- Repair after placement and global route aims 20% inside the slew and load limits (``SLEW_MARGIN``,
  ``CAP_MARGIN``), since estimated wires fell 24% short on two nets in slice route 7.

Before the run, sign-off's own ir session of slice route 7 was run again on both placed databases with route 7's
power: VSS 3.50 mV on route 7's grid and 2.40 mV on this one, VDD 2.10 and 2.11 mV.

::

   [INFO RSZ-0032] Inserted 371 hold buffers.
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.          (slew, after global route)
   detailed routing:  14150, 3766, 3294, 255, 44, 22, 17, 9, 9, 0 violations
   [INFO FLW-0960] 0 cells swapped to SLVT

``signoff run signoff/mmu_slice.toml --record`` (out ``build/signoff/mmu_slice`` of the run's build folder, 25
minutes, recorded in ``runs/signoff.csv``):

::

   PASS  26 checks, among them slack in every mode and corner (setup_slack_ns=0.002462, hold_slack_ns=0.006845),
         routing, drc, lvs, mutants, gatesim and bench
   FAIL  electrical  pending/*: nothing fails under the pending row mmu_slice:electrical:*: remove the row
   OPEN  ir          drop/VSS: 0.53343 % (at most 0.5), 3.73 mV at clkbuf_4_1_0_clk_regs (40.122, 8.64)
   SIGNOFF FAIL mmu_slice (not signed off): 26 passed; failed: electrical; open: ir

Electrical fails only on the pending row, which is now removed: every slew, load and fanout item passes.

Static drop at the run's power, drawn by ``flow/check/drop_picture.py`` on the scale of slice route 7 (red at
3.5 mV):

.. image:: slice_route_8_VDD.png

.. image:: slice_route_8_VSS.png

.. list-table::
   :header-rows: 1

   * - item
     - slice route 7
     - slice route 8
   * - static drop, VDD
     - 0.424%, 2.97 mV
     - 0.312%, 2.18 mV at (22.65, 9.45)
   * - static drop, VSS
     - 0.50043%, 3.50 mV at the macro u_config.lookup[0]
     - 0.53343%, 3.73 mV at clkbuf_4_1_0_clk_regs (40.12, 8.64); the macros' nodes 2.40 mV at most
   * - setup at SS, hold at FF
     - +0.2 ps, +5.4 ps
     - +2.5 ps, +6.8 ps
   * - slew pins over 320 ps (SS, FF)
     - 46, 48
     - 0, 0
   * - utilization (routed-targets on route 7), power
     - 54.2%, 43.43 mW
     - cell area 3,565.8 um2, 43.42 mW

Diagnosis.

- The macros' own nodes are no longer the worst (2.40 mV at most, against 3.50 mV in route 7), and slew
  passes everywhere.
- The worst VSS point moved to a clock buffer of the register tree at x = 40.1 um, in the rows east of the
  ``lookup[1]`` and ``lookup[3]`` pair (x 31.16 to 37.24 um). The macro halo keeps the core's M5 straps 1.5 um from
  the macros' east edge, which drops the strap at x = 37.5 um, so those rows reach M5 only at x = 42.9 um, 5.7 um
  from the macros. A clock buffer, with the highest current of any cell, landed there in this placement. The
  drop there is set by placement as much as by the grid, which is why route 6 (a flop there, 0.556%) and this
  run read it and route 7 did not. The fix is an M5 pair of the core grid just outside the halo on both sides of
  each macro pair, as the top has in its columns.
- The top of this session is built on slice route 7's views and GDS. This slice's views exist but no top has been
  built on them.

Not run on this slice: ``make ir-map``, ``make bist-netlist``, ``make scan-flush`` and ``make routed-targets``.
