Slice flow
==========

The accounting slice ``mmu_slice`` is hardened once and placed eight times. We build it with
OpenROAD-flow-scripts through its own Makefile, with the platform files used where the kit installs them and the
design-specific steps in hook scripts under ``flow/mmu_slice``. Repeated work (pins on an edge, taps in short rows,
macros by query, the scan swap and stitch) is a small Tcl library in ``flow/common``. Every stage writes its
database, and the root Makefile rebuilds from the first stage whose scripts changed.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - result (under ``build/mmu_slice/results/asap7/mmu_slice/base``)
   * - ``slice-synth``
     - ``1_2_yosys.v`` and ``1_synth.odb``
   * - ``slice-floorplan``
     - ``2_floorplan.odb``: outline, scan flops, macros, taps, grid and pins
   * - ``slice-place``
     - ``3_place.odb``: stitched chains, placed and legalized, with ``scan_chains.txt`` and the summary in
       ``reports/.../3_place_summary.rpt``
   * - ``slice-picture``
     - ``build/mmu_slice_placed.png``
   * - ``slice-early``
     - the sign-off command's early run on the placed database
   * - ``slice-cts``, ``slice-route``, ``slice-gds``
     - ``4_cts.odb``, ``5_route.odb``, ``6_final.odb`` and ``6_final.gds``
   * - ``slice-views``
     - LEF and one Liberty view per corner, each written in a session of its own; each input's setup and hold
       arcs are then widened by what the slice's derates take from its worst slack (``flow/views/check_margins.tcl``)
   * - ``views``, ``signoff``
     - both levels, with the top's rules taken from ``flow/mmu_top/rules.mk``

``NUM_CORES`` defaults to 8. A change to ``flow/mmu_slice/config.mk`` reruns the flow from the floorplan. A change
of synthesis settings alone needs ``make clean-slice``, because ORFS tracks the RTL and the SDC but not its own
settings.

Synthesis
---------

- Yosys reads the RTL through its slang front end, with the file list of ``designs/mmu_slice.json``.
- Mapping is for the slow corner (``CORNER = WC``) with LVT, RVT and SLVT in that order, so flops and clock
  buffers are LVT.
- The stock adder map is left out and the ABC pass inside ``synth`` is skipped (``SYNTH_ARGS = -noabc``). The
  flow's own ABC run then maps for delay at the 943 ps clock.
- ``DFFHQx4`` is added to the kit's dont-use list on make's command line, because the platform overwrites the
  variable and that flop has no scan twin. Every flop then maps to ``DFFHQNx1``.
- The clock gates are ICG cells that the RTL instantiates through ``clock_gate``.

Floorplan
---------

The core is 145.692 x 52.38 um (2,698 sites by 194 rows, 2.8:1) inside a margin of four rows, so the die is
147.852 x 54.54 um (8,064 um2).

The outline comes from the routed slice of the previous outline (slice route 3 in ``runs/``). There the standard
cells, taps and macros (3,575 + 35 + 511 = 4,121 um2, fill left out) filled 49.98% of a 157.41 um wide core, against
the 54% that the plan asks of the routed slice. The same 4,121 um2 fill 54.0% of 7,631 um2, so the core narrows to
145.69 um and keeps its height, the pin edges and the macro rows. A slice at 54% puts the top's die at 159.852 x
481.86 um (see the plan, Floorplan).

M6 tracks lie at a 12 nm offset instead of the kit's 16 nm (``flow/mmu_slice/tracks.tcl``). M4 and M6 pitches are
48 and 64 nm, so a mirrored copy at the top keeps both layers' pins on the top's tracks only if the two offsets agree
modulo 8 nm.

Macros
~~~~~~

The five ``fakeregfile_32x46`` macros are found by master name and instance path and placed by
``flow/mmu_slice/floorplan.tcl``. Each is flush with the north or south core edge, so that no short row is left
between macro and edge.

