# wanganui-mmu

wanganui-mmu is the lossless buffer accounting unit of a 32-port 800G switch. For every arriving packet it decides
whether the shared buffer admits it, keeps the occupancy of every priority group, drives priority flow control
toward the link partners and watches the egress queues for pause storms. It is built in ASAP7 at 1.06 GHz as eight
identical accounting slices (`mmu_slice`, hardened once and placed eight times) and a top level (`mmu_top`) with the
shared pool logic, an AXI4-Lite register block and 40 register-file macros in all.

![The routed top (top route 12): eight slices in two stacks around the pool band, AXI4-Lite pins on the north edge](runs/top_route_12.png)

The figures below are those of the layout that `make signoff` built in a fresh clone of 42ba724 (signoff_make_6):
slice route 12 and top route 12. This RTL differs from release 1.1's in three ways:

- A core reset sets every pause flop to a fixed value: in every cycle in which the slices see the reset, every
  port's vector is all-ones XOFF and `pause_valid` is asserted, so the change into XOFF is reported at once and
  refreshed in every cycle of the reset, and `pause_valid` is known from the first edge of a reset, at power-up
  too. In release 1.1 the change into XOFF at a reset was not reported.
- The AXI slave takes a transfer, and answers it, only at an edge at which the channel's valid and ready are both
  high. In release 1.1, a write whose valids the master dropped as `axi_rst_n` asserted was still performed.
- The pool exhaustion interrupt (`IRQ_STATUS` and `IRQ_ENABLE` bits 28:24, `ID` revision 1) is new. Both levels
  keep their spare cells, none of them used.

On this pair the slice's whole `signoff` run says SIGNOFF PASS (28 checks), and so does its `--release` run (29
checks, `record` among them). The top's whole run says SIGNOFF OPEN (27 checks pass), open only on its two rows of
`signoff/pending` that start with 'tool:', where the command cannot judge this design. One is the top's static drop:
the command adds the 1.0 mW that the configuration gives each register file to the macro's own Liberty power, so it
counts each at 6.84 mW where the specification counts it at 1.0 mW for IR analysis, and our IR map, which counts each
at 1.0 mW, stands in. The other is one drc rule that the command misreads on the register files nested in the slices,
with `make nested-macros` standing in. Every project script passes on this pair with its bad inputs failing, flat
timing across both levels among them (netlist_checks_6). The design is not signed off while those two rows stand.
No `--release` run has been made at the top on this pair.

Release 1.1 (commit bf2c378) is the last release, made from the databases of a clean `make signoff`
(signoff_make_1, release_2); release 1.0 is commit 93cbfb6 (release_1). No release has been made from this RTL. The
die outline that 54% slice utilization gives is 159.852 x 481.86 um (77,026 um2), derived in the plan (Outline at
54%).

## Targets and results

