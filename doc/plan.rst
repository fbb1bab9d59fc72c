wanganui-mmu plan
=================

wanganui-mmu is the lossless buffer accounting unit of a 32-port 800G switch. It decides for every arriving packet
whether the shared buffer admits it, keeps the occupancy of every priority group, drives priority flow control toward
the link partners and watches the egress queues for pause storms. We build it in ASAP7 at 1.06 GHz as eight identical
accounting slices (``mmu_slice``), hardened once and placed eight times, under a top level (``mmu_top``) that holds the
shared pool logic, the AXI4-Lite register block and the reset synchronizers.

Each slice owns four ports, so 32 priority groups and 32 egress queues. Every cycle it takes two enqueue events and two
credit events, answers each enqueue with admit or drop, and sends the change it applied to the pools to the top. The top
adds the changes of all slices into four service pools and one headroom pool and broadcasts the free space back. What is
seen at the ports and registers is specified in the interface specification (wanganui-mmu interface). These notes derive
the sizes, margins, floorplan and clocking behind it.

Levels and size
---------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - cells (estimate)
     - ``cells`` ceiling in the limits
   * - slice
     - ``mmu_slice``
     - 8, one LEF, GDS and Liberty
     - 25,000
     - 50,000
   * - top
     - ``mmu_top``
     - 1
     - 14,000 of its own
     - 28,000
   * - whole block
     -
     -
     - 214,000 placed, 39,000 unique
     -

The ceilings are twice the estimates because synthesis settings alone move a count by about half. The estimate itself is
met with one parameter, ``GROUPS_PER_PORT`` in the RTL package. It can be 4 to 8 and changes the number of group
counters, configuration entries and pause states per slice. We set it once, after the first synthesis count, to the
value that comes nearest 25,000 cells a slice.

.. list-table::
   :header-rows: 1

   * - ``GROUPS_PER_PORT``
     - slice cells
     - source
   * - 8 (planned)
     - 25,000
     - estimate
   * - 5 (set)
     - 24,533 synthesized, 25,803 placed and routed
     - slice count run, slice route 6

The top as built holds every top unit of the plan (pool accounting, AXI4-Lite slave, register file with the pool
exhaustion interrupt, bridge and the reset synchronizers) and comes to 6,345 cells of its own at synthesis and 13,696
routed in top route 10, with 938 spare cells and ties (12,646 routed in top route 6 without the interrupt and the
spares, 8,299 in top route 1, before the band repeaters), against the estimate of 14,000. The routed count adds scan,
the clock trees, the band repeater stations, hold and slew repair, the port buffers and the spares. The estimate was
set before the RTL and carries no function of its own, so we report the difference and add no logic to meet it.

Each slice holds five ``fakeregfile_32x46`` macros (1R1W, 32 words of 46 bits, 6.08 x 16.8 um), so 40 in the block.
Four hold identical copies of the group configuration, one per lane, and the fifth holds the watchdog entries. Their
Liberty is typical only, so every timing figure through a macro is an estimate.

Slice pipeline
--------------

An event stands on the west pins in cycle 0 and is captured at the end of it. The stages below are clocked by ``clk``
and each does one cycle of work.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - pins
     - 0
     - event on the west pins
   * - S1
     - 1
     - group index from the port's priority map, read address to the lane's configuration macro
   * - S2
     - 2
     - configuration word out of the macro, thresholds from the registered free space (alpha as a shift)
   * - S3
     - 3
     - both enqueue lanes decided against one snapshot of the two group counters
   * - S4
     - 4
     - merged update of up to four groups written, applied changes registered, pause evaluated
   * - S5
     - 5
     - pool deltas summed and registered at the band-side pins
   * - admit out
     - 5
     - admit result on the east pins (bound 6)
   * - pause out
     - 6
     - pause request on the east pins (bound 7)

Visibility rule. S3 reads the counters while S4 writes the previous cycle's update. A decision for an event of cycle
``n`` therefore sees every update of cycles ``n-2`` and earlier, but not that of cycle ``n-1`` and not the other lane's
event of its own cycle. A counter must take a cycle's merged updates and be written in one cycle, so S3 does not also
take the update that S4 is writing.

- A group can pass a threshold by the cells of at most three events: the other lane of the same cycle and both lanes of
  the cycle before. With 63-cell events that is 189 cells.
- The headroom limit that software programs for a lossless group covers the cells in flight after XOFF (cable, partner
  response and the 6 cycles from enqueue to pause request) plus these 189 cells.
- Admission to min compares the same stale ``S`` and does not look at free space, so a group can hold its
  ``min_guarantee`` plus the same 189 cells, all admitted to min. Two lanes of 63 cells in cycle ``n`` and two more in
  cycle ``n+1`` on a group with a ``min_guarantee`` of 63 all see ``S = 0``, and the group holds 252 cells.
- The updates of all four lanes are merged per group before the write, so two lanes on one group in one cycle and an
  event on the same group in the next cycle are all counted.
- The reference model implements exactly this rule, and its tests check the 189-cell overshoot.

Pause
-----

A lossless group goes XOFF when its use above the min guarantee reaches its dynamic threshold or it holds headroom, and
XON when it falls below the threshold less its XON offset with no headroom held. The difference ``T - xon_offset`` is
signed, so an offset larger than the threshold can never wrap into an early XON. A group that holds nothing above its
min guarantee and no headroom goes XON whatever the threshold. Without that rule an XOFF group that empties while its
pool is short would stay XOFF for ever, because a paused partner sends no enqueues and an empty group gets no credits.

The pause state is evaluated only for groups that an event addresses in that cycle. Each port has a refresh timer that
resends its XOFF classes before the partner's pause quanta run out (``PAUSE_REFRESH``, 16,384 cycles or about 15.5 us
after reset).

A slice in reset holds XOFF on all its ports and must tell the partners, both when the reset begins and for as long as
it lasts. Every pause flop has a synchronous reset to a fixed value, so nothing can count through a reset: the reset
sets ``pause_valid`` of every port, and it stays asserted in every cycle of the reset, with the vector all ones and the
refresh timer at 1, the count that follows a ``pause_valid``. The first cycle of a reset reports the change into all
ones, every later one refreshes it, and every pause output is known from the first edge of a reset, at power-up
too. A reset of ``n`` cycles asks each port's MAC for ``n`` frames.

