Hand-off 2: the views of slice route 9 and top route 5
=====================================================

``make -j2 handoff`` at commit 8173dc0, in a checkout with no change, on the final databases of slice route 9 and
of top route 5 after its ECO 2 (the pair that both whole sign-off runs judged). Every input was found, and the 20
views and the listing were written in 3 minutes 5 seconds:

::

   # mmu_slice from <build>/mmu_slice/results/asap7/mmu_slice/base/6_final.*
   # mmu_top from <build>/mmu_top/results/asap7/mmu_top/base/6_final.*
   file                       sha256                                                           commit   tree
   mmu_slice.gds              a8af5af7af1e3e18a464e98ce8b8ecafc3573f7b3c3a61d4dac5d20bf2fdb8a7 8173dc0  clean
   mmu_slice.lef              98d0223b6808b030f65ce5fbf09393c3919d90213dd1bda25914a64ce36481a9 8173dc0  clean
   mmu_top.gds                0f130f6a2a752f99a4e21b36bd07637044f166d9b44bfdda412a2cda192f5a9f 8173dc0  clean
   mmu_top.lef                3ad044975151fa42a0adefd4804b14906281f058b355193454ba855ceb0a4cca 8173dc0  clean
   mmu_top_ss.lib             f521429acb1bc1f63d8b22b73b981a7f2ef65cefd2a5baef4b00d2f4210992b7 8173dc0  clean
   mmu_top_func.sdc           2a42515d01b1b66f8de323e65784fd79b873008ed722ab9b3bde703f49e74cd2 8173dc0  clean
   mmu_top_mbist.sdc          2a42515d01b1b66f8de323e65784fd79b873008ed722ab9b3bde703f49e74cd2 8173dc0  clean
   (13 more files; the listing prints the full commit)

The top's LEF abstract is the same file as in handoff_1 (top route 3), since the top's outline, pins and grid
scripts have not changed since. The SDCs of ``func`` and ``mbist`` are the same file at both levels, because both
modes hold ``scan_enable`` and ``test_mode`` at 0. The views were not read back into a chip-level tool here.
