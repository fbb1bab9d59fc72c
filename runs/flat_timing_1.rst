Flat timing 1: the whole hierarchy on the final databases
=========================================================

``make flat-timing FLAT_THREADS=3`` at commit ec5cdd3 on the final databases of slice route 6 (Vt-swapped) and top
route 1 (with the renamed nets): both netlists linked, the top's SPEF and the slice's SPEF for each of the eight
instances, every mode at SS and FF, one OpenSTA session each (3 to 5 minutes a session).

::

   mode       corner  setup WNS    setup TNS          hold WNS     hold TNS        crossing setup crossing hold crossing nets unannotated
   func       SS         -961.1     -13976.2     32      -41.8        -46.7      2         -961.1           1.3          2333           0
   scan_shift SS          349.0          0.0      0      -39.1        -41.2      2         8095.9           4.0          2333           0
   mbist      SS         -961.1     -13976.2     32      -41.8        -46.7      2         -961.1           1.3          2333           0
   func       FF         -598.7      -5085.7     13      -28.1        -72.8     12         -598.7          -8.4          2333           0
   scan_shift FF          593.8          0.0      0      -26.3        -59.6      9         8458.3          -8.4          2333           0
   mbist      FF         -598.7      -5085.7     13      -28.1        -72.8     12         -598.7          -8.4          2333           0
   FLAT TIMING FAIL

Every crossing net has parasitics. The worst setup paths are the ``pool_free`` broadcast into the slices, as in the
top's own sign-off run (-510.6 ps there, against the slice's Liberty view): flat, the path runs on into the slice's
own logic, which the view summarizes as a setup time. The worst hold paths at SS are scan links between the top's
``axi_clk`` registers (``u_axi.s_axi_rdata[31]`` to ``u_axi.s_axi_rdata[0]``), which the top's run saw at -0.9 ps;
across the slice boundary hold is +1.3 ps at SS and -8.4 ps at FF. The port budgets here count from the mean clock
arrival over all registers, the slices' included, which the top's run does not, so the figures of the two runs
are not the same measure for paths that start or end at a port.
