wanganui-mmu integration notes
==============================

``mmu_top`` is one hard block of 159.852 x 481.86 um that holds eight ``mmu_slice`` partitions and the shared pool
logic. The chip places it as a macro, feeds its supply from bumps over its M9 straps and routes no signal over it.
Port timing and behaviour are specified in the interface specification (wanganui-mmu interface). The outline, the
floorplan and the budgets are derived in the plan (wanganui-mmu plan).

The block is not signed off yet. The views below come from the best routed databases, and the open items stand with
their figures in the project README (Sign-off). The figures of the signed-off block will stand in the release record.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 159.852 x 481.86 um (77,026 um2), origin at the south-west corner
   * - core rows
     - from y = 0.54 um to the north edge
   * - orientation
     - R0, with events entering on the west edge, results leaving on the east edge and AXI4-Lite on the north edge
   * - slices
     - eight copies of ``mmu_slice`` (147.852 x 54.54 um) between 6 um columns on the west and east
   * - pool band
     - about 21 um high between slices 3 and 4, with the pool logic, the register block and the reset synchronizers

Any other orientation moves these edges with the block. The slices stand as below in the database of top route 1.
Slices 0 to 3 face the band with their south edge and slices 4 to 7 are mirrored so that they face it with their
north edge.

.. list-table::
   :header-rows: 1

   * - slice
     - orientation
     - y (um)
   * - ``u_slice_0``
     - R0
     - 421.44 to 475.98
   * - ``u_slice_1``
     - R0
     - 363.84 to 418.38
   * - ``u_slice_2``
     - R0
     - 306.24 to 360.78
   * - ``u_slice_3``
     - R0
     - 248.832 to 303.372
   * - ``u_slice_4``
     - MX
     - 173.388 to 227.928
   * - ``u_slice_5``
     - MX
     - 115.788 to 170.328
   * - ``u_slice_6``
     - MX
     - 58.188 to 112.728
   * - ``u_slice_7``
     - MX
     - 0.78 to 55.32

Pins
----

The block has 1,581 signal pins: 759 on the west edge, 699 on the east edge and 123 on the north edge. The south edge
has none. The per-lane, per-port and per-queue pins of slice ``s`` are placed beside that slice, so the chip logic
that drives them should follow the same north-to-south order. The LEF abstract gives every pin's layer and position.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - pins
     - edge
     - layer
   * - events
     - ``enq_*``, ``credit_*``, ``egress_paused``
     - 656
     - west, y from 2.1 to 474.6 um
     - M4
   * - results
     - ``admit_*``, ``pause_*``, ``watchdog_storm``, ``slice_ready``
     - 600
     - east, y from 2.0 to 474.7 um
     - M4
   * - AXI4-Lite
     - ``s_axi_*``
     - 120
     - north, x from 33.8 to 126.7 um
     - M5
   * - interrupt
     - ``irq``
     - 1
     - north, x = 127.5 um
     - M5
   * - core clock and reset
     - ``clk``, ``rst_n``
     - 2
     - west, y = 248.5 and 229.5 um (the band)
     - M4
   * - AXI clock and reset
     - ``axi_clk``, ``axi_rst_n``
     - 2
     - north, x = 32.4 and 33.1 um
     - M5
   * - scan
     - ``scan_in``, ``scan_enable``, ``test_mode``
     - 101
     - west, beside the slices and the band
     - M4
   * - scan
     - ``scan_out``
     - 99
     - east, beside the slices and the band
     - M4

Pin positions are those of top route 1. The pins script sets each slice's pin region from that slice's placement, so a
rebuild keeps the edges and layers, and the hand-off LEF of the release gives the final positions.

Layers and blockages
--------------------

The block uses every metal layer, and its abstract has an obstruction over the whole outline on each of them. The chip
routes no signal over the block.

