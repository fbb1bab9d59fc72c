wanganui-mmu integration notes
==============================

``mmu_top`` is one hard block of 159.852 x 481.86 um that holds eight ``mmu_slice`` partitions and the shared pool
logic. The chip places it as a macro, feeds its supply from bumps onto its M9 straps and routes no signal over it.
Port timing and behaviour are specified in the interface specification (wanganui-mmu interface). The outline, the
floorplan and the budgets are derived in the plan (wanganui-mmu plan).

Status
------

The block is not signed off as a whole. The slice is: slice route 12 gives SIGNOFF PASS. The top of top route 12,
built on slice route 12's views and GDS, passes 27 checks of its whole sign-off run and fails none: setup and hold
at every corner in every mode, slew, load and fanout, clocks with port skew, routing, LVS and ``levels``. Flat
timing of both levels together passes in every mode at SS and FF, and the IR map at 1.25 times the peak workload
passes on both rails and levels (netlist checks 6). Both come from one ``make signoff`` in a clean checkout
(signoff make 6). Two items of the top's sign-off run stay open, both where the command cannot judge this design:

- Top static drop, 2.70% on VDD and 2.89% on VSS against the top's share of 1.9% (top route 12). The command adds
  the configured 1.0 mW of each register file to the macro's own Liberty power, so it counts each of the 40 macros
  at 6.84 mW, where the specification counts each at 1.0 mW for IR analysis. At that count the same drop is 0.90%
  and 0.96% (top route 10), and the IR map, which counts each macro at 1.0 mW, reads the top's grid within its share
  (wanganui-mmu plan, Power basis of the figures above).
- Top drc, M4.W.3 on 595 via pads over the register files nested in the slices (top route 12). The sign-off command
  draws no pins for those macros at the top, and the project's nested-macro check, which draws them, finds no
  marker on the same GDS (netlist checks 6).

Every figure below names the run that made it, in a run column or in the table's caption. Slice route 12 and top
route 12 carry the RTL of this hand-off. Figures that name slice route 9, top route 6 or hand-off 4 are those of
release 1.1 (commit bf2c378), whose databases ``make signoff`` rebuilt from a clean checkout and whose views ``make
handoff`` built there; slice route 11 and top route 10 carried the same RTL but for the pause reset change. Such
figures have not all been measured again on the new pair.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 159.852 x 481.86 um (77,026 um2), origin at the south-west corner
   * - core rows
     - y from 0.54 to 481.68 um
   * - orientation
     - R0, with events entering on the west edge, results leaving on the east edge and AXI4-Lite on the north edge
   * - slices
     - eight copies of ``mmu_slice`` (147.852 x 54.54 um), x from 6 to 153.852 um, between 6 um columns
   * - pool band
     - y from 227.928 to 248.832 um, between slices 4 and 3, with the pool logic, the register block and the reset
       synchronizers

Any other orientation moves these edges with the block. Slices 0 to 3 face the band with their south edge, and
slices 4 to 7 are mirrored so that they face it with their north edge.

.. list-table:: Slice placement (top route 3 after top ECO 1; top routes 5 and 6 have the same floorplan scripts)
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

The block has 1,581 signal pins: 759 on the west edge, 699 on the east edge and 123 on the north edge. The south
edge has none. The per-lane, per-port and per-queue pins of slice ``s`` are placed beside that slice, so the chip
logic that drives them should follow the same north-to-south order. The LEF abstract gives every pin's layer and
position.

.. list-table:: Block pins (top route 3 after top ECO 1; the LEF abstracts of top routes 5 and 6 are the same file)
   :header-rows: 1

   * - interface
     - ports
     - pins
     - edge
     - layer
   * - events
     - ``enq_*``, ``credit_*``, ``egress_paused``
     - 656
     - west, y from 2.124 to 474.636 um
     - M4
   * - results
     - ``admit_*``, ``pause_*``, ``watchdog_storm``, ``slice_ready``
     - 600
     - east, y from 2.028 to 474.732 um
     - M4
   * - AXI4-Lite
     - ``s_axi_*``
     - 120
     - north, x from 33.708 to 126.732 um
     - M5
   * - interrupt
     - ``irq``
     - 1
     - north, x = 127.5 um
     - M5
   * - core clock and reset
     - ``clk``, ``rst_n``
     - 2
     - west, y = 248.46 and 244.236 um (the band)
     - M4
   * - AXI clock and reset
     - ``axi_clk``, ``axi_rst_n``
     - 2
     - north, x = 32.364 and 33.132 um
     - M5
   * - scan inputs
     - ``scan_in``, ``scan_enable``, ``test_mode``
     - 101
     - west, beside each slice, with bits 96 to 98 and the controls in the band
     - M4
   * - scan outputs
     - ``scan_out``
     - 99
     - east, beside each slice, with bits 96 to 98 in the band
     - M4

