Mutants
=======

``signoff run ... --only mutants`` at both levels, on the RTL of commit 3705368 and the bench of the commits after
it. The top's draw spans every module, so CI runs mutants at the top only.

.. list-table::
   :header-rows: 1

   * - level and bench
     - all modules (26 of 30 needed)
     - control logic (14 of 20 needed)
     - time
   * - top, bench before the map fixes
     - 24 of 30
     - 16 of 20
     - 747 s
   * - top, bench of commit dc7fa07 (map-aware cases)
     - 27 of 30
     - 20 of 20
     - 495 s
   * - top, every slice faulty in the BIST fault run
     - 28 of 30
     - 20 of 20
     - 430 s
   * - slice
     - 29 of 30 (one proved equivalent)
     - 20 of 20 (one proved equivalent)
     - 137 s

Survivors that got a better test:

- ``mmu_slice.sv``: slice 0's ``bist_fail_macro[3]`` stuck at 0. The fault run had one faulty macro in slice 6.
  It now plants a stuck bit in macro (s+3) mod 5 of every slice s and checks every fail flag, which catches it.
- Map decode, map rules and illegal entries of every priority and slice, and refusals beside streaming events,
  were added for the survivors of the first draw.

Survivors that remain, with the reason, worked out by hand and not proved, why no input reaches them:

- ``slice_access.sv:134``, bit 3 of ``port * GROUPS_PER_PORT`` stuck at 0 (slice 3), and at the slice bit 1 of
  the same term. The sum only feeds the compare with one group index. With five groups a port the products are 0,
  5, 10 and 15, and no port with any entry of 0 to 7 reaches that index in one version and not in the other, so
  ``map_affected`` never changes.
- ``pause_generator.sv:214``, bit 5 of the constant in ``pause_xoff[port] != '1`` inverted. ``forced_valid`` counts
  only in a cycle that takes a BIST start, and a start is taken only when every counter of the slice is zero. Every
  group is then XON, so the vector is zero, and both versions give 1.

Neither was replaced by the tool's equivalence proof, which is not complete on a design of this size.