Figures come from the runs named in `runs/`, at the commit each names: slice route 12 and top route 12, whose whole
`signoff` runs are recorded in `runs/signoff.csv` at this README's commit, and the project's own checks on the same
pair (netlist_checks_6), all from signoff_make_6. `signoff` times with extracted parasitics, 5% OCV and the specification's uncertainty;
the top is timed through the slice's Liberty views, whose check arcs carry the slice's own derates.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps (1.06 GHz) | slice +0.9 ps and top +2.3 ps (`signoff` slack); flat across both levels +5.7 ps (`make flat-timing`) | slice_route_12, top_route_12, netlist_checks_6 |
| hold at FF | no negative slack | slice +6.9 ps; top +10.1 ps; flat +6.0 ps in every mode | slice_route_12, top_route_12, netlist_checks_6 |
| AXI4-Lite clock | 1886 ps, divided and synchronous | top: `clocks` passes with the axi_clk port registers' skew bound of 94.3 ps, and no axi_clk miss in any mode | top_route_12 |
| scan shift | 100 MHz | scan_shift passes in the whole `signoff` runs of both levels; flat +294.3 ps setup and +28.9 ps hold at SS, +6.0 ps hold at FF | slice_route_12, top_route_12, netlist_checks_6 |
| modes | func, scan_shift, mbist | all three timed by the whole `signoff` runs of both levels and by flat timing | slice_route_12, top_route_12, netlist_checks_6 |
| scan chains | at most 500 flops | slice 12 chains of 271 and 272; top 3 chains of 101 to 331 and 96 through the slices; every chain flushed on the final netlists (99 chains, 26,843 flops) | netlist_checks_6 |
| enqueue to admit | at most 6 cycles | 5 cycles, an assertion in the bench | bench |
| enqueue to XOFF | at most 7 cycles | 6 cycles, an assertion in the bench | bench |
| pool state age | at most 8 cycles | 8 cycles, an assertion in the bench | bench |
| throughput (goal) | 15.89 enqueues per cycle | 16.000 (`FIGURE enqueues_per_cycle`) | bench, workload run |
| coverage | 90% of lines and branches | 100% and 100% at both levels, with three excluded points | slice_route_12, top_route_12 |
| slice utilization | 54% routed | 54.44% (`make routed-targets`) | netlist_checks_6 |
| static IR drop, slice (`signoff`) | at most 0.5% | 0.301% VDD, 0.343% VSS, with each register file at 6.84 mW | slice_route_12 |
| static IR drop, top (`signoff`) | at most 1.9% (the top's share) | open ('tool:' row): 2.70% VDD at slice 7, 2.89% VSS at slice 3, with each register file at its Liberty power plus 1.0 mW (6.84 mW); about 0.90% and 0.96% scaled to the specification's 1.0 mW a macro | top_route_12 |
| static IR drop, each level's share (`make ir-map`, each macro at 1.0 mW) | slice 0.5%, top 1.9%, at 1.25 times: 0.625% and 2.375% | slice 0.388% VDD, 0.424% VSS; top grid 1.196% VDD, 1.331% VSS | netlist_checks_6 |
| static IR drop (`make ir-map`) | 3% at 1.25 times peak | 1.583% VDD and 1.755% VSS in a slice with the top's drop; 1.110% VSS in the top's own cells | netlist_checks_6 |
| plain channels | at most 12 um | 6.0 um columns, gaps between slices 2.87 to 3.06 um (`make routed-targets`) | netlist_checks_6 |
| SLVT share | at most 32% | slice 17.0%, top 6.7% by count (`make routed-targets`) | netlist_checks_6 |
| cells per slice (estimate) | 25,000 | 24,829 synthesized, 26,058 routed with 216 spare cells and ties (`GROUPS_PER_PORT` = 5) | slice_route_12, netlist_checks_6 |
| top cells (estimate) | 14,000 | 6,345 synthesized, 14,282 routed (`make routed-targets`) | top_route_12, netlist_checks_6 |
| whole block (estimate) | 214,000 | 222,746 routed | netlist_checks_6 |
| power at the peak workload | for information | 352.1 mW at TT, 43.46 mW a slice (`signoff` power, each register file at its Liberty power plus 1.0 mW) | top_route_12, slice_route_12 |

The top is below its estimate of 14,000 cells. It holds every top unit of the plan, and no logic is added to reach
the figure.

## Hand-off views

`make handoff` builds, from the final databases of both levels, the views that chip integration takes into
`build/handoff`: GDS of both levels (the top's with the slice merged in), LEF abstracts, Liberty at SS, TT and FF
written from the extracted routed databases, the final netlists with scan, SPEF, the SDC of each level in each
mode, and `listing.txt` with each file's sha256 and the commit it was built at. None of these files is committed.
`doc/integration.rst` is written for the chip team: outline, pins, layers, bumps and rails, supply figures, clocks,
resets, port budgets, test access, the pool sizing rule and the known limits of the views (the register-file macro
has a typical view only, so every timing view is an estimate; each view's check arcs carry its level's derates,
and are scalar). `make handoff` built all 20 views and the listing in the clean checkout of release 1.1, at its
commit, and `make handoff-readback` read them back as a chip would, with every part passing (handoff_4).
On the views of slice route 11 and top route 10e, from the RTL before the pause reset change, `make handoff` built
all 20 views and the listing and `make handoff-readback` passed every part, with its bad copy failing
(netlist_checks_4). Neither has been run on slice route 12 and top route 12.

## Sign-off

The project is judged by the machine's `signoff` command, which the project needs installed; only its verdict
SIGNOFF PASS signs a level off. Its configurations are `signoff/mmu_slice.toml` and `signoff/mmu_top.toml`, which
include the locked limits, `signoff/pending` lists every item that is not met yet with its figure, and
`runs/signoff.csv` holds the figures of the last recorded whole run at each level.

What is closed:

- The slice: slice_route_12's whole `signoff` run in signoff_make_6 says SIGNOFF PASS (28 checks pass), among them
  slack in every mode and corner, electrical, ir, drc, lvs, routing, mutants, gatesim, equiv, crossings and bench.
  Its database is byte for byte that of slice route 12 in signoff_make_5, whose `--release` run at aede3f2
  says SIGNOFF PASS (29 checks, `record` among them).
- The top's whole `signoff` run of top_route_12: 27 checks pass and none fails, among them slack in every mode and
  corner (setup +2.3 ps at SS, hold +10.1 ps at FF), electrical (slew, load and fanout), clocks with
  port skew, routing, lvs, levels, mutants, gatesim, equiv, crossings, power, macros, bench and coverage.
- The project's scripts on the same pair, each with its bad inputs failing (netlist_checks_6): flat timing across
  both levels in every mode at SS and FF, the IR map at 1.25 times the workload on both rails and levels and each
  level's share of it, scan flush through all 99 chains, BIST on both final netlists with and without stuck bits,
  routed targets at both levels, nested macros and four-state.
- One `make signoff` from a clean checkout of 42ba724 built both levels, ran both sign-off runs with `--record` and
  every script (signoff_make_6).
- Flat timing's hold at FF: the top's route ECO repairs the `clk` inputs' hold against the reference that timing
  across the hierarchy takes, a slice register that is clocked 25.9 ps earlier at FF than the top's own reference
  (top route 11), and keeps its 10 ps hold margin on its own extraction; it routes the nets that it changes with
  CUGR, which keeps a net that crosses a slice on M7 (top_route_12).
- A core reset's pause outputs: every pause flop has a synchronous reset to a fixed value, and `pause_valid` is
  asserted with the all-ones vector in every cycle in which the slices see a reset. The four-state check checks
  `pause_valid` like every other control output, from the fifth `clk` edge after `rst_n` asserts, through a
  power-up reset and a second reset from a running state, and `pause_core_resets` checks one frame a cycle for the
  reset's length at the pins; both fail on the RTL before the change. The bench and coverage (100% and 100%) pass
  at both levels, and mutants: 29 of 30 at each level, control logic 20 of 20 at both.
- The AXI handshake fix and the pool exhaustion interrupt: tests `axi_reset_dropped_offers` and
  `axi_backpressure`, and the interrupt's tests in the bench.
- Release 1.1 (release_2): both `--release` runs at bf2c378 in the clean checkout, on the databases of
  signoff_make_1; the slice's SIGNOFF PASS, the top's SIGNOFF FAIL only on its two 'tool:' rows, `record` passing at
  both levels. `make handoff` built every view there, and `make handoff-readback` read them back as a chip would,
  with every part passing (handoff_4).
- CI (`.ci/run`) runs model tests, coverage, mutants, the four-state check, the slice placed with the flow and
  target checks, the top synthesized, and `signoff --early` at both levels (the top's on its netlist), in three
  parallel parts. A fresh clone of 0b98eca with an empty HOME passed `.ci/run` in 626 s on an idle machine.

What is open (the sign-off items among them with their figures in `signoff/pending`):

- A release from this RTL: the slice's `--release` run passes on the same database (signoff_make_5); the top's
  `--release` run, `make handoff` and `make handoff-readback` have not been run on top route 12.
- Top static drop (`ir`), a 'tool:' row: 2.70% VDD and 2.89% VSS against the top's share of 1.9%, judged
  on top route 12 with signoff 1.6d and read as on every top since top route 5. The command adds the configured
  1.0 mW of each register file to the macro's own Liberty power (5.84 mW on the workload), so every one of the 40
  macros counts at 6.84 mW, where the specification counts each at 1.0 mW for IR analysis; it has no way to count a
  macro at a set power. At the specification's count the drop of top route 10 was 0.90% and 0.96%. `make ir-map`
  stands in: it counts each macro at 1.0 mW (netlist_checks_6; plan, Power basis of the figures above).
- Top drc, a 'tool:' row: M4.W.3 on the slices' via pads over the register files nested in them (595 markers on
  the 157 windows drawn in top route 12), which the command checks at the top without the register files' pins
  that it draws at the slice. `make nested-macros` stands in: it runs the kit's M4 width rules over the whole top
  with those pins drawn and finds no marker on top route 12's GDS.
- The slice's views' check arcs are scalar, taken at an ideal input slew; the top repairs setup to 10 ps to cover
  the slew it drives into the slices' inputs, and on top route 12 its ECO reached +2.3 ps of that.

Known weaknesses of the checks, found while testing and not closed:

- The refresh that falls due after a core reset cannot be seen at the pins, because `slice_ready` rises within 40
  cycles with a change of the vector, which sends a frame and restarts the count. The bench checks that no frame
  falls in the sweep, and only the Python model checks the count (with a sweep longer than `PAUSE_REFRESH`).
- The bench's window in which the slices see a core reset (from the fifth `clk` edge after `rst_n` asserts to the
  fourth after it is released) is a constant of the bench, derived from the reset stages of the interface
  specification.
- The `bist` test starts BIST at 15 offsets against credits that turn all-XOFF ports to XON, and prints how many
  starts fell before the XON reached the pins without asserting it. The mutant in the compare of the BIST start's
  forced `pause_valid` is killed only by such a start.
- The slice's mutant run counts one survivor, in `slice_access.sv` (`map_affected`, bit 1 of the port's group
  base). The command's equivalence proof of that mutant reached its frame limit on this RTL; on the RTL before the
  pause reset change the same mutant was proved equivalent. No test is written for it, since the changed bit never
  changes `map_affected` (mutants_1).
