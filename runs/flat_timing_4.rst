Flat timing 4: slice route 9 with top route 6
=============================================

``make flat-timing`` at commit eb91bb6 on the final databases of slice route 9 and of top route 6: both netlists
linked, the top's SPEF and the slice's SPEF for each of the eight instances, one OpenSTA session a mode and
corner at 2 threads, all six in one call, beside the top's sign-off run. It ended ``FLAT TIMING PASS`` in 50
minutes (395 to 677 s a session). ``make flat-timing-bad`` then failed as expected on all three bad inputs.

::

   mode       corner  setup WNS  setup TNS      hold WNS  hold TNS   crossing setup  crossing hold  crossing nets  unannotated
   func       SS            2.1        0.0  0       22.3       0.0  0          20.9           22.3           2698            0
   scan_shift SS          316.8        0.0  0       27.2       0.0  0        9077.0           28.5           2698            0
   mbist      SS            2.1        0.0  0       22.3       0.0  0          20.9           22.3           2698            0
   func       FF          241.6        0.0  0        6.4       0.0  0         254.7            9.6           2698            0
   scan_shift FF          574.2        0.0  0        6.4       0.0  0        9309.5           11.5           2698            0
   mbist      FF          241.6        0.0  0        6.4       0.0  0         254.7            9.6           2698            0
   FLAT TIMING PASS

The worst setup at SS, +2.1 ps, is inside each slice (``u_config.stage2_select[35]`` to
``enqueue[1].u_admission.add_headroom``), the slice's own worst path, which its sign-off run reads at +2.1 ps too.
Across the boundary, setup at SS is +20.9 ps (``credit_valid[3]`` into slice 1), where the top's sign-off run
reads +26.1 ps through the slice's view. ``credit_valid[15]`` into slice 7, -27.3 ps in flat timing 3, is now
+23.3 ps. The views' check arcs now carry the slice's derates, and what remains between the two readings, about
5 ps, is the input slew that the scalar arcs leave out, inside the top's repair margin of 10 ps. Hold at FF is
+6.4 ps inside the slices and +9.6 ps across the boundary (``credit_valid[4]`` into slice 2).

The project's flat timing check therefore passes in every mode at SS and FF, and its row leaves
``signoff/pending``.
