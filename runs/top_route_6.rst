Top route 6: the gap 5/6 VSS join, slice views with the slice's derates, setup repaired to 10 ps
=================================================================================================

The top built again from synthesis, with ``make top-gds NUM_CORES=10`` on slice route 9's database, in one make
through its route ECO, fill and GDS. The run read the flow of commit cf602c3, and the route ECO of 4823890,
which was in place before that stage started. The commits after cf602c3 change how the slice's views are written
(``flow/views/check_margins.tcl``, and ``views.sdc`` without the macro derate lines) but not the views they give:
hand-off 3 wrote all three of them again at eb91bb6, byte for byte the ones this run used. Three changes against
top route 5, each from a miss of a project check on top route 5:

- ``strap_ends.tcl`` keeps the VSS join in the gap between slices 5 and 6 (IR map 2: 6.11% of VSS drop there).
  An M6 strip of VSS beside the gap's only VSS M6 strap takes the 17 trimmed M5 straps' V5 arrays and joins the
  strap's M7 joints::

     [INFO FLW-1051] 17 M5 straps end 0.5 um short of the slices' pin edges, 17 vias removed
     [INFO FLW-1058] VSS: 17 trimmed straps joined by an M6 strip at 113.248 to 113.536 um, x 49.632 to 137.376 um, with 8 M7 joints

- The slice's Liberty views carry the slice's OCV derates in their setup and hold arcs (flat timing 3: -27.3 ps
  behind ``credit_valid[15]`` where the old view read +6.0 ps). ``write_timing_model`` leaves derates out, so each
  input's check arcs grow by what its worst slack loses under the slice's 5% derates::

     [INFO FLW-0983] 960 check tables widened for the level's derates: setup up to 24.3 ps, hold up to 16.7 ps   (SS)
     [INFO FLW-0983] 960 check tables widened for the level's derates: setup up to 20.0 ps, hold up to 11.9 ps   (TT)
     [INFO FLW-0983] 960 check tables widened for the level's derates: setup up to 17.4 ps, hold up to 9.2 ps    (FF)

  Timed on top route 5's database with these views, ``u_slice_7/credit_valid[1]`` read -18.1 ps at SS. The rest
  of flat timing's 33 ps is the input slew: the views' check arcs are scalar, taken at an ideal edge, and the top
  drove that pin at 86 ps.
- ``SETUP_SLACK_MARGIN`` of 10 ps for the repair after the tree, for that slew, and a setup repair in func in the
  route ECO where the extracted wires miss (it found none to do).

.. image:: top_route_6.png

::

   repair after the tree:  setup 350 endpoints (scan_enable free), 8 buffers, 63 resized; 2914 hold buffers
                           (top route 5: 2256; the fast view's hold arcs are up to 9.2 ps wider)
   global route:           Total wire overflow: 1  (CUGR; one edge, Bottleneck: (3, 168, 427), as in top route 5)
                           [INFO FLW-1063] far-load slew: 9 buffers at 288.0 ps and above
   detailed routing:       1439, 157, 70, 11, 11, 0 violations                   (45 min at 10 threads)
   route ECO:              [INFO FLW-1042] extracted, slow corner: setup -245.7 ps, hold 36.9 ps   (scan_enable free)
                           [INFO FLW-1042] repaired, func, slow corner: setup 24.9 ps, hold 36.9 ps
                           [INFO FLW-1042] repaired, func, fast corner: setup 262.8 ps, hold 8.2 ps
                           [INFO FLW-1041] 7 cells added, 14 nets routed again
                           detailed routing: 334, 81, 81, 5, 5, 0 violations    (47 min)

The whole top took 1 h 51 min from synthesis to GDS. The routed top holds 12,646 cells (``make routed-targets``),
659 more than top route 5, nearly all of them hold buffers for the wider hold arcs of the fast view.

Sign-off
--------

``signoff run signoff/mmu_top.toml --record`` at eb91bb6 on the final database, beside slice route 9's passing
whole run (copied into the same build folder, on the same GDS and RTL): SIGNOFF OPEN, 27 passed; open: ir, drc.
Nothing fails. It took 32 minutes, drc most of it.

::

   PASS  electrical   19 of 19 items passed   (slew/func/SS: 0 pins over; worst place4595/A 0.2873 ns, at most 0.32)
   PASS  slack        45 of 45 items passed
         setup/func/SS  +26.1 ps, credit_valid[3] to u_slice_1/credit_valid[1]
         hold/func/FF   +7.9 ps, credit_valid[4] to u_slice_2/credit_valid[0]
   PASS  clocks       24 of 24 items passed   (port_skew/func/SS/clk 15.8 ps, at most 47.15; axi_clk 6.1 ps)
   PASS  levels       1 of 1 items passed
   PASS  power        4 of 4 items passed     (351.37 mW on the run test=workload, mode func, corner TT)
   OPEN  ir           0 of 2 items passed     (2.7014% VDD at u_slice_7, 2.8833% VSS at u_slice_3, at most 1.9)
   OPEN  drc          3 of 4 items passed     (M4.W.3: 613 on 157 of 784 windows, the 'tool:' row)
   SIGNOFF OPEN mmu_top (not signed off): 27 passed; open: ir, drc

Setup at SS rose from +6.0 ps (top route 5, old views) to +26.1 ps, now against check arcs that carry the
slice's derates: ``credit_valid[15]`` into slice 7, the worst path of top route 5, reads +28.6 ps. Hold at FF fell
from +12.2 ps to +7.9 ps against the wider hold arcs. Flat timing passes on this pair (flat_timing_4).

Both open items are ``tool:`` rows of ``signoff/pending``, tried again here:

- ``ir``: the command adds the configured 1.0 mW of each register file to the macro's own Liberty power, 5.84 mW
  on the workload, so each of the 40 macros counts at 6.84 mW: 234 mW of 351.4 mW. The specification counts each
  at 1.0 mW for IR analysis. At that count the block draws 117.7 mW (8 x 14.20 mW of slices, 4.09 mW of top
  cells), and the drop above scales to 0.90% and 0.96% against 1.9%. The IR map, which counts each macro at 1.0 mW
  and judges each level's share, stands in (ir_map_3). The drop at the slices' pins is that of top route 5,
  because the slices' power and the top's grid over them did not change.
- ``drc``: M4.W.3 on the slices' via pads over the nested register files, 613 markers on the windows drawn (523
  in top route 5). ``make nested-macros`` finds no M4 width marker on this GDS with the register files' pins
  drawn (netlist_checks_3).