.. list-table::
   :header-rows: 1

   * - instance
     - lower-left (um)
     - orientation
     - pins face
   * - ``u_config.lookup[0].copy.memory`` (enqueue lane 0)
     - 25.08, 36.62
     - R0
     - west
   * - ``u_config.lookup[1].copy.memory`` (enqueue lane 1)
     - 31.16, 36.62
     - MY
     - east
   * - ``u_config.lookup[2].copy.memory`` (credit lane 0)
     - 25.08, 1.08
     - MX
     - west
   * - ``u_config.lookup[3].copy.memory`` (credit lane 1)
     - 31.16, 1.08
     - R180
     - east
   * - ``u_watchdog.store.memory``
     - 132.41, 36.62
     - MY
     - east

- The configuration copies stand back to back in pairs around S1 and S2. The west macro of a pair faces the lane
  logic west of it, the east one the logic east of it. Their read pins (the lowest pins in R0) face the middle
  band through which the lanes run.
- The north pair is placed one M4 track below the core edge, because the macro placer snaps the pins onto the M4
  track grid and would otherwise push the macro 36 nm out of the core.
- The tap placer cuts the rows 1.62 um to the side of each macro and 1.08 um above and below it, which is also
  the placement keep-out. The rows so reach under the core M5 pair that stands just outside the grid's 1.5 um halo
  on each side of a configuration pair, and every rail of the macro rows has a via of each net at its end (with
  2.16 um the VSS strap east of the pairs missed the rails, and slice route 8 read its worst drop there). The
  rows west of the pairs are 22.4 um long and those east of the watchdog macro 18.4 um, so every row gets taps
  from the tap placer. ``tap_empty_rows`` still covers any row left without a tap, and reports how many it added
  (none in this outline).

Pins
~~~~

Pins are placed by ``flow/mmu_slice/pins.tcl`` after the grid, on free tracks that no strap of the same layer
covers, spread evenly over their span in bit order.

.. list-table::
   :header-rows: 1

   * - edge
     - layers
     - ports, from north to south or west to east
   * - west
     - M4, M6
     - ``enq_*`` (north 30%), ``egress_paused`` (middle), ``credit_*`` (south 32%)
   * - east
     - M4, M6
     - ``watchdog_storm`` (north), ``admit_*`` and ``slice_ready``, ``pause_*`` (south half)
   * - south (band side)
     - M5
     - ``pool_free``, then ``clk``, ``rst_n`` and ``scan_enable`` at the middle, ``pool_delta``, ``access_*``,
       then ``bist_*``, ``error_event``, ``storm_event`` and ``test_mode``

No band pin stands in front of the south macro pair (x from 22 to 40 um). The scan pins go in pairs
(``scan_in[c]`` beside ``scan_out[c]``) spread from 41 um to the east end of the band edge. Copies 4 to 7 are
mirrored MX at the top, so their band edge faces north there.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on every row boundary
     - 0.018
     - 0.54
   * - M5
     - vertical strap pairs, 0.072 um apart
     - 0.12
     - 5.4
   * - M6
     - horizontal strap pairs, 0.096 um apart, the slice's supply pins
     - 0.288
     - 5.4

The M2 rails double the M1 rails as in the kit's grid. The macros' supply pins are M4 bars across their width,
which the M5 straps above them reach through a macro grid. Routing stops at M6 (``MAX_ROUTING_LAYER``).

The M6 pitch is set by the drop along M5 and checked against the M6 tracks:

- A vectorless estimate of the first placed slice (eight groups a port, on the first outline) at TT (0.2 activity
  on the inputs, ideal clock) gives 43 mW of logic, and the five macros count at 1.0 mW each. We keep 48 mW for the
  smaller slice, which is about 76 mA at 0.63 V over the 8,245 um2 core, or 9.2 uA/um2. That is well above the
  share of the block's lower-bound power, so it covers the 1.25 factor.
- Each M5 VDD strap feeds a 5.4 um wide strip, so it carries about 50 uA per um of its length. A 0.12 um strap at
  about 0.46 ohm per square has 3.9 ohm/um. Fed from M6 straps at both ends of a span L, its worst drop is
  i L^2 r / 8, which is 0.71 mV (0.11%) at L = 5.4 um and 2.8 mV (0.45%) at L = 10.8 um.
