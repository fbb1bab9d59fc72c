wanganui-mmu interface
======================

wanganui-mmu accounts for the shared buffer of a 32-port switch. Every cycle each of the eight slices takes two enqueue
events and two credit events, answers every enqueue with admit or drop five cycles later, drives priority flow control
toward the link partners and watches the egress queues for pause storms. Software programs it over AXI4-Lite.

This note gives what is seen at the ports and registers, fully enough to verify from. Sizes are those of the RTL package
(``mmu_pkg``) with ``GROUPS_PER_PORT`` (GPP below) at its planned value of 8.

Conventions
-----------

- Cycle ``n`` is the ``clk`` cycle in which a value stands on the pins. It is captured by the rising edge that ends the
  cycle. "Appears in cycle ``n+5``" means that the block drives it during that cycle.
- Slice ``s`` (0 to 7) owns ports ``4s`` to ``4s+3``. Lane ``l`` (0 or 1) of slice ``s`` is bit ``2s+l`` of every
  per-lane top port.
- A priority group (group) belongs to one port. Its index within the slice is ``g = port * GPP + map[port][priority]``,
  where ``port`` is the local port (0 to 3) and ``map`` is the port's priority-to-group map.
- Egress queue ``q`` of a slice is ``port * 8 + priority``. At the top the queue index is ``32s + q``.
- Counts are in cells of 256 bytes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - description
   * - ``clk``
     - core clock, 943 ps
   * - ``axi_clk``
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned with rising edges of ``clk`` at the pins
   * - ``rst_n``
     - core reset, active low, may assert and deassert asynchronously; hold it at least 8 ``clk`` cycles
   * - ``axi_rst_n``
     - AXI reset, active low, may assert and deassert asynchronously; hold it at least 4 ``axi_clk`` cycles

Each reset passes a two-flop synchronizer at the top. The core reset then reaches each slice through one register stage
in the band and one register at the slice's input. A core reset that stands on the pin in cycles ``n`` to ``m`` is
therefore seen by the slices' flops at the edges that end cycles ``n+4`` to ``m+4``.
Every control flop, counter and pause flop has a synchronous reset, ``pause_valid`` and the refresh timers among them
(see Pause). The pipeline's data registers are not reset, because each is qualified by a valid that is. The SRAMs are
not reset.

The minimum lengths cover the two synchronizer stages, the two slice reset stages, one cycle in which every flop sees reset,
and the longest handshake between the clocks (one ``axi_clk`` cycle on each side), with margin. The sweep that follows a
core reset is not part of the reset length, because ``slice_ready`` covers it.

``rst_n`` resets everything on ``clk``: slices, pool logic, global registers, interrupt status and the core half of the
register bridge. ``axi_rst_n`` resets only the AXI slave and the AXI half of the bridge. An AXI reset alone therefore
never changes admission, pause, watchdog or pool state.

After ``rst_n`` deasserts, every slice sweeps its 32 SRAM entries to defaults, one entry a cycle, and then raises
``slice_ready``. ``slice_ready`` rises in the same cycle for every slice, at most 40 cycles after ``rst_n`` deasserts.
The default configuration word is 0 (a lossy group in pool 0, no min guarantee, no headroom, ``alpha`` 0 and no XON
offset), and the default watchdog entry is a queue in normal state with both counts at 0.

Event ports (west edge)
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - width at the top
     - description
   * - ``enq_valid``
     - 16
     - enqueue event on the lane
   * - ``enq_port``
     - 16 x 2
     - local port of the arriving packet
   * - ``enq_priority``
     - 16 x 3
     - packet priority
   * - ``enq_cells``
     - 16 x 6
     - packet length in cells (0 to 63)
   * - ``credit_valid``
     - 16
     - credit event on the lane: cells have left the buffer
   * - ``credit_port``
     - 16 x 2
     - local port of the cells
   * - ``credit_priority``
     - 16 x 3
     - priority of the cells
   * - ``credit_cells``
     - 16 x 6
     - cells returned
   * - ``credit_headroom``
     - 16
     - the cells were admitted to headroom
   * - ``egress_paused``
     - 256
     - egress queue ``32s + q`` is held paused by the link partner

Lanes are valid-only: there is no ready. An event on a lane is accepted in every cycle in which the slice is ready. In a
cycle in which ``slice_ready`` of the slice is low, events on its lanes are discarded with no admit response, and each
discarded credit sets the slice's error interrupt bit.

