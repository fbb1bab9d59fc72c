Hand-off 1: the views of slice route 7 and top route 3
======================================================

A trial of ``make handoff`` at commit e96e8d8 with uncommitted flow changes in the checkout (none of them in
``flow/handoff`` or ``flow/views``), on the pair that top route 3 was built from:

::

   make handoff HANDOFF_DIR=build/handoff_r3 HANDOFF_SLICE_FINAL=<slice route 7>/6_final \
     HANDOFF_TOP_FINAL=build/mmu_top_r3/results/asap7/mmu_top/base/6_final

Every input was found, and the 20 views and the listing were written in about 15 minutes, one OpenROAD session
at a time. The listing names each file's checksum, the commit and the state of the tree:

::

   # mmu_slice from /var/cache/slice_r7/6_final.*
   # mmu_top from /work/main/build/mmu_top_r3/results/asap7/mmu_top/base/6_final.*
   file                       sha256                                                           commit   tree
   mmu_slice.gds              882e5513ec6f70353bb66e304765f5b7e8d26c4a4e1d1aaa392f2b676696125c e96e8d8  dirty
   mmu_top.lef                3ad044975151fa42a0adefd4804b14906281f058b355193454ba855ceb0a4cca e96e8d8  dirty
   mmu_top_ff.lib             7966986d85ff97e58be714186d13eb60b6ecce2ed9165d2768bbf0a00a589d12 e96e8d8  dirty
   mmu_top_func.sdc           6cf1082b61a2e810999988cb5264694cc955406c196c9f0e1bbd74ede8256132 e96e8d8  dirty
   mmu_top_mbist.sdc          6cf1082b61a2e810999988cb5264694cc955406c196c9f0e1bbd74ede8256132 e96e8d8  dirty
   (15 more files)

The views were not read back into a tool here; the chip-level use of them has not been tried. The pair is not a
release pair: neither database is signed off.
