// Slice register window: configuration staging and commit, settings, status reads and BIST start.
module slice_access
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ready,

  // band request and response
  input  logic access_valid,
  input  logic access_write,
  input  logic [9:0] access_offset,
  input  logic [31:0] access_wdata,
  output logic access_done,
  output logic [1:0] access_response,
  output logic [31:0] access_rdata,

  // pipeline occupancy, input register to S4
  input  logic [EVENT_LANES-1:0] pin_valid,
  input  logic [3:0][EVENT_LANES-1:0] stage_valid,
  input  logic [3:0][EVENT_LANES-1:0][PORT_W-1:0] stage_port,
  input  logic [GROUPS-1:0] group_used,

  // status sources
  output logic [GROUP_W:0] use_select,
  input  logic [COUNT_W-1:0] use_value,
  input  logic [PORTS-1:0][MAP_W-1:0] priority_map,
  input  logic [GROUPS-1:0] group_xoff,
  input  logic [QUEUES-1:0] storm,
  input  logic [MACROS-1:0] bist_fail_macro,
  input  logic bist_done,

  // actions and settings
  output logic commit,
  output logic [GROUP_W-1:0] commit_group,
  output logic [WORD_W-1:0] commit_word,
  output logic map_write,
  output logic [PORT_W-1:0] map_write_port,
  output logic [MAP_W-1:0] map_write_value,
  output logic bist_start,
  output logic [REFRESH_W-1:0] refresh,
  output logic [TIMER_W-1:0] timeout_limit,
  output logic [TIMER_W-1:0] restore_limit
);

  localparam int ENTRY_W = MAP_W / PRIORITIES;
  localparam int STAGES = 4;

  // REQUEST REGISTER
  logic request;
  logic request_write;
  logic [11:0] address;
  logic [31:0] request_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= access_write;
    address <= {access_offset, 2'b00};
    request_data <= access_wdata;
  end

  // DECODE
  logic [GROUP_W-1:0] group;                    // eight-byte stride
  logic [GROUP_W-1:0] state_group;              // four-byte stride
  logic [PORT_W-1:0] port;
  logic config_low;
  logic config_high;
  logic use_read;
  logic map_access;
  logic state_read;
  logic mapped;

  assign group = address[7:3];
  assign state_group = address[6:2];
  assign port = address[3:2];
  assign use_select = {group, address[2]};

  assign config_low = address[11:8] == CFG_LO_BASE[11:8] && int'(group) < GROUPS && !address[2];
  assign config_high = address[11:8] == CFG_HI_BASE[11:8] && int'(group) < GROUPS && address[2];
  assign use_read = address[11:8] == SHARED_USE_BASE[11:8] && int'(group) < GROUPS;
  assign map_access = address[11:4] == PRIORITY_MAP_BASE[11:4];
  assign state_read = address[11:7] == GROUP_STATE_BASE[11:7] && int'(state_group) < GROUPS;

  assign mapped = config_low || config_high || use_read || map_access || state_read
                  || address == PAUSE_REFRESH || address == WATCHDOG_TIMEOUT || address == WATCHDOG_RESTORE
                  || address == SLICE_STATUS || address == PAUSE_STATE || address == STORM_STATE
                  || address == BIST_START;

  // COMMIT CHECK
  logic [31:0] staging;
  logic [GROUPS-1:0][1:0] shadow_pool;
  logic [GROUPS-1:0] shadow_lossless;
  logic [1:0] new_pool;
  logic new_lossless;
  logic commit_changes_group;
  logic [PORT_W-1:0] group_port;

  assign new_pool = staging[POOL_LSB +: 2];
  assign new_lossless = request_data[LOSSLESS_BIT-32];
  assign commit_changes_group = new_pool != shadow_pool[group] || new_lossless != shadow_lossless[group];
  assign group_port = PORT_W'(group / GROUP_W'(GROUPS_PER_PORT));

  // MAP CHECK
  // A changed entry affects both the group it leaves and the group it joins.
  logic [MAP_W-1:0] port_map;
  logic map_invalid;
  logic map_changed;
  logic [GROUPS-1:0] map_affected;

  assign port_map = priority_map[port];

  always_comb begin
    map_invalid = 1'b0;
    map_changed = 1'b0;
    map_affected = '0;
    for (int priority_index = 0; priority_index < PRIORITIES; priority_index++) begin
      logic [ENTRY_W-1:0] old_entry;
      logic [ENTRY_W-1:0] new_entry;
      old_entry = port_map[priority_index*ENTRY_W +: ENTRY_W];
      new_entry = request_data[priority_index*ENTRY_W +: ENTRY_W];
      if (int'(new_entry) >= GROUPS_PER_PORT) begin
        map_invalid = 1'b1;
      end
      if (new_entry != old_entry) begin
        map_changed = 1'b1;
        for (int g = 0; g < GROUPS; g++) begin
          if (g == int'(port) * GROUPS_PER_PORT + int'(old_entry) || g == int'(port) * GROUPS_PER_PORT + int'(new_entry)) begin
            map_affected[g] = 1'b1;
          end
        end
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (config_low) begin
      read_value = staging;
    end else if (use_read) begin
      read_value = 32'(use_value);
    end else if (map_access) begin
      read_value = 32'(port_map);
    end else if (state_read) begin
      read_value = {28'b0, group_xoff[state_group], shadow_lossless[state_group], shadow_pool[state_group]};
    end else if (address == PAUSE_REFRESH) begin
      read_value = 32'(refresh);
    end else if (address == WATCHDOG_TIMEOUT) begin
      read_value = 32'(timeout_limit);
    end else if (address == WATCHDOG_RESTORE) begin
      read_value = 32'(restore_limit);
    end else if (address == SLICE_STATUS) begin
      read_value = {25'b0, bist_done, bist_fail_macro, ready};
    end else if (address == PAUSE_STATE) begin
      read_value = 32'(group_xoff);
    end else if (address == STORM_STATE) begin
      read_value = 32'(storm);
    end
  end

  // DECODE REGISTER
  // The request is decoded a cycle ahead, so the decision cycle holds only the terms that follow traffic:
  // readiness, counter use, pipeline occupancy and the west pins.
  logic decoded;
  logic decoded_write;
  logic decoded_mapped;
  logic decoded_config_low;
  logic decoded_config_high;
  logic decoded_map;
  logic decoded_refresh;
  logic decoded_timeout;
  logic decoded_restore;
  logic decoded_bist;
  logic [GROUP_W-1:0] decoded_group;
  logic [PORT_W-1:0] decoded_group_port;
  logic [PORT_W-1:0] decoded_port;
  logic [31:0] decoded_data;
  logic decoded_commit_changes;
  logic decoded_map_invalid;
  logic decoded_map_changed;
  logic [GROUPS-1:0] decoded_map_affected;
  logic [31:0] decoded_read_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded <= 1'b0;
    end else begin
      decoded <= request;
    end
  end

  always_ff @(posedge clk) begin
    decoded_write <= request_write;
    decoded_mapped <= mapped;
    decoded_config_low <= config_low;
    decoded_config_high <= config_high;
    decoded_map <= map_access;
    decoded_refresh <= address == PAUSE_REFRESH;
    decoded_timeout <= address == WATCHDOG_TIMEOUT;
    decoded_restore <= address == WATCHDOG_RESTORE;
    decoded_bist <= address == BIST_START && request_data[0];
    decoded_group <= group;
    decoded_group_port <= group_port;
    decoded_port <= port;
    decoded_data <= request_data;
    decoded_commit_changes <= commit_changes_group;
    decoded_map_invalid <= map_invalid;
    decoded_map_changed <= map_changed;
    decoded_map_affected <= map_affected;
    decoded_read_value <= read_value;
  end

  // PORT OCCUPANCY
  logic [PORTS-1:0] port_busy;

  for (genvar port_index = 0; port_index < PORTS; port_index++) begin : occupancy
    logic [STAGES-1:0][EVENT_LANES-1:0] hit;

    for (genvar stage = 0; stage < STAGES; stage++) begin : stage_hit
      for (genvar lane = 0; lane < EVENT_LANES; lane++) begin : lane_hit
        assign hit[stage][lane] = stage_valid[stage][lane] && stage_port[stage][lane] == PORT_W'(port_index);
      end
    end

    assign port_busy[port_index] = hit != '0;
  end

  // DECISION
  logic commit_refused;
  logic map_refused;
  logic bist_busy;
  logic bist_refused;
  logic refused;
  logic accepted;
  logic [1:0] response;

  assign commit_refused = decoded_commit_changes && (group_used[decoded_group] || port_busy[decoded_group_port]);
  assign map_refused = decoded_map_invalid
                       || (decoded_map_changed && (port_busy[decoded_port] || (decoded_map_affected & group_used) != '0));
  assign bist_busy = group_used != '0 || stage_valid != '0;
  assign bist_refused = bist_busy || pin_valid != '0;

  assign refused = !ready
                   || (decoded_write && decoded_config_high && commit_refused)
                   || (decoded_write && decoded_map && map_refused)
                   || (decoded_write && decoded_bist && bist_refused);
  assign accepted = decoded && decoded_mapped && !refused;
  assign response = !decoded_mapped ? RESPONSE_DECERR : refused ? RESPONSE_SLVERR : RESPONSE_OKAY;

  // Each action is gated by its own checks only, because the address decode that makes the others false
  // sits in separate registers.
  logic write_taken;

  assign write_taken = decoded && decoded_write && ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      access_response <= RESPONSE_OKAY;
      access_rdata <= '0;
    end else begin
      access_done <= decoded;
      access_response <= decoded ? response : RESPONSE_OKAY;
      access_rdata <= accepted && !decoded_write ? decoded_read_value : '0;
    end
  end

  // ACTIONS
  assign commit = write_taken && decoded_config_high && !commit_refused;
  assign commit_group = decoded_group;
  assign commit_word = {decoded_data[WORD_W-33:0], staging};
  assign map_write = write_taken && decoded_map && !map_refused;
  assign map_write_port = decoded_port;
  assign map_write_value = decoded_data[MAP_W-1:0];
  // The event pins arrive late in the cycle, so the start is kept apart from the registered checks and the pins
  // meet it at its last gate. The kept nets stop synthesis from folding the pins into the deep part.
  (* keep *) logic bist_request;

  assign bist_request = write_taken && decoded_bist && !bist_busy;
  assign bist_start = bist_request && pin_valid == '0;

  // SETTINGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging <= '0;
      refresh <= REFRESH_DEFAULT;
      timeout_limit <= TIMEOUT_DEFAULT;
      restore_limit <= RESTORE_DEFAULT;
    end else if (write_taken) begin
      if (decoded_config_low) begin
        staging <= decoded_data;
      end
      if (decoded_refresh) begin
        refresh <= decoded_data[REFRESH_W-1:0];
      end
      if (decoded_timeout) begin
        timeout_limit <= decoded_data[TIMER_W-1:0];
      end
      if (decoded_restore) begin
        restore_limit <= decoded_data[TIMER_W-1:0];
      end
    end
  end

  // GROUP SHADOWS
  // Reset and BIST both leave the default word (pool 0, lossy) in every entry, and the shadows follow.
  always_ff @(posedge clk) begin
    if (!rst_n || !ready) begin
      shadow_pool <= '0;
      shadow_lossless <= '0;
    end else if (commit) begin
      shadow_pool[decoded_group] <= staging[POOL_LSB +: 2];
      shadow_lossless[decoded_group] <= decoded_data[LOSSLESS_BIT-32];
    end
  end

endmodule
