// Priority-to-group lookup, configuration read and thresholds for the four event lanes.
module group_config
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // S1 lanes
  input  logic [EVENT_LANES-1:0] event_valid,
  input  logic [EVENT_LANES-1:0][PORT_W-1:0] event_port,
  input  logic [EVENT_LANES-1:0][PRIORITY_W-1:0] event_priority,
  input  logic [EVENT_LANES-1:0][CELLS_W-1:0] event_cells,
  input  logic [LANES-1:0] event_credit_headroom,
  input  logic [PORTS-1:0][MAP_W-1:0] priority_map,
  input  logic [POOL_IDS-1:0][COUNT_W-1:0] free,

  // configuration commit
  input  logic commit,
  input  logic [GROUP_W-1:0] commit_group,
  input  logic [WORD_W-1:0] commit_word,

  // BIST port
  input  logic bist_select,
  input  logic bist_read_enable,
  input  logic bist_write_enable,
  input  logic [ADDRESS_W-1:0] bist_address,
  input  logic bist_write_value,
  output logic [EVENT_LANES-1:0][WORD_W-1:0] bist_read_data,

  // S2 lanes
  output logic [EVENT_LANES-1:0] stage1_valid,
  output logic [EVENT_LANES-1:0][PORT_W-1:0] stage1_port,

  // S3 lanes
  output logic [EVENT_LANES-1:0] stage2_valid,
  output logic [EVENT_LANES-1:0][PORT_W-1:0] stage2_port,
  output logic [EVENT_LANES-1:0][GROUP_W-1:0] stage2_group,
  output logic [EVENT_LANES-1:0][GROUPS-1:0] stage2_select,   // one-hot stage2_group for the counter reads
  output logic [EVENT_LANES-1:0][CELLS_W-1:0] stage2_cells,
  output logic [LANES-1:0] stage2_credit_headroom,
  output logic [EVENT_LANES-1:0][1:0] stage2_pool,
  output logic [EVENT_LANES-1:0] stage2_lossless,
  output logic [EVENT_LANES-1:0][LIMIT_W-1:0] stage2_min,
  output logic [EVENT_LANES-1:0][LIMIT_W-1:0] stage2_xon_offset,
  output logic [EVENT_LANES-1:0][THRESHOLD_W-1:0] stage2_threshold,
  output logic [LANES-1:0][LIMIT_W:0] stage2_min_room,        // min_guarantee less cells, signed
  output logic [LANES-1:0][LIMIT_W:0] stage2_headroom_room,   // headroom_limit less cells, signed
  output logic [LANES-1:0] stage2_pool_room                   // cells within the headroom pool's free space
);

  localparam int ENTRY_W = MAP_W / PRIORITIES;

  // S1 GROUP LOOKUP
  logic [EVENT_LANES-1:0][GROUP_W-1:0] group;
  logic [EVENT_LANES-1:0][WORD_W-1:0] word;

  for (genvar lane = 0; lane < EVENT_LANES; lane++) begin : lookup
    logic [MAP_W-1:0] port_map;
    logic [ENTRY_W-1:0] entry;

    assign port_map = priority_map[event_port[lane]];
    assign entry = port_map[event_priority[lane]*ENTRY_W +: ENTRY_W];
    assign group[lane] = GROUP_W'(event_port[lane] * GROUPS_PER_PORT) + GROUP_W'(entry);

    sram_32x46 copy (
      .clk,
      .read_enable(event_valid[lane]),
      .read_address(group[lane]),
      .read_data(word[lane]),
      .write_enable(commit),
      .write_address(commit_group),
      .write_data(commit_word),
      .bist_select,
      .bist_read_enable,
      .bist_write_enable,
      .bist_address,
      .bist_write_value
    );
  end

  assign bist_read_data = word;

  // S1 REGISTER
  logic [EVENT_LANES-1:0][GROUP_W-1:0] stage1_group;
  logic [EVENT_LANES-1:0][CELLS_W-1:0] stage1_cells;
  logic [LANES-1:0] stage1_credit_headroom;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= '0;
    end else begin
      stage1_valid <= event_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_port <= event_port;
    stage1_group <= group;
    stage1_cells <= event_cells;
    stage1_credit_headroom <= event_credit_headroom;
  end

  // S2 THRESHOLDS
  group_config_t [EVENT_LANES-1:0] fields;
  logic [EVENT_LANES-1:0][THRESHOLD_W-1:0] threshold;
  logic [LANES-1:0][LIMIT_W:0] min_room;
  logic [LANES-1:0][LIMIT_W:0] headroom_room;
  logic [LANES-1:0] pool_room;

  for (genvar lane = 0; lane < EVENT_LANES; lane++) begin : limit
    logic [COUNT_W-1:0] pool_free;

    assign fields[lane] = group_config_t'(word[lane]);
    assign pool_free = free[fields[lane].pool];
    assign threshold[lane] = {pool_free, 3'b000} >> fields[lane].alpha;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : enqueue
    assign min_room[lane] = {1'b0, fields[lane].min_guarantee} - (LIMIT_W+1)'(stage1_cells[lane]);
    assign headroom_room[lane] = {1'b0, fields[lane].headroom_limit} - (LIMIT_W+1)'(stage1_cells[lane]);
    assign pool_room[lane] = COUNT_W'(stage1_cells[lane]) <= free[HEADROOM_POOL];
  end

  // S2 GROUP DECODE
  // The counter reads in S3 take a one-hot select, which keeps each select bit's load to one group's
  // counters instead of every counter bit.
  logic [EVENT_LANES-1:0][GROUPS-1:0] select;

  for (genvar lane = 0; lane < EVENT_LANES; lane++) begin : decode
    for (genvar g = 0; g < GROUPS; g++) begin : group_bit
      assign select[lane][g] = stage1_group[lane] == GROUP_W'(g);
    end
  end

  // S2 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= '0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_port <= stage1_port;
    stage2_group <= stage1_group;
    stage2_select <= select;
    stage2_cells <= stage1_cells;
    stage2_credit_headroom <= stage1_credit_headroom;
    stage2_threshold <= threshold;
    stage2_min_room <= min_room;
    stage2_headroom_room <= headroom_room;
    stage2_pool_room <= pool_room;
    for (int lane = 0; lane < EVENT_LANES; lane++) begin
      stage2_pool[lane] <= fields[lane].pool;
      stage2_lossless[lane] <= fields[lane].lossless;
      stage2_min[lane] <= fields[lane].min_guarantee;
      stage2_xon_offset[lane] <= fields[lane].xon_offset;
    end
  end

endmodule