- An M1 and M2 rail pair (28 ohm/um together) carries about 2.5 uA/um between M5 straps 5.4 um apart, which adds
  0.25 mV (0.04%).
- With a 5.4 um M6 pitch the slice's own drop is about 0.15% against its 0.5% share. A 10.8 um pitch would leave
  too little margin for the real activity, which is not known yet.
- M6 has 818 tracks (64 nm) over the core height. A strap pair and its spacing block about 12 of them, so the 10
  pairs take 120 and leave 698. About 100 nets cross the slice from west to east on M6, and the pins on M6 sit
  only on tracks between the pairs.

Scan
----

- ``scan_swap`` (after the floorplan) replaces every ``DFFHQNxN`` by ``SDFHxN`` of the same Vt under the same name,
  and ties SE of every scan flop and every clock gate to ``scan_enable``. odb cannot swap masters whose pins
  differ, so each flop is created anew.
- ``scan_stitch`` (after global placement) orders the scan flops by location and links them into 12 chains. The
  flops are sorted into 12 strips by x. Each chain runs north through the west half of its strip and back south
  through the east half, four rows at a time, so it starts and ends at the band edge. Chains are matched to the
  port pairs from west to east.
- Each chain starts at a buffer behind ``scan_in[c]`` and ends at a buffer in front of ``scan_out[c]``. The
  constant that the RTL ties ``scan_out`` to is removed with its buffers.
- SDFH has only QN, so every chain inverts at each flop. The order of each chain is written to
  ``scan_chains.txt`` (chain, length, flops from scan-in to scan-out) for the flush test.
- The slice has no synchronizer, so no chain can end on a first stage.
- ``make scan-flush`` writes the netlist of the latest database of each level, builds cell models from the kit's
  typical Liberty, and shifts a marked pattern through every chain in Icarus with ``scan_enable`` and ``test_mode``
  high. Each chain passes only with a latency equal to its length in ``scan_chains.txt`` and the polarity that its
  number of inverting flops gives. ``make scan-flush-bad`` runs it on a length that is off by one and on a netlist
  with one link skipped, and passes only if both fail.
- 3,243 flops give chains of 270 and 271 flops against the limit of 500.

Placement
---------

- Global placement is timing and routability driven, with a density 0.2 above its lower bound.
- The flow buffers the ports, stitches the chains and repairs slew, capacitance and fanout (the scan enable net
  reaches every flop).
- Setup is repaired once on placement parasitics before legalization (``place_repair.tcl``), since the stock flow
  repairs setup only after the tree.
- Clock wires are estimated on M5 (``flow/common/wire_rc.tcl``), not by the kit's 51 ohm/um.

Clock tree
----------

The tree is built with ``SKIP_CTS_REPAIR_TIMING``. ``clock.tcl`` then sets ``clock_tree_built``, reads the flow SDC
again so that the port budgets count from the mean clock arrival at the registers, repairs timing and legalizes.
The path of the SDC is passed as ``SLICE_SDC``, because ORFS unsets ``SDC_FILE`` by then. Hold is repaired with a
10 ps margin, because hold inside the slice reads 4 to 6 ps worse in flat timing than alone.

The tree builder would put the five macros on a tree of their own, balanced apart from the flops by delay buffers.
``cts_macros.tcl`` takes their clock pins off ``clk`` before the tree. ``clock.tcl`` then gives each macro a BUFx8
beside its pins, fed from the net above the leaf of the nearest flop whose clock passes no gate
(``flow/common/macro_clocks.tcl``), so that the macros are clocked at the depth of the flops around them. The two
clock pins of a macro load 50 fF, and on a shared leaf they slowed its slew to 77 ps and clocked the macro 78 ps late.

The macros' supply pins are M4 bars across their width. Each macro has a grid of its own, M5 straps every 1.08 um
joined to those bars and to the slice's M6 straps, because the core's M5 straps cross a macro only once per net.

