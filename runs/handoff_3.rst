Hand-off 3: the views of slice route 9 and top route 6
=====================================================

``make handoff`` at commit eb91bb6 on the final databases of slice route 9 and of top route 6, the pair that top
route 6's sign-off run judged. The checkout's only change was ``runs/signoff.csv``, which that sign-off run had
just written with ``--record``, so the listing marks every file ``dirty``. Every input was found, and the 20 views
and the listing were written in 7 minutes, beside the IR map's run.

::

   # mmu_slice from <build>/mmu_slice/results/asap7/mmu_slice/base/6_final.*
   # mmu_top from <build>/mmu_top/results/asap7/mmu_top/base/6_final.*
   file                       sha256                                                           commit   tree
   mmu_slice.gds              a8af5af7af1e3e18a464e98ce8b8ecafc3573f7b3c3a61d4dac5d20bf2fdb8a7 eb91bb6  dirty
   mmu_slice_ss.lib           1d7cd7596e50fa6c0e279ad1ae560d192494ec626e21848b736da51db0265f96 eb91bb6  dirty
   mmu_top.gds                3be5a6dec53f5a11f8a7dd1ad9d196367e32a84e1e3ee4e52df60627792c4fbf eb91bb6  dirty
   mmu_top.lef                3ad044975151fa42a0adefd4804b14906281f058b355193454ba855ceb0a4cca eb91bb6  dirty
   mmu_top_ss.lib             98d61147fb329d6d15502d1a9d439deb80707c8f41c5fb47177ddfaf2be3a765 eb91bb6  dirty
   (15 more files; the listing prints the full commit)

Each timing view now carries its level's derates in its check arcs (``flow/views/check_margins.tcl``)::

   mmu_slice  [INFO FLW-0983] 960 check tables widened for the level's derates: setup up to 24.3 ps, hold up to 16.7 ps    (SS)
   mmu_top    [INFO FLW-0983] 3312 check tables widened for the level's derates: setup up to 43.0 ps, hold up to 32.3 ps  (SS)

The slice's three views are byte for byte the ones that top route 6 was built and signed off with
(``build/views``). The slice's GDS, LEF, netlist and SPEF are those of hand-off 2, since the slice did not change;
the top's LEF abstract is also the same file, since its outline, pins and grid pins did not change. The views
were not read back into a chip-level tool here.
