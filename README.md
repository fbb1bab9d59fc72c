# wanganui-mmu

wanganui-mmu is the lossless buffer accounting unit of a 32-port 800G switch. For every arriving packet it decides
whether the shared buffer admits it, keeps the occupancy of every priority group, drives priority flow control
toward the link partners and watches the egress queues for pause storms. It is built in ASAP7 at 1.06 GHz as eight
identical accounting slices (`mmu_slice`, hardened once and placed eight times) and a top level (`mmu_top`) with the
shared pool logic, an AXI4-Lite register block and 40 register-file macros in all.

![The routed top (top route 5): eight slices in two stacks around the pool band, AXI4-Lite pins on the north edge](runs/top_route_5.png)

Release 1.0 is commit 93cbfb6 (tag `v1.0`). It is made from the best routed databases and is not signed off as a
whole: the slice passes, and the top has two open sign-off items and misses two of the project's own checks, all
named below. Its release runs say SIGNOFF PASS for the slice (29 checks) and SIGNOFF FAIL for the top, on exactly
its two pending rows (28 checks pass). `runs/release_1.rst` names the runs behind every figure and every check
that was not run.

The slice is signed off: its whole `signoff` run says SIGNOFF PASS with all 28 applicable checks (slice route 9).
The top is not: its whole run on top route 5 says SIGNOFF OPEN with 27 checks passing and none failing, and two
items open. One is the top's static drop against its 1.9% share, which our own arithmetic shows the required 50 um
bump array cannot meet (plan, Expected drop of the top); the other is one drc rule that the command misreads on
the register files nested in the slices (a 'tool:' row, with `make nested-macros` standing in). Our own flat
timing across the hierarchy misses setup at SS by 27.3 ps on one west input into slice 7 (flat_timing_3), and our
IR map at 1.25 times the peak workload fails on VSS in one gap between slices (ir_map_2). RTL is
frozen at commit 25b48da. The die outline that 54% slice utilization gives is 159.852 x 481.86 um (77,026 um2),
derived in the plan (Outline at 54%).

## Targets and results