The pins script sets each slice's pin region from that slice's placement, so a rebuild keeps these edges and
layers. Positions can move by a few tracks, and the hand-off LEF of the release gives the final ones.

The slice's own abstract is handed over with the block. Its pins are given below in the slice's R0 frame.

.. list-table:: Slice pins (slice route 8; slice route 9's abstract differs only in its obstructions)
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
   * - west
     - ``enq_*``, ``credit_*``, ``egress_paused``
     - 82
     - M4 (41) and M6 (41), alternating
   * - east
     - ``admit_*``, ``pause_*``, ``watchdog_storm``, ``slice_ready``
     - 75
     - M4 (38) and M6 (37), alternating
   * - south, facing the band
     - ``pool_*``, ``access_*``, ``bist_*``, ``error_event``, ``storm_event``, ``clk``, ``rst_n``, scan ports
     - 252
     - M5

Layers and blockages
--------------------

The block uses every metal layer, and the chip routes no signal over it. M8 and M9 carry only the block's supply
over the whole outline, and the chip connects to the block's supply only through its bumps on the M9 straps.

.. list-table::
   :header-rows: 1

   * - layer
     - inside the block
     - for the chip
   * - M1 to M6
     - slice and top logic, slice straps (M5, M6)
     - blocked
   * - M7
     - top signals, north to south over the slices, and the stacks that join the slices' M6 straps to M8
     - blocked
   * - M8
     - horizontal supply straps, up to 2 um wide
     - blocked, power only
   * - M9
     - vertical supply straps, 2 um wide, which are the block's supply pins
     - power only, and the bumps land on these straps

The abstract made by the hand-off rules bloats the occupied area of every layer into one obstruction. Written from
the database of top route 3 after top ECO 1, it covers x from 0 to 159.852 um and y from 0.517 um to the north
edge on M1 to M9. The strip of 0.517 um along the south edge holds no shape of the block, and the chip should keep
it free of routing as well, to avoid wires under the block's outline.

Power
-----

Current density (electromigration) of the grid and of the signal wires is not checked at either level, because the
ASAP7 kit gives no current-density rules (its technology LEF has no DCCURRENTDENSITY). The chip team should judge
the straps and vias against its own rules with the currents of the IR map.

VDD and VSS are the only supplies. The grid reaches from the M9 straps through M8 to the slices' M6 straps and the
top's own rails, so the chip connects only at M9.

.. list-table:: Supply straps (top route 3 after top ECO 1; top routes 5 and 6 have the same M8 and M9 grid)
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
whole block. It has 10 rows and 3 columns centred on the die (x = 29.926, 79.926 and 129.926 um, y = 15.93 um and
every 50 um above), with a VDD bump at the south-west corner of the array. Each bump has a 16 um pad that covers
two or three straps of its own rail and feeds them all, so each rail has 15 bumps. A chip bump pattern that differs
from this must be checked again for drop.

.. list-table:: Supply figures
   :header-rows: 1

   * - figure
     - value
     - run
   * - supply for power and drop
     - 0.7 V (typical corner)
     - specification corners
   * - power of the whole block at the peak workload (sustained incast, typical corner)
     - 351.4 mW, of which 347.3 mW in the eight slices at 43.41 mW each (the power of slice route 9), with each
       register file at its Liberty power plus 1.0 mW
     - top route 6, sign-off power check
   * - power of one slice at the peak workload
     - 43.41 mW
     - slice route 9, sign-off power check
   * - power at 1.25 times the peak workload
     - 439.2 mW (351.4 mW x 1.25)
     - derived from top route 6
   * - current in each rail, at 1.0 and 1.25 times
     - 502 mA and 627 mA, about 33 and 42 mA a bump on average
     - derived from top route 6
   * - each register-file macro, for IR analysis
     - 1.0 mW
     - specification
   * - power of the whole block with each register file at 1.0 mW
     - 117.7 mW: 14.20 mW a slice (9.20 mW of cells and five macros at 1.0 mW) and 4.09 mW of top cells
     - derived from top route 6 and slice route 9

The top's sign-off power check counts each slice at the power of the slice run whose views the top was built on.
The limit on static drop is 3% per rail at 1.25 times the peak workload's power, counted from the bumps. The plan
shares it out between the two levels because their drops add (wanganui-mmu plan, Power and IR drop).

.. list-table:: IR drop by level
   :header-rows: 1

   * - level
     - share of the limit
     - VDD
     - VSS
     - run
   * - slice grid alone, at 1.0 times
     - 0.5%
     - 0.309%, 2.16 mV
     - 0.343%, 2.40 mV at a register file
     - slice route 9, sign-off ir check
   * - top grid, at 1.0 times, with each register file at 6.84 mW
     - 1.9%
     - 2.70%, 18.9 mV at slice 7
     - 2.88%, 20.2 mV at slice 3
     - top route 6, sign-off ir check (the same figures as top route 5)
   * - slice grid alone, at 1.25 times
     - 0.625%
     - 0.39%
     - 0.40%
     - IR map 3, on slice route 9 and top route 6
   * - top grid at the slices' pins or its own cells, at 1.25 times
     - 2.375%
     - 1.19% at slice 7
     - 1.33% at slice 3
     - IR map 3, on slice route 9 and top route 6
   * - in a slice with the top's drop, at 1.25 times
     - 3.0%
     - 1.58%
     - 1.73%
     - IR map 3, on slice route 9 and top route 6
   * - the top's own cells, at 1.25 times
     - 3.0%
     - 0.89% in the pool band
     - 1.12% at a band station in the gap between slices 1 and 2
     - IR map 3, on slice route 9 and top route 6

The slice is within its share on both rails, and so is the top at the specification's count of 1.0 mW a
register file, which the IR map uses. Sign-off's power, with each register file at its Liberty power plus 1.0 mW,
is three times that count, and sign-off's drop of the top grid at it is over the top's share; scaled to the
specification's count it is 0.90% and 0.96%. The register file has a typical view only, so these figures are
estimates.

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
     - the same source as ``clk``, divided by two, rising edges aligned with ``clk`` at the block pins
   * - both in scan shift
     - 10 ns (100 MHz)
     - tester, ``axi_clk`` at the same period as ``clk``

- Transfers between the two clocks inside the block are plain synchronous paths with no synchronizer.
- The skew between the ``clk`` and ``axi_clk`` pins must stay within 10 ps at every corner and in every mode. The
  block's constraints add these 10 ps to the setup and hold uncertainty of the paths between the two clocks in both
  directions (40 ps setup and 18 ps hold, against 30 ps and 8 ps within one clock), so the block is timed against
  exactly this bound. A larger skew can break a path that closed at zero hold slack.
- Inside the block the tree aligns the ``axi_clk`` flops with the ``clk`` flops. In top route 6 at SS, on its
  extracted final database, the ``axi_clk`` flops stand 3.3 ps before the ``clk`` flops (mean 468.9 against 472.2
  ps), and the middle of each slice's flops (halfway between its earliest and latest, 108 to 112 ps apart inside
  a slice) within -3.8 to +38.3 ps of the top's ``clk`` flops; at FF the figures are -10.9 ps and +9.0 to +34.4
  ps (``flow/mmu_top/clock_report.tcl``, one corner a session). Sign-off times every path between them with these
  arrivals.