Result ports (east edge)
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width at the top
     - description
   * - ``admit_valid``
     - 16
     - result of the enqueue of cycle ``n-5`` on the lane
   * - ``admit_accept``
     - 16
     - 1: admitted, 0: dropped
   * - ``admit_headroom``
     - 16
     - admitted to headroom (0 when dropped)
   * - ``pause_valid``
     - 32
     - send a PFC frame for the port with the current ``pause_xoff`` vector
   * - ``pause_xoff``
     - 32 x 8
     - bit ``8p + r``: priority ``r`` of port ``p`` is paused (XOFF)
   * - ``watchdog_storm``
     - 256
     - egress queue ``32s + q`` is flagged as held in a pause storm
   * - ``slice_ready``
     - 8
     - slice ``s`` accounts for events and answers register accesses

Admission
---------

Each slice keeps, per group, a shared-use counter ``S`` and a headroom-use counter ``H`` (20 bits each), and per group a
46-bit configuration word.

.. list-table:: Configuration word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 12:0
     - ``min_guarantee``
     - cells admitted whatever the pool holds
   * - 25:13
     - ``headroom_limit``
     - limit of the headroom check on ``H`` as a decision sees it (``H`` can pass it by 189 cells)
   * - 29:26
     - ``alpha``
     - dynamic threshold factor: alpha = 2^(3 - ``alpha``), from 8 down to 1/4096
   * - 31:30
     - ``pool``
     - service pool (0 to 3)
   * - 44:32
     - ``xon_offset``
     - XON hysteresis below the threshold
   * - 45
     - ``lossless``
     - the group is lossless: it may use headroom and it pauses

The threshold of a group is ``T = (F << 3) >> alpha``, where ``F`` is the broadcast free space of the group's pool.

An enqueue of ``c`` cells to group ``g`` is decided against ``S`` and ``H`` of ``g`` and the free space of its pool and
of the headroom pool, in this order:

1. min: ``S + c <= min_guarantee``; ``S`` grows by ``c``.
2. shared: ``S + c - min_guarantee <= T``; ``S`` grows by ``c``.
3. headroom: ``lossless``, ``H + c <= headroom_limit`` and ``c <= FH``, where ``FH`` is the broadcast free space of the
   headroom pool; ``H`` grows by ``c``.
4. otherwise the packet is dropped.

An admit in any class also needs the new counter value to fit in 20 bits (at most 1,048,575); otherwise that class does
not apply. The result appears on ``admit_*`` of the lane in cycle ``n+5``.

Visibility. A decision for an event of cycle ``n`` sees every counter change made by events of cycles ``n-2`` and
earlier. It does not see changes by events of cycle ``n-1``, nor that of the other lane in cycle ``n``. Both lanes of one
cycle are decided against the same counter values and the same free space.

Merging. The counter changes of all four lanes of a cycle are merged per group and written together, so two lanes on
one group in one cycle both take effect, and an event in cycle ``n+1`` on the same group is not lost. A credit of ``c``
cells subtracts ``c`` from ``H`` when ``credit_headroom`` is set, else from ``S``. For each counter the new value is the
old value plus the admitted cells less the credited cells of that cycle. A value below zero is written as zero, and the
slice's error interrupt bit is set.

Pool state
----------

The top keeps a use counter for each of the four service pools and for the headroom pool (22 bits each). Each slice
sends, every cycle, the change that it applied to the ``S`` counters of each pool's groups and to all ``H`` counters, so
a pool's use always equals the sum of its groups' counters, saturated credits included.

Free space is ``size - use`` clamped at zero and broadcast to every slice as 20 bits. A decision for an event of
cycle ``n`` sees pool use that includes the changes of every event of cycle ``n-8`` and earlier, which is the bound of
8 cycles.

Pool sizing rule. Because a decision sees pool use that may lack up to 127 decisions of other lanes and its own cycle,
and an admit to min does not look at free space, software keeps this free in the physical buffer, for the sizes that it
programs: for every group whose ``min_guarantee`` is not 0, its ``min_guarantee`` plus 189 cells (the three events of
63 cells that its decisions cannot see), and, for each of the five pools, 8,064 cells (128 events of 63 cells). The
plan derives these figures.

Pause
-----

After each counter update, the slice evaluates every lossless group that an event of that cycle addressed (an enqueue,
admitted or dropped, or a credit), with ``A = S - min_guarantee`` (signed) and ``T`` as used for that cycle's events:

1. ``A <= 0`` and ``H = 0``: XON.
2. else ``A >= T`` or ``H > 0``: XOFF.
3. else ``A < T - xon_offset`` (signed): XON.
4. else no change.

