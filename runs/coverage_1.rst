Coverage run 1
==============

``signoff run signoff/NAME.toml --only coverage`` at both levels, on the RTL of commit 3824b98 (the slice's input
reset register included) and the bench of that commit. The slice is measured in the top's bench, and its eight
instances count as one module. Both levels were above the 90% bars from the start:

::

   PASS  coverage  lines 99.03 % (715 of 722), branches 98.814 % (250 of 253)       (mmu_top)
   PASS  coverage  lines 99.198 % (495 of 499), branches 98.611 % (142 of 144)      (mmu_slice)

   rtl/group_counters.sv:253   group_counters    if     end else if (shared_over) begin
   rtl/mbist_controller.sv:91  mbist_controller  case   default: begin
   rtl/slice_bridge.sv:133     slice_bridge      if     if (direct_start && !slice_ready[slice_index]) begin

The first two points are missed at both levels, the third only at the top.

Bridge refusal of a direct BIST start
-------------------------------------

No run wrote 1 to ``BIST_START`` in the window of a slice that was not ready. The bench runs every slice in BIST
and refuses a second ``TEST_ACCESS`` start, but never addressed a slice under test through its own window. The
``bist`` run now does that for slice 5, 150 cycles into its run, and expects SLVERR. The model then holds the slice
to its bound of 400 cycles from the first start, which a restart would break. On a copy of the bridge that answers
OKAY in that branch the new check fails (``write 00000001 to d420 (strobe 1111): response 00, expected 10``).

Every refused bit is set at that point of the run, so the check does not read what the write does to it. The
specification (Memory BIST) says that a ``BIST_START`` write leaves the refused bits alone. The RTL sets the bit of a
refused slice-window start and clears it on an accepted one. A check of that rule, on a slice whose refused bit was
clear, fails on the RTL (``read of 0070: ff00ff02, expected fd00ff02``), so it was not kept. The bench's model
follows the RTL on a refused slice-window start to a ready slice, and this difference is still open.

Exclusions
----------

Both are in the ``[[coverage.exclude]]`` tables of both configurations, with these reasons worked out from the RTL:

- ``group_counters``, the clamp of ``S`` at 1,048,575. A group's ``S`` is part of its pool's use, and the shared
  rule admits only while ``S - min_guarantee <= 8 * (size - use)``. With a pool size of at most 1,048,575, a min
  guarantee of at most 8,191 and the lag of the pool use (8,064 cells) and of the group's own counter (189 cells),
  ``S`` stays below about 940,200 cells, so the clamp is never reached from the pins. The same bound keeps the 20-bit fit term of the shared rule in ``admission`` true, which
  branch coverage does not measure.
- ``mbist_controller``, the ``default`` item of the state case. The state register resets to ``SWEEP`` and is
  only ever loaded with ``SWEEP``, ``MARCH`` or ``IDLE``, so code 3 never occurs.

The exclusions match two points and one point. The first also removes the covered ``else`` arm of the same line,
because both arms carry the same text.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - lines before
     - lines after
     - branches before
     - branches after
   * - top
     - 99.03% (715 of 722)
     - 100% (718 of 718)
     - 98.814% (250 of 253)
     - 100% (250 of 250)
   * - slice
     - 99.198% (495 of 499)
     - 100% (495 of 495)
     - 98.611% (142 of 144)
     - 100% (141 of 141)

The CI function checks now include coverage at both levels. With the new test, ``--only
lock,design,bench,coverage,mutants`` at the top and ``--only lock,design,bench,coverage`` at the slice pass at three
cores. The top took 11 min, with 659 s for mutants and 113 s for coverage, and the slice 82 s. The twelve bench runs
take 9.9 s together.

::

   PASS  mutants      2 of 2 items passed, 659 s
         all 28 of 30 caught, control 19 of 20 caught

The control draw differs from that of :doc:`mutants_1` by one mutant. The new one, ``slice_bridge.sv:161``,
``taken_toggle`` without its core reset, survives. Held in reset, the core half copies ``request_toggle``, which the
core reset holds at 0, so within two cycles both versions hold 0 and leave a reset of the specified minimum alike.
The only difference is ``core_idle`` in the first cycles of the reset, which can delay the local SLVERR answer by an
``axi_clk`` cycle, and no latency is specified for that answer. This reset exists for the four-state reset run
(:doc:`four_state_1`), which needs it. The two survivors of the other draw are those of :doc:`mutants_1`.

Not run: a CI rehearsal in a fresh clone with coverage added, and toggle or expression coverage, which the
command does not measure on this RTL.
