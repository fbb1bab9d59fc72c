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

Read back
---------

After the release, ``make handoff-readback`` (``flow/check/readback.tcl``, ``readback_netlist.tcl`` and
``readback_gds.py``, added after bf2c378) read these 20 views back as a chip would, from the same folder. It reads
each level's LEF abstract on the kit's technology LEF, its Liberty view at SS and at FF and its netlist, and
places the level as a cell in a chip netlist with a chip flop on every signal pin; KLayout reads both GDS files.
Every part passed, in 30 s:

::

   readback gds mmu_slice: top cell mmu_slice, extent 0.000 0.000 147.852 54.540 um; abstract SIZE 147.852 BY 54.540
   readback gds mmu_top: top cell mmu_top, extent 0.000 0.000 159.852 481.860 um; abstract SIZE 159.852 BY 481.860
   readback gds mmu_top: mmu_slice placed 8 times, 332227 shapes of its own
   readback mmu_slice SS: 409 signal pins in the abstract, 409 in the Liberty view, 409 in the netlist; supply pins VSS on M6, VDD on M6
   readback mmu_slice SS: 407 pins timed in the chip netlist; 1 inputs untimed with no load or held constant: test_mode
   readback mmu_slice SS: chip-level slack with ideal clocks and no wire, setup 425.0 ps, hold 104.8 ps (for information)
   readback mmu_slice FF: chip-level slack with ideal clocks and no wire, setup 642.1 ps, hold 53.7 ps (for information)
   readback mmu_top SS: 1581 signal pins in the abstract, 1581 in the Liberty view, 1581 in the netlist; supply pins VSS on M9, VDD on M9
   readback mmu_top SS: 1568 pins timed in the chip netlist; 11 inputs untimed with no load or held constant:
     s_axi_araddr[0] s_axi_araddr[1] s_axi_arprot[0] s_axi_arprot[1] s_axi_arprot[2] s_axi_awaddr[0] s_axi_awaddr[1]
     s_axi_awprot[0] s_axi_awprot[1] s_axi_awprot[2] test_mode
   readback mmu_top SS: chip-level slack with ideal clocks and no wire, setup 318.4 ps, hold -23.3 ps (for information)
   readback mmu_top FF: chip-level slack with ideal clocks and no wire, setup 459.1 ps, hold -22.4 ps (for information)
   HANDOFF READBACK PASS gds, mmu_slice SS, mmu_slice FF, mmu_top SS, mmu_top FF

The FF lines on pins and untimed inputs are those of SS. The ten untimed AXI4-Lite inputs are the address bits
below the word and the protection bits, which the top's netlist leaves without a load; ``test_mode`` is held
constant by the hand-off SDC of the func mode.

The slacks are for information: the chip's clocks are ideal, so the chip flops and the block's clock pin switch
together. The block's port budgets are referred to its own registers (the hand-off SDC's input and output delays
name a register's clock pin as reference), which the clock reaches the insertion delay of the view's clock tree
arcs after the pin (241.6 to 287.6 ps on ``clk`` at SS). A chip flop on the same edge as the pin launches that
much earlier than the budget allows for; the worst input, ``enq_valid[5]``, needs its data 90.1 ps after the
pin's edge at SS, and a chip flop wired straight to it gives 66.8 ps. A chip that delivers ``clk`` to the pin ahead
of its own flops by the clock tree arcs' insertion delay, as the integration notes ask, launches when the budgets
assume, and its flops' clock-to-output delay then lies above the minimum input delay of 0 ps that they give.

``make handoff-readback-bad`` writes a copy of the folder with pin ``admit_accept[0]`` left out of the top's
abstract, pin ``irq`` moved inside the outline, the arcs of input ``enq_valid[5]`` left out of the top's SS view,
and one shape outside the slice's outline in its GDS. The check failed on it with every line listed in
``tests/cases/handoff_readback_bad.expected`` (19 failures at the top, the GDS extent at the slice). With the
folder missing, every part failed. The views were not read into a commercial chip-level tool; the read-back uses
OpenROAD, OpenSTA and KLayout.