- Each clock's insertion delay from its pin to the registers stands in the Liberty view as its clock tree arcs
  (``max_clock_tree_path`` and ``min_clock_tree_path``).
- The port budgets are referred to the block's registers, so the chip's tree delivers each clock to its pin ahead
  of the chip's own flops by that insertion delay (229.9 to 294.7 ps on ``clk`` and 479.1 to 534.1 ps on
  ``axi_clk`` at SS in the view of top route 10). Read back in a chip netlist with ideal clocks, where the chip
  flops and the pins switch together and a chip flop is wired straight to every pin, the top's views give setup
  slack of at least 408.3 ps at SS and hold slack down to -62.1 ps at SS and -41.9 ps at FF (``make
  handoff-readback`` on the views of slice route 11 and top route 10, netlist checks 4; release 1.1's views gave
  at least 318.4 ps, -23.3 ps and -22.4 ps, hand-off 4).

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
  ``pause_valid`` of every port is asserted in every cycle of a core reset, with the all-ones vector, in cycles ``n+5``
  to ``m+5`` when ``rst_n`` is asserted at the pin in cycles ``n`` to ``m``. A reset of ``n`` cycles therefore asks each
  port's MAC for ``n`` PFC frames.
- A core reset alone clears all counters, so it should be used with a drained buffer. Credits for cells admitted
  before it set the error interrupt and are otherwise ignored.