A lossy group is always XON. A group that no event addresses keeps its state.

``pause_xoff`` bit ``8p + r`` is the state of the group that the port's map gives priority ``r``. A state change caused
by the events of cycle ``n`` appears in cycle ``n+6``. ``pause_valid[p]`` is asserted in a cycle in which the port's
vector differs from that of the cycle before, and in a cycle in which the vector has an XOFF bit and ``PAUSE_REFRESH``
cycles have passed since the port's previous ``pause_valid`` (a value of 0 acts as 1).

While ``slice_ready`` is low, ``pause_xoff`` of all its ports is all ones. A reset sets every pause flop to a fixed
value: after each edge at which the slice's flops see the reset, ``pause_xoff`` of all its ports is all ones and
``pause_valid`` of all its ports is asserted (cycles ``n+5`` to ``m+5`` for the reset above). The change into all ones is therefore sent at the start of a reset, and
a reset of any length refreshes the XOFF in every cycle, far more often than ``PAUSE_REFRESH`` asks; a reset that the
slice sees for ``n`` edges gives each port ``n`` frame requests. After the reset ``pause_valid`` follows the rules
above, with ``PAUSE_REFRESH`` counted from the last ``pause_valid`` of the reset. A timer that counted on through a
reset could not be set by it, so the reset refreshes by ``pause_valid`` itself. Both outputs are known from the first
edge at which the slice sees a reset, at power-up too.

Watchdog
--------

Each slice visits one egress queue a cycle, each every 32 cycles, and keeps per queue a paused count, a restore count and
a state (normal or storm). On a visit to queue ``q``:

- normal: if ``egress_paused`` of ``q`` is set, the paused count grows by one, and when it is ``WATCHDOG_TIMEOUT`` or
  more (a limit of 0 acts as 1) the queue enters storm, its restore count is cleared and ``watchdog_storm`` of ``q`` is
  set. Otherwise the paused count is cleared.
- storm: if ``egress_paused`` of ``q`` is clear, the restore count grows by one, and when it is ``WATCHDOG_RESTORE`` or
  more (a limit of 0 acts as 1) the queue returns to normal, its paused count is cleared and ``watchdog_storm`` is
  cleared. Otherwise the restore count is cleared.

A queue held paused from cycle ``t`` on is flagged between cycles ``t + 32 * (TIMEOUT - 1)`` and
``t + 32 * (TIMEOUT + 1) + 8``. Entering storm sets the slice's storm interrupt bit.

Register access (north edge)
----------------------------

``s_axi_*`` is an AXI4-Lite slave on ``axi_clk`` with a 16-bit byte address and 32-bit data: ``awaddr``,
``awprot``, ``awvalid``, ``awready``, ``wdata``, ``wstrb``, ``wvalid``, ``wready``, ``bresp``, ``bvalid``, ``bready``,
``araddr``, ``arprot``, ``arvalid``, ``arready``, ``rdata``, ``rresp``, ``rvalid``, ``rready``. ``irq`` is a level
output on ``axi_clk``.

- A transfer takes place only at an ``axi_clk`` edge at which its channel's valid and ready are both high (``awvalid``
  and ``wvalid`` with ``awready`` and ``wready``, ``arvalid`` with ``arready``), and only such a transfer is performed
  and answered.
- One transfer is served at a time. When a write (address and data) and a read are both waiting, the kind not served
  last goes first, and the write first after an AXI reset. A read of a register that a write is changing returns the
  value from before or after that write, by that order.
- Address bits 1:0 and ``*prot`` are ignored. A write whose ``wstrb`` is not ``4'b1111`` is answered SLVERR and changes
  nothing.
- An unmapped address is answered DECERR. A read-only register ignores writes and answers OKAY. A partial write, and
  an access to a slice window whose slice is not ready, are answered SLVERR whatever the address.
- The AXI reset passes two ``axi_clk`` flops each way. ``awready``, ``wready`` and ``arready`` are low from the third
  ``axi_clk`` edge after ``axi_rst_n`` asserts at the pin (they may still be high at the first two) until the third or
  fourth edge after it deasserts.
  A transfer offered in the first cycle after reset waits and then completes normally.
- While the core reset is asserted, and until the core half of the bridge has left reset, every transfer is answered
  SLVERR, with read data 0.
- An access to a slice window whose slice is not ready, in reset or running BIST is answered SLVERR at once and is
  forwarded nowhere.
