// Accounting slice for four ports: admission, group counters, pause and watchdog.
module mmu_slice
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // WEST EDGE
  input  logic [LANES-1:0] enq_valid,
  input  logic [LANES-1:0][PORT_W-1:0] enq_port,
  input  logic [LANES-1:0][PRIORITY_W-1:0] enq_priority,
  input  logic [LANES-1:0][CELLS_W-1:0] enq_cells,
  input  logic [LANES-1:0] credit_valid,
  input  logic [LANES-1:0][PORT_W-1:0] credit_port,
  input  logic [LANES-1:0][PRIORITY_W-1:0] credit_priority,
  input  logic [LANES-1:0][CELLS_W-1:0] credit_cells,
  input  logic [LANES-1:0] credit_headroom,
  input  logic [QUEUES-1:0] egress_paused,

  // EAST EDGE
  output logic [LANES-1:0] admit_valid,
  output logic [LANES-1:0] admit_accept,
  output logic [LANES-1:0] admit_headroom,
  output logic [PORTS-1:0] pause_valid,
  output logic [PORTS-1:0][PRIORITIES-1:0] pause_xoff,
  output logic [QUEUES-1:0] watchdog_storm,
  output logic slice_ready,

  // BAND
  input  logic [POOL_IDS-1:0][COUNT_W-1:0] pool_free,
  output logic [POOL_IDS-1:0][DELTA_W-1:0] pool_delta,         // signed per pool
  input  logic access_valid,
  input  logic access_write,
  input  logic [9:0] access_offset,
  input  logic [31:0] access_wdata,
  output logic access_done,
  output logic [1:0] access_response,
  output logic [31:0] access_rdata,
  output logic bist_running,
  output logic bist_done,
  output logic bist_fail,
  output logic error_event,
  output logic storm_event,

  // TEST
  input  logic scan_enable,
  input  logic test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESET STAGE
  // The core reset pin arrives late in the cycle from the band register. It ends here at one flop, so that its
  // fan-out (synchronous resets and the counters' clock-gate enables) gets a full cycle. The slice therefore enters
  // and leaves reset one cycle after the band register.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT REGISTER
  logic ready_quiet;
  logic bist_taken;
  logic [EVENT_LANES-1:0] event_valid;
  logic [EVENT_LANES-1:0][PORT_W-1:0] event_port;
  logic [EVENT_LANES-1:0][PRIORITY_W-1:0] event_priority;
  logic [EVENT_LANES-1:0][CELLS_W-1:0] event_cells;
  logic [LANES-1:0] event_credit_headroom;
  logic [EVENT_LANES-1:0] pin_valid;
  logic credit_discarded;
  logic [QUEUES-1:0] paused;
  logic [POOL_IDS-1:0][COUNT_W-1:0] free;

  slice_input u_input (
    .clk,
    .rst_n(reset_n),
    .ready(slice_ready),
    .enq_valid,
    .enq_port,
    .enq_priority,
    .enq_cells,
    .credit_valid,
    .credit_port,
    .credit_priority,
    .credit_cells,
    .credit_headroom,
    .egress_paused,
    .pool_free,
    .event_valid,
    .event_port,
    .event_priority,
    .event_cells,
    .event_credit_headroom,
    .pin_valid,
    .credit_discarded,
    .paused,
    .free
  );

  // S1 AND S2
  logic [PORTS-1:0][MAP_W-1:0] priority_map;
  logic commit;
  logic [GROUP_W-1:0] commit_group;
  logic [WORD_W-1:0] commit_word;
  logic bist_select;
  logic bist_read_enable;
  logic bist_write_enable;
  logic [ADDRESS_W-1:0] bist_address;
  logic bist_write_value;
  logic [MACROS-1:0][WORD_W-1:0] bist_read_data;
  logic [EVENT_LANES-1:0] stage1_valid;
  logic [EVENT_LANES-1:0][PORT_W-1:0] stage1_port;
  logic [EVENT_LANES-1:0] stage2_valid;
  logic [EVENT_LANES-1:0][PORT_W-1:0] stage2_port;
  logic [EVENT_LANES-1:0][GROUP_W-1:0] stage2_group;
  logic [EVENT_LANES-1:0][GROUPS-1:0] stage2_select;
  logic [EVENT_LANES-1:0][CELLS_W-1:0] stage2_cells;
  logic [LANES-1:0] stage2_credit_headroom;
  logic [EVENT_LANES-1:0][1:0] stage2_pool;
  logic [EVENT_LANES-1:0] stage2_lossless;
  logic [EVENT_LANES-1:0][LIMIT_W-1:0] stage2_min;
  logic [EVENT_LANES-1:0][LIMIT_W-1:0] stage2_xon_offset;
  logic [EVENT_LANES-1:0][THRESHOLD_W-1:0] stage2_threshold;
  logic [LANES-1:0][LIMIT_W:0] stage2_min_room;
  logic [LANES-1:0][LIMIT_W:0] stage2_headroom_room;
  logic [LANES-1:0] stage2_pool_room;

  group_config u_config (
    .clk,
    .rst_n(reset_n),
    .event_valid,
    .event_port,
    .event_priority,
    .event_cells,
    .event_credit_headroom,
    .priority_map,
    .free,
    .commit,
    .commit_group,
    .commit_word,
    .bist_select,
    .bist_read_enable,
    .bist_write_enable,
    .bist_address,
    .bist_write_value,
    .bist_read_data(bist_read_data[EVENT_LANES-1:0]),
    .stage1_valid,
    .stage1_port,
    .stage2_valid,
    .stage2_port,
    .stage2_group,
    .stage2_select,
    .stage2_cells,
    .stage2_credit_headroom,
    .stage2_pool,
    .stage2_lossless,
    .stage2_min,
    .stage2_xon_offset,
    .stage2_threshold,
    .stage2_min_room,
    .stage2_headroom_room,
    .stage2_pool_room
  );

  // S3 ADMISSION
  logic [LANES-1:0][COUNT_W-1:0] shared_snapshot;
  logic [LANES-1:0][COUNT_W-1:0] headroom_snapshot;
  logic [LANES-1:0] add_shared;
  logic [LANES-1:0] add_headroom;

  for (genvar lane = 0; lane < LANES; lane++) begin : enqueue
    admission u_admission (
      .clk,
      .rst_n(reset_n),
      .valid(stage2_valid[lane]),
      .cells(stage2_cells[lane]),
      .lossless(stage2_lossless[lane]),
      .threshold(stage2_threshold[lane]),
      .min_room(stage2_min_room[lane]),
      .headroom_room(stage2_headroom_room[lane]),
      .pool_room(stage2_pool_room[lane]),
      .shared_use(shared_snapshot[lane]),
      .headroom_use(headroom_snapshot[lane]),
      .add_shared(add_shared[lane]),
      .add_headroom(add_headroom[lane]),
      .admit_valid(admit_valid[lane]),
      .admit_accept(admit_accept[lane]),
      .admit_headroom(admit_headroom[lane])
    );
  end

  // S4 COUNTERS AND POOL DELTAS
  logic [EVENT_LANES-1:0] stage3_valid;
  logic [EVENT_LANES-1:0][PORT_W-1:0] stage3_port;
  logic [EVENT_LANES-1:0][DELTA_W-1:0] shared_applied;
  logic [EVENT_LANES-1:0][DELTA_W-1:0] headroom_applied;
  logic [EVENT_LANES-1:0] shared_applied_carry;
  logic [EVENT_LANES-1:0] headroom_applied_carry;
  logic [EVENT_LANES-1:0] stage4_valid;
  logic [EVENT_LANES-1:0][GROUP_W-1:0] stage4_group;
  logic [EVENT_LANES-1:0][COUNT_W-1:0] stage4_shared;
  logic [EVENT_LANES-1:0][COUNT_W-1:0] stage4_headroom;
  logic [GROUP_W:0] use_select;
  logic [COUNT_W-1:0] use_value;
  logic [GROUPS-1:0] group_used;

  group_counters u_counters (
    .clk,
    .rst_n(reset_n),
    .scan_enable,
    .stage2_valid,
    .stage2_port,
    .stage2_group,
    .stage2_select,
    .stage2_cells,
    .stage2_credit_headroom,
    .shared_snapshot,
    .headroom_snapshot,
    .add_shared,
    .add_headroom,
    .stage3_valid,
    .stage3_port,
    .shared_applied,
    .headroom_applied,
    .shared_applied_carry,
    .headroom_applied_carry,
    .stage4_valid,
    .stage4_group,
    .stage4_shared,
    .stage4_headroom,
    .credit_discarded,
    .error_event,
    .use_select,
    .use_value,
    .group_used
  );

  pool_delta u_pool_delta (
    .clk,
    .rst_n(reset_n),
    .stage2_pool,
    .shared_applied,
    .headroom_applied,
    .shared_applied_carry,
    .headroom_applied_carry,
    .pool_delta
  );

  // S5 PAUSE
  logic [REFRESH_W-1:0] refresh;
  logic map_write;
  logic [PORT_W-1:0] map_write_port;
  logic [MAP_W-1:0] map_write_value;
  logic [GROUPS-1:0] group_xoff;

  pause_generator u_pause (
    .clk,
    .rst_n(reset_n),
    .ready_quiet,
    .bist_start(bist_taken),
    .refresh,
    .stage2_lossless,
    .stage2_min,
    .stage2_xon_offset,
    .stage2_threshold,
    .stage4_valid,
    .stage4_group,
    .stage4_shared,
    .stage4_headroom,
    .map_write,
    .map_write_port,
    .map_write_value,
    .priority_map,
    .group_xoff,
    .pause_valid,
    .pause_xoff
  );

  // WATCHDOG
  logic [TIMER_W-1:0] timeout_limit;
  logic [TIMER_W-1:0] restore_limit;

  watchdog u_watchdog (
    .clk,
    .rst_n(reset_n),
    .ready(slice_ready),
    .paused,
    .timeout_limit,
    .restore_limit,
    .bist_select,
    .bist_read_enable,
    .bist_write_enable,
    .bist_address,
    .bist_write_value,
    .bist_read_data(bist_read_data[MACROS-1]),
    .storm(watchdog_storm),
    .storm_event
  );

  // REGISTER ACCESS
  logic bist_start;
  logic [MACROS-1:0] bist_fail_macro;

  slice_access u_access (
    .clk,
    .rst_n(reset_n),
    .ready(slice_ready),
    .access_valid,
    .access_write,
    .access_offset,
    .access_wdata,
    .access_done,
    .access_response,
    .access_rdata,
    .pin_valid,
    .stage_valid({stage3_valid, stage2_valid, stage1_valid, event_valid}),
    .stage_port({stage3_port, stage2_port, stage1_port, event_port}),
    .group_used,
    .use_select,
    .use_value,
    .priority_map,
    .group_xoff,
    .storm(watchdog_storm),
    .bist_fail_macro,
    .bist_done,
    .commit,
    .commit_group,
    .commit_word,
    .map_write,
    .map_write_port,
    .map_write_value,
    .bist_start,
    .refresh,
    .timeout_limit,
    .restore_limit
  );

  // MEMORY BIST
  mbist_controller u_mbist (
    .clk,
    .rst_n(reset_n),
    .start(bist_start),
    .read_data(bist_read_data),
    .bist_select,
    .read_enable(bist_read_enable),
    .write_enable(bist_write_enable),
    .address(bist_address),
    .write_value(bist_write_value),
    .ready(slice_ready),
    .ready_quiet,
    .start_taken(bist_taken),
    .running(bist_running),
    .done(bist_done),
    .fail(bist_fail_macro)
  );

  assign bist_fail = bist_fail_macro != '0;

endmodule
