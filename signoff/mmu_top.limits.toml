kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func", "mbist"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "enq_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "credit_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "egress_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "admit_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.425]
load_ff = 5

[[timing.port]]
name = "pause_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.425]
load_ff = 5

[[timing.port]]
name = "watchdog_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.470]
load_ff = 5

[[timing.port]]
name = "s_axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.945]
output_ns = [0.0, 0.945]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_enqueues_per_cycle"
min = 15.89

[[goal]]
figure = "die_area_um2"
max = 77027.0