Pool loop
---------

.. list-table::
   :header-rows: 1

   * - step
     - end of cycle
   * - decision in S3
     - 3
   * - counter changes applied in S4 and registered for the sum
     - 4
   * - pool delta summed and registered at the slice's band-side pins
     - 5
   * - band input register
     - 6
   * - four service-pool counters and the headroom-pool counter updated
     - 7
   * - free space computed, clamped at zero and registered for broadcast
     - 8
   * - slice input register
     - 9
   * - S2 threshold register
     - 10

A decision in S3 of cycle 11 uses pool state that contains every decision up to cycle 3, so the view is 8 cycles old,
which is the bound. The spare cycle of the loop goes to the sum in the slice (S5), because the applied changes come late
in S4, behind the admission results and the clamps, and the first placed slice missed the clock by 64 ps on that path.
The design has no repeater register on the loop. The longest legs run from slices 0 and 7 to the band (about 180 um on
M7), and each leg has a full cycle to itself.

Each slice sends five signed 8-bit deltas per cycle. Two enqueues less two credits give at most 126 cells either way, so
8 bits hold any delta. Free space is computed signed in the band and clamped at zero before it is broadcast, so it never
wraps to a large value when use passes size.

Pool sizing and reserve
-----------------------

The free-space view lags, so the pools can hold more than their programmed size. We derive the reserve from the bound
of 8 cycles, which is also the view the design has.

- With an 8-cycle view a decision cannot see the decisions of the 7 cycles before it (7 x 16 = 112) nor the 15 other
  lanes of its own cycle, so 127 decisions of other lanes.
- Counting the deciding event, up to 128 events can be admitted against one stale view. At 63 cells each that is
  8,064 cells.
- The design has no margin beyond this: a repeater register on the loop would need a larger reserve.
- Admission to min does not look at free space at all, so a full pool still takes every group's min guarantee on top of
  the overrun above, and by the visibility rule a group's min class can pass its ``min_guarantee`` by 189 cells. For
  every group whose ``min_guarantee`` is not 0, its ``min_guarantee`` plus 189 cells is kept free in addition.

The reserve is per pool. Each of the five pools has its own stale view, and an overrun stands until credits return the
cells, which a paused partner may delay for a long time. Five pools can therefore reach their overruns at different
times and then all stand overrun together.

Software keeps this free in the physical buffer, beyond the sizes it programs:

.. list-table::
   :header-rows: 1

   * - term
     - cells
   * - ``POOL_SIZE[0..3]`` and ``HEADROOM_POOL_SIZE``
     - as programmed
   * - stale-view reserve, five pools
     - 5 x 8,064 = 40,320
   * - min guarantees
     - sum of ``min_guarantee`` + 189 over the groups whose ``min_guarantee`` is not 0 (256 groups at 8 groups per
       port)

For example, 256 groups with a min guarantee of 100 cells need 73,984 cells besides the 40,320-cell reserve.

Throughput
----------

A port at 800 Gb/s with 170-byte packets and 20 bytes of preamble and gap carries one packet every 190 bytes, so
526.3 million packets a second. The block needs the decisions of 32 such ports:

- 32 x 800 Gb/s / (190 x 8 bits) = 16.84 G decisions a second.
- At 1.0604 GHz that is 15.88 decisions per cycle. The testbench goal is 15.89.
- The block has 16 enqueue lanes, one decision each per cycle, so it carries 16.0 with no bubble. That is 0.7% above the
  need. A slice needs 1.985 decisions per cycle against its two lanes.

Floorplan
---------

The slices stack north to south as wide, short partitions, with the pool logic in a band across the middle. Slices 0 to
3 sit above the band in orientation R0 and slices 4 to 7 below it mirrored (MX), so that every slice's pool and register
pins face the band. Events enter on each slice's west edge, admit, pause and watchdog flags leave on its east edge, and
AXI4-Lite comes in on the north edge of the block.

The slice outline comes from the scan netlist and its growth to routing. These are plan figures, and the outline is
replaced by one sized from the first placed scan netlist so that the routed slice lands at 54%.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - 25,000 cells at 0.12 um2
     - 3,000
   * - scan swap, about 5,000 flops from DFFHQNx1 (0.292 um2) to SDFHx1 (0.365 um2)
     - 365
   * - scan netlist
     - 3,365
   * - growth up to 24% (clock tree, hold buffers at the macro inputs, timing repair)
     - 808
   * - five macros of 6.08 x 16.8 um
     - 511
   * - total at 54% utilization
     - 8,674
   * - outline 162 x 54 um (3:1)
     - 8,748

.. list-table::
   :header-rows: 1

   * - direction
     - item
     - um
   * - width
     - slice
     - 162
   * - width
     - west and east columns for the event port buffers
     - 6 + 6
   * - height
     - eight slices
     - 8 x 54 = 432
   * - height
     - pool band with the register block beside the pool logic
     - 21
   * - height
     - north strip for the AXI buffers and the gaps between partitions
     - 24
   * - die (plan)
     -
     - 174 x 477

- Plain channels are 12 um at most. Their rows are shorter than 14 um, so the flow places their tap cells by its own
  script.
- The band is about 174 x 21 um (3,654 um2). The top's 14,000 cells with scan and 24% growth take about 2,200 um2, so
  the band runs near 60%. Port buffers go in the channels, not in the band.
- Slice macros are placed with their pin edge (west, M4) facing the lane logic that drives them. The four configuration
  macros sit around S1 and S2 in the west half and the watchdog macro in the east half near its flags. Every macro sits
  flush with the slice's north or south core edge, so that no short unreachable row is left beside it.
- Slice signals use M1 to M6. West and east pins are on M4 and M6 (horizontal), band-side pins on M5. The top routes on
  M7 over the slices (north to south trunks) and on M1 to M7 in the band and channels. M8 and M9 carry power only.
- A slice has 82 west and 75 east signal pins on 54 um of edge, and about 230 band-side pins on 162 um, well within
  the M4, M5 and M6 tracks.

Band repeaters
--------------