- An AXI reset alone changes no setting and nothing in the datapath. A transfer in flight is dropped, and a write
  whose handshake had completed completes on the core side.

Port budgets
------------

The budgets below are the time that the chip takes outside the block. The specification gives those of the event,
result and AXI4-Lite ports (wanganui-mmu plan, Clocks and modes). The block's constraints give the other ports the
budget of the edge or interface that they share. Each budget counts from the mean clock arrival at the block's
registers, and the hand-off SDC names a register near that mean as the reference of every port delay. Every minimum
delay is 0. The block is timed with a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside the block
     - set by
   * - events (input)
     - ``enq_*``, ``credit_*``, ``egress_paused``
     - ``clk``
     - 380 ps
     - specification
   * - admit and pause (output)
     - ``admit_*``, ``pause_*``
     - ``clk``
     - 425 ps
     - specification
   * - watchdog flags (output)
     - ``watchdog_storm``
     - ``clk``
     - 470 ps
     - specification
   * - AXI4-Lite (input and output)
     - ``s_axi_*``
     - ``axi_clk``
     - 945 ps
     - specification
   * - ready flags (output)
     - ``slice_ready``
     - ``clk``
     - 425 ps
     - constraints, as the east outputs
   * - interrupt (output)
     - ``irq``
     - ``axi_clk``
     - 945 ps
     - constraints, as the AXI4-Lite outputs
   * - scan (input)
     - ``scan_in[0..97]``, ``scan_enable``, ``test_mode``
     - ``clk``
     - 380 ps
     - constraints, as the west inputs
   * - scan (output)
     - ``scan_out[0..97]``
     - ``clk``
     - 425 ps
     - constraints, as the east outputs
   * - scan of the AXI chain
     - ``scan_in[98]``, ``scan_out[98]``
     - ``axi_clk``
     - 380 ps in, 425 ps out
     - constraints
   * - resets
     - ``rst_n``, ``axi_rst_n``
     - none
     - asynchronous, with the wire to the first synchronizer stage held within 943 ps
     - constraints

Interrupt
---------

``irq`` is a level output on ``axi_clk``. It is high while any bit of ``IRQ_STATUS`` is set together with the same
bit of ``IRQ_ENABLE``. Software clears a status bit by writing 1 to it.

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
   * - 27:24
     - service pool ``p`` (bit ``24 + p``) ran out of free space
   * - 28
     - the headroom pool ran out of free space

With bits 28:24 present, ``ID`` bits 7:4 read 1. A pool sets its bit when its broadcast free space goes from nonzero
to zero, so a pool whose size stays 0 never sets it. Software clears the bit, resizes the pools or lowers ``alpha``,
and enables the bit again if it wants to hear of the next run-out.

Programming order
-----------------

1. Release both resets and wait for ``SLICE_READY`` to read ``0xFF``. A slice access before that is answered SLVERR.
2. Write ``POOL_SIZE[0..3]`` and ``HEADROOM_POOL_SIZE``, keeping the pool sizing rule below.
3. Write ``PRIORITY_MAP`` of every port, where a map other than the default is wanted.
4. Write the configuration word of every group used, ``CFG_LO[g]`` and then ``CFG_HI[g]`` for the same group. The
   ``CFG_HI`` write commits the whole word, so the two writes of one group must not be split by a ``CFG_LO`` write
   of another group.
5. Write ``PAUSE_REFRESH``, ``WATCHDOG_TIMEOUT`` and ``WATCHDOG_RESTORE`` where the defaults do not fit.
6. Write ``IRQ_ENABLE``, then start traffic.

