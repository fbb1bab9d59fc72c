{
  "top": "mmu_top",
  "files": [
    "rtl/mmu_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_32x46.sv",
    "rtl/slice_input.sv",
    "rtl/group_config.sv",
    "rtl/admission.sv",
    "rtl/group_counters.sv",
    "rtl/pool_delta.sv",
    "rtl/pause_generator.sv",
    "rtl/watchdog.sv",
    "rtl/slice_access.sv",
    "rtl/mbist_controller.sv",
    "rtl/mmu_slice.sv",
    "rtl/pool_accounting.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/register_file.sv",
    "rtl/slice_bridge.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/mmu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "axi_clk", "period_ns": 1.886, "target_ns": 1.886}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mmu_top_tb",
    "files": ["tb/mmu_top_tb.sv"],
    "inc": ["tb"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=admission",
      "+test=pause",
      "+test=watchdog",
      "+test=registers",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_length +seed=3",
      "+test=bist",
      "+test=bist_fault +stuck_macro=u_slice_0.*u_config.lookup[3],u_slice_1.*u_watchdog,u_slice_2.*u_config.lookup[0],u_slice_3.*u_config.lookup[1],u_slice_4.*u_config.lookup[2],u_slice_5.*u_config.lookup[3],u_slice_6.*u_watchdog,u_slice_7.*u_config.lookup[0] +stuck_bit=1000 +stuck_value=0",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/mmu_model.py",
  "macros": ["fakeregfile_32x46", "mmu_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/mmu_top/config.mk", "sdc": ["constraints/mmu_top.sdc"]},
  "goal": {"figure": "bench_enqueues_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