- The four-state simulation runs on the RTL, whose `if` on an unknown condition takes the else branch: an unknown
  `egress_paused` never reaches `watchdog_storm` there (`rtl/watchdog.sv`, `if (!paused_now)`), so that input's
  bad case does not fail the bench.
- A read dropped at an AXI reset with the core side running has no effect at the pins on the RTL before the fix
  either (its answer is lost in the reset), so that case of `axi_reset_dropped_offers` does not tell the two apart.
- The surviving mutant at the top is in `slice_access.sv` (`map_affected`, bit 3 of the group index), as in
  mutants_2.
- The top's route ECO takes a net's wires back from the round's input database only in a round that changes a cell,
  and checks that every net is routed only then. A wire dropped in a round whose repairs change no cell would be
  found only by sign-off's `routing` check. Which repair step drops the wires was not found (top route 11).
- `repair_timing -setup` stops with a segmentation fault on the routed top (top route 11), so the route ECO mends
  setup with its own flavor and size swaps. They reached +2.3 ps of the 10 ps that the ECO aims at
  (top route 12).
- The route ECO's shift of the `clk` inputs' hold (`ECO_CLK_INPUT_HOLD_SHIFT`, 26 ps) is the gap between the flat
  and the top's port reference measured at FF on top route 11 (25.9 ps), not a figure that the ECO computes. A
  layout whose slices' registers move further from the top's would need a larger one, and only flat timing would
  show it.
