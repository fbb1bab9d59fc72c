# wanganui-mmu

wanganui-mmu is the lossless buffer accounting unit of a 32-port 800G switch. For every arriving packet it decides
whether the shared buffer admits it, keeps the occupancy of every priority group, drives priority flow control
toward the link partners and watches the egress queues for pause storms. It is built in ASAP7 at 1.06 GHz as eight
identical accounting slices (`mmu_slice`, hardened once and placed eight times) and a top level (`mmu_top`) with the
shared pool logic, an AXI4-Lite register block and 40 register-file macros in all.

![The placed slice: macros in orange, cells in blue, M6 and M5 strap pairs in red and green](runs/slice_place_4.png)

The design is not signed off. Both levels are placed. The slice is routed to GDS with no routing violation, and
`signoff`'s layout and timing checks pass on it except setup, which misses by 46.4 ps at SS on clock-gate enables
behind the core reset (run slice_route_3). The top's routing and whole `signoff` runs are the next work.

## Targets and results

Figures come from the runs named in `runs/` at commit 3705368 (RTL and flow) unless the row says otherwise. Timing
at placement is on placement parasitics with ideal clocks, 5% OCV and the specification's uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps (1.06 GHz) | routed slice -46.4 ps, TNS -368.7 ps (`signoff` slack, 37 clock-gate enables); placed slice +5.2 ps; placed top +13.8 ps | slice_route_3 (c36e645), slice_place_4, top_place_1 |
| hold at FF | no negative slack | routed slice +6.9 ps (`signoff` slack) | slice_route_3 (c36e645) |
| AXI4-Lite clock | 1886 ps, divided and synchronous | timed in the top's placed run, within the +13.8 ps above | top_place_1 |
| scan shift | 100 MHz | mode constrained at 10 ns; `signoff --early` passes at both levels | slice_place_4, top_place_1 |
| uncertainty | 30 ps setup, 8 ps hold | in every mode's SDC; `signoff --early` sdc check passes | slice_place_4, top_place_1 |
| port budgets | 380 / 425 / 470 / 945 ps | in the SDC at both levels; `signoff --early` sdc check passes | slice_place_4, top_place_1 |
| modes | func, scan_shift, mbist | all three constrained at both levels | slice_place_4, top_place_1 |
| scan chains | at most 500 flops | slice 12 chains of 267 and 268; top 302, 302 (clk) and 93 (axi_clk) | slice_place_4, top_place_1 |
| enqueue to admit | at most 6 cycles | 5 cycles, an assertion in the bench | bench |
| enqueue to XOFF | at most 7 cycles | 6 cycles, an assertion in the bench | bench |
| pool state age | at most 8 cycles | 8 cycles, an assertion in the bench | bench |
| throughput (goal) | 15.89 enqueues per cycle | 16.000 (`FIGURE enqueues_per_cycle`) | bench, workload run |
| slice utilization | 54% routed | 50.0% routed (`signoff` placement figure) | slice_route_3 (c36e645) |
| plain channels | at most 12 um | 6.0 um columns, gaps between slices 0.6 to 5.9 um | top_place_1 |
| SLVT share | at most 32% | slice 18.3%, top 11.6% (placed) | slice_place_4, top_place_1 |
| static IR drop | 3% at 1.25 times peak | not run | |
| cells per slice (estimate) | 25,000 | 24,533 synthesized, 24,350 placed (`GROUPS_PER_PORT` = 5) | slice_count, slice_place_4 |
| top cells (estimate) | 14,000 | 6,203 synthesized, 7,924 placed | top_place_1 |
| whole block (estimate) | 214,000 | 202,724 placed | slice_place_4, top_place_1 |

The top is well below its estimate of 14,000 cells. It holds every top unit of the plan, and no logic is added to
reach the figure.

## Sign-off

The project is judged by the machine's `signoff` command, which the project needs installed; only its verdict
SIGNOFF PASS signs a level off. Its configurations are `signoff/mmu_slice.toml` and `signoff/mmu_top.toml`, which
include the locked limits, and `signoff/pending` lists every item that is not met yet with its figure.

What is closed:

- `signoff run --only lock,design,bench` passes at both levels. The slice is tested where it stands, in the top's
  bench.
- `signoff run --early` gives SIGNOFF PARTIAL (nothing failed) at both levels on their placed databases.
- CI (`.ci/run`) passes in a fresh clone in about 15 minutes at four cores (runs/ci_1.rst, commit c36e645).
- Placed setup timing meets the clock at both levels.
- The four-state reset run (`make four-state`, Icarus) finds no unknown control output after the resets, together
  or in either order, and `make four-state-bad` shows it failing on bad inputs.
- `make scan-flush` shifts a marked pattern through all 12 chains of the routed slice and all 99 chains of the
  placed top (with the routed slice's netlist), and `make scan-flush-bad` shows it failing on bad inputs.

What is open: the slice's setup miss on the clock-gate enables (slice_route_3), the macros' clock pins on the flops'
tree, the top's tree, routing and GDS, hand-off views from the routed slice, the whole `signoff`
run in every mode and corner, and the project's own scripts that need a routed design (BIST on the
netlist, flat timing, utilization and channel widths on the routed design, IR map). `signoff/pending` gives each item.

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
| `make ci` | model tests, `signoff` lock, design and bench at both levels with mutants at the top, both levels placed, the flow and target checks with their bad-input tests, and `signoff --early` at both levels |
| `make slice-place` | the slice through detailed placement (`NUM_CORES`, default 8) |
| `make top-place TOP_SLICE_STAGE=3_place` | the top through placement, with slice views from the placed slice |
| `make slice-count` | slice synthesis at every `GROUPS_PER_PORT` setting |
| `make slice-picture`, `make top-picture` | the layout pictures |
