Flat timing 2: slice route 7 with the top after its route ECO
=============================================================

``make flat-timing`` at commit 03db34d on the final databases of slice route 7 and of the top after top_eco_1 (the
slice whose views the top was built on): both netlists linked, the top's SPEF and the slice's SPEF for each of the
eight instances, one OpenSTA session a mode and corner. The run shared the machine with the BIST and IR map runs,
and the sessions took 5 to 8 minutes each. We stopped it at a 30-minute limit of our own after four of the six
sessions, so scan_shift and mbist at FF were not run.

::

   mode       corner  setup WNS  setup TNS  hold WNS  crossing setup  crossing hold  crossing nets  unannotated
   func       SS           0.9        0.0      23.8            19.4           23.8           2689            0
   scan_shift SS         302.1        0.0      24.0          9073.0           27.2           2689            0
   mbist      SS           0.9        0.0      23.8            19.4           23.8           2689            0
   func       FF         247.2        0.0       5.5           247.2           10.7           2689            0
   scan_shift FF      not run
   mbist      FF      not run

Every crossing net has parasitics, and no endpoint misses in the four sessions that ran. Against flat timing 1
(slice route 6 with top route 1) the worst setup went from -961.1 to +0.9 ps at SS, with the band's repeater
stations on the ``pool_free`` broadcast, and the worst hold across the slice boundary from -8.4 to +10.7 ps at
FF, with the clock leaves on the route and the top's route ECO. The worst setup at SS (+0.9 ps) is thin: it is
within the 4 to 6 ps by which flat timing has read paths inside a slice worse than the slice's own run.

The script's last line was not reached, so this run is not a pass of ``make flat-timing``.