- A transfer in flight when ``rst_n`` asserts is answered by the third rising edge of ``axi_clk`` after the assertion,
  SLVERR with read data 0 unless the core side had answered it first. A write already handed to the core side may or
  may not have taken effect. A transfer offered while ``rst_n`` is asserted, with no other transfer open, is answered
  SLVERR within two ``axi_clk`` cycles. The core reset passes two ``clk`` flops, so a transfer accepted at one of the
  first two ``axi_clk`` edges after ``rst_n`` deasserts may still be answered SLVERR with read data 0. Every transfer
  accepted from the third edge on is served normally, and no request from before the reset is replayed.
- A transfer in flight when ``axi_rst_n`` asserts is dropped, as AXI requires of a master in reset. A write whose
  handshake has completed then completes on the core side, whole, and its response is discarded.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x0000
     - ``ID``
     - R
     - 0x4D550118
     - block identity; bits 3:0 give GPP, bits 7:4 the revision (0 without and 1 with the pool exhaustion bits)
   * - 0x0010 + 4p
     - ``POOL_SIZE[p]``
     - RW
     - 0
     - service pool ``p`` size (20 bits)
   * - 0x0020
     - ``HEADROOM_POOL_SIZE``
     - RW
     - 0
     - headroom pool size (20 bits)
   * - 0x0030 + 4p
     - ``POOL_USE[p]``
     - R
     - 0
     - service pool ``p`` use (22 bits)
   * - 0x0040
     - ``HEADROOM_POOL_USE``
     - R
     - 0
     - headroom pool use (22 bits)
   * - 0x0060
     - ``IRQ_STATUS``
     - R, W1C
     - 0
     - bits 7:0 error of slice ``s``, 15:8 BIST done, 23:16 storm entered, 27:24 service pool ``p`` exhausted,
       28 headroom pool exhausted
   * - 0x0064
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same layout; ``irq`` is high while any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``. Bits 31:29 of
       both registers read 0 and ignore writes
   * - 0x0070
     - ``TEST_ACCESS``
     - RW
     - 0
     - write: bits 7:0 start BIST on slice ``s``; read: 7:0 running, 15:8 done, 23:16 failed, 31:24 refused
   * - 0x0074
     - ``SLICE_READY``
     - R
     - 0
     - bits 7:0 ``slice_ready``

A status bit that is set and cleared in the same cycle stays set.

Pool exhaustion
~~~~~~~~~~~~~~~

Bits 24 to 28 of ``IRQ_STATUS`` tell software that a pool has run out of free space, so that it can resize the pools
or lower ``alpha`` before drops spread. Bit ``24 + p`` belongs to service pool ``p`` and bit 28 to the headroom pool.

Let ``F(n)`` be the free space that the band broadcasts in cycle ``n`` (``size - use`` clamped at zero, as above).
``F(n)`` includes the changes of every event that stood on the pins in cycle ``n-9`` or earlier, and of none later. The
bit is set at the end of cycle ``n`` when ``F(n-1)`` is nonzero and ``F(n)`` is zero, and reads 1 from cycle ``n+1``.
A core reset counts as zero free space for every pool, so a pool whose size is still 0 after reset never sets its
bit. Writing a size of 0, or a size below the pool's use, to a pool with free space sets the bit in the same way.

The bit depends only on the sequence of ``F``. The register block takes a global write in the ``clk`` cycle that ends
at the second ``clk`` edge after the ``axi_clk`` edge that completes its write handshake, when the bridge is idle. A new
pool size then reaches ``F`` in the cycle after the third ``clk`` edge from that handshake edge, together with the use
changes of the events that reach ``F`` in that cycle.
A size write and the use change that would exhaust the pool, when both reach ``F`` in one cycle, therefore form one
free-space value: the bit is set only if that value is zero.

A bit stays set while the pool is empty and after it has free space again, until software clears it. A pool that
runs out again after the bit was cleared sets it again.

The bits are reset by ``rst_n`` alone, like every status and enable bit, and an AXI reset leaves them as they are.
Accesses in the first cycle after either reset follow the rules of the register access section: after a core reset
the bits read 0 once the bridge serves transfers again, and after an AXI reset they read what the core side holds.

Slice registers
~~~~~~~~~~~~~~~