.. list-table::
   :header-rows: 1

   * - layer
     - inside the block
     - for the chip
   * - M1 to M6
     - slice and top logic, slice straps (M5, M6)
     - blocked
   * - M7
     - top signals, north to south over the slices
     - blocked
   * - M8
     - horizontal supply straps, 2 um wide
     - blocked, power only
   * - M9
     - vertical supply straps, 2 um wide, which are the block's supply pins
     - power only, and the bumps land on these straps

Power
-----

VDD and VSS are the only supplies. The grid reaches from the M9 straps through M8 to the slices' M6 straps and the
top's own rails, so the chip connects only at M9.

.. list-table::
   :header-rows: 1

   * - item
     - VDD
     - VSS
   * - M9 straps (supply pins)
     - 27, centred at x = 1.5 + 6k um
     - 26, centred at x = 4.5 + 6k um
   * - strap extent
     - 2 um wide, y from 0.531 to 481.689 um
     - as VDD

The IR analysis of the block feeds it from a 50 um bump array that alternates VDD and VSS in a checkerboard over the
whole block. It has 10 rows and 3 columns centred on the die (x = 29.926, 79.926 and 129.926 um, y = 15.93 um and every
50 um above), with a VDD bump at the south-west corner of the array. Each bump has a 16 um pad that covers two or three
straps of its own rail and feeds them all. A chip bump pattern that differs from this must be checked again for drop.

.. list-table:: Supply figures
   :header-rows: 1

   * - figure
     - value
     - source
   * - supply for power and drop
     - 0.7 V (typical corner)
     - specification corners
   * - power of the whole block at the peak workload (sustained incast, typical corner)
     - 350.27 mW
     - top route 1, sign-off power check
   * - power of one slice at the peak workload
     - 43.42 mW
     - slice route 6, sign-off power check
   * - power at 1.25 times the peak workload
     - 437.8 mW (350.27 mW x 1.25)
     - derived from top route 1
   * - each register-file macro, for IR analysis
     - 1.0 mW
     - specification

The top's sign-off power check counts each slice at the power of the slice's own run. The limit on static drop is 3%
per rail at 1.25 times the peak workload's power, counted from the bumps, and the plan shares it out between the two
levels because their drops add.

.. list-table:: IR drop by level
   :header-rows: 1

   * - level
     - share of the limit
     - VDD
     - VSS
     - source
   * - slice grid alone, at 1.0 times
     - 0.5%
     - 0.53%
     - 0.56%
     - slice route 6, sign-off ir check
   * - top grid, at 1.0 times
     - 1.9%
     - 17.9% at slices 6 and 7
     - 17.5%
     - top route 1, sign-off ir check
   * - slice grid alone, at 1.25 times
     - 0.625%
     - 0.68%
     - 0.76%
     - IR map 1
   * - in a slice with the top's drop, at 1.25 times
     - 3.0%
     - 1.38%
     - 1.70%
     - IR map 1
   * - the top's own cells, at 1.25 times
     - 2.375%
     - 7.72% in the east column
     - 6.49%
     - IR map 1

These are the figures of the runs named, and neither level is within its share yet. The two analyses of the top
disagree on where its grid is weakest (IR map 1 gives the reason). The release record will give the figures of the
final grid.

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
     - 10 ns (100 MHz)
     - tester

- The rising edges of ``axi_clk`` must be aligned with rising edges of ``clk`` at the block pins. Transfers between the
  two clocks inside the block are plain synchronous paths with no synchronizer.
- The skew between the ``clk`` and ``axi_clk`` pins must stay within 10 ps at every corner. The block's constraints add
  these 10 ps to the setup and hold uncertainty of the paths between the two clocks in both directions (40 ps setup and
  18 ps hold, against 30 ps and 8 ps within one clock), so the block is signed off against exactly this bound. A larger
  skew can break a path that closed at zero hold slack.
- Each clock's insertion delay from its pin to the registers stands in the Liberty view as its clock tree arcs
  (``max_clock_tree_path`` and ``min_clock_tree_path``).

Resets
------

.. list-table::
   :header-rows: 1

   * - pin
     - minimum length
     - clears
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

Port budgets
------------

