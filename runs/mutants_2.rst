Mutants 2: the bridge toggles across a core reset
=================================================

The mutants check at the top, on the RTL of commit 3ff0002 with the core reset case of the bench not yet committed.
The draw of this RTL left one survivor in the control logic, in the core half of the register bridge.

.. code-block:: text

   signoff run signoff/mmu_top.toml --only bench -j 4 --out build/h_tb/bench
   signoff run signoff/mmu_slice.toml --only bench -j 4 --out build/h_tb/slice_bench
   signoff run signoff/mmu_top.toml --only mutants -j 4 --out build/h_tb/mutants

Cause
-----

The survivor is ``slice_bridge.sv:161``, ``rst_n`` stuck at 1 in ``if (!rst_n)`` in the logic of ``taken_toggle``.
The toggle then takes ``request_toggle`` in reset instead of clearing, and it reaches 0 one or two ``clk`` cycles
after ``response_toggle``. In that gap ``core_idle`` is low. When the toggles were all 1 and the AXI slave was idle,
a transfer due to be accepted on that ``axi_clk`` edge waits one more cycle. Every response is still right, so only
a bound on the answer to a transfer offered in reset shows the fault. The specification gave none. It only said that
a transfer in flight is answered SLVERR, which the RTL does not always do, because the core side can finish a
transfer before the reset reaches it through its synchronizer.

Removing ``taken_toggle <= 1'b0`` from the reset branch is a stronger fault of the same line. The toggle then keeps
its value through the reset, transfers offered in reset wait for the release, and the bridge replays the last request
once the core half leaves reset.

Fix
---

The RTL is unchanged. The interface specification (Register access) now says that a transfer in flight when
``rst_n`` asserts is answered by the third rising edge of ``axi_clk``, SLVERR with read data 0 unless the core side
had answered it first, that a transfer offered in reset with no other transfer open is answered SLVERR within two
``axi_clk`` cycles, and that every transfer offered after the release is served normally, with nothing replayed.

The core reset test of the bench ends with a sweep that checks this rule. Each pass offers a slice write, a slice
read or a global write (``POOL_SIZE[2]``), and asserts ``rst_n`` 1 to 16 cycles later for 20 cycles. A second
transfer is offered at the first ``axi_clk`` edge after the assertion, or once the cut one is answered. After the
release a write and a read of ``POOL_SIZE[3]`` must answer OKAY with the written value, the register written around
the reset must read 0, and the slice's staging register must read 0 once the slices are ready. Four transfers reach
the bridge after each release, so every cut transfer starts from toggles at 0 and leaves them at 1. 48 passes add
about 4,000 cycles. The core reset run takes 9 us of simulated time and 0.8 s (top) and 0.9 s (slice level) of its
40 s budget. A copy of the bench that printed each cut transfer showed 20 answered SLVERR and 12 answered OKAY at or
after the assertion cycle, 9 of them 1 to 3 cycles after it, so both answers of the rule occur.

Results
-------

Both mutants were built on a copy of ``rtl/`` and ``tb/`` in ``build/h_tb``, with the verilator, make and run
command lines of the bench run above pointed at the copy, and run with ``+test=core_reset``.

.. list-table::
   :header-rows: 1

   * - copy
     - result
     - first message
   * - unchanged RTL
     - BENCH PASS, 0 errors
     -
   * - ``taken_toggle <= 1'b0`` removed
     - BENCH FAIL, 58 errors
     - ``core reset in cycle 1 of a slice write to 8000: read of 0000 offered in reset answered 00, data 4d550105,
       expected SLVERR and 0``
   * - ``taken_toggle`` loaded without reset (the survivor)
     - BENCH FAIL, 11 errors
     - ``core reset in cycle 8 of a global write to 0018: read of f400 offered in reset in cycle 7311 answered in
       cycle 7317, over two axi_clk cycles``

.. list-table::
   :header-rows: 1

   * - bench
     - all modules (26 of 30 needed)
     - control logic (14 of 20 needed)
     - time
   * - second transfer offered at the third ``axi_clk`` edge of the reset
     - 28 of 30
     - 19 of 20, ``slice_bridge.sv:161`` survives
     - 719 s
   * - second transfer offered at the first ``axi_clk`` edge
     - 28 of 30
     - 20 of 20, ``slice_bridge.sv:161`` caught by ``test=core_reset``
     - 571 s

The first row shows that the sweep kills the survivor only through the transfer offered early in the reset. The
mutant without the reset line fails both versions of the sweep.

Survivors that remain
---------------------

The two of the first mutants run, with the same reason, worked out by hand and not proved:

- ``slice_access.sv:134``, bit 3 of ``port * GROUPS_PER_PORT`` stuck at 0 (slice 3). The sum only feeds the compare
  with one group index. With five groups a port the products are 0, 5, 10 and 15, and no port with any entry of 0 to
  7 reaches that index in one version and not in the other, so ``map_affected`` never changes.
- ``pause_generator.sv:217`` (line 214 in the first run), bit 5 of the constant in ``pause_xoff[port] != '1``
  inverted. ``forced_valid`` counts only in a cycle that takes a BIST start, and a start is taken only when every
  counter of the slice is zero. Every group is then XON, so the vector is zero, and both versions give 1.

Not checked: the mutants check at the slice level was not run again, and the bench runs seed 1 only, so the sweep's
reset phases are the ones that seed draws.