Constraints
-----------

Constraints are written in ps and fF. Each mode has its own file, and all three read the port and derate file
``constraints/mmu_slice_interface.sdc``.

.. list-table::
   :header-rows: 1

   * - file
     - clock
     - held
   * - ``mmu_slice_func.sdc``
     - 943 ps
     - ``scan_enable`` = 0
   * - ``mmu_slice_scan_shift.sdc``
     - 10 ns
     - ``scan_enable`` = 1
   * - ``mmu_slice_mbist.sdc``
     - 943 ps
     - ``scan_enable`` = 0
   * - ``mmu_slice_flow.sdc`` (the flow)
     - 943 ps
     - nothing

- Uncertainty is 30 ps for setup and 8 ps for hold in every mode.
- Derates are 5% early and late on cells and nets, and 10% on the macro, which has only a typical view.
- The flow leaves ``scan_enable`` free, so the shift paths are timed at the functional clock and get hold repair.
- BIST takes the macro ports through a register (``bist_select``), so the mbist mode times the same paths as the
  functional one at speed. ``test_mode`` drives nothing inside the slice and is not held.
- Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs load 5 fF, as at the top.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the slice registers (``at_mean_arrival clk``), which the top
balances to its own.

.. list-table::
   :header-rows: 1

   * - ports
     - top budget (ps)
     - slice budget (ps)
     - left inside (ps)
   * - ``enq_*``, ``credit_*``, ``egress_paused`` (in)
     - 380
     - 420
     - 463
   * - ``admit_*``, ``pause_*``, ``slice_ready`` (out)
     - 425
     - 465
     - 448
   * - ``watchdog_storm`` (out)
     - 470
     - 510
     - 403
   * - band inputs and test inputs
     - none
     - 450
     - 463
   * - band outputs and ``scan_out``
     - none
     - 450
     - 463

West and east. The slice pins sit behind the top's ports, across a channel of at most 12 um and one port buffer.
A ``BUFx2_ASAP7_75t_L`` at SS driven by ``BUFx2_ASAP7_75t_R`` and loaded by 12 um of wire and a pin (3.5 fF)
takes 28 ps, 29 ps with the late derate. The wire adds under 2 ps. We add 40 ps to each top budget, which leaves
about 9 ps for the buffer's place within the channel.

Band side. ``pool_free`` comes from the band's broadcast register and ``pool_delta`` goes to the band input
register, over up to four slice heights (about 240 um) of M7. ``access_*`` runs between the slice and the bridge
registers beside the pool logic. The top's part of such a path at SS is about 230 ps:

- clock to output of the band register, about 50 ps
- 240 um of M7 in three repeated spans, about 85 ps
- fan-out of the broadcast to eight slices, about 40 ps
- the top's port buffer, about 30 ps
- setup of the band register, about 20 ps

We give the top 450 ps, about twice that, since its wires detour around the band logic. The slice then keeps
463 ps, close to what the west and east ports leave.

Project checks on the routed design
-----------------------------------

These scripts cover what the sign-off command does not judge. Each prints its figures and a last line with PASS or
FAIL, exits non-zero on a miss or on anything it cannot read, and has a ``-bad`` target that runs it on bad inputs
against the lines listed in ``tests/cases``. ``make signoff`` runs them all, each with its ``-bad`` target, side by
side with the top's sign-off run once the top is routed; the four-state check runs beside the top's flow.

- ``make routed-targets`` (``flow/check/routed_targets.tcl``) reads both levels' final databases. Slice utilization
  counts standard cells, tie and tap cells included, and macros over the core, with fill and decap left out, as the
  sign-off command forms its placement figure, and must lie within 53 to 55%. The west and east columns, the north
  and south strips and the gaps between slices must each be 12 um or less (the band is printed, not judged). At most
  32% of each level's standard cells may be SLVT, by count, with the area share printed beside it. Every chain is
  traced from ``scan_in`` to ``scan_out`` and may hold 500 flops at most; a top chain through a slice adds that slice
  chain's length.