Figures come from the runs named in `runs/`, at the commit each names. Slice figures are from slice route 9 and
top figures from top route 5 after its route ECO 2, whose whole `signoff` runs are recorded in `runs/signoff.csv`
at this README's commit; the project's own checks ran on the same pair (netlist_checks_2, flat_timing_3).
`signoff` times with extracted parasitics, 5% OCV and the specification's uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps (1.06 GHz) | slice +2.1 ps and top +6.0 ps (`signoff` slack); flat across both levels -27.3 ps on 30 endpoints in slice 7 (`make flat-timing`) | slice_route_9, top_route_5, flat_timing_3 |
| hold at FF | no negative slack | slice +6.4 ps; top +12.2 ps; flat +6.4 ps in every mode | slice_route_9, top_route_5, flat_timing_3 |
| AXI4-Lite clock | 1886 ps, divided and synchronous | top: axi_clk port registers within 2.0 ps of their mean and no axi_clk miss in any mode | top_route_5 |
| scan shift | 100 MHz | slice +9.06 ns at SS in scan_shift (`signoff` slack); top +298.7 ps, on the reset input's 943 ps bound, the rest more; flat +293.7 ps | slice_route_9, top_route_5, flat_timing_3 |
| modes | func, scan_shift, mbist | all three timed by the whole `signoff` runs of both levels and by flat timing | slice_route_9, top_route_5, flat_timing_3 |
| scan chains | at most 500 flops | slice 12 chains of 270 and 271; top 3 chains of 93 to 306 and 96 through the slices; every chain flushed on the final netlists (99 chains, 26,656 flops) | netlist_checks_2 |
| enqueue to admit | at most 6 cycles | 5 cycles, an assertion in the bench | bench |
| enqueue to XOFF | at most 7 cycles | 6 cycles, an assertion in the bench | bench |
| pool state age | at most 8 cycles | 8 cycles, an assertion in the bench | bench |
| throughput (goal) | 15.89 enqueues per cycle | 16.000 (`FIGURE enqueues_per_cycle`) | bench, workload run |
| coverage | 90% of lines and branches | 100% and 100% at both levels, with three excluded points | coverage_1 |
| slice utilization | 54% routed | 53.94% (`make routed-targets`) | netlist_checks_2 |
| static IR drop, slice (`signoff`) | at most 0.5% | 0.309% VDD, 0.343% VSS at a register file | slice_route_9 |
| static IR drop, top (`signoff`) | at most 1.9% (the top's share) | 2.70% VDD at slice 7, 2.88% VSS at slice 3, with the slices at their own run's power | top_route_5 |
| static IR drop | 3% at 1.25 times peak | `make ir-map` fails: VSS 6.11% at a band station in the gap between slices 5 and 6; VDD 1.58% in a slice with the top's drop, on a slice power of 15.7 mW against sign-off's 43.41 mW | ir_map_2 |
| plain channels | at most 12 um | 6.0 um columns, gaps between slices 2.87 to 3.06 um (`make routed-targets`) | netlist_checks_2 |
| SLVT share | at most 32% | slice 17.9%, top 6.9% by count (`make routed-targets`) | netlist_checks_2 |
| cells per slice (estimate) | 25,000 | 24,878 synthesized, 25,610 routed (`GROUPS_PER_PORT` = 5) | slice_route_9, netlist_checks_2 |
| top cells (estimate) | 14,000 | 6,204 synthesized, 11,987 routed (`make routed-targets`) | top_route_5, netlist_checks_2 |
| whole block (estimate) | 214,000 | 216,867 routed | netlist_checks_2 |
| power at the peak workload | for information | 351.2 mW at TT, 43.41 mW a slice (`signoff` power) | top_route_5, slice_route_9 |

The top is well below its estimate of 14,000 cells. It holds every top unit of the plan, and no logic is added to
reach the figure.

## Hand-off views

`make handoff` builds, from the final databases of both levels, the views that chip integration takes into
`build/handoff`: GDS of both levels (the top's with the slice merged in), LEF abstracts, Liberty at SS, TT and FF
written from the extracted routed databases, the final netlists with scan, SPEF, the SDC of each level in each
mode, and `listing.txt` with each file's sha256 and the commit it was built at. None of these files is committed.
`doc/integration.rst` is written for the chip team: outline, pins, layers, bumps and rails, supply figures, clocks,
resets, port budgets, test access, the pool sizing rule and the known limits of the views (the register-file macro
has a typical view only, so every timing view is an estimate). `make handoff` built all 20 views and the
listing from slice route 9 and top route 5 in about 3 minutes (handoff_2).

## Sign-off

The project is judged by the machine's `signoff` command, which the project needs installed; only its verdict
SIGNOFF PASS signs a level off. Its configurations are `signoff/mmu_slice.toml` and `signoff/mmu_top.toml`, which
include the locked limits, `signoff/pending` lists every item that is not met yet with its figure, and
`runs/signoff.csv` holds the figures of the last recorded whole run.

What is closed:

- The slice: slice_route_9's whole `signoff` run says SIGNOFF PASS (28 checks pass), among them slack in every
  mode and corner, electrical, ir, drc, lvs, routing, mutants, gatesim, equiv, crossings and bench. It passed
  again in the build folder of top route 5, on the same GDS.
- The top's whole `signoff` run of top_route_5: 27 checks pass and none fails, among them slack in every mode and
  corner, electrical (slew, load and fanout), clocks with port skew, routing, lvs, levels, mutants, gatesim,
  equiv, crossings, power, macros, bench and coverage.
- Mutants at the top: 28 of 30, control logic 20 of 20; the bridge's core reset rule kills the last control
  survivor (mutants_2).
- `make scan-flush`, `make bist-netlist`, `make routed-targets`, `make nested-macros` and `make four-state` pass
  on the final pair, and every project script fails on its bad inputs (netlist_checks_2).
- CI (`.ci/run`) runs model tests, coverage, mutants, the four-state check, both levels placed with the flow and
  target checks, and `signoff --early` at both levels, in three parallel parts; the top's placement now starts
  from the globally placed slice. In a fresh clone at the release commit with an
  empty HOME, on an idle machine at the default 8 cores, it passed in 19 min 40 s (ci_1, rehearsal 7), inside the
  20 minutes that the release asks for by 20 s; the last landing's CI, with the previous order, took 1,560 s.

What is open (each with its figure in `signoff/pending`):

- Top static drop (`ir`): 2.70% VDD and 2.88% VSS against the top's share of 1.9%, with every slice pin joined.
  The plan works out 2.2% and 2.9% for the top alone, set by the required 50 um bump array and the M8 and M9 sheet
  resistance, so a denser bump array or another share is a requirement decision.
- Top drc: M4.W.3 on the slices' via pads over the register files nested in them (523 markers on the 157 windows
  drawn), which the command checks at the top without the register files' pins that it draws at the slice. The
  row starts with 'tool:', and `make nested-macros` stands in: it runs the kit's M4 width rules over the whole top
  with those pins drawn and finds no marker on top route 5's GDS.
- Flat timing (`make flat-timing`): setup -27.3 ps at SS in func and mbist on 30 endpoints in slice 7, all behind
  the west port `credit_valid[15]` and two hold buffers. The sign-off run times the same path at +6.0 ps through
  the slice's Liberty view, whose check arcs the top's OCV derates do not reach (flat_timing_3). Hold and
  scan_shift pass in every corner.
- IR map at 1.25 times the peak workload (`make ir-map`): VSS 6.11% at one band station in the gap between slices
  5 and 6, against 3%, where the strap-end step cut 17 M5 VSS straps 44 nm short of the gap's only M6 VSS strap;
  VDD 1.58% within it, but the map draws 15.7 mW a slice from the top's workload where sign-off counts 43.41 mW,
  so its pass on VDD is not a showing that the target is met (ir_map_2).
- A `make signoff` from a clean checkout has not been run: the databases of this release were built stage by stage
  with stops between stages, and the top's global and detailed route predate the far-load lookup fix that its route
  ECO applied (top_route_5).

## Layout

- `rtl/` SystemVerilog, one module per file; `sim/` the register-file macro model used by every simulation.
- `tb/` the self-checking top testbench; `model/` the Python reference model and `tests/model/` its tests.
- `constraints/` SDC by mode and level; `flow/` the Tcl flow library and each level's hook scripts.
- `doc/` the plan (the specification with floorplan and clocking), the interface specification, the integration
  notes, the review table and the flow notes.
- `runs/` the table of runs and a record of each run that decided something.

## Use

The installed OpenROAD flow scripts (`FLOW_HOME`, default `/opt/orfs/flow`), Yosys, OpenROAD, Verilator, KLayout
and `signoff` are needed. `build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `.ci/run` | the CI test: installs pytest and runs `make ci` |
| `make ci` | model tests, `signoff` lock, design, bench and coverage at both levels with mutants at the top, both levels placed, the flow and target checks with their bad-input tests, and `signoff --early` at both levels |
| `make` | both levels to GDS: the slice, its views (one corner a session), then the top (`NUM_CORES`, default 8) |
| `make signoff` | everything `make` builds, the whole `signoff` run at both levels (slice first, `--record`), then every project script and its bad-input test |
| `make slice-place`, `make slice-gds` | the slice through detailed placement, or to GDS |
| `make views` | the slice's LEF abstract and its Liberty views at SS, TT and FF from the routed slice |
| `make top-place`, `make top-gds` | the top through placement, or to GDS (`TOP_SLICE_STAGE=3_place` takes views from the placed slice) |
| `make four-state`, `make scan-flush`, `make bist-netlist`, `make flat-timing`, `make routed-targets`, `make ir-map`, `make nested-macros` | the project's own checks; each has a `-bad` target that shows it failing on bad inputs |
| `make handoff` | the hand-off views of both final databases in `build/handoff`: GDS, LEF abstracts, Liberty at SS, TT and FF, netlists, SPEF, SDC of every mode, and a listing with checksums and the commit (doc/integration.rst) |
| `make slice-count` | slice synthesis at every `GROUPS_PER_PORT` setting |
| `make slice-picture`, `make top-picture` | the layout pictures |