Every slice exchanges its pool, register and BIST signals with the band through M5 pins on its band-facing edge.
All copies share the x of each pin, so a bus runs straight north or south over the slices of its stack on M7.
Without repeaters the ``pool_free`` broadcast was one INVx11 driving all eight slices (206.6 fF and 3.2 ns of slew,
setup -510.6 ps at SS in top route 1). ``flow/mmu_top/repeaters.tcl`` now inserts repeater stations on every band
net before global placement, places them at the x of the slice pins in the band's outer rows and in the 3 um gaps
between slices, and locks them.

.. list-table::
   :header-rows: 1

   * - bus
     - direction
     - nets
     - slice pins
   * - ``pool_free``, ``access_write``, ``access_offset``, ``access_wdata``
     - into the slices
     - 143, one net for all eight slices
     - 1,144
   * - ``access_valid``, ``rst_n``
     - into the slices
     - 16, one per slice
     - 16
   * - ``pool_delta``, ``access_done``, ``access_response``, ``access_rdata``, ``bist_running``, ``bist_done``,
       ``bist_fail``, ``error_event``, ``storm_event``
     - out of the slices
     - 640, 80 per slice
     - 640

The script finds the nets from the slices' band pins and stops with an error when a slice, its orientation, a bus
width, the sharing of a net or its driver differs from this table.

Stations
~~~~~~~~

Site 0 is the band's outer rows beside a stack, and site s is the gap at the pins of the slice of rank s (slices 3
and 4 have rank 0, slices 0 and 7 rank 3). No leg runs further than two slice pitches (about 116 um).

- Inputs. In each stack a station at site 0 drives slices of rank 0 and 1. For slices of rank 2 and 3 it also
  drives a station at site 2, which drives those two slices.
- Outputs. A station at site 0 drives the band loads. Every slice further out has a station in front of its own
  pins, so that the slice's driver sees a leg of a few microns, and the slice of rank 3 has one more at site 1.
- Sizes follow the straight length of the leg: BUFx2 up to 10 um, BUFx8 up to 60 um and BUFx12 beyond. Global
  routing took some legs beside the ``access_*`` pins on detours of twice their length, which the larger sizes cover.
- The band logic that reads an input bus sits behind a BUFx4 of its own, so that the band driver carries only its
  stations. Band drivers weaker than x4 are resized to x4.
- The legs between stations and slice pins are dont_touch. The nets on the band side stay open to repair.
- A leg that the router takes on a resistive detour can still fail slew at its far end while its driver switches
  in 20 ps: on top route 3 four legs ran 115 um of M3 down the east column, and the far stations read 342 to
  452 ps at SS. repair_design judges a net by its driver and does not touch the dont_touch legs, so
  ``repair_load_slew`` (``flow/mmu_top/route.tcl``), after global routing and again in the route ECO on
  extracted wires, puts one more station in the row nearest to halfway between the driver and the loads above
  90% of the 320 ps limit, and keeps both halves dont_touch.

.. list-table::
   :header-rows: 1

   * - site
     - stations per stack
     - cells
   * - 0
     - 471
     - 147 BUFx12, 2 BUFx8 and 2 BUFx2 for inputs, 320 BUFx8 for outputs
   * - 1
     - 160
     - BUFx8 (outputs of rank 1 and 3)
   * - 2
     - 227
     - 145 BUFx8 and 2 BUFx2 for inputs, 80 BUFx12 for outputs
   * - 3
     - 80
     - BUFx12 (outputs)

The 1,876 stations take 336 um of cells in the seven outer rows of each side of the band and at most 164 um in the
six or seven rows of a gap. The clock leaf buffer in front of each slice's clk pin keeps 0.7 um on either side.

Budget
~~~~~~

The slice is built with 450 ps of external delay on every band input and output. That is the top's share, so a
band input must reach the slice pin within 450 ps of the clock edge, and a slice output has 450 ps from its pin to
the setup of the band register that takes it. The slice keeps the other 943 - 450 = 493 ps, from which the 30 ps
setup uncertainty is taken in its own run. Both ends count from the mean flop arrival, which the tree aligns to
15 ps. We aim for 30 ps of margin on every leg.

The alignment holds only as far as the estimate of the clock wires does. Only M7 crosses a slice, between the stack
columns, so the nets from the band to the slices' leaf buffers run out to the east column, along it and back. With
the leaves in front of the clk pins the placement estimate drew a straight line, and on extracted wires the slices'
clk pins spread from 280 to 352 ps at SS against 307 to 333 ps estimated, while the top's own flops came 40 ps
earlier than estimated (top route 2). The slices' flops then lagged the top's by up to 70 ps, which cost 46.5 ps of
hold on the input ports into the slices and part of the setup on their band outputs. The leaves therefore stand in
the east column at each channel's height, so that the estimate follows the route, and each drives a second buffer
in front of its clk pin across the channel. The routed top is trimmed again on its extracted wires before sign-off.

The top's own timing runs against the slice's Liberty view. The placed slice shows a setup of about 43 ps on its
band inputs, and its outputs arrive at the pins before the clock edge, so the slack that repair sees on these paths
is 390 to 490 ps larger than the margin against the budget. Repair therefore does nothing for a leg that misses its
budget, and the stations must meet it by construction.

Results
~~~~~~~

Figures are from trial runs of 2026-12-24 (not recorded in runs/) with the views of the placed slice (ideal clock inside the slice).
Global routing is CUGR with the top's layer settings on the placed database, at ideal clocks, because the tree
could not be built with these views. Their clk pin carries the 1,420 fF of the placed slice's unbuffered clock
net, the tree builder put a chain of 381 delay buffers in front of the top's registers to balance it, and the
alignment script stopped after the 64 levels that it walks (FLW-0943). Margins are at SS against the 450 ps budget.

.. list-table::
   :header-rows: 1

   * - bus
     - placement
     - global route
   * - ``pool_free``
     - +150.1
     - +188.0
   * - ``access_offset``
     - +37.0
     - +86.6
   * - ``access_wdata``
     - -27.9
     - +17.2
   * - ``access_write``, ``access_valid``, ``rst_n``
     - +187.6
     - +221.6
   * - ``access_rdata``
     - -10.3
     - +21.0
   * - ``bist_running``, ``bist_done``, ``bist_fail``
     - -12.5
     - +4.7
   * - ``error_event``, ``storm_event``
     - +207.6
     - +249.0
   * - ``access_response``
     - -172.4
     - -143.7
   * - ``access_done``
     - -231.1
     - -202.9
   * - ``pool_delta``
     - -267.9
     - -240.0