- ``make bist-netlist`` runs the memory BIST in Icarus on the routed slice and on the routed top with the slice
  netlist in its eight copies, with the scan flush's cell and clock-gate models. The fault-free run must end with
  every slice done and no fail bit. The second run plants stuck cells through the macro model (bit 1000 of
  ``u_config.lookup[2]`` in the slice; at the top one macro in each of slices 0, 2, 3, 5 and 7, so that every macro
  position is faulty once and three slices stay clean) and must end with fail set exactly for those macros.
- ``make flat-timing`` times the whole hierarchy flat in OpenSTA, every mode of ``signoff/mmu_top.toml`` at SS and
  FF, one session each. A session links both final netlists, reads the top's SPEF and the slice's SPEF for each
  instance (``read_spef -path``) and ``constraints/mmu_top.sdc`` with the mode set as sign-off sets it, plus the
  macros' 10% derate (``constraints/flat/macros.sdc``). The top's clocks propagate through the slices' own trees.
  OpenSTA drops the parasitics of a net that crosses a slice pin, so ``flow/check/flat_stitch.tcl`` joins its two
  pieces into one network. More than 20 loaded nets without parasitics fail the run. ``FLAT_JOBS`` sessions run
  side by side (1 by default, 3 in ``make signoff``), and their results are read in the same order as one at a time.
- ``make ir-map`` checks the static drop at 1.25 times the peak workload's power on both rails. The workload run
  of the bench runs on the netlists of both routed databases, and a SAIF is kept only while the bench measures the
  sustained incast. OpenSTA gives each instance's power at TT from it, each register file counts at 1.0 mW, and a
  solver session without Liberty sets each instance's power times 1.25. The slice is fed along its M6 pins and the
  top at its bumps, where each slice's power enters at the M6 to M8 stacks. M8 and M9 get 8.4e-3 and 8.9e-3
  kOhm/um, since the platform leaves them at zero. A slice cell's drop plus the top's drop at the slice pins, and
  a top cell's own drop, must each stay within 3%; the slice's own drop must stay within its share and the top's
  drop (at the slice pins or in its cells) within the top's, each read from its limits file and scaled to 1.25
  times.
- ``make nested-macros`` (``flow/check/nested_macros.py``) stands in for the top's M4 width rules. The sign-off
  command draws a black box's pins only at the level that places it, so at the top the register files inside the
  slices are empty, and the slices' via pads on their supply bars read as M4.W.3. The check draws the register
  file's LEF pins into its cell, flattens M4 of the top's GDS and runs the kit's M4.W.1 to M4.W.3 lines, taken from
  the kit's deck when it runs, over the whole die. A marker counts unless it lies on one of the drawn pins.
- ``make scan-flush`` shifts a marked pattern through every chain of both final netlists in Verilator, and
  ``make four-state`` runs the short four-state reset simulation of the RTL in Icarus, in which no control output may
  be unknown after the resets.

Known gaps
----------

- The slice's setup repair leaves no margin for the difference between global-route and extracted parasitics
  unless ``SETUP_SLACK_MARGIN`` gives it. The top repairs setup to 10 ps, for the input slew that the slice views'
  scalar check arcs leave out.
