# wanganui-mmu

wanganui-mmu is the lossless buffer accounting unit of a 32-port 800G switch. For every arriving packet it decides
whether the shared buffer admits it, keeps the occupancy of every priority group, drives priority flow control
toward the link partners and watches the egress queues for pause storms. It is built in ASAP7 at 1.06 GHz as eight
identical accounting slices (`mmu_slice`, hardened once and placed eight times) and a top level (`mmu_top`) with the
shared pool logic, an AXI4-Lite register block and 40 register-file macros in all.

![The routed slice (slice route 6): macros at the north and south edges, M6 straps across](runs/slice_route_6.png)

The design is not signed off. RTL is frozen at commit 25b48da. The slice is routed to GDS at 53.8% utilization and
its whole `signoff` run is recorded; the top is routed and its whole run is the open work (see below for the state
of each). The die outline that 54% slice utilization gives is 159.852 x 481.86 um (77,026 um2), derived in the
plan (Outline at 54%).

## Targets and results

Figures come from the runs named in `runs/`, at the commit each names. `signoff` times with extracted parasitics,
5% OCV and the specification's uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps (1.06 GHz) | routed slice -27.3 ps, TNS -503.9 ps (`signoff` slack, 74 endpoints) | slice_route_5 (6d854a1) |
| hold at FF | no negative slack | routed slice +8.5 ps (`signoff` slack) | slice_route_5 (6d854a1) |
| AXI4-Lite clock | 1886 ps, divided and synchronous | timed in the top's placed run | top_place_1 |
| scan shift | 100 MHz | slice +9.0 ns at SS in scan_shift (`signoff` slack) | slice_route_4 (e51ad2a) |
| modes | func, scan_shift, mbist | all three timed by the whole `signoff` run of the slice | slice_route_5 |
| scan chains | at most 500 flops | slice 12 chains of 270 and 271; top 302, 302 (clk) and 93 (axi_clk) | slice_route_5, top_place_1 |
| enqueue to admit | at most 6 cycles | 5 cycles, an assertion in the bench | bench |
| enqueue to XOFF | at most 7 cycles | 6 cycles, an assertion in the bench | bench |
| pool state age | at most 8 cycles | 8 cycles, an assertion in the bench | bench |
| throughput (goal) | 15.89 enqueues per cycle | 16.000 (`FIGURE enqueues_per_cycle`) | bench, workload run |
| coverage | 90% of lines and branches | 100% and 100% at both levels, with three excluded points | coverage_1 |
| slice utilization | 54% routed | 53.8% (`signoff` placement figure) | slice_route_5 |
| static IR drop, slice (`signoff`) | at most 0.5% | 0.81% VDD, 0.83% VSS at the macros' clock buffers | slice_route_5 |
| static IR drop | 3% at 1.25 times peak | slice 1.51% VDD, 3.46% VSS with the top's drop; top's own band cells 5.07% and 6.34%, on the previous slice and the placed top | ir-map development run |
| plain channels | at most 12 um | 6.0 um columns, gaps between slices 2.9 to 3.1 um | routed-targets development run |
| SLVT share | at most 32% | slice 17.1%, top 11.6% (by count) | routed-targets development run |
| cells per slice (estimate) | 25,000 | 24,878 synthesized, 25,507 placed (`GROUPS_PER_PORT` = 5) | slice_route_5 |
| top cells (estimate) | 14,000 | 6,203 synthesized, 7,924 placed | top_place_1 |
| whole block (estimate) | 214,000 | 211,980 placed | slice_route_5, top_place_1 |

The top is well below its estimate of 14,000 cells. It holds every top unit of the plan, and no logic is added to
reach the figure.

## Sign-off

The project is judged by the machine's `signoff` command, which the project needs installed; only its verdict
SIGNOFF PASS signs a level off. Its configurations are `signoff/mmu_slice.toml` and `signoff/mmu_top.toml`, which
include the locked limits, `signoff/pending` lists every item that is not met yet with its figure, and
`runs/signoff.csv` holds the figures of the last recorded whole run.

What is closed:

- The slice's whole `signoff` run (slice_route_5): 25 checks pass, among them bench, coverage, mutants, gatesim
  (24 runs on the synthesized and final netlists), equiv, rtl, structure, crossings, placement, grid, macros,
  routing, clocks, electrical, corners, drc and lvs. Setup at SS and the static drop stay open.
- `signoff run --only lock,design,bench,coverage` passes at both levels, with mutants at the top (28 of 30 and 19 of
  20 caught). `signoff run --early` gives SIGNOFF PARTIAL at both levels on their placed databases.
- CI (`.ci/run`) passes in a fresh clone (runs/ci_1.rst, at c36e645; coverage has joined it since).
- The four-state reset run (`make four-state`) finds no unknown control output after the resets, and the scan flush
  (`make scan-flush`) passes every chain of the routed slice and of the placed top. Both fail on their bad inputs.
- The project's scripts for BIST on the netlist, flat timing, routed targets and the IR map exist, run, and fail
  on their bad inputs (`make bist-netlist-bad`, `flat-timing-bad`, `routed-targets-bad`, `ir-map-bad`).

What is open:

- Slice setup at SS (-27.3 ps on the counters' AND tree to the map-write refusal) and its static drop (0.81%
  against 0.5%, at the macros' clock buffers). Slice route 6 (30 ps setup margin, clock buffers off the macro
  halo) is the next figure.
- The top: routed with the top's own global route step, about 26 detailed-routing violations that do not converge
  (M7 against the supply stacks, M6 at the slices' east pins), GDS, and its whole `signoff` run.
- The project's scripts on the final databases of both levels, and the top's drop in the band in the IR map.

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
| `make four-state`, `make scan-flush`, `make bist-netlist`, `make flat-timing`, `make routed-targets`, `make ir-map` | the project's own checks; each has a `-bad` target that shows it failing on bad inputs |
| `make slice-count` | slice synthesis at every `GROUPS_PER_PORT` setting |
| `make slice-picture`, `make top-picture` | the layout pictures |