- Setup slack against the slice's view is positive on every band path, at least +217.1 ps at placement and
  +244.7 ps after global routing (``pool_delta``).
- Legs reach at most 114 ps of slew and 25 fF at placement, and 249 ps and 43 fF after global routing, where
  ``access_wdata[2]`` took its detour. The nets that feed the stations from the band reach 269 ps.
- Global routing leaves 69 nets with overflow and a total overflow of 2.
- Hold at FF is at least +72.3 ps on every band path at placement and +72.4 ps after global routing
  (``storm_event``), at ideal clocks.

The output legs end in band logic, not at a register. ``pool_delta`` passes the adder of the four slices' deltas
in front of the band input register (516 ps from slice 0 at placement), and ``access_done``, ``access_response``,
``access_rdata`` and the BIST flags pass the bridge's response multiplexer (476 ps for ``access_done``). The three
stations of slice 0 take 172 ps, so buffers alone cannot bring ``pool_delta``, ``access_done`` and
``access_response`` within 450 ps. ``access_wdata``, ``access_rdata``
and the BIST flags meet the budget after global routing but with less than 30 ps, because of their detours and the
band's own buffer trees in front of the stations.

The station plan was chosen over four others in the same trials. Figures are after global routing.

.. list-table::
   :header-rows: 1

   * - stations
     - worst input margin (ps)
     - worst leg slew (ps)
     - overflow
   * - BUFx5 in every gap, both directions
     - -48.8
     - 153
     - 1
   * - one station per stack in the band, one in front of each slice output
     - +66.1
     - 553
     - 0
   * - two slice pitches a leg, no output station in the band
     - -7.4
     - 358
     - 24
   * - two slice pitches a leg, sized by length (the plan above, without the band load buffers)
     - +5.4
     - 255
     - 0
   * - the plan above
     - +17.2
     - 249
     - 2

Outline at 54%
--------------

The slice outline comes from a routed slice. The routed slice of the first outline (157.41 x 52.38 um core) held
3,575 um2 of standard cells, 35 um2 of taps and 511 um2 of macros, 4,121 um2 or 49.98% of its core. The same cells
fill 54% of 7,631 um2, so the core narrows to 145.692 um (2,698 sites) and keeps its 194 rows, its pin edges and its
macro rows. The slice routed on this core at 53.7 to 53.8% (slice routes 4 and 5 in ``runs/``).

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
   * - slice core
     - 145.692
     - 52.38
   * - slice die, with a margin of four rows
     - 147.852
     - 54.54
   * - west and east columns
     - 2 x 6
     -
   * - eight slices
     -
     - 8 x 54.54 = 436.32
   * - six gaps between slices of a stack
     -
     - 6 x 3 = 18
   * - pool band
     -
     - 21
   * - north strip and the two rows below the lowest slice
     -
     - 6 + 0.54
   * - die
     - 159.852
     - 481.86

The die is 159.852 x 481.86 um, 77,026 um2.

RTL freeze
----------

