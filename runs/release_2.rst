Release 1.1
===========

Release 1.1 is commit bf2c378. It is made from the databases that ``make signoff`` built from a
clean checkout (signoff_make_1), and the design is not signed off as a whole: the slice says SIGNOFF PASS, and the
top has two open sign-off items, both rows of ``signoff/pending`` that start with 'tool:', listed below. Every
project script passed on these databases.

Databases
---------

Both levels' databases were built by one ``make signoff`` in a fresh clone with an empty build folder
(signoff_make_1): slice route 9 and top route 6 again, the same files byte for byte from synthesis to the final
database (the SPEF differs only in its date line, and the GDS has the same geometry).

That make started at bf54a34. Its script targets did nothing there, and the fix (fe33e4b, the Makefile's sign-off
section only) was pulled into the clone while the top's flow ran; the four-state check ran by hand. The release
commit bf2c378 was then pulled into the same clone. Between bf54a34 and bf2c378 the only files that differ are
the Makefile's sign-off section, ``README.md``, ``runs/index.rst`` and ``runs/signoff_make_1.rst``; no file that
the flow, the views, the scripts or the sign-off command read differs. ``make signoff`` was not run again at
bf2c378 itself: the flow's finish stage writes the GDS again on every call, so a second ``make`` in the same build
folder would not leave the databases as the first one made them.

Release runs
------------

Both whole runs with ``--release`` at bf2c378, in the clean checkout with no change, on the databases above, each
into a folder of its own (``--out``), at 6 jobs, side by side, with ``make handoff`` beside them:

::

   signoff run signoff/mmu_slice.toml --release -j 6 --out build/release/mmu_slice
   SIGNOFF PASS mmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (17 min 56 s)

   signoff run signoff/mmu_top.toml --release -j 6 --out build/release/mmu_top
   FAIL  ir           0 of 2 items passed   drop/VDD 2.7014 % (at most 1.9), drop/VSS 2.8833 % (at most 1.9)
   FAIL  drc          3 of 4 items passed   rule/M4.W.3: 613 markers
   SIGNOFF FAIL mmu_top (not signed off): 28 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt,
   faults                                                                                         (44 min 15 s)

With ``--release`` nothing may be open, so the top's two pending rows count as failures; every other check passes
at both levels, the ``record`` check among them (15 items at the slice and 16 at the top, against
``runs/signoff.csv``). Both runs used signoff 1.6d, and both 'tool:' rows were judged again with it: the same
figures as in top route 6 and signoff_make_1. The release runs' figures:

.. list-table::
   :header-rows: 1

   * - figure
     - ``mmu_slice``
     - ``mmu_top``
   * - setup slack at SS
     - +2.1 ps
     - +26.1 ps
   * - hold slack at FF
     - +6.4 ps
     - +7.9 ps
   * - port registers' clock arrival, worst from the mean, func at SS
     - 11.9 ps (clk, bound 47.2 ps)
     - 15.8 ps (clk, bound 47.2 ps), 6.1 ps (axi_clk, bound 94.3 ps)
   * - power at the peak workload, TT
     - 43.41 mW
     - 351.37 mW
   * - static drop (``ir``)
     - 0.343% (VSS)
     - 2.70% VDD, 2.88% VSS (open, 'tool:')
   * - placed cells
     - 25,610
     - 12,646
   * - router violations; drc
     - 0; none
     - 0; M4.W.3 613 markers (open, 'tool:')
   * - mutants killed (control logic)
     - 96.7% (100%)
     - 93.3% (100%)
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%

CI at the release commit: ``.ci/run`` in a fresh clone at bf2c378 with an empty HOME passed in 936 s on an idle
machine (ci_1, rehearsal 12); the landing CI before it, at 7a7d487 with the same CI files, took 966 s.

Runs behind the figures
-----------------------

.. list-table::
   :header-rows: 1

   * - figures
     - run
     - commit
   * - the databases, every project script with its bad inputs (scan flush through every chain, BIST on the
       netlists fault-free and with a stuck bit in each macro position, flat timing in every mode at SS and FF,
       routed targets, IR map at 1.25 times on both rails and levels, nested macros, four-state)
     - signoff_make_1
     - bf54a34 and fe33e4b
   * - slice sign-off, every check (SIGNOFF PASS), ``runs/signoff.csv`` slice rows
     - slice_route_9; again in signoff_make_1 and in the release run above, with the same figures
     - 97117d3, bf54a34, bf2c378
   * - top sign-off, every check (SIGNOFF OPEN, 27 checks pass), ``runs/signoff.csv`` top rows
     - top_route_6; again in signoff_make_1 and in the release run above, with the same figures
     - eb91bb6, fe33e4b, bf2c378
   * - flat timing table
     - flat_timing_4, the same table in signoff_make_1
     - as above
   * - IR map pictures and the table by region
     - ir_map_3, the same figures in signoff_make_1
     - as above
   * - scan chains, BIST, routed targets, nested macros
     - netlist_checks_3, the same results in signoff_make_1
     - as above
   * - hand-off views and listing
     - handoff_4, at bf2c378 in the clean checkout
     - bf2c378
   * - CI at the release commit
     - ci_1, rehearsal 12
     - bf2c378

Misses and items not closed
---------------------------

- ``mmu_top`` ``ir``, a 'tool:' row: 2.70% VDD and 2.88% VSS against the top's share of 1.9%. The command adds the
  configured 1.0 mW of each register file to the macro's own Liberty power, so each of the 40 register files
  counts at 6.84 mW where the specification counts it at 1.0 mW for IR analysis; at the specification's count the
  same drop is 0.90% and 0.96%. ``make ir-map`` stands in and passes (ir_map_3, signoff_make_1).
- ``mmu_top`` ``drc`` M4.W.3, a 'tool:' row: 613 markers on the slices' via pads over the register files nested in
  the slices, which the command checks at the top without those macros' pins; ``make nested-macros`` stands in and
  finds none on the same GDS (signoff_make_1).
- The slice's views' check arcs are scalar, taken at an ideal input slew; the top repairs setup to 10 ps to cover
  the slew it drives into the slices' inputs (about 5 ps in flat_timing_4).

Not run
-------

- ``make signoff`` at bf2c378 itself (above); the make that built the release databases ran at bf54a34 and
  fe33e4b, whose flow, view, script and sign-off files are those of bf2c378.
- The hand-off views were read back only after the release commit, with ``make handoff-readback`` (handoff_4: every
  part passes on the release's views); they were not read into a commercial chip-level tool.
