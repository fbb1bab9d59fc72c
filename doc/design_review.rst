wanganui-mmu design review
==========================

The plan was reviewed before design work by readers who had no part in it and had only the requirements and the plan.
They worked concrete cases through it and kept only faults they could show. R1 to R11 came from that review and R12 to
R16 from a second reading of the fixed plan. Every fix is now in the plan or the interface specification, and every row
names the testbench run, model test or flow run that covers it. Model tests are the pytest names under
``tests/model``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A lossless group is XOFF and its partner paused. Its last credit arrives while the threshold is below the XON
       offset, so it stays XOFF. Now empty and paused, it sees no further event, is never evaluated again and is
       refreshed for ever. An unsigned threshold less offset wraps and gives the opposite fault.
     - high
     - Threshold less offset is signed. A group with no use above its min guarantee and no headroom goes XON whatever
       the threshold.
     - ``mmu_top_tb +test=pause``; ``test_empty_group_goes_xon_whatever_the_threshold``,
       ``test_offset_above_threshold_compares_signed``
   * - R2
     - The headroom pool has 50 cells free and all 16 lanes admit to headroom every cycle. Each decision misses the
       decisions it cannot yet see, so the pool ends about 7,000 cells below zero with 63-cell events. An unsigned free
       space would wrap to a huge threshold.
     - high
     - The plan derives a reserve per pool from the free-space age, and software keeps it free beyond the programmed
       sizes. Free space is signed in the band and clamped at zero before the broadcast.
     - ``mmu_top_tb +test=admission`` (every pool exhausted with 63-cell events on all lanes);
       ``test_shared_overrun_within_reserve``, ``test_headroom_pool_overrun_within_reserve``,
       ``test_free_space_clamped_at_zero``
   * - R3
     - Both resets end together and a configuration write lands in the SRAM sweep, where it is overwritten or meets the
       sweep on the single write port. With ``rst_n`` held alone a status read is taken and never answered, which
       hangs the bus.
     - high
     - The bridge answers SLVERR at once for a slice in reset, not ready or in BIST. The ready bits are readable.
     - ``mmu_top_tb +test=core_reset``, ``+test=axi_reset``, ``+test=reset_length``;
       ``test_slice_access_refused_until_ready``
   * - R4
     - During incast ``axi_rst_n`` alone resets pool sizes kept on ``axi_clk``. Free space jumps to zero or to the
       full range, every slice reacts, and pending interrupts are lost.
     - medium
     - Every setting and status bit used on ``clk`` is a ``clk`` register reset by ``rst_n`` only. The outcome of a
       transfer in flight at either reset is specified.
     - ``mmu_top_tb +test=axi_reset``; ``test_axi_reset_alone_changes_nothing``
   * - R5
     - ``rst_n`` alone with 30,000 lossless cells buffered. The counters clear, the partners resume and credits for the
       old cells underflow. Pool deltas built from raw credits leave the pool free space 30,000 too high until the next
       reset.
     - medium
     - Pool deltas are the changes applied to the group counters. XOFF is held on every class while the slice is not
       ready. The specification says that a core reset alone expects a drained buffer and what happens otherwise.
     - ``mmu_top_tb +test=core_reset``; ``test_core_reset_mid_traffic_keeps_pools_equal_to_groups``,
       ``test_credit_below_zero_clamps_and_sets_error``
   * - R6
     - BIST starts on a slice that holds 1,200 cells of an XOFF group. March and sweep discard several hundred credits,
       so the counters and pools keep cells that no longer exist and the group stays XOFF. The configuration returns to
       defaults without notice.
     - high
     - BIST starts only when every counter of the slice is zero, otherwise SLVERR and a refused bit. Events are
       discarded, credits set the error interrupt and pause holds XOFF during BIST and the sweep. BIST leaves the
       default configuration.
     - ``mmu_top_tb +test=bist``, ``+test=bist_fault``; ``test_bist_refused_on_busy_slice``,
       ``test_bist_run_and_default_configuration``, ``test_bist_stuck_bit_reported``
   * - R7
     - With 4 groups per port, priority 5 of port 1 is charged to the group of priority 1 or to port 3, and priority 5
       is never paused.
     - medium
     - A priority-to-group map per port (8 entries of 3 bits in flops), used in S1 by enqueues and credits and in
       reverse by the pause generator. It is the identity at 8 groups per port.
     - ``mmu_top_tb +test=registers`` (non-identity map); ``test_non_identity_map_charges_and_pauses_every_priority``,
       ``test_default_map_with_four_groups``; the parameter value with the first cell count in the run record
   * - R8
     - A group holding 2,000 cells in pool 1 is moved to pool 2. Its credits subtract from pool 2, so pool 1 stays
       2,000 high and pool 2 can wrap. A group made lossy while XOFF keeps refreshing its pause.
     - medium
     - Pool id, lossless bit and priority map change only while the groups involved are empty. Other such writes are
       answered SLVERR and change nothing.
     - ``mmu_top_tb +test=registers``; ``test_live_group_pool_change_refused``,
       ``test_priority_map_write_refused_on_live_port``
   * - R9
     - A slice first sized at 149 x 50 um from 3,000 um2 of cells misses 54%. The scan swap adds 365 um2, hold buffers
       at the macro inputs 85 um2 and taps 32 um2, and with 8 to 24% growth to routing the slice lands at 56 to 63%.
     - medium
     - The slice is sized from the scan netlist with up to 24% growth (about 162 x 54 um, die about 174 x 477 um). The
       outline is set from the first placed scan netlist.
     - ``make routed-targets`` on the final routed slice, against 54% (53 to 55%); the CI target check holds the
       placed slice to 43.5 to 54%, and the routed slice read 50.0% in slice route 3
   * - R10
     - The top's share of the IR drop fails with one current source per bump. The lower-bound power of 74 mW over
       0.072 mm2 gives 7.5 mA per VDD bump, and the known case of 2.7% at 5.7 mA with one source point scales to about
       3.6% for the top alone. M8 and M9 straps are limited to 2 um.
     - high
     - Sources are spread over each bump's pad on every strap under it, with several parallel 2 um straps per bump. The
       split moves to 0.5% for the slice and 1.9% for the top (2.4% at workload power, 3% at 1.25 times) and is checked
       against the first IR run of both levels.
     - ``make ir-map`` at 1.25 times peak, judging the whole drop and each level's share with each macro at 1.0 mW
       (passes in ir_map_3); ``signoff run`` ir at the slice (passes in slice_route_9) and at the top (a 'tool:' row
       of ``signoff/pending``: the command counts each register file at its Liberty power plus 1.0 mW)
   * - R11
     - Cell ceilings of 50,000 and 28,000 let the size check pass a 75,000-cell slice.
     - medium
     - None. The ceiling is the size check's bound and is set at twice the estimate, because synthesis settings alone
       move a count by half. The estimate is met by ``GROUPS_PER_PORT``, and utilization and the outline bound the area.
     - the cell count in each run record and in the README, against 25,000, 14,000 and 214,000
   * - R12
     - Admission to min never looks at free space. With a pool already full, 224 groups with 100 cells of min guarantee
       each still admit 22,400 cells, far beyond the stale-view reserve.
     - high
     - The pool sizing rule keeps free, besides the pools and the reserve, every nonzero min guarantee plus 189 cells,
       since a min-class decision sees the stale ``S`` of the visibility rule and can admit three unseen events.
     - ``mmu_top_tb +test=admission``; ``test_min_guarantee_admits_past_full_pool``,
       ``test_min_class_passes_guarantee_by_unseen_events``, ``test_random_incast_stays_within_sizing_rule``
   * - R13
     - The zero-counter check misses events still in the pipeline. An enqueue to an empty group is in S2 or S3 when a
       pool-id commit finds the counters at zero. The enqueue charges the old pool and its credit later the new one.
       A priority map write and a BIST start fail the same way.
     - high
     - These writes are taken only when the counters are zero and no event of the affected port (for BIST, of the
       slice) is between the input register and the counter update.
     - ``mmu_top_tb +test=registers``, ``+test=bist``; ``test_commit_refused_while_event_of_port_in_pipeline``,
       ``test_priority_map_write_refused_while_event_in_pipeline``, ``test_bist_refused_while_event_in_pipeline``
   * - R14
     - The skew between the ``clk`` and ``axi_clk`` pins was unbounded. 30 ps of skew fails a crossing path that closed
       at zero hold slack.
     - high
     - The integration notes bound the skew to 10 ps at every corner. The constraints add it to the setup and hold
       uncertainty of paths between the two clocks in both directions.
     - ``signoff run`` timing on ``mmu_top``, with that uncertainty in the SDC
   * - R15
     - One 32-bit write cannot update a 46-bit configuration word, and no rule said when a half-written word takes
       effect.
     - high
     - A staging register per slice. ``CFG_LO`` loads it and ``CFG_HI`` commits all 46 bits to the four macros in one
       cycle. If a ``CFG_LO`` of another group comes between, the last one written is committed.
     - ``mmu_top_tb +test=registers``; ``test_configuration_commit_takes_staging_and_high_bits``,
       ``test_last_staging_write_is_committed``
   * - R16
     - A repeater register on the pool loop makes the view 8 cycles old. A decision then misses 127 decisions and,
       with its own, 128 events of 63 cells (8,064 cells) can land against a reserve of 111 events (6,993 cells).
     - medium
     - The reserve is derived from the bound of 8 cycles, 128 events or 8,064 cells per pool. The design has no
       repeater. Its view is 8 cycles old since the pool delta is summed in S5, so the reserve has no margin left
       for a repeater.
     - ``mmu_top_tb +test=admission`` (pool exhaustion); ``test_reserve_holds_with_eight_cycle_view``

