wanganui-mmu integration notes
==============================

``mmu_top`` is one hard block of about 174 x 477 um (plan figure, fixed at RTL freeze) that holds eight
``mmu_slice`` partitions and the shared pool logic. These notes give what the chip needs around it. Port timing and
behaviour are in the interface specification (wanganui-mmu interface).

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - period
     - source
   * - ``clk``
     - 943 ps (1.0604 GHz)
     - chip clock generator
   * - ``axi_clk``
     - 1,886 ps (530.2 MHz)
     - the same source as ``clk``, divided by two
   * - both in scan shift
     - 10 ns
     - tester

- The rising edges of ``axi_clk`` must be aligned with rising edges of ``clk`` at the block pins. Transfers between the
  two clocks inside the block are plain synchronous paths with no synchronizer.
- The skew between the ``clk`` and ``axi_clk`` pins must stay within 10 ps at every corner. The block's constraints add
  these 10 ps to the setup and hold uncertainty of the paths between the two clocks in both directions, so the block is
  signed off against exactly this bound. A larger skew can break a path that closed at zero hold slack.
- The AXI4-Lite master, its interconnect and ``irq`` are timed on ``axi_clk`` with 945 ps of the period outside the
  block in both directions.

Resets
------

.. list-table::
   :header-rows: 1

   * - pin
     - minimum length
     - resets
   * - ``rst_n``
     - 8 ``clk`` cycles
     - everything on ``clk``: slices, pool logic, settings, interrupt status, core half of the register bridge
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - the AXI slave and the AXI half of the bridge only

- Both resets are active low. They may assert and release asynchronously, since each passes a two-flop synchronizer
  inside the block. Each may be used alone.
- Every slice is ready at most 40 cycles after ``rst_n`` is released. Until then, and while a slice runs BIST, the
  slice discards its events and holds XOFF on all its ports. ``SLICE_READY`` and the ``slice_ready`` pins show it.
- A core reset alone clears all counters, so it should be used with a drained buffer. Credits for cells admitted before
  it set the error interrupt and are otherwise ignored.
- An AXI reset alone changes no setting and nothing in the datapath. A transfer in flight is dropped, and a write that
  had already reached the core side completes there.

Pool sizing rule
----------------

The slices see the pool state 8 cycles late, and admission to the min guarantee does not look at free space, so the
pools can be overrun. Software must keep this much of the physical buffer free beyond the sizes that it programs:

- 8,064 cells for each of the five pools (four service pools and the headroom pool), 40,320 cells in all,
- the sum of ``min_guarantee`` over all groups of all slices.

The sum of ``POOL_SIZE[0..3]``, ``HEADROOM_POOL_SIZE``, 40,320 and the min guarantees must not exceed the buffer. The
headroom limit of each lossless group must cover the cells that arrive after XOFF is sent (cable, partner response and
the 6 cycles from enqueue to pause request) plus 189 cells of decision overshoot.

Programming order
-----------------

1. Release both resets and wait for ``SLICE_READY`` to read ``0xFF``. A slice access before that is answered SLVERR.
2. Write ``POOL_SIZE[0..3]`` and ``HEADROOM_POOL_SIZE``.
3. Write ``PRIORITY_MAP`` of every port, where a map other than the default is wanted.
4. Write the configuration word of every group used, ``CFG_LO[g]`` and then ``CFG_HI[g]`` for the same group. The
   ``CFG_HI`` write commits the whole word, so the two writes of one group must not be split by a ``CFG_LO`` write of
   another group.
5. Write ``PAUSE_REFRESH``, ``WATCHDOG_TIMEOUT`` and ``WATCHDOG_RESTORE`` where the defaults do not fit.
6. Write ``IRQ_ENABLE``, then start traffic.

While traffic runs, thresholds, ``alpha`` and ``xon_offset`` may be changed at any time. A group's pool and lossless
bit and a port's priority map may change only when the groups involved are empty and idle, and any other such write is
refused with SLVERR and changes nothing. After a BIST run the slice holds the default configuration, so steps 3 to 5
must be repeated for it.

Pins by edge
------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``enq_*``, ``credit_*``, ``egress_paused``, ``scan_in``
   * - east
     - ``admit_*``, ``pause_*``, ``watchdog_storm``, ``slice_ready``, ``scan_out``
   * - north
     - ``s_axi_*``, ``irq``

The per-lane, per-port and per-queue pins of slice ``s`` are placed beside that slice (slice 0 northmost, slice 7
southmost), so the chip logic that drives them should follow the same order. The clock, reset and test control pins are
placed with the rest at RTL freeze, and the LEF gives every pin's layer and position.

Power
-----

- Bumps sit on a 50 um array over the whole block, alternating VDD and VSS. The block's own grid is on M8 (horizontal)
  and M9 (vertical) under the bumps.
- M8 and M9 are reserved for power over the whole block. The chip routes no signal over the block above M7.
- The static IR drop of the block is at most 3% per rail at 1.25 times the power of its peak workload (sustained incast
  with every lane busy), counted from the bumps.

Test access
-----------

- Scan: ``scan_enable`` and ``test_mode`` are held at 0 in functional operation. In scan shift both are 1 and both
  clocks run at 10 ns. There are 99 chains of at most 500 flops: 12 per slice and three in the top (two on ``clk`` and
  one on ``axi_clk``), on ``scan_in`` and ``scan_out`` bits as the interface specification lists them. Chains invert,
  since the scan flop has only an inverted output.
- Memory BIST: write 1 to bit ``s`` of ``TEST_ACCESS`` to test the five macros of slice ``s`` at speed. The slice must
  be idle, otherwise the start is refused with SLVERR. The result stands in ``TEST_ACCESS`` and ``SLICE_STATUS`` within
  400 cycles, and interrupt bit ``8+s`` is set.

Hand-off views
--------------

Each of ``mmu_slice`` and ``mmu_top`` is handed over with its GDS, LEF abstract, Liberty timing model, netlist, SPEF and
SDC by mode. The hand-off also carries the IR map of the block at 1.25 times peak power and the scan and memory BIST
simulations on the final netlist. Timing through the macros rests on their typical-only Liberty, so figures through them
are estimates.
