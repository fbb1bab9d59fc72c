# wanganui-mmu

wanganui-mmu is the lossless buffer accounting unit of a 32-port 800G switch. For every arriving packet it decides
whether the shared buffer admits it, keeps the occupancy of every priority group, drives priority flow control
toward the link partners and watches the egress queues for pause storms. It is built in ASAP7 at 1.06 GHz as eight
identical accounting slices (`mmu_slice`, hardened once and placed eight times) and a top level (`mmu_top`) with the
shared pool logic, an AXI4-Lite register block and 40 register-file macros in all.

![The routed slice (slice route 7): macros at the north and south edges, M6 straps across](runs/slice_route_7.png)

The design is not signed off. RTL is frozen at commit 25b48da. The slice of slice route 7 (commit 3ff0002) passes
every `signoff` check but two: static drop on VSS (0.50043% against 0.5%, at one register-file macro) and slew on
extracted wires (46 pins over at SS). The top was rebuilt from the committed scripts on that slice's views as top
route 3 (commit 6ff666b): setup passes at every corner, and its figures are in runs/top_route_3. The top's share of the static drop (1.9%) cannot be met with the required 50 um bump array by our
own arithmetic (plan, Expected drop of the top). The die outline that 54% slice utilization gives is 159.852 x 481.86
um (77,026 um2), derived in the plan (Outline at 54%).

## Targets and results

Figures come from the runs named in `runs/`, at the commit each names. Slice figures are from slice route 7 (README
at the commit that records it); project scripts ran on the final databases of slice route 6 and top route 1. `signoff` times with extracted parasitics,
5% OCV and the specification's uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps (1.06 GHz) | slice +0.2 ps (`signoff` slack); top +35.5 ps | slice_route_7 (3ff0002), top_route_3 (6ff666b) |
| hold at FF | no negative slack | slice +5.4 ps; top -6.3 ps on 3 scan links inside the bridge | slice_route_7, top_route_3 |
| AXI4-Lite clock | 1886 ps, divided and synchronous | top: axi_clk flops -6.5 ps against the clk flops after the tree; no axi_clk path among the setup misses | top_route_1 |
| scan shift | 100 MHz | slice +9.0 ns at SS in scan_shift (`signoff` slack) | slice_route_4 |
| modes | func, scan_shift, mbist | all three timed by the whole `signoff` runs of both levels | slice_route_6, top_route_1 |
| scan chains | at most 500 flops | slice 12 chains of 270 and 271; top 3 chains of 93 to 306 and 96 through the slices; every chain flushed on the final netlists | routed-targets, scan-flush on top_route_1 |
| enqueue to admit | at most 6 cycles | 5 cycles, an assertion in the bench | bench |
| enqueue to XOFF | at most 7 cycles | 6 cycles, an assertion in the bench | bench |
| pool state age | at most 8 cycles | 8 cycles, an assertion in the bench | bench |
| throughput (goal) | 15.89 enqueues per cycle | 16.000 (`FIGURE enqueues_per_cycle`) | bench, workload run |
| coverage | 90% of lines and branches | 100% and 100% at both levels, with three excluded points | coverage_1 |
| slice utilization | 54% routed | 54.2% (`signoff` placement figure) | slice_route_7 |
| static IR drop, slice (`signoff`) | at most 0.5% | 0.424% VDD, 0.50043% VSS at the register-file macro u_config.lookup[0] | slice_route_7 |
| static IR drop, top (`signoff`) | at most 1.9% (the top's share) | 2.70% VDD, 2.88% VSS at the slices | top_route_3 |
| static IR drop | 3% at 1.25 times peak | slices 1.38% VDD, 1.70% VSS with the top's drop; the top's own cells 7.72% and 6.49% in the east column (`make ir-map`) | ir_map_1 |
| plain channels | at most 12 um | 6.0 um columns, gaps between slices 2.87 to 3.06 um (`make routed-targets`) | top_route_1 |
| SLVT share | at most 32% | slice 18.9%, top 9.9% by count (`make routed-targets`) | slice_route_6, top_route_1 |
| cells per slice (estimate) | 25,000 | 24,878 synthesized, 25,849 placed and routed (`GROUPS_PER_PORT` = 5) | slice_route_7 |
| top cells (estimate) | 14,000 | 6,203 synthesized, 8,299 routed | top_route_1 |
| whole block (estimate) | 214,000 | 214,723 routed | slice_route_6, top_route_1 |

The top is well below its estimate of 14,000 cells. It holds every top unit of the plan, and no logic is added to
reach the figure.

## Sign-off

The project is judged by the machine's `signoff` command, which the project needs installed; only its verdict
SIGNOFF PASS signs a level off. Its configurations are `signoff/mmu_slice.toml` and `signoff/mmu_top.toml`, which
include the locked limits, `signoff/pending` lists every item that is not met yet with its figure, and
`runs/signoff.csv` holds the figures of the last recorded whole run.

What is closed:

- The slice's whole `signoff` run (slice_route_7, recorded in `runs/signoff.csv`): 26 checks pass, among them
  slack in every mode and corner, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement,
  grid, macros, routing, clocks, drc and lvs.
- The top's whole `signoff` run of top_route_3 (recorded in `runs/signoff.csv`): 22 checks pass, among them
  setup in every mode and corner, clocks, macros, crossings, mutants, gatesim, equiv, bench and coverage, and LVS
  finds no short.
- Mutants at the top: 28 of 30, control logic 20 of 20; the bridge's core reset rule kills the last control
  survivor (mutants_2).
- CI (`.ci/run`) runs model tests, coverage, mutants, the four-state check, both levels placed with the flow and
  target checks, and `signoff --early` at both levels. It passed in a fresh clone at commit 9c56006 in about
  16 minutes (runs/ci_1.rst); it has not been run again since the top's repeater stations joined its placement.
- On the final databases of slice route 6 and top route 1: `make routed-targets`, `make bist-netlist` and
  `make scan-flush` passed. `make four-state` passes on the RTL. Every project script fails on its bad inputs.

What is open (each with its figure in `signoff/pending`):

- Slice: static drop on VSS 0.50043% against 0.5% at a register-file macro's own node, and slew on 46 pins at SS
  (48 at FF) on extracted wires (slice_route_7).
- Top (top_route_3): hold -6.3 ps at FF on three scan links inside the bridge, five band-station inputs over the
  slew limit (worst 451.8 ps), one router violation at slice 2's band-side edge.
- Top drc: M4.W.3 on the slices' via pads over the register files nested in them (564 markers), which the
  command checks at the top without the register files' pins that it draws at the slice. The row in
  `signoff/pending` starts with 'tool:', and `make nested-macros` stands in: it runs the kit's M4 width rules over
  the whole top with those pins drawn and found no marker on the GDS of top_route_2 or top_route_3.
- Top static drop: `signoff` reads 2.70% VDD and 2.88% VSS (top_route_3), and the plan works out 2.2% and 2.9%
  for the top alone at the workload's power against its share of 1.9%, set by the 50 um bump array and the M8 and M9 sheet resistance, whatever joins the slices to M8.
- The IR map, flat timing, scan flush and BIST on the netlist have not been run on slice route 7 or top route 3.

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
