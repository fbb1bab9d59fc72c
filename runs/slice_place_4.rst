Slice placement 4: timing met at placement
==========================================

RTL and flow of commit 3705368. Setup at SS on placement parasitics with scan flops, clock gates, 5% OCV and 30 ps
uncertainty, ideal clocks.

.. image:: slice_place_4.png

Macros in orange, standard cells in blue, M6 strap pairs in red and M5 strap pairs in green. Events enter on the
west edge, results leave on the east edge, and the band-side pins are on the south edge.

::

   cells 24350  flops 3243  SLVT 18.3%
   cell area 3414 um2  taps 35 um2  macros 511 um2  core 8245 um2  utilization 48.0%
   setup WNS 5.2 ps  TNS 0 ps  hold WNS -0.4 ps

   slack_ps depth startpoint endpoint
        5.2     9 rst_n u_counters.counter[5].headroom[17]$_DFF_P_/D
       19.4    17 enqueue[0].u_admission.add_headroom$_SDFF_PN0_/QN u_counters.counter[15].headroom[19]$_DFF_P_/D

   scan chains of 267, 268, 268, 268, 267, 268, 268, 268, 267, 268, 268, 268 flops

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - cells
     - utilization
   * - 1
     - -106.3
     - -1,550
     - 25,469
     - 40.4%
   * - 2
     - -112.6
     - -3,557
     - 25,887
     - 49.7%
   * - 3
     - -84.8
     - -2,092
     - 25,278
     - 48.8%
   * - 4
     - +5.2
     - 0
     - 24,350
     - 48.0%

- The worst path is now the core reset from its band pin (450 ps budget) to the counters' reset logic. It is a
  synchronous reset into every counter, so it stays a timed path.
- ``signoff run signoff/mmu_slice.toml --early`` on this database: lock, placement (taps), exceptions, constrained
  and sdc pass in every mode, verdict SIGNOFF PARTIAL.
- Not done in this run: clock tree, hold repair, routing. Hold before repair is -0.4 ps. The 48.0% leaves 12.5% of
  growth to the 54% target.
