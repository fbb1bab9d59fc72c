Flat timing 3: slice route 9 with top route 5
=============================================

``make flat-timing`` at commit 8173dc0 on the final databases of slice route 9 and of top route 5 after its ECO 2:
both netlists linked, the top's SPEF and the slice's SPEF for each of the eight instances, one OpenSTA session a
mode and corner, at 2 threads. To save time, it ran as three ``make flat-timing FLAT_MODES=MODE`` calls side
by side, one mode each with both corners, each into a work folder of its own. Each call therefore also printed
``FAIL mode ... not timed`` for the two modes it left to the others, and the script's own verdict of a single call
over all modes was not produced. All six sessions ran to the end, in 378 to 446 s each.

::

   mode       corner  setup WNS  setup TNS       hold WNS  crossing setup  crossing hold  crossing nets  unannotated
   func       SS          -27.3     -330.4  30       27.2           -27.3           37.8           2695            0
   func       FF          235.7        0.0   0        6.4           235.7           18.7           2695            0
   scan_shift SS          293.7        0.0   0       27.2          9025.5           40.6           2695            0
   scan_shift FF          561.5        0.0   0        6.4          9290.2           20.2           2695            0
   mbist      SS          -27.3     -330.4  30       27.2           -27.3           37.8           2695            0
   mbist      FF          235.7        0.0   0        6.4           235.7           18.7           2695            0

Hold passes in every mode and corner, scan_shift and mbist at FF included (not run in flat_timing_2), and every
crossing net has parasitics. Setup at SS misses by 27.3 ps in func and mbist, on 30 endpoints inside slice 7 that
the west port ``credit_valid[15]`` reaches:

::

   Startpoint: credit_valid[15] (input port clocked by clk)
   Endpoint: u_slice_7/u_mbist.element[1]$_SDFFE_PN0P_
     512.9  clock at the reference register (the SDC's mean arrival), input external delay 380.0
    1005.7  after hold6110, input2110 and hold6111 in the top, at the slice pin
    1347.6  data arrival, after 342 ps of logic inside slice 7
    1374.6  clock at the capture register inside slice 7 (431.6 ps after the edge)
     -27.3  slack after 30 ps of uncertainty and 24.3 ps of setup time

The sign-off command's whole run of the top times the same path through the slice's Liberty view at +6.0 ps
(setup/func/SS, credit_valid[15] to u_slice_7/credit_valid[1]), 33 ps better. The difference is the view: the
slice's setup arc holds its internal data path (342 ps) and clock path (180 ps from its clk pin), and the top's
5% OCV derates apply to cell delay arcs, not to a macro's check arcs, so flat timing derates those 522 ps and the
top's run does not. The two hold buffers in front of the pin (from the flow's hold repair, for the
minimum input delay of 0) take about 90 ps of the path. In flat_timing_2 the worst setup at SS was +0.9 ps on a
like path.

Candidate fixes, not tried: views that carry the derate in their check arcs (written with the top's OCV applied
inside the slice, the clock-to-output arcs then without it), or a setup margin on the slice's band and west
inputs in the top's repair equal to 5% of the slice's deepest input path and its clock.

The run is a miss of the project's flat timing check at SS in func and mbist.