Checked on the plan and found holding: the admit result on the pins in cycle 5 (bound 6) and the pause request in cycle
6 (bound 7), the visibility rule with its overshoot of three events per group, the pool view 7 cycles old against a
bound of 8 (8 cycles since the sum moved to S5), the stage delays of S2, S3 and S4 at the slow corner within one cycle, port budgets that leave at least
440 ps inside the block, about 600 to 700 M7 nets over the slice next to the band against 2,328 tracks, about 100 west
to east nets against 781 M6 tracks, 12 chains of about 417 flops per slice, and 15.88 decisions per cycle needed against
16 lanes.

Pool exhaustion interrupt and spare cells
-----------------------------------------

The specification change that adds the pool exhaustion bits (``IRQ_STATUS`` and ``IRQ_ENABLE`` bits 28:24) and the
plan's spare cells and metal-only change were read the same way before the RTL was changed, by a reader who had only
the requirements, the interface specification and the plan. E1 to E11 came from that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - The change needs about 160 two-input gates and 15 flops, 95 gates of them for five 20-bit zero detects. The
       first band clusters held 168 two-input gates and 24 flops, so the change took about 95% of them and drained
       five of the six clusters. Rebuilding one address decode would not have fitted.
     - high
     - Band clusters now hold 6 flops, 14 NAND2, 14 NOR2, 4 AOI22 and 4 OAI22 besides the rest (36 flops and 372
       gates in the band). The plan states the change's count against these totals.
     - ECO run record (spares used and left by type and cluster)
   * - E2
     - Read data bits 24 to 28 and the ``irq`` register's input are the old function with new terms added. If the new
       synthesis restructures the read multiplexer, a cut only at nets of equal function finds nothing and the patch
       rebuilds the whole multiplexer.
     - medium
     - The cut takes any base net that the solver proves equal or complementary to a new net, so decodes and partial
       terms that both netlists share are taken from the base. The patch size is reported by the ECO run, and the
       final netlist is proved against the new synthesis by ``equiv``.
     - ECO run record (patch size); ``signoff run -D variant=eco`` equiv and rtl
   * - E3
     - The AXI reset passes two ``axi_clk`` flops, so ``irq`` samples a set bit at the first two edges after
       ``axi_rst_n`` asserts and is reset only at the third. The specification said ``irq`` was low while the reset
       held, and the ready rule had the same flaw.
     - medium
     - Both rules now give the windows at the pins: possibly high at the first two edges, low from the third, and
       back at the third or fourth edge after release.
     - ``mmu_top_tb +test=axi_reset``
   * - E4
     - The specification defined the bit on the broadcast free space ``F(n)`` but tied neither ``F`` to events at the
       pins nor a size write to the AXI handshake, so a size write meeting the run-out had no single expected outcome.
     - medium
     - ``F(n)`` includes the events of cycle ``n-9`` and earlier. A global write is taken two ``clk`` edges after its
       handshake edge and reaches ``F`` after the third. The first wording said ``n-8``. The bench's races found the
       RTL one cycle later, which is the plan's pool loop (free space registered at the end of cycle 8), and the
       specification was corrected to it.
     - ``mmu_top_tb +test=registers``; ``tests/model`` pool exhaustion cases
   * - E5
     - An ``IRQ_ENABLE`` write accepted in the first ``axi_clk`` cycle after ``rst_n`` deasserts met two rules: SLVERR
       until the core half leaves reset, and normal service after deassertion.
     - medium
     - The rule now says that a transfer accepted at one of the first two ``axi_clk`` edges after deassertion may be
       answered SLVERR, and that every transfer from the third edge on is served.
     - ``mmu_top_tb +test=core_reset``
   * - E6
     - ``ID`` stayed as it was, so software could not tell a part without the new bits from one with them.
     - medium
     - ``ID`` bits 7:4 give the revision, 1 with the pool exhaustion bits.
     - ``mmu_top_tb +test=registers``
   * - E7
     - "``irq`` is the OR of status and enable" read literally as status OR enable, and bits 31:29 were not defined.
     - low
     - ``irq`` is high while any bit is set in both registers. Bits 31:29 read 0 and ignore writes.
     - ``mmu_top_tb +test=registers``
   * - E8
     - The BIST rule "sets bit 24+s (refused)" could be read as ``IRQ_STATUS`` bit ``24+s``, now a pool exhaustion bit.
     - low
     - The rule names ``TEST_ACCESS`` and says that a refusal sets no interrupt bit.
     - ``mmu_top_tb +test=bist``
   * - E9
     - A fix that moves a spare flop's ``CLK`` to the other clock leaves it in a chain of the first clock.
     - low
     - The plan says that such a fix also moves the flop into a chain of its new clock in metal.
     - scan flush on the ECO netlist
   * - E10
     - One dont_touch tie cell drove up to 90 inputs of a band cluster, which repair may not fix if a fanout or load
       limit applies.
     - low
     - Each tie cell drives 16 inputs at most.
     - ``signoff run`` electrical on both levels
   * - E11
     - The 3 um gaps between slices hold repeater stations but no cluster, so a point there is up to about 80 um from a
       spare, against the stated reach.
     - low
     - No cluster in the gaps, whose nets are dont_touch legs. The plan states the exception and where such a fix
       takes its cells.
     - none needed; the plan's reach table leaves the gaps out

Checked and found holding: a W1C in the run-out cycle leaves the bit set, a run-out with the bit already set changes
nothing, a pool whose size stays 0 and a pool clamped at zero after an overrun never set the bit, a size written to 0
or to the use or below sets it only from free space, the headroom bit follows the same rule, ``rst_n`` alone leaves
``irq`` high for at most two ``axi_clk`` cycles, an AXI reset alone leaves status and enable as they are, and the
reach, cell counts, areas and wire load of the spare plan. Not checked by the reading: the timing of the patch paths
and the VT of the spare cells against the scan swap.