- The route ECO's scratch session routes with CUGR at the top only; the metal-only change's stage (`flow/eco`, not
  in the build) still uses FastRoute there.
- The slice's setup flavor swap on the final database (`flow/mmu_slice/vt_swap.tcl`) sets its margin to 0.003 in
  the library's time unit, which is ps, so it takes the paths below 0.003 ps rather than those within 3 ps that its
  comment names. On slice route 11 it swapped 31 cells and sign-off read +11.3 ps; the script is left as it is,
  since changing it changes the slice's database.

## Layout

- `rtl/` SystemVerilog, one module per file; `sim/` the register-file macro model used by every simulation.
- `tb/` the self-checking top testbench; `model/` the Python reference model and `tests/model/` its tests.
- `constraints/` SDC by mode and level; `flow/` the Tcl flow library and each level's hook scripts.
- `eco/`, `flow/eco` and `tests/eco` the metal-only change of the pool exhaustion interrupt on spare cells: the
  patches of the RTL and the bench, the ECO stage and its tests. The interrupt is now in the RTL, so none of these
  is part of the build or of CI. They run at commit c4c5199, where `make eco`, `make signoff` and `make ci` use
  them and the commands below that name them are described in that commit's README.
- `doc/` the plan (the specification with floorplan and clocking), the interface specification, the integration
  notes, the review table and the flow notes.
- `runs/` the table of runs and a record of each run that decided something.

## Use

The installed OpenROAD flow scripts (`FLOW_HOME`, default `/opt/orfs/flow`), Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout and `signoff` are needed. `build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `.ci/run` | the CI test: installs pytest and runs `make ci` |
| `make ci` | model tests, `signoff` lock, design, bench and coverage at both levels with mutants at the top, the four-state check, the slice placed with the flow and target checks and their bad-input tests, the top synthesized, and `signoff --early` at both levels |
| `make` | both levels to GDS: the slice, its views (one corner a session), then the top, at pinned thread counts (`SLICE_CORES` 14, `TOP_CORES` 10), since a flow run repeats exactly only at the same count |
| `make signoff` | everything `make` builds, the whole `signoff` run at both levels with `--record`, and every project script with its bad-input test |
| `make slice-place`, `make slice-gds` | the slice through detailed placement, or to GDS |
| `make views` | the slice's LEF abstract and its Liberty views at SS, TT and FF from the routed slice, their check arcs widened by the slice's derates |
| `make top-place`, `make top-gds` | the top through placement, or to GDS (`TOP_SLICE_STAGE=3_place` takes views from the placed slice) |
| `make four-state`, `make scan-flush`, `make bist-netlist`, `make flat-timing`, `make routed-targets`, `make ir-map`, `make nested-macros` | the project's own checks; each has a `-bad` target that shows it failing on bad inputs |
| `make handoff` | the hand-off views of both final databases in `build/handoff`: GDS, LEF abstracts, Liberty at SS, TT and FF, netlists, SPEF, SDC of every mode, and a listing with checksums and the commit (doc/integration.rst) |
| `make handoff-readback`, `make handoff-readback-bad` | reads the views of `build/handoff` back as a chip would: each level's abstract, Liberty view at SS and FF and netlist agree pin for pin, the pins touch the outline, every pin is timed in a chip netlist, and each GDS has its abstract's outline; the `-bad` target shows it failing on a broken copy |
| `make slice-count` | slice synthesis at every `GROUPS_PER_PORT` setting |
| `make slice-picture`, `make top-picture` | the layout pictures |
