include = "signoff/mmu_slice.limits.toml"
design = "designs/mmu_slice.json"
patience = 3

[files]
synth = "build/mmu_slice/results/asap7/mmu_slice/base/1_2_yosys.v"
odb = "build/mmu_slice/results/asap7/mmu_slice/base/6_final.odb"
gds = "build/mmu_slice/results/asap7/mmu_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mmu_slice_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/mmu_slice_scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mmu_slice_mbist.sdc"]

# PORT BUDGETS
# The slice's own budgets, derived from the top's in the flow notes (Port budgets): 40 ps more than the top's on
# the west and east edges for the channel and its port buffer, and 450 ps on the band side.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "enq_*"
input_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "credit_*"
input_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "egress_*"
input_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "admit_*"
output_ns = [0.0, 0.465]
load_ff = 5

[[timing.port]]
name = "pause_*"
output_ns = [0.0, 0.465]
load_ff = 5

[[timing.port]]
name = "slice_ready"
output_ns = [0.0, 0.465]
load_ff = 5

[[timing.port]]
name = "watchdog_*"
output_ns = [0.0, 0.510]
load_ff = 5

[[timing.port]]
name = "pool_free*"
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "access_*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pool_delta*"
output_ns = [0.0, 0.450]
load_ff = 5

[[timing.port]]
name = "bist_*"
output_ns = [0.0, 0.450]
load_ff = 5

[[timing.port]]
name = "*_event"
output_ns = [0.0, 0.450]
load_ff = 5

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"

# POWER
# The specification counts each register file macro at 1.0 mW for IR analysis. The command adds this figure to the
# macro's own Liberty power (5.84 mW a macro on the workload) and has no way to count a macro at a set power, so
# power and ir here count each macro at 6.84 mW; the IR map (make ir-map) counts it at 1.0 mW.
[power]
macro_mw = { fakeregfile_32x46 = 1.0 }

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no logic that test mode changes: its clock gates open on scan_enable, and its reset and clock pass no bypass or mux; the pin is kept so that every slice takes the top's test interface as a whole"

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains stitched after global placement"

# COVERAGE
[[coverage.exclude]]
module = "group_counters"
text = ["end else if (shared_over) begin"]
reason = """The slice is tested inside the top, whose pool logic sends pool_free = size - use with each group's S \
part of use. The shared rule admits only while S - min_guarantee <= 8 * (size - use), so S stays below 8/9 of the \
20-bit pool size plus the min guarantee and the lag of the counters and the pool, at most about 940,200 cells, and \
the clamp at 1,048,575 is never reached."""

[[coverage.exclude]]
module = "mbist_controller"
text = ["default: begin"]
reason = "the state register resets to SWEEP and is only ever loaded with SWEEP, MARCH or IDLE, so code 3 never occurs"