The budgets below are the time that the chip takes outside the block. Each counts from the mean clock arrival at the
block's registers, and the hand-off SDC names a register near that mean as the reference of every port delay. Every
minimum delay is 0. The block is timed with a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside the block
   * - events (input)
     - ``enq_*``, ``credit_*``, ``egress_paused``
     - ``clk``
     - 380 ps
   * - admit and pause (output)
     - ``admit_*``, ``pause_*``, ``slice_ready``
     - ``clk``
     - 425 ps
   * - watchdog flags (output)
     - ``watchdog_storm``
     - ``clk``
     - 470 ps
   * - AXI4-Lite (input and output)
     - ``s_axi_*``, ``irq``
     - ``axi_clk``
     - 945 ps
   * - scan (input)
     - ``scan_in[0..97]``, ``scan_enable``, ``test_mode``
     - ``clk``
     - 380 ps
   * - scan (output)
     - ``scan_out[0..97]``
     - ``clk``
     - 425 ps
   * - scan of the AXI chain
     - ``scan_in[98]``, ``scan_out[98]``
     - ``axi_clk``
     - 380 ps in, 425 ps out
   * - resets
     - ``rst_n``, ``axi_rst_n``
     - none
     - asynchronous, with the wire to the first synchronizer stage held within 943 ps

Interrupt
---------

``irq`` is a level output on ``axi_clk``. It is high while any bit of ``IRQ_STATUS`` is set together with the same bit
of ``IRQ_ENABLE``. Software clears a status bit by writing 1 to it.

.. list-table::
   :header-rows: 1

   * - ``IRQ_STATUS`` bits
     - set when
   * - 7:0
     - slice ``s`` discarded a credit or clamped a counter at zero (error)
   * - 15:8
     - a BIST run of slice ``s`` ended
   * - 23:16
     - a queue of slice ``s`` entered storm

Programming order
-----------------

1. Release both resets and wait for ``SLICE_READY`` to read ``0xFF``. A slice access before that is answered SLVERR.
2. Write ``POOL_SIZE[0..3]`` and ``HEADROOM_POOL_SIZE``, keeping the pool sizing rule below.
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

Pool sizing rule
----------------

The slices see the pool state 8 cycles late, and admission to the min guarantee does not look at free space, so the
pools can be overrun. The plan derives the reserve (Pool sizing and reserve). Software must keep this much of the
physical buffer free beyond the sizes that it programs:

- 8,064 cells for each of the five pools (four service pools and the headroom pool), 40,320 cells in all,
- the sum of ``min_guarantee`` over all groups of all slices.

The sum of ``POOL_SIZE[0..3]``, ``HEADROOM_POOL_SIZE``, 40,320 and the min guarantees must not exceed the buffer. For
example, 256 groups with a min guarantee of 100 cells need 25,600 cells besides the reserve. The headroom limit of each
lossless group must cover the cells that arrive after XOFF is sent (cable, partner response and the 6 cycles from
enqueue to pause request) plus 189 cells of decision overshoot.

Test access
-----------

.. list-table:: Scan
   :header-rows: 1

   * - item
     - value
   * - shift clock
     - ``clk`` and ``axi_clk`` both at 10 ns (100 MHz)
   * - controls
     - ``scan_enable`` and ``test_mode`` at 1 in shift, at 0 in functional operation and in memory BIST
   * - chains
     - 99, one ``scan_in`` and one ``scan_out`` bit each
   * - chains of slice ``s``
     - bits ``12s + c`` for chain ``c`` (0 to 11), on ``clk``, 270 or 271 flops each
   * - chains of the top
     - bits 96 and 97 on ``clk`` (305 and 306 flops), bit 98 on ``axi_clk`` (93 flops)
   * - polarity
     - chains invert, since the scan flop has only an inverted output

The chain lengths are those of slice route 6 and top route 1 (``make routed-targets``), and ``make scan-flush`` shifts
a pattern through every chain of both final netlists. No logic in the block reads ``test_mode`` at present. The pin is
kept so that the test interface is whole, and it must be driven like ``scan_enable``.

