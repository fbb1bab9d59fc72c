# wanganui-mmu

wanganui-mmu is the lossless buffer accounting unit of a 32-port 800G switch. For every arriving packet it decides
whether the shared buffer admits it, keeps the occupancy of every priority group, drives priority flow control
toward the link partners and watches the egress queues for pause storms. It is built in ASAP7 at 1.06 GHz as eight
identical accounting slices (`mmu_slice`, hardened once and placed eight times) and a top level (`mmu_top`) with the
shared pool logic, an AXI4-Lite register block and 40 register-file macros in all.

![The routed slice (slice route 8): macros at the north and south edges, M6 straps across](runs/slice_route_8.png)

The design is not signed off. RTL is frozen at commit 25b48da. The slice as the flow builds it at commit 6ff666b
(slice route 8) passes every `signoff` check but one: static drop on VSS, 0.53343% against 0.5%, at a clock buffer
in the rows beside a register-file pair. The top of slice route 7's views (top route 3, commit 6ff666b, then the
route ECO of top_eco_1) meets setup and hold at every corner and has an LVS-clean layout; four band-station inputs
over the slew limit, one router violation and the static drop are open. The top's share of the static drop (1.9%)
cannot be met with the required 50 um bump array by our own arithmetic (plan, Expected drop of the top). The die
outline that 54% slice utilization gives is 159.852 x 481.86 um (77,026 um2), derived in the plan (Outline at 54%).

## Targets and results

Figures come from the runs named in `runs/`, at the commit each names. Slice figures are from slice route 8 and top figures from top route 3 and its ECO (this README's commit records
them); `make routed-targets` and `make scan-flush` ran on slice route 7 and the top after the ECO. `signoff` times with extracted parasitics,
5% OCV and the specification's uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps (1.06 GHz) | slice +2.5 ps (`signoff` slack); top +35.4 ps | slice_route_8, top_eco_1 (6ff666b and the ECO stage) |
| hold at FF | no negative slack | slice +6.8 ps; top +5.5 ps (-6.3 ps before the ECO) | slice_route_8, top_eco_1 |
| AXI4-Lite clock | 1886 ps, divided and synchronous | top: axi_clk flops -6.5 ps against the clk flops after the tree; no axi_clk path among the setup misses | top_route_1 |
| scan shift | 100 MHz | slice +9.0 ns at SS in scan_shift (`signoff` slack) | slice_route_4 |
| modes | func, scan_shift, mbist | all three timed by the whole `signoff` runs of both levels | slice_route_6, top_route_1 |
| scan chains | at most 500 flops | slice 12 chains of 270 and 271; top 3 chains of 93 to 306 and 96 through the slices; every chain flushed on the final netlists (99 chains, 26,656 flops) | routed-targets, scan-flush on slice_route_7 and top_eco_1 |
| enqueue to admit | at most 6 cycles | 5 cycles, an assertion in the bench | bench |
| enqueue to XOFF | at most 7 cycles | 6 cycles, an assertion in the bench | bench |
| pool state age | at most 8 cycles | 8 cycles, an assertion in the bench | bench |
| throughput (goal) | 15.89 enqueues per cycle | 16.000 (`FIGURE enqueues_per_cycle`) | bench, workload run |
| coverage | 90% of lines and branches | 100% and 100% at both levels, with three excluded points | coverage_1 |
| slice utilization | 54% routed | 54.2% (`signoff` placement figure) | slice_route_7 |
| static IR drop, slice (`signoff`) | at most 0.5% | 0.312% VDD, 0.53343% VSS at a clock buffer beside a register-file pair | slice_route_8 |
| static IR drop, top (`signoff`) | at most 1.9% (the top's share) | 2.70% VDD, 2.88% VSS at the slices | top_route_3 |
| static IR drop | 3% at 1.25 times peak | slices 1.38% VDD, 1.70% VSS with the top's drop; the top's own cells 7.72% and 6.49% in the east column (`make ir-map`) | ir_map_1 |
| plain channels | at most 12 um | 6.0 um columns, gaps between slices 2.87 to 3.06 um (`make routed-targets`) | top_route_1 |
| SLVT share | at most 32% | slice 17.9%, top 7.2% by count (`make routed-targets`) | slice_route_7, top_eco_1 |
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

- The slice's whole `signoff` run (slice_route_8, recorded in `runs/signoff.csv`): 26 checks pass, among them
  slack in every mode and corner, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement,
  grid, macros, routing, clocks, drc and lvs. Every slew, load and fanout item passes; the electrical check failed
  only on its stale pending row, now removed.
- The top's whole `signoff` run of top_route_3 (recorded in `runs/signoff.csv`): 22 checks pass, among them
  setup in every mode and corner, clocks, macros, crossings, mutants, gatesim, equiv, bench and coverage, and LVS
  finds no short. After the route ECO (top_eco_1) slack passes in every mode and corner, and lvs and clocks pass.
- Mutants at the top: 28 of 30, control logic 20 of 20; the bridge's core reset rule kills the last control
  survivor (mutants_2).
- CI (`.ci/run`) runs model tests, coverage, mutants, the four-state check, both levels placed with the flow and
  target checks, and `signoff --early` at both levels. The last landing's CI passed in 1,654 s, over the 20 minutes
  that the release asks for.
- `make routed-targets`, `make scan-flush` and `make bist-netlist` pass on slice route 7 and the top after the ECO,
  `make nested-macros` on top route 3, and `make four-state` on the RTL. Every project script fails on its bad
  inputs. Flat timing of the same pair shows no miss at SS in any mode or in func at FF (flat_timing_2); scan_shift
  and mbist at FF were not run.

What is open (each with its figure in `signoff/pending`):

- Slice: static drop on VSS 0.53343% against 0.5% at a clock buffer in the rows east of a register-file pair,
  where the macro halo drops a core M5 strap (slice_route_8). The register files' own nodes, the worst in
  slice_route_7, now read 2.40 mV at most.
- Top (top_eco_1): four band-station inputs over the slew limit (worst 451.8 ps), which the ECO's repair does not
  see, and one router violation at slice 2's band-side edge. The top is built on slice route 7, so its `levels`
  check stays open until a top is built on a slice that passes.
- Top drc: M4.W.3 on the slices' via pads over the register files nested in them (564 markers), which the
  command checks at the top without the register files' pins that it draws at the slice. The row in
  `signoff/pending` starts with 'tool:', and `make nested-macros` stands in: it runs the kit's M4 width rules over
  the whole top with those pins drawn and found no marker on the GDS of top_route_2 or top_route_3.
- Top static drop: `signoff` reads 2.70% VDD and 2.88% VSS (top_route_3), and the plan works out 2.2% and 2.9%
  for the top alone at the workload's power against its share of 1.9%, set by the 50 um bump array and the M8 and
  M9 sheet resistance, whatever joins the slices to M8.
- The IR map has not been run on the latest databases, flat timing misses two sessions, and the release (v1.0) is
  not made; the hand-off views have not been built from these databases.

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