The RTL is frozen at commit 25b48da, the last change to ``rtl/`` (the slice's own reset register). Every change
after it needs a reason from a sign-off report, a review finding or a failing test, given in its run record.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - runs
   * - ``clk``
     - 943 ps (1.0604 GHz)
     - slices, pool logic, the core half of the register bridge
   * - ``axi_clk``
     - 1,886 ps (530.2 MHz)
     - AXI4-Lite slave and the AXI half of the bridge
   * - both, in scan shift
     - 10 ns (100 MHz)
     - scan chains

- ``axi_clk`` is made by the chip clock generator from the same source as ``clk``, divided by two, with rising edges
  aligned at the block pins. It enters on its own pin so the AXI ports are timed against it at the boundary.
- The two clocks are related. Paths between them are synchronous 943 ps paths with no synchronizer. The core side
  learns the AXI phase from a toggle register on ``axi_clk`` and never samples a clock as data.
- Chip integration keeps the skew between the ``clk`` and ``axi_clk`` pins within 10 ps at every corner. The constraints
  add those 10 ps to the setup and hold uncertainty of every path between the two clocks, in both directions: 40 ps
  setup and 18 ps hold against 30 ps and 8 ps within one clock.
- Port budgets leave at least 443 ps inside the block: 533 ps after the 380 ps west input delay, 488 ps before the
  425 ps admit and pause output delay, 443 ps before the 470 ps watchdog output delay, and 911 ps on the AXI ports.

.. list-table::
   :header-rows: 1

   * - mode
     - settings
     - timed with
   * - ``func``
     - ``test_mode`` = 0, ``scan_enable`` = 0
     - both clocks at speed
   * - ``scan_shift``
     - ``test_mode`` = 1, ``scan_enable`` = 1
     - both clocks at 10 ns
   * - ``mbist``
     - BIST controllers own the macro ports
     - both clocks at speed

Resets
------

``rst_n`` resets everything on ``clk`` and ``axi_rst_n`` only the AXI slave and the AXI half of the bridge. Each
may assert asynchronously at its pin and passes a two-flop synchronizer (a wrapper) at the top. Every flop behind the
synchronizers that holds control or pause state, or counts, has a synchronous reset, because no ASAP7 scan flop has
an asynchronous one. The pipeline's data registers (event fields, configuration words, counter values in flight) have
none, because each is qualified by a valid that has one. The core reset then reaches
each slice through one register stage in the band and one more register at the slice's input. The band register's
output crosses to the slice late in the cycle (the band budget), and the reset fans out to every synchronous reset
and to the counters' clock-gate enables, so it ends at a single flop inside the slice.

The synchronizer and the two slice stages delay a core reset by four cycles in both directions but do not shorten it. Because
every valid has a synchronous reset, one edge with reset asserted clears the whole pipeline, S1 to the output stages,
without flushing it. The minimum lengths follow from what must happen while the reset is held.

.. list-table:: ``rst_n``, in ``clk`` cycles
   :header-rows: 1

   * - item
     - cycles
   * - the first edge after an asynchronous assertion may be lost to metastability
     - 1
   * - one edge at which every ``clk`` flop sees reset (pipeline, counters, pause state, pool loop, registers, core half
       of the bridge)
     - 1
   * - the AXI half sees the core half in reset at an ``axi_clk`` edge and answers the transfer in flight with SLVERR
     - 2
   * - a request already handed across settles on the core side (one ``axi_clk`` cycle)
     - 2
   * - margin
     - 2
   * - minimum
     - 8

.. list-table:: ``axi_rst_n``, in ``axi_clk`` cycles
   :header-rows: 1

   * - item
     - cycles
   * - the first edge may be lost to metastability
     - 1
   * - one edge at which every ``axi_clk`` flop sees reset (AXI slave, AXI half of the bridge)
     - 1
   * - a response in flight from the core side lands and is discarded (one ``axi_clk`` cycle on each side)
     - 2
   * - minimum
     - 4

After ``rst_n`` is released, every slice sweeps the 32 entries of its five macros to their defaults in 32 cycles. The
sweep is not part of the reset length, because ``slice_ready`` stays low until it ends. ``slice_ready`` rises at most
40 cycles after release: 3 cycles of synchronizer and slice stage, 32 cycles of sweep and margin. While it is low the
slice discards events and holds XOFF on all its ports, so no port accepts a transfer while the logic behind it is in
reset. The change into XOFF at the reset is sent with ``pause_valid``, which stays asserted while the reset lasts
(Pause).

The AXI slave raises its readies the cycle after it sees the valids, and a master drops its valids when ``axi_rst_n``
asserts, one or two edges before the synchronized reset clears those readies. The slave therefore takes a transfer,
and answers it, only at an edge at which the valids are still high beside the readies.

A core reset alone clears every counter, so it expects a drained buffer. Credits that arrive afterwards for cells
admitted before it saturate at zero and set the error interrupt. The pool deltas are the changes actually applied to the
group counters, so the pool counters stay equal to the sum of the group counters. An AXI reset alone changes no setting
and no state that the datapath uses, because every such register is on ``clk`` and reset by ``rst_n`` only.

Power and IR drop
-----------------

- Slice grid: M1 rails, M5 vertical and M6 horizontal straps, with the M6 straps as the slice's supply pins. The M6
  strap pitch and width are chosen together with the west to east buses, since both need M6 tracks. The pins come in
  pairs 5.4 um apart, a VSS pin 96 nm below each VDD pin (above it in the mirrored copies), ten pairs a slice.
- Top grid: M9 vertical and M8 horizontal straps under a 50 um bump array that alternates VDD and VSS over the whole
  block. M8 and M9 straps are 2 um wide at most and want 1 um between them, so VDD and VSS straps alternate every
  3 um and each bump sits over two or three straps of its rail. The band, the gaps and the west and east columns
  have M1 and M2 rails and M5 and M6 straps of their own.
- Over each slice the M8 straps follow the pin pairs: one VDD and one VSS strap of 1.7 um a pair, the VDD strap
  over the VDD pin and the VSS strap 1 um below it. Two 2 um straps and their spacing do not fit in 5.4 um.
- Each M6 pin is joined to its M8 strap by stacks of a V6 array, an M7 piece and a V7 array. The stacks stand in
  25 columns 6 um apart, one on the pins' centre line, and every pin of both nets has a stack in every column that
  its strap reaches (24 or 25 a pin, 3,920 in all). The VDD and VSS pieces of a pair share the column and end 96 nm
  apart. Each column is an M7 obstruction over the slice's height, so the north to south trunks take the 86 of every
  94 tracks between the columns. The centre column is 0.544 um wide, the others 0.288 um.
- The band's and the columns' M6 straps are joined to the M8 straps over them by the same stacks, and M8 to M9 by
  via arrays at every crossing. The gaps and the north strip are too narrow for an M8 strap of their own beside the
  slices' straps, so each of their M6 straps is joined by longer M7 pieces (up to 5 um) to the nearest strap of its
  net over the slice beside it, in every second stack column (150 joints).
- Each 6 um column has a second M5 pair 1.5 to 1.8 um from the slices, because the regular 5.4 um pattern leaves
  the cells beside the slices up to 4 um of M1 and M2 rail from the nearest M5 strap.
- An M5 strap of the band or a gap that comes within 0.1 um of a slice's M5 pin track ends 0.5 um short of the
  slice. A 0.12 um strap needs 72 nm to any wire, and ending at the M6 strap 0.17 um from the pins it left the router
  no legal way onto the pins beside it.
- Where the only M6 strap of a trimmed strap's net lies in the part removed, a second M6 strip of that net, as wide
  as the strap (a V5 cut spans its M6 exactly) and 32 nm off it, takes the join: the trimmed straps reach it through
  the core grid's V5 arrays, and the strap's M7 joints are lengthened over it with a V6 array each. This happens in
  the gap between slices 5 and 6 only, where the VSS M6 strap lies 0.17 um from slice 6: 17 VSS straps from x = 50
  to 137 um, one strip at y = 113.248 to 113.536 um and eight joints. Without it those straps ended 44 nm short of
  the strap, and the IR map read 6.11% of VSS drop in that gap (IR map 2).
- Over each register-file macro of the slice, M5 straps in VDD and VSS pairs 0.108 um apart cross the macro's M4
  supply bars every 1.08 um, one pair astride the macro's middle. The analysis draws a macro's current from the
  middle of each bar, and with the pairs 0.54 um apart only VDD had a strap there, so VSS read 0.50043% at a bar
  and VDD 0.424% (slice route 7).
- The current sources of the IR analysis are spread over each bump's pad, on every strap under it. Each macro counts at
  1.0 mW.

Static drop is linear in current, so the limit of 3% at 1.25 times the peak workload's power is 2.4% at the workload's
own power. The drop of a slice's grid and the drop of the top grid that feeds it add, so the 2.4% is shared out:

.. list-table::
   :header-rows: 1

   * - level
     - share at workload power
     - at 1.25 times
   * - slice
     - 0.5%
     - 0.625%
   * - top
     - 1.9%
     - 2.375%
   * - sum
     - 2.4%
     - 3.0%

The top takes the larger share because it carries the whole block's current through M8 and M9, while a slice is fed
along its own short straps. The split is checked against the first IR run of both levels, and the sum stays 2.4%.

Expected drop of the top
~~~~~~~~~~~~~~~~~~~~~~~~

We work the top's drop out at the workload's power, 350.3 mW (the top's first sign-off power run), of which the
eight slices draw 43.4 mW each (their own sign-off run). That is 500 mA in each rail, 62 mA of it in each slice. The
sheet resistances are the sign-off analysis's: 0.401 ohm per square on M7, M8 and M9, 0.380 on M6, 8.2 ohm per V6
or V7 cut. The limit of 1.9% is 13.3 mV.

The bump array fits 3 columns and 10 rows on the 159.852 x 481.86 um die, so each rail has 15 bumps and each bump
feeds 33 mA on average. The slices cover 84% of the die and draw 7.7 uA per um2, so a bump over a slice feeds about
40 mA. Per rail the grid is a sheet of 1.2 ohm per square along M9 (2 um of every 6 um) and 1.27 along M8 (1.7 um of
every 5.4 um). A disc of 5,135 um2 (radius 40 um) fed at a pad of about 7 um equivalent radius drops

  (40 mA x 1.24 ohm / 2 pi) x (ln(40 / 7) - 1/2) = 9.8 mV

from the bump to the middle between bumps. The array is not symmetric at the die's corners, though. Three columns at
x = 29.9, 79.9 and 129.9 um leave two corners of each rail 72 um from its nearest bump (VDD in the north, VSS in the
south). A resistor mesh of the M8 and M9 straps of one rail, with the slices'
and the band's current spread over it and the nodes under each pad held at the bump's voltage, gives 13.4 mV (1.92%)
for VDD and 15.9 mV (2.27%) for VSS, both in a corner over slice 0 or slice 7.

.. list-table::
   :header-rows: 1

   * - leg
     - current
     - resistance
     - drop, VDD
     - drop, VSS
   * - bump, M9 and M8 to the farthest corner (mesh)
     - 500 mA a rail
     -
     - 13.4 mV
     - 15.9 mV
   * - M8 from a stack to the next M9 crossing
     - 0.25 mA a stack
     - under 1 ohm over 3 um
     - under 0.1 mV
     - under 0.1 mV
   * - stack, a slice's current spread over its 245 stacks a rail
     - 0.25 mA
     - 0.6 ohm (VDD), 1.45 ohm (VSS)
     - 0.15 mV
     - 0.36 mV
   * - stack, a pin's current on its middle node
     - 6.2 mA
     - 0.32 ohm (VDD), 0.67 ohm (VSS)
     - 2.0 mV
     - 4.2 mV
   * - sum with the pin's current on its middle node
     -
     -
     - 15.4 mV (2.2%)
     - 20.1 mV (2.9%)

The two stack rows are alternatives. The slice draws its current through its M5 straps all along each pin, which
the spread row describes. The sign-off analysis takes a slice as one load on its supply pins and reports it at the
slice's centre, so we also work the case of a pin's whole current on its middle node. That node sees the centre
column's stack with the 6 um of M6 to the next columns in parallel (7.9 ohm on either side). A V6 array on a
0.288 um pin has 4 rows of cuts, 7 columns in the centre piece (0.29 ohm) and 4 elsewhere (0.51 ohm). The VSS piece
also bridges the 0.6 um between its pin and its strap (0.44 ohm of M7 at 0.544 um width).

The mesh row alone reaches the top's limit of 1.9% for VDD and exceeds it for VSS, so the top cannot meet 1.9% with
this bump array whatever joins the slices to M8. M8 and M9 already carry the most metal that their width and
spacing rules allow, a third of each layer for each rail. The top's drop with the slices' own 0.53% to 0.56% comes to
2.5% to 3.5% at the workload's power, against the 2.4% of the specification. Only a denser bump array or more
of the budget for the top closes the gap. Both change the requirement, so they are not the grid's to decide.

Power basis of the figures above
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 350.3 mW above is sign-off's power, and sign-off adds the configured 1.0 mW of each register file to the
macro's own Liberty power (its ``macro_mw`` is added to each instance, as ``signoff help layout`` states), which
on the workload is 5.84 mW a macro. A slice's 43.41 mW (slice route 9's sign-off run) is 9.20 mW of cells, 29.21 mW
of register-file Liberty power and 5.0 mW added, so each of the 40 macros counts at 6.84 mW. The specification
counts each macro at 1.0 mW for IR analysis. At that count a slice draws 14.20 mW, and the block 117.5 mW with
the top's own 3.93 mW (top route 5's sign-off run), a third of 351.2 mW. Static drop is linear in current, and the
top's grid sees each slice as one load at its pins, so every top row of the table above scales by 0.335: 5.2 mV
(0.74%) for VDD and 6.7 mV (0.97%) for VSS with a pin's current on its middle node, against the top's 1.9%.
Scaled the same way, top route 5's sign-off drop of 2.70% and 2.88% is 0.90% and 0.96%. The IR map counts each
macro at 1.0 mW as the specification asks (IR map 2 read 1.19% and 1.33% at the slices' pins at 1.25 times,
0.95% and 1.06% at the workload's power). At the specification's count, the arithmetic and the IR map
are therefore within the top's 1.9%: IR map 3 (top route 6) reads the top's grid at 1.191% VDD and 1.327% VSS at
1.25 times, within 2.375%, and the whole drop at 1.728% against 3%. Sign-off's ``ir`` cannot show this, because
the command has no way to count a macro at a set power.

Test
----

The test approach follows from the stuck-at fault model and from the limits of simulating sequential logic from an
unknown starting state, as set out in Standard Transistor Array (STAR), Volume 2: Test Pattern Generation.

- Section 3 (Starting State Specification) shows that circuits with global feedback give no meaningful result when
  simulated from an unknown state, and that a circuit with a single stable start must be set by hand. We give every
  counter, pause state and control flop a synchronous reset, and a four-state simulation checks that no control output
  is unknown after reset, ``pause_valid`` among them from the cycle in which every flop sees reset, both after
  power-up and in a reset from a running state.
- Section 2 (Race Analysis and Oscillation Analysis) shows races in cross-coupled gates and oscillation in feedback
  loops with an odd number of inversions. The design has no latches and no combinational feedback. All state is in
  edge-triggered flops and the macros, and clock gates are ICG cells behind a wrapper.
- Section 4 (Fault Model) models faults as single stuck-at values. Scan reaches the stuck-at faults of the logic, and
  the memory BIST reaches stuck bits in the macros. The BIST is simulated on the final netlist once fault-free and once
  with one stuck bit in one macro of every slice, each of the five macros faulty in some slice.

Scan chains hold at most 500 flops. A slice has 12 chains, about 417 flops each for the 5,000 flops expected. The top
has two chains on ``clk`` and one on ``axi_clk``. Scan flops (SDFH) have only an inverted output, so chains invert.
Flops are swapped for scan flops after floorplan and stitched by location after global placement.

Memory BIST runs one March C- controller per slice, which tests the slice's five macros in parallel at speed:

- March C- has six elements with 10 operations per word, so 10 x 32 = 320 operations, one a cycle.
- A few cycles go to the element turns and the read-compare latency, so a pass takes about 330 cycles.
- The 32-cycle sweep of defaults follows, so the slice is ready again within about 365 cycles, against the specified
  400.
- BIST starts only on a ready slice whose counters are all zero and whose pipeline is empty, and it leaves the default
  configuration in every group.

Verification
------------

The interface specification and the reference model come before the RTL. The model (``model/mmu_model.py``) is a
cycle-level model of ``mmu_top`` at its pins, with register accesses taken between cycles. Its pytest suite under
``tests/model`` checks every rule above with a directed case, and its command line prints the inputs and outputs of
every cycle for a seed and a length of random traffic:

.. code-block:: text

   python3 model/mmu_model.py --seed 7 --cycles 5000

The specification gives only bounds for three figures of the RTL, so the model takes them as parameters:

- the cycles from reset release to ``slice_ready`` (37 by default, as the RTL has it, at most 40),
- the cycles from a BIST start to ``slice_ready`` (360 by default, at most 400),
- the latency from a watchdog visit to ``watchdog_storm`` (3 by default). Queue 0 is visited in the first ready cycle.

The self-checking testbench ``mmu_top_tb`` is written from the specification and has these runs: ``workload`` (the
sustained incast, which prints ``FIGURE enqueues_per_cycle``), ``admission``, ``pause``, ``watchdog``, ``registers``,
``core_reset``, ``axi_reset``, ``reset_length``, ``bist``, ``bist_fault`` and ``random``. The latency bounds of 6, 7 and
8 cycles are assertions in it.

Spare cells and metal-only changes
----------------------------------

Both levels carry clusters of unused cells, so that a fix after the base layers are made needs new metal and via
masks only. A fix maps its new logic onto these cells and wires them in metal. The base layers (cells, places, fill)
stay as they are.

Cell types
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cell
     - use in a fix
     - slice cluster
     - band cluster
     - north strip cluster
     - column cluster
   * - ``SDFHx1_ASAP7_75t_L``
     - new state
     - 2
     - 6
     - 2
     - 0
   * - ``NAND2x1_ASAP7_75t_R``
     - logic
     - 4
     - 28
     - 4
     - 2
   * - ``NOR2x1_ASAP7_75t_R``
     - logic
     - 4
     - 20
     - 4
     - 2
   * - ``INVx1_ASAP7_75t_R``
     - logic, polarity
     - 4
     - 12
     - 4
     - 2
   * - ``AOI21x1_ASAP7_75t_R``
     - and-or logic, muxes
     - 2
     - 6
     - 2
     - 0
   * - ``OAI21x1_ASAP7_75t_R``
     - or-and logic, muxes
     - 2
     - 6
     - 2
     - 0
   * - ``AOI22x1_ASAP7_75t_R``
     - wide and-or logic, wide zero detects
     - 0
     - 4
     - 0
     - 0
   * - ``OAI22x1_ASAP7_75t_R``
     - wide or-and logic
     - 0
     - 4
     - 0
     - 0
   * - ``XOR2x2_ASAP7_75t_R``
     - compares, parity
     - 2
     - 4
     - 2
     - 0
   * - ``BUFx2_ASAP7_75t_R``
     - long ECO nets, fanout
     - 2
     - 4
     - 2
     - 2
   * - ``HB2xp67_ASAP7_75t_R``
     - hold delay
     - 2
     - 2
     - 2
     - 2
   * - ``TIELOx1_ASAP7_75t_R``
     - ties the inputs, 16 at most each
     - 3
     - 13
     - 3
     - 1

- Spare flops are scan flops, the same ``SDFHx1`` that every flop becomes at the scan swap. They are stitched into the
  chains with the other flops, so a spare that a fix takes for new state is scan-tested already and no chain needs
  rewiring. An unused spare shifts like any flop and captures its tied ``D`` (0). Their ``CLK`` is on ``clk`` in the
  slices and the band and on ``axi_clk`` in the north strip, where the AXI4-Lite slave sits. A fix on the other clock
  moves the ``CLK`` pin to a leaf net of that clock in metal, and moves the flop out of its chain into one of that
  clock's chains by rewiring ``SI`` and the next flop's ``SI`` in metal, since chains are kept by clock domain. The column clusters have no flops, because only port
  buffers sit there.
- The delay cell is ``HB2xp67``. The flow's dont-use list bars the ``xp`` sizes from repair, but a spare is placed by
  script, and hold fixes in metal need a cell that is slower than a buffer.
- Every input of a cluster, the flops' ``D`` included, is tied to one of the cluster's own tie-low cells, each with
  16 loads at most, so that no tie net is near a fanout or load limit. Outputs are open. ``SE`` of the spare flops is
  on ``scan_enable`` and ``SI`` in the chain. The gates and the tie cells, with their nets, are dont_touch, so repair
  neither sizes, buffers nor removes them. The flops stay free, since a dont_touch flop
  stops the tree builder (ODB-0370).

Clusters and reach
~~~~~~~~~~~~~~~~~~

A cluster serves the logic within its reach. A net of 32 um on M3 has about 4.9 fF and 2.9 ps of wire delay at the
kit's RC (36 ohm and 0.154 fF a micron), about the load of five gate inputs, so a spare cell wired that far from the
logic it joins costs no more than one more fanout. We place the clusters so that no point of the core where cells
stand is more than 32 um (x plus y) from a cluster, and no point of the band or the north strip more than 24 um,
since the top's own logic and its fixes sit there.

.. list-table::
   :header-rows: 1

   * - level and region
     - region (um)
     - clusters
     - pitch (um)
     - reach (um)
   * - slice core
     - 145.692 x 52.38
     - 4 x 2
     - 36.42 x 26.19
     - 18.21 + 13.10 = 31.3
   * - top band
     - 159.84 x 20.9
     - 6
     - 26.64
     - 13.32 + 10.45 = 23.8
   * - top north strip
     - 159.84 x 5.7
     - 4
     - 39.96
     - 19.98 + 2.85 = 22.8
   * - top west and east columns
     - 6 x 481.14 each
     - 8 each, one beside each slice
     - 57.6
     - 28.8 + 3.0 = 31.8

A slice holds 8 clusters of 27 cells with their ties (216 cells, 22.5 um2), 0.29 points of its 7,631 um2 core, so
the routed slice stays in its band of 53% to 55%. The top holds 6 band clusters of 109 cells, 4 north clusters of 27
and 16 column clusters of 11 (938 cells). Spares count in utilization like any cell, and neither outline changes.

The gaps of 3 um between slices hold only the band repeater stations, whose legs are dont_touch. We put no cluster
there, so a point in a gap can be up to about 80 um from a spare, and a fix on a station net takes its cells from
the band or a column.

The band's spares are sized for the first change that we know of, the pool exhaustion interrupt. A trial of it on
a routed top with spares (metal ECO 1 in ``runs/``) took 192 gates (80 NAND2, 46 NOR2, 28 AOI21, 21 inverters, 10
OAI21 and 7 OAI22) and 15 flops. The first band clusters held fewer NAND2 than that, so a band cluster now holds 28
NAND2, 20 NOR2, 12 inverters and 6 of each AOI21 and OAI21 with 6 flops, and the six hold 36 flops and 516 gates.
The change then takes 37% of the band's gates and 15 of its flops. AOI21 is the scarcest type after it (28 of 36).

Metal-only change
~~~~~~~~~~~~~~~~~

The pool exhaustion interrupt, for which these scripts were built, is now part of the RTL, and both levels are laid
out from that RTL with their spares unused. The scripts, the patches and their tests stay in ``eco/``, ``flow/eco``
and ``tests/eco`` outside the build, and run at the commit that the README names.

A functional change after freeze leaves the base's RTL and scripts as they are, so that make rebuilds the base
database. The change is a patch in ``eco/`` that make applies to a copy of the RTL and the testbench, and the ECO is a
scripted stage on the routed base database (``flow/eco``):

1. The patched RTL is synthesized as the base was.
2. Both netlists are simulated on the same random values of every register, input port and slice output, 4,096
   vectors at once. A register whose next state, or an output whose value, differs on a vector has changed. Every
   other point is proved unchanged by the solver (z3), since a rare condition such as one address decoded can hide
   from random vectors.
3. The fan-in cone of each changed register and each new register is walked back in the new netlist. The walk stops
   at a base net that the solver proves equal or complementary to the new net, or at a register. The patch RTL keeps
   the base's interrupt term and read data as nets of their own (a keep attribute). Where such a net has no base
   twin, the changed point is built as its base net ORed with its new cone, with the kept net taken as 0, once the
   solver has proved that form equal to the new function. Read data and interrupt logic are then extended, not
   copied.
4. A changed point rebuilt at its D pin repeats the base's whole cone after its latest signal: the read data
   registers' D follows the read enable, which arrives with 20 ps to spare at SS on placement estimates, and five
   spare gates after it missed by 542 ps (metal ECO 2). So the change enters the base's own logic where it has
   slack (``flow/eco/rewire.py``): one input pin of a base gate in the point's cone, at most six levels back, whose
   net n is replaced by n | E, n & E, n & ~E or n | ~E, E being a net of the new cone. The base's setup slack and
   arrival at every pin come from its routed database (``flow/eco/slack.tcl``, SS). A pin is tried only with 150 ps
   of slack or more and only if its gate reaches no other observation point; simulation filters the forms, the
   solver proves each one, and of the proved forms the one that keeps 150 ps after an estimated gate, and then lies
   nearest E's inputs, is taken. Where E itself holds the late enable that the base gate already has, E is proved
   again with that net held at a constant and taken so. A point with no such pin is built as its base net ORed with
   the late net and a cone in which that net is held (base | (L & X)), where the solver proves it, and otherwise as
   in step 3.
5. A new flop's D cone that reads a late base net (the write decode, 900 ps or later at SS) is split on it,
   D = L ? X1 : X0, where the solver proves it. The cells that are left are mapped by Yosys onto the spare gate
   types alone (NAND2, NOR2, inverter, AOI21, OAI21, AOI22, OAI22, XOR2). The new flops take their spares first,
   nearest the mean place of their D cone and their readers; then each gate settles at the mean place of what it
   connects and takes the nearest free spare of its type, from the sinks back (the gates that drive a changed point
   or a flop first), aiming at the spares its readers took, counted three times, and its inputs, so that a cone
   follows its sink into one cluster. A net whose readers lie more than 20 um from its driver is driven on through
   a spare BUFx2 near the driver; a base net that the patch loads with three pins or more gives them all to one
   buffer, so that its own loads keep their slew. The script writes which spares it took, which are left, and where
   each point entered.
6. The spares are connected on a copy of the routed base database, and every net whose pins changed is routed
   again, alone: every other net is held as special shapes in a scratch session, so that no other wire moves
   (``flow/common/route_changed.tcl``), and the routed database is compared with that session on every layer. The
   router's own check then runs around the changed nets with every net regular. The scratch router does not judge
   the kit's corner spacing (0.02 um between convex corners, against a track spacing of 0.018 um) against the held
   shapes, so a corner marker is mended by a patch that carries the changed net's line end one wire width past its
   neighbour's, and the nets of any marker that is left are routed again. ORFS then writes the final views. The
   final netlist is compared once more with the synthesized patched RTL, and the change is signed off with
   ``[frozen]`` against the base: the same cells in the same places, the same pins, pin order and outline, with
   changes on M1 to M7 and their vias alone.

Hold misses on the changed nets are fixed with spare buffers and delay cells on the same database.
