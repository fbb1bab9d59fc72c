Eco function 1: the pool exhaustion interrupt on RTL
====================================================

The eco variant of the top's sign-off configuration on the patched RTL and bench of commit 8d17684 (``make
eco-sources``, then ``signoff run signoff/mmu_top.toml -D variant=eco --only lock,design,bench,coverage,mutants``,
out ``build/eco_mutants`` of the run's build folder, 16 minutes beside two flow runs). The base RTL and bench are
those of release 1.1; ``eco/rtl.patch`` and ``eco/bench.patch`` hold the change.

The bench adds the new cases inside its twelve runs, since twelve is the most that a bench may have: every pool
runs out in turn and sets only its own bit, pools left at size 0 never set theirs, sizes written to 0 and below
the use, the bit held until a W1C and set again after it, races of a size write, a W1C and an enable write against
the exhausting change, ``irq`` with one enable bit at a time, each reset alone in mid-traffic around a set that
has not reached ``irq``, and an access in the first cycle after each reset. The random runs judge bits 28:24 of
every ``IRQ_STATUS`` read. The Python model has one pytest case a rule (``tests/model/test_pool_exhaustion.py``).

Cause and fix
-------------

The first run failed three race checks of the ``registers`` run. The bit was set one cycle later than the
specification said, in each of the three races::

   size 100 to 150 while 100 cells fill the pool   H 35797  m 35791   specification: set    RTL: clear
   size 150 to 95 while a 10-cell credit lands     H 36307  m 36302   specification: clear  RTL: set
   W1C of the bit                                  H 41225  m 41217   specification: 0      RTL: 1

(H is the edge that completes the write handshake and m the cycle of the exhausting event.) The specification said
that the broadcast free space ``F(n)`` holds the events of cycle ``n-8`` and earlier. The plan's pool loop registers
free space for broadcast at the end of cycle 8 after an event of cycle 0, so ``F(n)`` holds the events of cycle
``n-9``. The RTL follows the plan, and the specification and the races' expected cycle were corrected (8d17684).

Results
-------

::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed, 136 s
   PASS  coverage     5 of 5 items passed, 154 s
   PASS  mutants      2 of 2 items passed, 671 s
   figures: bench_enqueues_per_cycle=16 lines_percent=100.0 branches_percent=100.0
            mutants_percent=93.3 control_mutants_percent=100.0

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1 (base RTL and bench)
     - patched RTL and bench
   * - bench runs, time together
     - 12, about 20 s
     - 12, about 22 s
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control logic
     - 28 of 30, 20 of 20 (mutants_2)
     - 28 of 30, 20 of 20

The two survivors lie outside the change and are the two that mutants_2 worked out by hand to change no output:
``slice_access.sv:134`` (bit 3 of ``port * GROUPS_PER_PORT`` stuck at 0, whose products with five groups a port
never reach that bit) and ``pause_generator.sv:217`` (a bit of the all-ones constant inverted in a compare that
counts only when every group is XON). Both mutants that fell in the changed code were caught.
Seven faults made by hand in the new logic, in a copy of the RTL that was not kept, were all caught.

Not run here: gatesim, equivalence and every physical check of the change, which need the change's netlist.