- The top's route ECO (``flow/mmu_top/route_eco.tcl``, between ORFS's detailed route and fill) works in rounds. It
  reads the constraints only after its first extraction, because they refer every port delay to the register
  nearest the mean clock arrival, chosen when they are read: chosen on estimates, the reference launched the west
  inputs 17.4 ps earlier than sign-off's in top route 10. In the ECO the minimum delay of the ``clk`` inputs is
  ``ECO_CLK_INPUT_HOLD_SHIFT`` (26 ps) below 0 (the top's constraints read it only there): timing across the
  hierarchy refers the ports to a register near the mean arrival of all registers, most of them the slices', which
  at FF is clocked 25.9 ps earlier than the top's own reference (top route 11), so the inputs' hold is repaired
  against that earlier reference. The ECO sets the flow's dont-use list, which its session does not carry.
- Before its rounds, the ECO moves registers from branch nets of the trees to leaf nets when they lie more than
  ``ECO_CLOCK_SINK_REACH`` (40 um) from the driver, and gives clock sinks more than ``ECO_CLOCK_BUFFER_REACH`` (70 um) from
  their driver a ``BUFx12`` of their own. A round extracts the routed top in a session of its own, reads the SPEF at
  both corners, repairs far-load slew and slew, then setup in func to ``ECO_SETUP_MARGIN`` (10 ps) by its own swaps
  (next faster flavor, or at SLVT the next larger size, kept where the path gains and hold keeps its margin), since
  ``repair_timing -setup`` stops with a segmentation fault on this database (top route 11). It then repairs hold
  with a 10 ps margin (``ECO_HOLD_MARGIN``) that keeps the setup margin, moves the cells of a path that hold repair
  leaves short to their next slower flavor while setup through them keeps its margin, moves each new hold buffer
  whose loads lie more than ``ECO_HOLD_BUFFER_REACH`` (10 um) away to their mean place, legalizes only the new and
  resized cells, repairs slew once more at their legal places, gives a net that a repair left without wires, with
  its cells and pins unchanged, its wires back from the round's input database, and routes only the nets that it
  changed or that have no wires (``flow/common/route_changed.tcl``: the other nets are held as special shapes in a
  scratch session, routed there with CUGR as at the top's global route, since FastRoute counts M7 over the slices
  as blocked and sends a changed net that crosses a slice round it on M2 and M3, and the result is compared with
  the scratch session on every layer). Another round runs, up to
  three, while a round's extraction still shows a slew, capacitance or setup miss or a hold slack under the
  margin, and the rounds end when a round changes no cell. Where the last extraction still shows a slew or load
  miss, a slew round repairs far-load slew, slew and load alone (each far-load buffer halves a long wire once, and
  a third round's buffer can be left at the end of a wire still too long), and is routed and extracted like the
  others. Then the driver of a net that still misses slew or load takes its next faster flavor (same footprint, no
  routing).
- The slew repair after legalization is skipped with a warning when it stops on a net whose global route no
  longer reaches its pins (RSZ-0074 in top route 10). A round judges its own new nets on estimates: on top route 7
  two hold buffers that drove 57 um of wire passed the repair and broke sign-off's slew limit, and a repair to zero
  setup read -8.5 ps at sign-off. Hold repair puts its delay cell by the driver, and repair_design left such a
  cell's slew and load misses on extracted wires in two rounds (top route 8); moved to their loads, the delay cells
  drive short wires, and the second round's far-load repair buffers the drivers' longer ones.
- The detailed router visits the whole die in every pass even when it routes only the changed nets: 8 to 10 minutes
  a pass at 4 threads on the top (runs/eco_routing_1.rst), against 40 minutes a pass with every net.
- In the scratch session the router does not judge corner spacing against the held nets' special shapes (8 Corner
  Spacing markers at sign-off after top route 8's route ECO, 114 after the change's trial on it). After each routing
  ``flow/common/route_check.tcl`` runs the router's own check around the changed nets on the routed DEF with every
  net regular, and the nets of each marker that has a changed net are routed again, for up to three rounds and
  only while the markers fall; it found the same 8 markers as the sign-off command on top route 8 and cleared them
  (8, 2, 0). Rerouted nets meet new held neighbours: in the change's dense band it went from 113 to 112 markers,
  and the first clean ``make signoff`` of release 1.2 left 2 and then 11 after three rounds in the route ECO's first
  two rounds. So a Corner Spacing marker is now patched first (``patch_corners`` in ``route_changed.tcl``): the
  changed net's line end is carried one wire width past its neighbour's, so that the two run side by side at the
  track spacing, and only the nets of markers that are left are routed again. On the change of metal ECO 3 the
  patches took 82 markers to 13 and, after one more routing, to 0, and the kit's deck passed M2.S.6 and M3.S.6.