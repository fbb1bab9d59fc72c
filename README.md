# wanganui-mmu

wanganui-mmu is the lossless buffer accounting unit of a 32-port 800G switch. For every arriving packet it decides
whether the shared buffer admits it, keeps the occupancy of every priority group, drives priority flow control
toward the link partners and watches the egress queues for pause storms. It is built in ASAP7 at 1.06 GHz as eight
identical accounting slices (`mmu_slice`, hardened once and placed eight times) and a top level (`mmu_top`) with the
shared pool logic, an AXI4-Lite register block and 40 register-file macros in all.

![The routed top (top route 6): eight slices in two stacks around the pool band, AXI4-Lite pins on the north edge](runs/top_route_6.png)

Release 1.1 is commit bf2c378, made from the databases that `make signoff` built from a clean
checkout (signoff_make_1), and not signed off as a whole: its release runs say SIGNOFF PASS for the slice (29
checks) and SIGNOFF FAIL for the top on exactly its two pending rows (28 checks pass), both rows that start with
'tool:', named below. Every project script passed on these databases. `runs/release_2.rst` names the runs behind
every figure and every check that was not run. Release 1.0 (commit 93cbfb6) was made from slice route
9 and top route 5 (`runs/release_1.rst`).

Release 1.2 is being built and is not released. It adds spare cells to both levels for fixes in metal only, and on
the top's spares a pool exhaustion interrupt (`IRQ_STATUS` and `IRQ_ENABLE` bits 28:24, `ID` revision 1), the first
metal-only change. The change is specified in the interface specification, was reviewed before the RTL was touched
(E1 to E11 in `doc/design_review.rst`) and is an RTL and bench patch in `eco/` on the frozen RTL of release 1.1. Its
bench, coverage and mutants pass on the patched RTL (eco_function_1). The spares, the ECO stage (`make eco`) and
the eco variant of the top's sign-off configuration have run on development databases only (slice_route_10,
top_route_7, top_route_8, metal_eco_1 to metal_eco_3). On top route 8e's development base the change now passes
`slack` (setup +1.9 ps at SS on the base's own paths, hold +5.5 ps), `electrical`, `routing`, `frozen`, `equiv` and
`rtl`, and `drc` but for the top's 'tool:' row (metal_eco_3): each changed point enters the base's own logic at a
pin with slack, proved by the solver, and the router's corner markers are patched. `lvs`, `grid`, `ir` and the
scripts have not run on that change.

The first clean `make signoff` of release 1.2 (signoff_make_2, from 9ad0e0e) signed the slice with its spares off
(SIGNOFF PASS, setup +5.3 ps, hold +6.5 ps, 54.2% utilization) and left the top failing: -428.9 ps of setup on
the band's repeater legs, hold, clock slew on one register and the router's corner markers. Carried on by hand
from that build's tree database (top_route_9), the causes were found and fixed: 17 band legs that CUGR had sent
round a slice through a column on M3 and M4 now get M7 guides of their own (55e6d1e), and a register that the tree
builder hung on a branch net of the register tree 81 um from its driver moves to the nearest leaf in the route ECO
(6a7a726). On that top the sign-off checks slack (setup +14.8 ps at SS, hold +6.4 ps at FF), electrical, routing and
clocks pass (grid and lvs passed before the register moved). The change built on that top fails `slack` (-179.1 ps
at SS on the D cones of the new interrupt flops) and `electrical` (12 slew pins), while `frozen`, `equiv`, `rtl` and
`routing` pass: the patch spreads one flop's cone over three band clusters and loads base nets with long wires; the
same patch met timing on top route 8e's base (metal_eco_3). The second clean `make signoff` (signoff_make_3, from
a61ae35, moved to 55e6d1e and 6a7a726 before the stages that read them) built the base that release 1.2 asks for:
the slice says SIGNOFF PASS again with the same figures (and its release run SIGNOFF PASS, 29 checks), and the top
says SIGNOFF OPEN with 27 checks passing and open only on its two 'tool:' rows (setup +14.8 ps at SS, hold +6.4 ps
at FF; ir 2.70% and 2.89% and drc M4.W.3 466, both rows tried again and read as before). Its top is byte for byte
top route 9b. On that base the change's sign-off, still running at this commit, passes `frozen`, `equiv`, `rtl`,
`clocks` and `grid` and fails `slack` (-139.8 ps at SS, 11 endpoints, on the new interrupt flops' D cones) and
`electrical` (10 slew pins on the patch's long nets). The project scripts pass on the base but for two: `make
ir-map` fails (VDD 3.617% in the gap between slices 5 and 6: that gap's VDD M6 strap now lies 0.11 um inside slice
5's outline, and the grid script gave it no joint to M8; fixed in 807f75f, which on a copy of this database brings
the map back to 1.19%, but the top has not been rebuilt with it), and the routed-targets bad-input test stopped
on a dont_touch spare cell (fixed in ef3857e). So release 1.2 is not made. Until a `make signoff` completes
with its release runs and hand-off, every figure below is still release 1.1's.

The slice is signed off: its whole `signoff` run says SIGNOFF PASS with all 28 applicable checks (slice route 9).
The top is not: its whole run on top route 6 says SIGNOFF OPEN with 27 checks passing and none failing, and two
items open, both rows of `signoff/pending` that start with 'tool:', where the command cannot judge this design. One
is the top's static drop: the command adds the 1.0 mW that the configuration gives each register file to the
macro's own Liberty power, so it counts each at 6.84 mW where the specification counts it at 1.0 mW for IR
analysis, and our IR map, which counts each at 1.0 mW, stands in. The other is one drc rule that the command
misreads on the register files nested in the slices, with `make nested-macros` standing in. Every project script
passes on the final pair of slice route 9 and top route 6: flat timing across the hierarchy in every mode at SS and
FF (flat_timing_4), the IR map at 1.25 times the peak workload on both rails and levels (ir_map_3), scan flush,
BIST on the netlists, routed targets, nested macros and four-state (netlist_checks_3). `make signoff` from a clean
checkout (signoff_make_1) rebuilt both levels into the same databases as slice route 9 and top route 6, byte for
byte, and its runs gave the same verdicts and figures (the top's run SIGNOFF OPEN on the same two 'tool:' rows);
the make ended with exit status 0 after 5 h 39 min. RTL is frozen at commit 25b48da. The die outline that 54% slice
utilization gives is 159.852 x 481.86 um (77,026 um2), derived in the plan (Outline at 54%).

## Targets and results

Figures come from the runs named in `runs/`, at the commit each names. Slice figures are from slice route 9 and
top figures from top route 6, whose whole `signoff` runs are recorded in `runs/signoff.csv` at this README's
commit; the project's own checks ran on the same pair (netlist_checks_3, flat_timing_4, ir_map_3). `make signoff`
from a clean checkout rebuilt the same pair byte for byte and gave the same figures (signoff_make_1), and so did
the release runs of release 1.1 on its databases (release_2). `signoff`
times with extracted parasitics, 5% OCV and the specification's uncertainty; the top is timed through the slice's
Liberty views, whose check arcs carry the slice's own derates.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps (1.06 GHz) | slice +2.1 ps and top +26.1 ps (`signoff` slack); flat across both levels +2.1 ps, +20.9 ps across the boundary (`make flat-timing`) | slice_route_9, top_route_6, flat_timing_4 |
| hold at FF | no negative slack | slice +6.4 ps; top +7.9 ps; flat +6.4 ps in every mode | slice_route_9, top_route_6, flat_timing_4 |
| AXI4-Lite clock | 1886 ps, divided and synchronous | top: axi_clk port registers within 6.1 ps of their mean and no axi_clk miss in any mode | top_route_6 |
| scan shift | 100 MHz | slice +9.06 ns at SS in scan_shift (`signoff` slack); top +316.8 ps, on the reset input's 943 ps bound, the rest more; flat +316.8 ps | slice_route_9, top_route_6, flat_timing_4 |
| modes | func, scan_shift, mbist | all three timed by the whole `signoff` runs of both levels and by flat timing | slice_route_9, top_route_6, flat_timing_4 |
| scan chains | at most 500 flops | slice 12 chains of 270 and 271; top 3 chains of 93 to 306 and 96 through the slices; every chain flushed on the final netlists (99 chains, 26,656 flops) | netlist_checks_3 |
| enqueue to admit | at most 6 cycles | 5 cycles, an assertion in the bench | bench |
| enqueue to XOFF | at most 7 cycles | 6 cycles, an assertion in the bench | bench |
| pool state age | at most 8 cycles | 8 cycles, an assertion in the bench | bench |
| throughput (goal) | 15.89 enqueues per cycle | 16.000 (`FIGURE enqueues_per_cycle`) | bench, workload run |
| coverage | 90% of lines and branches | 100% and 100% at both levels, with three excluded points | coverage_1 |
| slice utilization | 54% routed | 53.94% (`make routed-targets`) | netlist_checks_3 |
| static IR drop, slice (`signoff`) | at most 0.5% | 0.309% VDD, 0.343% VSS at a register file, with each register file at 6.84 mW | slice_route_9 |
| static IR drop, top (`signoff`) | at most 1.9% (the top's share) | open ('tool:' row): 2.70% VDD at slice 7, 2.88% VSS at slice 3, with each register file at its Liberty power plus 1.0 mW (6.84 mW); 0.90% and 0.96% scaled to the specification's 1.0 mW a macro | top_route_6 |
| static IR drop, each level's share (`make ir-map`, each macro at 1.0 mW) | slice 0.5%, top 1.9%, at 1.25 times: 0.625% and 2.375% | slice 0.393% VDD, 0.402% VSS; top grid 1.191% VDD, 1.327% VSS | ir_map_3 |
| static IR drop (`make ir-map`) | 3% at 1.25 times peak | 1.583% VDD and 1.728% VSS in a slice with the top's drop; 1.120% VSS in the top's own cells | ir_map_3 |
| plain channels | at most 12 um | 6.0 um columns, gaps between slices 2.87 to 3.06 um (`make routed-targets`) | netlist_checks_3 |
| SLVT share | at most 32% | slice 17.9%, top 6.5% by count (`make routed-targets`) | netlist_checks_3 |
| cells per slice (estimate) | 25,000 | 24,878 synthesized, 25,610 routed (`GROUPS_PER_PORT` = 5) | slice_route_9, netlist_checks_3 |
| top cells (estimate) | 14,000 | 6,204 synthesized, 12,646 routed (`make routed-targets`) | top_route_6, netlist_checks_3 |
| whole block (estimate) | 214,000 | 217,526 routed | netlist_checks_3 |
| power at the peak workload | for information | 351.4 mW at TT, 43.41 mW a slice (`signoff` power, each register file at its Liberty power plus 1.0 mW); 117.7 mW with each register file at 1.0 mW | top_route_6, slice_route_9 |

The top is well below its estimate of 14,000 cells. It holds every top unit of the plan, and no logic is added to
reach the figure.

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

## Sign-off

The project is judged by the machine's `signoff` command, which the project needs installed; only its verdict
SIGNOFF PASS signs a level off. Its configurations are `signoff/mmu_slice.toml` and `signoff/mmu_top.toml`, which
include the locked limits, `signoff/pending` lists every item that is not met yet with its figure, and
`runs/signoff.csv` holds the figures of the last recorded whole run.

What is closed:

- The slice: slice_route_9's whole `signoff` run says SIGNOFF PASS (28 checks pass), among them slack in every
  mode and corner, electrical, ir, drc, lvs, routing, mutants, gatesim, equiv, crossings and bench. It passed
  again in the build folder of top route 5, on the same GDS, which top route 6 is built on.
- The top's whole `signoff` run of top_route_6: 27 checks pass and none fails, among them slack in every mode and
  corner (setup +26.1 ps at SS, hold +7.9 ps at FF), electrical (slew, load and fanout), clocks with port skew,
  routing, lvs, levels, mutants, gatesim, equiv, crossings, power, macros, bench and coverage.
- Flat timing across both levels (`make flat-timing`) passes in every mode at SS and FF (flat_timing_4): the
  slice's views now carry the slice's OCV derates in their check arcs, which closed the 33 ps by which the top's
  run had read a west input into slice 7 better than flat timing (flat_timing_3).
- The IR map at 1.25 times the peak workload (`make ir-map`) passes on both rails and both levels, and each
  level's share of it (ir_map_3): the top's gap between slices 5 and 6 has its VSS straps joined again (6.11% in
  ir_map_2, 1.12% at worst in any gap now).
- `make signoff` from a clean checkout (signoff_make_1, at bf54a34) rebuilt both levels byte for byte as slice
  route 9 and top route 6 and ended with exit status 0: the slice's run said SIGNOFF PASS, the top's SIGNOFF OPEN
  on the same two 'tool:' rows, and every project script passed with its bad inputs failing. The script targets of
  bf54a34 ran nothing (a pattern rule on phony targets); the fix (fe33e4b) was pulled into the checkout during the
  top's flow, and the four-state check, which the first half had skipped, ran by hand.
- Release 1.1 (release_2): both `--release` runs at bf2c378 in the clean checkout, on the databases of
  signoff_make_1, with the figures of the runs before them; the slice's SIGNOFF PASS, the top's SIGNOFF FAIL only
  on its two 'tool:' rows, `record` passing at both levels. `make handoff` built every view there, and
  `make handoff-readback` read them back as a chip would, with every part passing (handoff_4).
- Mutants at the top: 28 of 30, control logic 20 of 20; the bridge's core reset rule kills the last control
  survivor (mutants_2).
- The pool exhaustion interrupt on RTL (eco_function_1, commit 8d17684): the eco variant's bench passes all 12 runs
  with the new cases, coverage is 100% of lines and branches, and mutants 28 of 30 and 20 of 20 in control logic,
  the two survivors being those of mutants_2. The model has one test a rule (`tests/model/test_pool_exhaustion.py`).
  The bench's races found the specification one cycle early on the broadcast free space, which was corrected.
- The ECO stage on the routed development top (metal_eco_1 to metal_eco_3): the wired netlist proved equal to the
  synthesized patched RTL at all 3,297 points (the unpatched base fails the same comparison), no cell added, moved
  or resized, and the changed nets routed alone (377 nets in 21 minutes at 4 threads). On top route 8e the change
  passes `slack`, `electrical`, `routing`, `frozen` (8 of 8), `equiv`, `rtl` and `drc` but for the top's 'tool:'
  row (metal_eco_3, 8ae3092), with 191
  spare gates (20 of them BUFx2) and 15 spare flops; on top route 8b it passed `lvs`, and `make handoff` and
  `make handoff-readback` passed on its databases (metal_eco_2).
- `make scan-flush`, `make bist-netlist`, `make routed-targets`, `make nested-macros` and `make four-state` pass
  on the final pair, and every project script fails on its bad inputs (netlist_checks_3, flat_timing_4,
  ir_map_3).
- CI (`.ci/run`) runs model tests, coverage, mutants, the four-state check, the slice placed with the flow and
  target checks, the top synthesized, and `signoff --early` at both levels (the top's on its netlist), in three
  parallel parts. With only the slice placed, the last landing's CI passed in 966 s, and a fresh clone at the
  release commit with an empty HOME passed in 936 s on an idle machine (ci_1, rehearsal 12). With the spares and
  the eco variant's design and bench as a fourth part, a fresh clone at 5136390 with an empty HOME passed in
  1,406 s beside a detailed route and a sign-off run (rehearsal 14, not on an idle machine), and at db77503, with
  `tests/eco` added, in 1,576 s at 4 cores on a machine loaded to about 20 on 15 cores (rehearsal 15).

What is open (the sign-off items among them with their figures in `signoff/pending`):

- Release 1.2 as a whole: one `make signoff` from a clean checkout that builds the base with spares (slice and
  top), the change on its routed top, every sign-off run and script on both, then the release runs, `make handoff`
  from the change's databases and `make handoff-readback`. The second attempt (signoff_make_3) built the base as
  asked (slice SIGNOFF PASS and its release run PASS; top SIGNOFF OPEN on its two 'tool:' rows only) and ran every
  step; it fails on the change's timing, the IR map and one bad-input test, below.
- The change's timing on the clean base (signoff_make_3): setup -139.8 ps at SS on 11 endpoints, the D cones of the
  new interrupt flops, and 10 slew pins on the patch's long nets and on base nets it loads; `frozen`, `equiv`,
  `rtl`, `routing`, `lvs`, `clocks` and `grid` pass. The patch met timing on top route 8e's base (metal_eco_3) and
  does not on this one: one flop's cone runs through spare gates in three band clusters, after the base's late
  write decode. Two trials of the patch's mapping (metal_eco_4: NAND and NOR only, -86.1 ps and 5 slew pins; the
  split cofactors kept, -132.4 ps; both, -502.8 ps) did not close it and are not committed.
- `make ir-map` on the clean base: VDD 3.617% in the gap between slices 5 and 6 (limit 3%, the top's share 2.375%),
  where the gap's VDD M6 strap got no joint to M8. Fixed in the grid script (807f75f): on a copy of the database
  with the joints the map reads 1.19%; the top has not been rebuilt with it.
- The routed-targets bad copy stopped on a dont_touch spare in signoff_make_3 (fixed in ef3857e, and its bad inputs
  fail as listed on that build's databases); `make routed-targets` itself passed.
- Top static drop (`ir`), a 'tool:' row: 2.70% VDD and 2.88% VSS against the top's share of 1.9% (judged again with
  signoff 1.6d on release 1.1's top at the start of the work on release 1.2, and on the clean tops of
  signoff_make_2 and signoff_make_3, 2.70% and 2.89%, each time with the same reason). The command adds
  the configured 1.0 mW of each register file to the macro's own Liberty power (5.84 mW on the workload), so every
  one of the 40 macros counts at 6.84 mW, 234 mW of the block's 351.4 mW, where the specification counts each at
  1.0 mW for IR analysis; it has no way to count a macro at a set power. At the specification's count the same
  drop is 0.90% and 0.96%. `make ir-map` stands in: it counts each macro at 1.0 mW, and reads the top's grid at
  1.191% and 1.327% against 2.375% at 1.25 times (ir_map_3; plan, Power basis of the figures above).
- Top drc, a 'tool:' row: M4.W.3 on the slices' via pads over the register files nested in them (613 markers on
  the 157 windows drawn in top route 6, and again 613 in the same new judgement; 466 on the clean tops of
  signoff_make_2 and signoff_make_3), which the command checks at the top without the register files' pins that
  it draws at the slice. `make nested-macros` stands in: it runs the kit's M4 width rules over the whole top with
  those pins drawn and finds no marker on top route 6's GDS.
- The slice's views' check arcs are scalar, taken at an ideal input slew; the top repairs setup to 10 ps to cover
  the slew it drives into the slices' inputs (about 5 ps in flat_timing_4).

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
