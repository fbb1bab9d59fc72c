include = ["signoff/mmu_top.limits.toml", "signoff/mmu_top.sources.toml", "signoff/mmu_top.$variant.toml"]
name = "mmu_top-$variant"
patience = 4
related_clocks = [["clk", "axi_clk"]]

# VARIANTS
# base is the design laid out from the RTL, with its spare cells. eco is the metal-only change on a routed base,
# which the build no longer makes (signoff run signoff/mmu_top.toml -D variant=eco at the commit that the README
# names). Each variant's file gives its design, files and frozen table.
[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/mmu_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/mmu_top.sdc"]
vars = { MODE = "scan_shift" }

[[mode]]
name = "mbist"
sdc = ["constraints/mmu_top.sdc"]
vars = { MODE = "mbist" }

# PORT BUDGETS
# Ports that the specification's budgets leave out: the clocks' drivers, the ready flags with the east outputs,
# the interrupt with the AXI4-Lite outputs, the scan ports with the west and east budgets, and the resets, which
# are asynchronous at the pins and bounded by a max delay to their synchronizers.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "axi_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "slice_ready"
modes = ["func", "mbist"]
output_ns = [0.0, 0.425]
load_ff = 5

[[timing.port]]
name = "irq"
modes = ["func", "mbist"]
output_ns = [0.0, 0.945]
load_ff = 5

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

# In shift the functional ports keep their functional budgets, and none is below the west and east ones.
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# POWER
# The supplies are fed at the bump array (signoff/mmu_top.sources.toml). The register files sit inside the slices,
# whose power comes from their own sign-off run.

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

[[macro]]
name = "mmu_slice"
lef = "build/views/mmu_slice.lef"
gds = "build/mmu_slice/results/asap7/mmu_slice/base/6_final.gds"
lib = { slow = "build/views/mmu_slice_ss.lib", typical = "build/views/mmu_slice_tt.lib", fast = "build/views/mmu_slice_ff.lib" }

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func", "mbist"]
reason = "both resets may assert asynchronously at the pins and pass a two-flop synchronizer each"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "the interface specification (AXI4-Lite) ignores address bits 1:0 and both prot fields: every register is a 32-bit word and every access type is served alike"

# COVERAGE
[[coverage.exclude]]
module = "group_counters"
text = ["end else if (shared_over) begin"]
reason = """A group's S is part of its pool's use, and the shared rule admits only while \
S - min_guarantee <= 8 * (size - use). S therefore stays below 8/9 of the 20-bit pool size plus the min guarantee \
and the lag of the counters and the pool, at most about 940,200 cells, and the clamp at 1,048,575 is never reached \
from the pins."""

[[coverage.exclude]]
module = "mbist_controller"
text = ["default: begin"]
reason = "the state register resets to SWEEP and is only ever loaded with SWEEP, MARCH or IDLE, so code 3 never occurs"
