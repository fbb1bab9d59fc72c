Hand-off 4: the views from the clean checkout
=============================================

``make handoff`` at commit bf2c378 in the clean checkout of make signoff 1, on the databases that run built: slice
route 9 and top route 6 rebuilt from an empty build folder. The checkout had no change, so the listing marks every
file ``clean``. Every input was found, and the 20 views and the listing were written in 5 min 59 s, beside the two
release runs.

::

   # mmu_slice from <build>/mmu_slice/results/asap7/mmu_slice/base/6_final.*
   # mmu_top from <build>/mmu_top/results/asap7/mmu_top/base/6_final.*
   file                       sha256                                                           commit   tree
   mmu_slice.gds              f91329a3fa8923d969b48df894b8605f0b376277c406b63dc6e285e034b581ed bf2c378  clean
   mmu_slice.lef              98d0223b6808b030f65ce5fbf09393c3919d90213dd1bda25914a64ce36481a9 bf2c378  clean
   mmu_slice_ss.lib           1d7cd7596e50fa6c0e279ad1ae560d192494ec626e21848b736da51db0265f96 bf2c378  clean
   mmu_top.gds                00092c43e9d7f26dd1e021f26ead2930f685ec5dee6bd0f14003c1986149009c bf2c378  clean
   mmu_top.lef                3ad044975151fa42a0adefd4804b14906281f058b355193454ba855ceb0a4cca bf2c378  clean
   mmu_top_ss.lib             98d61147fb329d6d15502d1a9d439deb80707c8f41c5fb47177ddfaf2be3a765 bf2c378  clean
   (14 more files; the listing prints the full commit)

Against hand-off 3 (the same pair, built stage by stage in another build folder), the listings were compared file
by file:

.. list-table::
   :header-rows: 1

   * - files
     - against hand-off 3
   * - the three Liberty views of each level, both LEF abstracts, both netlists, the SDC of every mode at both levels
       (16 files)
     - the same files, byte for byte
   * - ``mmu_slice.spef``, ``mmu_top.spef``
     - differ only in the ``*DATE`` line
   * - ``mmu_slice.gds``, ``mmu_top.gds``
     - the bytes differ; the geometry is the same (KLayout's ``LayoutDiff`` with smart cell mapping, every layer of
       every cell)

The views were not read back into a chip-level tool here.