Slice ``s`` answers at ``0x8000 + 0x1000 * s`` plus the offsets below.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x000 + 8g
     - ``CFG_LO[g]``
     - W, R
     - 0
     - bits 31:0 of a configuration word, held in the slice's staging register; reads return the staging register
   * - 0x004 + 8g
     - ``CFG_HI[g]``
     - W
     - 0
     - bits 45:32; commits bits 13:0 of this write and the staging register to group ``g``; reads return 0
   * - 0x100 + 8g
     - ``SHARED_USE[g]``
     - R
     - 0
     - ``S`` of group ``g``
   * - 0x104 + 8g
     - ``HEADROOM_USE[g]``
     - R
     - 0
     - ``H`` of group ``g``
   * - 0x200 + 4p
     - ``PRIORITY_MAP[p]``
     - RW
     - see below
     - 3 bits per priority, priority ``r`` in bits ``3r+2:3r``; bits 31:24 read 0 and ignore writes
   * - 0x300 + 4g
     - ``GROUP_STATE[g]``
     - R
     - 0
     - bits 1:0 pool, 2 lossless, 3 XOFF
   * - 0x400
     - ``PAUSE_REFRESH``
     - RW
     - 0x4000
     - cycles between pause refreshes (16 bits)
   * - 0x404
     - ``WATCHDOG_TIMEOUT``
     - RW
     - 3313892
     - paused visits before storm (22 bits), about 100 ms
   * - 0x408
     - ``WATCHDOG_RESTORE``
     - RW
     - 3313892
     - unpaused visits before restore (22 bits)
   * - 0x40C
     - ``SLICE_STATUS``
     - R
     - 0
     - bit 0 ready, bits 5:1 BIST failed per macro (enqueue lane 0, lane 1, credit lane 0, lane 1, watchdog), 6 BIST done
   * - 0x410
     - ``PAUSE_STATE``
     - R
     - 0
     - bit ``g``: group ``g`` is XOFF
   * - 0x414
     - ``STORM_STATE``
     - R
     - 0
     - bit ``q``: queue ``q`` is flagged
   * - 0x420
     - ``BIST_START``
     - W
     - \-
     - written by the bridge for ``TEST_ACCESS``; software may write 1 here too; reads return 0

Groups ``g`` from ``4 * GPP`` to 31 and their registers are unmapped when GPP is below 8. The map entry of priority ``r``
resets to ``r * GPP / 8``, which is the identity at 8. Entries of GPP or more are refused with SLVERR.

Configuration writes. A configuration word has 46 bits and a register 32, so a word is written in two steps. A write to
``CFG_LO`` of any group only loads the staging register. A write to ``CFG_HI[g]`` writes the staging register and its
own bits 13:0 to the entry of group ``g`` in all four configuration SRAMs in one cycle. If another ``CFG_LO`` write comes
between, the last one written is committed. An event that reads the entry in the cycle of the commit gets the old word;
from the next cycle on, events get the new one. Tables written before traffic need no other care.

Live groups. A commit that changes ``pool`` or ``lossless`` of a group, and a ``PRIORITY_MAP`` write that changes the
map, are taken only while every affected group has ``S = 0`` and ``H = 0`` and no event of the affected port is between
the input register and the counter update. The group of a commit is affected. For a map write, the group that a changed
entry leaves and the group that it joins are affected. Otherwise the access is answered SLVERR and changes nothing. The
slice does not keep the other fields, so a commit that changes only thresholds, ``alpha`` or ``xon_offset`` is always
taken.

Memory BIST
~~~~~~~~~~~