Memory BIST runs at speed in functional configuration through the test access register:

- Write 1 to bit ``s`` of ``TEST_ACCESS`` to test the five macros of slice ``s``. Several bits may be set at once.
- The slice must be ready, with every group counter at zero and no event in its pipeline. Otherwise the start is refused
  with SLVERR and bit ``24+s`` of ``TEST_ACCESS`` is set.
- The slice is ready again within 400 cycles. The result then stands in ``TEST_ACCESS`` (bit ``8+s`` done, bit ``16+s``
  failed) and in ``SLICE_STATUS`` (a fail bit per macro), and interrupt bit ``8+s`` is set.
- The slice then holds the default configuration, so it must be programmed again (steps 3 to 5 above).

Hand-off views
--------------

``make handoff`` writes every view of both levels into one folder from their final databases and fails if any of
those files is missing. The folder is ``build/handoff`` unless ``HANDOFF_DIR`` names another, and the databases are
``6_final.*`` of each level's flow results unless ``HANDOFF_SLICE_FINAL`` or ``HANDOFF_TOP_FINAL`` names another path
without its suffix. Each OpenROAD step runs in its own one-thread session, so ``make -j`` runs several at once.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - made by
   * - ``mmu_slice.gds``, ``mmu_top.gds``
     - layout (the top's with the slice's merged in)
     - copy of the final GDS
   * - ``mmu_slice.lef``, ``mmu_top.lef``
     - abstract: outline, pins by edge and layer, obstructions over the outline (M1 to M6 for the slice, M1 to M9 for
       the top), supply pins (M6 straps for the slice, M9 straps for the top)
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``mmu_slice_{ss,tt,ff}.lib``, ``mmu_top_{ss,tt,ff}.lib``
     - timing model at SS, TT and FF
     - ``write_timing_model``, one corner a session, on the extracted routed database with a propagated clock
   * - ``mmu_slice.v``, ``mmu_top.v``
     - final netlist with the scan chains stitched
     - copy of the final netlist
   * - ``mmu_slice.spef``, ``mmu_top.spef``
     - extracted parasitics
     - copy of the flow's extraction
   * - ``mmu_slice_{func,scan_shift,mbist}.sdc``, ``mmu_top_{func,scan_shift,mbist}.sdc``
     - constraints by mode, standalone
     - the project's constraints read in OpenROAD with the mode set, then ``write_sdc``
   * - ``listing.txt``
     - each file with its sha256 and the commit of the checkout that made it, marked dirty if that checkout had
       changes
     - ``flow/handoff/listing.sh``

The top's abstract keeps only its M9 supply pins. pdngen also marks the ends of the M1 and M2 rails and of the M6 and
M8 straps at the die edge as supply pins, and the chip must not connect there. The timing models are written from
constraints with clocks only, with no driving cell, load, port delay or uncertainty, so that the chip applies its own.
The SDCs of ``func`` and ``mbist`` are the same, because both modes hold ``scan_enable`` and ``test_mode`` at 0. Each
SDC names registers of the hand-off netlist as the reference of its port delays, so it is read with that netlist.
The chip times the block as a cell from the Liberty view. The listing names the database paths, and the run records
name the commit that built each database.

Limits of the views
-------------------

- The register-file macro (``fakeregfile_32x46``) has a typical Liberty only. The slice's views derate it by 10% early
  and late at every corner, so the slice's and the top's timing models and every path through a macro are estimates.
- The macro has no layout in the kit. Its 40 instances are empty cells in both GDS files.
- The kit has one set of extraction rules with no RC corners. Each SPEF is that one corner, and the timing models and
  sign-off use the same parasitics at SS, TT and FF.
- The timing models carry arcs and checks at the pins only. They hold no power data, and their area is the cells'
  area (the outline is in the LEF). Paths that stay inside the block, such as the ``pool_free`` broadcast that is open
  in top route 1, do not show in them.
