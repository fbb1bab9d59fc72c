Top placement 1: slices from their placed views
===============================================

Commit 3705368 with the slice views written from slice placement 4 (``TOP_SLICE_STAGE=3_place``: an abstract LEF
and one Liberty view per corner, each corner in its own session, parasitics estimated from placement and an ideal
clock). Setup and hold at SS on placement parasitics, ideal clocks, function mode.

.. image:: top_place_1.png

Slices in orange (0 to 3 above the band in R0, 4 to 7 below it mirrored), the band's pool logic and register block
in blue, the AXI4-Lite buffers on the north edge, and the M8 (green) and M9 (red) grid drawn dotted.

::

   top cells 7924 flops 697 SLVT 11.6% area 971 die 171.57 x 481.86
   [INFO FLW-0937] columns west and east 6.0 6.0 um, channels south to north 0.636 2.964 3.012 3.012 21.048 2.868
                   3.060 3.060 5.880 um
   tns max 0.00
   wns max 0.00
   worst slack max 13.81
   worst slack min 34.14

- The first synthesis of the top counts 6,203 cells of its own (6,211 with the eight slice instances), against the
  estimate of 14,000. The whole block has 8 x 24,350 + 7,924 = 202,724 placed cells against 214,000.
- The worst setup path runs in the bridge, from ``access_offset[5]`` to ``access_wdata[1]`` (13.8 ps). The worst
  hold path is ``s_axi_arvalid`` to ``s_axi_arready`` (34.1 ps before the tree).
- ``signoff run signoff/mmu_top.toml --early`` on this database: lock, placement (taps), constrained, exceptions
  and sdc pass in every mode, verdict SIGNOFF PARTIAL.
- Open: the flow warns that the mirrored copies 4 to 7 cannot keep both their M4 and M6 pins on the top's tracks
  (the M6 pins sit 16 nm off against 12 nm on M4), which routing has to settle. The slice views come from a placed
  slice with an ideal clock, so they lack the tree's latency. Timing of the slice's inner paths is not part of this
  figure.
