Slice route 2: routed clean
===========================

The same inputs as slice route 1 (RTL of commit 1583f71, flow of bbe38ec), run again from placement with
NUM_CORES = 8. It reproduced route 1's figures to the count up to the point where route 1 stopped, and ended with
no router violation.

::

   repair after the tree:          WNS +0.063 ps, 344 hold buffers
   repair after global routing:    final | ... | -14.257 | -725.5 | -23.4 | 4 | u_counters.counter[1].gate.gate/ENA
   global routing:                 no overflow on M2 to M6, 247,729 um
   detailed routing, violations:   13146, 2811, 2314, 96, 8, 4, 3, ..., 0
   Total wire length = 199284 um.
   Total number of vias = 334720.

- Four clock-gate enables still miss by up to 14.3 ps after the repair at global routing (TNS -23.4 ps). These are
  gating checks on the ICG enables of the group counters, which the tree clocks early. They are the first target of
  the next timing work, together with moving the macros' clock pins off the flops' tree.
- No timing after detailed routing was read from this run: its GDS stage did not follow, because a change to the
  RTL (commit ef9d7b9, the bridge reset fix and a generate loop in the pause generator) made the flow rebuild the
  slice from synthesis, and that rebuild replaced this database.
