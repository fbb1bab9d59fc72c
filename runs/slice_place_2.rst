Slice placement 2: threshold sum moved into S2
==============================================

Uncommitted RTL between c5e91a7 and 3705368, on the new outline (core 157.41 x 52.38 um). Besides the first
version of the BIST start fix, this run tried adding the threshold and the min room in S2, so that S3 compares the
snapshot with one precomputed limit.

::

   cells 25887  flops 3213  SLVT 17.6%
   cell area 3554 um2  taps 35 um2  macros 511 um2  core 8245 um2  utilization 49.7%
   setup WNS -112.6 ps  TNS -3557 ps  hold WNS -0.2 ps

   slack_ps depth startpoint endpoint
     -112.6    24 u_config.lookup[0].copy.memory/rdata_out[26] u_config.stage2_shared_limit[22]$_DFF_P_/D
      -58.1    15 enq_valid[1] u_pause.pause_valid[3]$_SDFF_PN0_/D

Diagnosis
---------

- S2 already holds the macro read (218 ps clock to output, 10% derate for the typical-only view) and the alpha
  shift. A 25-bit add behind them misses by 113 ps, so the sum cannot go into S2.
- The pin path improved by 48 ps but still runs 15 cells deep. Synthesis again merged the pin bits back into the
  refusal tree and the pause logic.

Fix for the next run
--------------------

- The S2 add is dropped. S3 takes ``S + ~T + ~min_room + 1`` through one carry-save row to a single carry chain.
- The registered part of the BIST refusal is a kept net (``bist_request``), and so are the pause generator's two
  candidate results, so that the pins and the start meet them at the last gate.