While traffic runs, thresholds, ``alpha`` and ``xon_offset`` may be changed at any time. A group's pool and lossless
bit and a port's priority map may change only when the groups involved are empty and idle, and any other such write
is refused with SLVERR and changes nothing. After a BIST run the slice holds the default configuration words,
so step 4 must be repeated for it.

Pool sizing rule
----------------

The slices see the pool state 8 cycles late, and admission to the min guarantee does not look at free space, so the
pools can be overrun. The plan derives the reserve (wanganui-mmu plan, Pool sizing and reserve). Software must keep
this much of the physical buffer free beyond the sizes that it programs:

.. list-table::
   :header-rows: 1

   * - term
     - cells
   * - stale-view reserve, for each of the five pools (four service pools and the headroom pool)
     - 8,064, so 40,320 in all
   * - min guarantees
     - for every group of every slice whose ``min_guarantee`` is not 0, its ``min_guarantee`` plus 189 cells

The sum of ``POOL_SIZE[0..3]``, ``HEADROOM_POOL_SIZE``, 40,320 and the min guarantee term must not exceed the buffer.
For example, 256 groups with a min guarantee of 100 cells need 73,984 cells besides the reserve. The headroom limit of
each lossless group must cover the cells that arrive after XOFF is sent (cable, partner response and the 6 cycles
from enqueue to pause request) plus 189 cells of decision overshoot.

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
     - 99, one ``scan_in`` and one ``scan_out`` bit each, at most 500 flops a chain
   * - chains of slice ``s``
     - bits ``12s + c`` for chain ``c`` (0 to 11), on ``clk``
   * - chains of the top
     - bits 96 and 97 on ``clk``, bit 98 on ``axi_clk``
   * - polarity
     - chains invert, since the scan flop has only an inverted output

.. list-table:: Chain lengths
   :header-rows: 1

   * - chains
     - flops
     - run
   * - each slice, 12 chains
     - 271 (4 chains) or 272 (8 chains), 3,260 a slice with the spare flops
     - slice route 12, ``make scan-flush`` on its final netlist (netlist checks 6)
   * - top, bits 96, 97 and 98
     - 331, 331 and 101
     - top route 12, ``make scan-flush`` on its final netlist (netlist checks 6)
   * - whole block
     - 26,843
     - from the two rows above

No logic in the block reads ``test_mode`` at present. The pin is kept so that the test interface is whole, and it
must be driven like ``scan_enable``. ``make scan-flush`` shifts a marked pattern through every chain of both final
netlists. It passes on slice route 12 and top route 12 (netlist checks 6).

Memory BIST runs at speed in functional configuration through the test access register:

- Write 1 to bit ``s`` of ``TEST_ACCESS`` to test the five macros of slice ``s``. Several bits may be set at once.
- The slice must be ready, with every group counter at zero and no event in its pipeline. Otherwise the start is
  refused with SLVERR and bit ``24+s`` of ``TEST_ACCESS`` is set.
- The slice is ready again within 400 cycles. The result then stands in ``TEST_ACCESS`` (bit ``8+s`` done, bit
  ``16+s`` failed) and in ``SLICE_STATUS`` (a fail bit per macro), and interrupt bit ``8+s`` is set.
- The slice then holds the default configuration words, so step 4 above must be repeated for it. Its priority maps,
  ``PAUSE_REFRESH`` and watchdog limits keep their values.

The testbench checks BIST on the RTL with and without a stuck bit. The same simulation on the final netlists
(``make bist-netlist``) passes on slice route 12 and top route 12 (netlist checks 6).

Spare cells
-----------

Both levels carry spare cells for fixes in metal only. They are placed after global placement, FIRM, and listed
with their places in ``spare_cells.txt`` beside each level's final database. Gates and tie cells are dont_touch, and
every input is tied low. Spare flops are scan flops in the chains of their clock. The plan (wanganui-mmu plan, Spare
cells and metal-only changes) gives the types and the reach.

.. list-table::
   :header-rows: 1

   * - level and region
     - clusters
     - cells a cluster, ties included
     - flops and clock
   * - slice, over the core
     - 8
     - 27
     - 2 on ``clk``
   * - top, band
     - 6
     - 109
     - 6 on ``clk``
   * - top, north strip
     - 4
     - 27
     - 2 on ``axi_clk``
   * - top, west and east columns
     - 16
     - 11
     - none

