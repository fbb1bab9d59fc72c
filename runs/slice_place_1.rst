Slice placement 1: five groups a port on the first outline
==========================================================

The first placement at ``GROUPS_PER_PORT`` = 5, RTL of commit c5e91a7, on the outline sized for eight groups
(core 173.34 x 57.78 um, die 175.50 x 59.94 um). Setup at SS on placement parasitics, ideal clocks.

::

   cells 25469  flops 3163  SLVT 16.8%
   cell area 3497 um2  taps 40 um2  macros 511 um2  core 10016 um2  utilization 40.4%
   setup WNS -106.3 ps  TNS -1550 ps  hold WNS -0.3 ps

   slack_ps depth startpoint endpoint
     -106.3    18 enq_valid[1] u_pause.pause_valid[1]$_SDFF_PN0_/D
      -50.1    17 enq_valid[1] u_pause.pause_xoff[30]$_SDFF_PN1_/D
      -40.2    27 u_config.stage2_select[4]$_DFF_P_/QN enqueue[0].u_admission.add_shared$_SDFF_PN0_/D
      -39.8    28 u_counters.stage4_shared[20]$_DFF_P_/QN u_pool_delta.pool_delta[15]$_SDFF_PN0_/D

Diagnosis
---------

- The worst paths start at the event pins (420 ps of input budget) and end at the pause outputs. The BIST start is
  refused while an event stands on the pins, and the start then set the next ``ready`` value, which the pause
  vectors follow in the same cycle. Synthesis folded the four pin bits into the AND tree of the 20 group counters'
  zero flags and then into the pause logic, 18 cells deep.
- The shared admission rule chained two subtractions behind the counter snapshot (``stage2_select`` to
  ``add_shared``), and the pool delta summed in S4 behind the counter clamps.
- At 40.4% the outline was far too large for this netlist: routed growth of 24% would end near 50%, short of 54%.

Fix for the next run
--------------------

- The refusal keeps the pins apart from its registered checks, and the pause generator takes the BIST start as a
  final select.
- The core shrinks to 157.41 x 52.38 um (2,915 sites by 194 rows, 3:1), die 159.57 x 54.54 um, for about 49%
  placed and 54% after the growth of the tree, hold buffers and repair.
