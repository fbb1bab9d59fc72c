# wanganui-mmu

wanganui-mmu is the lossless buffer accounting unit of a 32-port 800G switch. For every arriving packet it decides
whether the shared buffer admits it, keeps the occupancy of every priority group, drives priority flow control
toward the link partners and watches the egress queues for pause storms. It is built in ASAP7 at 1.06 GHz as eight
identical accounting slices (`mmu_slice`, hardened once and placed eight times) and a top level (`mmu_top`) with the
shared pool logic, an AXI4-Lite register block and 40 register-file macros in all.

![The routed top (top route 4): eight slices in two stacks around the pool band, AXI4-Lite pins on the north edge](runs/top_route_4.png)

The design is not signed off as a whole. RTL is frozen at commit 25b48da. The slice is signed off: slice route 9
(flow at commit d7ba552, sign-off run at 97117d3) gives SIGNOFF PASS with all 28 applicable checks. The top of
top route 4 (flow at cf5f37e, built on slice route 8's views) meets setup and hold at every corner, has no slew
miss and no router violation, and its layout is LVS clean. Open at the top: the port skew of one register, whose
cause is fixed in the tree step since; the static drop against the top's 1.9% share, which our own arithmetic
shows the required 50 um bump array cannot meet (plan, Expected drop of the top); one drc rule that the command
misreads on the nested register files (a 'tool:' row); and `levels`, since no top is built on slice route 9 yet.
The die outline that 54% slice utilization gives is 159.852 x 481.86 um (77,026 um2), derived in the plan
(Outline at 54%).

## Targets and results

Figures come from the runs named in `runs/`, at the commit each names. Slice figures are from slice route 9 and
top figures from top route 4, both recorded in `runs/signoff.csv` at this README's commit; `make routed-targets`,
`make scan-flush` and `make bist-netlist` last ran on slice route 7 and the top after top_eco_1 (netlist_checks_1).
`signoff` times with extracted parasitics, 5% OCV and the specification's uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps (1.06 GHz) | slice +2.1 ps (`signoff` slack); top +24.2 ps | slice_route_9, top_route_4 |
| hold at FF | no negative slack | slice +6.4 ps; top +7.2 ps | slice_route_9, top_route_4 |
| AXI4-Lite clock | 1886 ps, divided and synchronous | top: axi_clk flops -6.5 ps against the clk flops after the tree; no axi_clk path among the setup misses | top_route_1 |
| scan shift | 100 MHz | slice +9.0 ns at SS in scan_shift (`signoff` slack) | slice_route_4 |
| modes | func, scan_shift, mbist | all three timed by the whole `signoff` runs of both levels | slice_route_6, top_route_1 |
| scan chains | at most 500 flops | slice 12 chains of 270 and 271; top 3 chains of 93 to 306 and 96 through the slices; every chain flushed on the final netlists (99 chains, 26,656 flops) | netlist_checks_1 (slice_route_7, top_eco_1) |
| enqueue to admit | at most 6 cycles | 5 cycles, an assertion in the bench | bench |
| enqueue to XOFF | at most 7 cycles | 6 cycles, an assertion in the bench | bench |
| pool state age | at most 8 cycles | 8 cycles, an assertion in the bench | bench |
| throughput (goal) | 15.89 enqueues per cycle | 16.000 (`FIGURE enqueues_per_cycle`) | bench, workload run |
| coverage | 90% of lines and branches | 100% and 100% at both levels, with three excluded points | coverage_1 |
| slice utilization | 54% routed | 54.2% (`signoff` placement figure) | slice_route_7 |
| static IR drop, slice (`signoff`) | at most 0.5% | 0.309% VDD, 0.343% VSS at a register file | slice_route_9 |
| static IR drop, top (`signoff`) | at most 1.9% (the top's share) | 2.70% VDD, 2.88% VSS at the slices with their power; 2.28% VSS from the top's own cells alone | top_route_3, top_route_4 |
| static IR drop | 3% at 1.25 times peak | slices 1.38% VDD, 1.70% VSS with the top's drop; the top's own cells 7.72% and 6.49% in the east column (`make ir-map`) | ir_map_1 |
| plain channels | at most 12 um | 6.0 um columns, gaps between slices 2.87 to 3.06 um (`make routed-targets`) | top_route_1 |
| SLVT share | at most 32% | slice 17.9%, top 7.2% by count (`make routed-targets`) | netlist_checks_1 (slice_route_7, top_eco_1) |
| cells per slice (estimate) | 25,000 | 24,878 synthesized, 25,849 placed and routed (`GROUPS_PER_PORT` = 5) | slice_route_7 |
| top cells (estimate) | 14,000 | 6,204 synthesized, 11,519 routed, 1,775 of them hold buffers (`make routed-targets`) | top_eco_1 |
| whole block (estimate) | 214,000 | 218,311 routed | slice_route_7, top_eco_1 |

The top is well below its estimate of 14,000 cells. It holds every top unit of the plan, and no logic is added to
reach the figure.

## Sign-off

The project is judged by the machine's `signoff` command, which the project needs installed; only its verdict
SIGNOFF PASS signs a level off. Its configurations are `signoff/mmu_slice.toml` and `signoff/mmu_top.toml`, which
include the locked limits, `signoff/pending` lists every item that is not met yet with its figure, and
`runs/signoff.csv` holds the figures of the last recorded whole run.

What is closed:

- The slice: slice_route_9's whole `signoff` run says SIGNOFF PASS (28 checks pass, recorded in
  `runs/signoff.csv`), among them slack in every mode and corner, electrical, ir, drc, lvs, routing, mutants,
  gatesim, equiv, crossings and bench.
- The top's whole `signoff` run of top_route_4 (recorded in `runs/signoff.csv`): 23 checks pass, among them slack
  in every mode and corner, lvs, mutants, gatesim, equiv, crossings, macros, bench and coverage. Every slew, load
  and fanout item and every routing item passes; those two checks failed only on their stale pending rows, now
  removed.
- Mutants at the top: 28 of 30, control logic 20 of 20; the bridge's core reset rule kills the last control
  survivor (mutants_2).
- CI (`.ci/run`) runs model tests, coverage, mutants, the four-state check, both levels placed with the flow and
  target checks, and `signoff --early` at both levels, now in three parallel parts. The last landing's CI passed
  in 1,515 s, over the 20 minutes that the release asks for; the new split has not been timed on an idle machine.
- `make routed-targets`, `make scan-flush` and `make bist-netlist` pass on slice route 7 and the top after the ECO
  (netlist_checks_1), `make nested-macros` on top route 3, and `make four-state` on the RTL. Every project script
  fails on its bad inputs. Flat timing of the same pair shows no miss at SS in any mode or in func at FF
  (flat_timing_2); scan_shift and mbist at FF were not run. `make handoff` builds every view from a pair of final
  databases (handoff_1, a trial on slice route 7 and top route 3).

What is open (each with its figure in `signoff/pending`):

- Top clocks (top_route_4): port skew 56.7 ps against 47.15 ps at one port register, under a register-tree
  buffer that the legalizer left 70 um from its flops. The tree step now moves such buffers (16efe14); no routed
  top has that change yet.
- Top `levels`: the recorded top is built on slice route 8, whose GDS no passing run judged and whose LEF differs
  from route 9's. Top route 5, on slice route 9's views with the tree fix, was stopped in its route ECO (hold +10.5
  ps at FF on extracted wires before the ECO); it has no sign-off run yet (top_route_5).
- Top drc: M4.W.3 on the slices' via pads over the register files nested in them (478 markers in top_route_4),
  which the command checks at the top without the register files' pins that it draws at the slice. The row in
  `signoff/pending` starts with 'tool:', and `make nested-macros` stands in: it runs the kit's M4 width rules over
  the whole top with those pins drawn and found no marker on the GDS of top_route_2 or top_route_3.
- Top static drop: `signoff` reads 2.70% VDD and 2.88% VSS with the slices' power (top_route_3), and the plan
  works out 2.2% and 2.9% for the top alone at the workload's power against its share of 1.9%, set by the 50 um
  bump array and the M8 and M9 sheet resistance. In top_route_4 the slices drew no power (no passing run of its
  slice GDS), and the top's own cells alone read 2.28% on VSS in a gap between slices.
- The IR map and the project scripts have not been run on the latest databases, flat timing misses two
  sessions, and the release (v1.0) is not made.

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
