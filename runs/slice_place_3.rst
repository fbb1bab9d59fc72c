Slice placement 3: carry-save admission and kept BIST nets
==========================================================

Uncommitted RTL between c5e91a7 and 3705368, on the outline of run 2.

::

   cells 25278  flops 3163  SLVT 16.0%
   cell area 3480 um2  taps 35 um2  macros 511 um2  core 8245 um2  utilization 48.8%
   setup WNS -84.8 ps  TNS -2092 ps  hold WNS -0.4 ps

   slack_ps depth startpoint endpoint
      -84.8    27 u_counters.stage4_shared[0]$_DFF_P_/QN u_pause.pause_valid[2]$_SDFF_PN0_/D
      -63.7    27 enqueue[1].u_admission.add_shared$_SDFF_PN0_/QN u_pool_delta.pool_delta[31]$_SDFF_PN0_/D
      -56.2    28 u_counters.stage4_shared[0]$_DFF_P_/QN u_pool_delta.pool_delta[22]$_SDFF_PN0_/D

Diagnosis
---------

- The pin paths and the admission path are gone from the list.
- The pause evaluation compares the updated counters with the XOFF and XON levels. Its compares mapped to chains
  of ``AO222`` cells (about 400 ps), and the group, priority map and refresh logic behind them take another 450 ps.
- The pool delta sums the applied changes behind the admission results and the counter clamps, 26 to 28 cells in
  one cycle.

Fix for the next run
--------------------

- The pause compares are written as prefix trees of greater and equal terms.
- The pool delta sum moves to S5, behind a register of the applied changes. This spends the pool loop's spare
  cycle: the view becomes 8 cycles old, the bound, and the reserve of 8,064 cells a pool was already derived from
  that bound. The plan, the interface specification and the reference model take the 8-cycle view.