No spare cell is used in slice route 12 or top route 12. The pool exhaustion interrupt, for which the band's
spares were sized, is built from the RTL there; as a metal-only change on the spares it took 198 gates and 15 flops
(metal ECO 4 in ``runs/``).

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
     - abstract: outline, pins by edge and layer, obstructions over the occupied area (M1 to M6 for the slice, M1
       to M9 for the top), supply pins (M6 straps for the slice, M9 straps for the top)
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``mmu_slice_{ss,tt,ff}.lib``, ``mmu_top_{ss,tt,ff}.lib``
     - timing model at SS, TT and FF
     - ``write_timing_model``, one corner a session, on the extracted routed database with a propagated clock;
       each input's setup and hold arcs then widened by what the level's OCV derates take from its slack
       (``flow/views/check_margins.tcl``)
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

The top's abstract keeps only its M9 supply pins. pdngen also marks the ends of the M1 and M2 rails and of the M6
and M8 straps at the die edge as supply pins, and the chip must not connect there. The timing models are written
from constraints with clocks only, with no driving cell, load, port delay or uncertainty, so that the chip applies
its own. The top's timing model is built on the slice's model of the same corner. The SDCs of ``func`` and
``mbist`` are the same, because both modes hold ``scan_enable`` and ``test_mode`` at 0. Each SDC names registers of
the hand-off netlist as the reference of its port delays, so it is read with that netlist. The chip times the block
as a cell from the Liberty view. The listing names the database paths, and the run records name the commit that
built each database.

The views must come from a matching pair of databases. The top's GDS and netlist hold the slice that the top was
built on, so ``HANDOFF_SLICE_FINAL`` must name that slice's database. Top route 6 is built on slice route 9, and
``make handoff`` built every view and the listing from that pair (hand-off 3).

Limits of the views
-------------------

- The register-file macro (``fakeregfile_32x46``) has a typical Liberty only. The slice's constraints derate it by 10%
  early and late at every corner. The views leave that derate out of their arcs, as they leave out all derates
  (below); the check arcs do not change with it, since no input's path to a register runs through a macro's arc.
  The slice's and the top's timing models, every sign-off slack on a path through a macro and the timing figures
  of both levels are therefore estimates.
- The macro has no layout in the kit. Its 40 instances are empty cells in both GDS files.
- The kit has one set of extraction rules with no RC corners. Each SPEF is that one corner, and the timing models
  and sign-off use the same parasitics at SS, TT and FF.
- The timing models carry arcs and checks at the pins only. They hold no power data, and their area is the cells'
  area (the outline is in the LEF). Paths that stay inside the block, such as the ``pool_free`` broadcast from the
  band to the slices, do not show in them. Flat timing of slice route 9 with top route 6 (flat timing 4) meets
  setup and hold in every mode and corner: +2.1 ps of setup at SS inside the slices and +20.9 ps across the
  boundary, +6.4 ps of hold at FF.
- A timing model holds the level's internal data and clock paths in its setup and hold arcs. A chip's OCV derates
  apply to cell delay arcs, not to a macro's check arcs, and ``write_timing_model`` leaves derates out. Each
  input's setup and hold arcs are therefore widened by what the level's own 5% derates (and the macros' 10%) take
  from that input's worst slack: up to 24.3 ps of setup and 16.7 ps of hold at SS for the slice, and 43.0 ps and
  32.3 ps for the top of top route 6 (hand-off 3). On top route 5, built on views without this, the top's own run
  timed ``credit_valid[15]`` into slice 7 at +6.0 ps where flat timing read -27.3 ps (flat timing 3); top route 6,
  built on the widened views, reads +26.1 ps at worst across the boundary, and flat timing +20.9 ps.
- The check arcs are scalar, taken at an ideal input slew. A slow edge into an input makes the first gates inside
  slower than the arc allows for: about 9 ps on the path above, driven at 86 ps. The top repairs setup to 10 ps
  for this reason; a chip should leave a like margin on the block's inputs or drive them sharply.
- The abstracts' obstructions cover the occupied area, not the whole outline. The top's leaves the south strip of
  0.517 um open (top route 3 after top ECO 1, the same file in top routes 5 and 6), and the slice's ends at y = 54.059 um, 0.481 um short of its north
  edge (slice route 9; 54.014 um in slice route 8).
- The power figures are from the workload's activity at the typical corner, and the IR figures count every macro at
  1.0 mW as the specification asks.