Writing 1 to bit ``s`` of ``TEST_ACCESS`` starts BIST on slice ``s``, which is taken only if the slice is ready, every
group counter of the slice is zero and no event is in its pipeline. Otherwise the write answers SLVERR and sets bit
``24+s`` of ``TEST_ACCESS`` (refused) until the next accepted start. No interrupt bit is set by a refusal. A write of 1
to ``BIST_START`` of the slice starts BIST under the same conditions and sets or clears that slice's refused bit in the
same way. A write of 1 to ``BIST_START`` of a slice that is not ready is answered SLVERR and sets its refused bit. A
write with several start bits set judges each slice on its own and starts every slice that qualifies. It answers SLVERR
if any start was refused. During BIST and the sweep after it the slice is not ready, discards events, sets its error bit
for every discarded credit and holds XOFF on all its ports. A March C- pass tests the five SRAMs of the slice at speed
in about 330 cycles. Then the slice sweeps default configuration into every entry, so software must program the
configuration words again. The sweep also clears every watchdog entry, and ``watchdog_storm`` of the slice is low from
the cycle after ``slice_ready`` falls. The priority maps, ``PAUSE_REFRESH``, the watchdog limits and the staging
register keep their values. The slice is ready again within 400 cycles of the start. Done (``TEST_ACCESS`` bit ``8+s``
and interrupt bit ``8+s``) and the per-macro fail bits in ``SLICE_STATUS`` then hold the result.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two lanes on one group in one cycle
     - both decided against the same counters; both updates are applied in the same cycle
   * - an event in the cycle after another on the same group
     - decided without the earlier event's update; both updates are applied
   * - enqueue and credit on one group in one cycle
     - both applied; the counter is clamped at zero after the sum
   * - configuration commit and a lane read of the same entry in one cycle
     - the lane reads the old word
   * - AXI write and read waiting together
     - the kind not served last goes first (write first after an AXI reset)
   * - credit below zero
     - counter written as zero, pool charged only the change applied, error bit set
   * - events while the slice is not ready or in BIST
     - discarded without admit; credits set the error bit
   * - register access to a slice not ready, in reset or in BIST
     - SLVERR at once
   * - transfer in flight at ``rst_n``
     - SLVERR; a write may or may not have taken effect
   * - transfer in flight at ``axi_rst_n``
     - dropped; a write whose handshake has completed completes whole on the core side
   * - pool delta and pool size write in one cycle
     - free space uses the new size from the next cycle
   * - pool runs out and a W1C of its exhaustion bit in one cycle
     - the bit stays set
   * - pool runs out while its exhaustion bit is set
     - the bit stays set; nothing is counted
   * - size write that reaches free space in the cycle in which the pool runs out
     - one free-space value from both; the bit is set only if it is zero
   * - exhaustion bit set and its ``IRQ_ENABLE`` bit written in one cycle
     - ``irq`` follows both from the next ``axi_clk`` edge
   * - ``rst_n`` alone while a set exhaustion bit has not yet reached ``irq``
     - the bit is cleared by the reset; ``irq`` may rise for the ``axi_clk`` cycles until the cleared status reaches it,
       at most two, and is low from then until software enables a bit that is set again
   * - ``axi_rst_n`` alone while a set exhaustion bit has not yet reached ``irq``
     - the bit stays set; ``irq`` may be high at the first two ``axi_clk`` edges after ``axi_rst_n`` asserts, is low from
       the third until ``axi_rst_n`` deasserts, and rises again at the third or fourth edge after that

Test ports
----------

``scan_enable`` and ``test_mode`` are inputs. ``scan_in`` and ``scan_out`` are one bit per chain: bits ``12s + c`` for
chain ``c`` of slice ``s``, bits 96 and 97 for the top's ``clk`` chains and bit 98 for its ``axi_clk`` chain. In the RTL the
outputs are tied low and the chains are stitched after placement. Chains hold at most 500 flops and invert, since the
scan flop has only an inverted output. Both ``scan_enable`` and ``test_mode`` are 0 in functional operation.

Slice partition ports
---------------------

``mmu_slice`` is hardened once and placed eight times. Its west and east ports are the slice's share of the top ports
above (two lanes, four ports, 32 queues, with the same names). Its band-side ports carry pool state and register
traffic, all on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``rst_n``
     - in
     - 1
     - synchronous core reset from the band register stage, registered once more at the input
   * - ``pool_free``
     - in
     - 5 x 20
     - broadcast free space; index 4 is the headroom pool
   * - ``pool_delta``
     - out
     - 5 x 8
     - signed change applied to the pool's counters two cycles before
   * - ``access_valid``
     - in
     - 1
     - one-cycle request from the bridge; at most one outstanding
   * - ``access_write``
     - in
     - 1
     - write request
   * - ``access_offset``
     - in
     - 10
     - word offset within the slice window (byte offset bits 11:2)
   * - ``access_wdata``
     - in
     - 32
     - write data
   * - ``access_done``
     - out
     - 1
     - one-cycle response, 1 to 4 cycles after the request
   * - ``access_response``
     - out
     - 2
     - AXI response code (OKAY, SLVERR, DECERR)
   * - ``access_rdata``
     - out
     - 32
     - read data, 0 on a write or an error
   * - ``bist_running``
     - out
     - 1
     - BIST or the sweep after it is under way
   * - ``bist_done``
     - out
     - 1
     - a BIST run has ended since reset
   * - ``bist_fail``
     - out
     - 1
     - the last BIST run found a fault in any macro
   * - ``error_event``
     - out
     - 1
     - one-cycle pulse: a credit underflowed or was discarded
   * - ``storm_event``
     - out
     - 1
     - one-cycle pulse: a queue entered storm
   * - ``scan_enable``, ``test_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - one bit per chain
