// Group XOFF state, the priority-to-group map and the PFC outputs of the slice's ports.
module pause_generator
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ready_quiet,
  input  logic bist_start,
  input  logic [REFRESH_W-1:0] refresh,

  // S3 group settings
  input  logic [EVENT_LANES-1:0] stage2_lossless,
  input  logic [EVENT_LANES-1:0][LIMIT_W-1:0] stage2_min,
  input  logic [EVENT_LANES-1:0][LIMIT_W-1:0] stage2_xon_offset,
  input  logic [EVENT_LANES-1:0][THRESHOLD_W-1:0] stage2_threshold,

  // S5 counter values
  input  logic [EVENT_LANES-1:0] stage4_valid,
  input  logic [EVENT_LANES-1:0][GROUP_W-1:0] stage4_group,
  input  logic [EVENT_LANES-1:0][COUNT_W-1:0] stage4_shared,
  input  logic [EVENT_LANES-1:0][COUNT_W-1:0] stage4_headroom,

  // priority map register
  input  logic map_write,
  input  logic [PORT_W-1:0] map_write_port,
  input  logic [MAP_W-1:0] map_write_value,
  output logic [PORTS-1:0][MAP_W-1:0] priority_map,

  output logic [GROUPS-1:0] group_xoff,
  output logic [PORTS-1:0] pause_valid,
  output logic [PORTS-1:0][PRIORITIES-1:0] pause_xoff
);

  localparam int ENTRY_W = MAP_W / PRIORITIES;
  localparam int LEVEL_W = THRESHOLD_W + 2;

  function automatic logic [MAP_W-1:0] map_default();
    for (int priority_index = 0; priority_index < PRIORITIES; priority_index++) begin
      map_default[priority_index*ENTRY_W +: ENTRY_W] = ENTRY_W'(priority_index * GROUPS_PER_PORT / PRIORITIES);
    end
  endfunction

  localparam logic [MAP_W-1:0] MAP_DEFAULT = map_default();

  // PRIORITY MAP
  for (genvar port = 0; port < PORTS; port++) begin : map
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_map[port] <= MAP_DEFAULT;
      end else if (map_write && map_write_port == PORT_W'(port)) begin
        priority_map[port] <= map_write_value;
      end
    end
  end

  // S3 AND S4 LEVELS
  // XOFF at S >= T + min_guarantee and XON below T + min_guarantee - xon_offset (signed). S3 adds the
  // thirteen low bits, S4 steps the high part of T by the carry, and each level carries flags for values
  // outside 20 bits, so S5 compares 20 bits only.
  localparam int HIGH_W = LEVEL_W - LIMIT_W;

  logic [EVENT_LANES-1:0] stage3_lossless;
  logic [EVENT_LANES-1:0][LIMIT_W-1:0] stage3_min;
  logic [EVENT_LANES-1:0][HIGH_W-1:0] stage3_threshold_high;
  logic [EVENT_LANES-1:0][LIMIT_W:0] stage3_xoff_low;            // carry in the top bit
  logic [EVENT_LANES-1:0][LIMIT_W+1:0] stage3_xon_low;           // signed, carry or borrow in the top bits
  logic [EVENT_LANES-1:0] stage4_lossless;
  logic [EVENT_LANES-1:0][LIMIT_W-1:0] stage4_min;
  logic [EVENT_LANES-1:0][COUNT_W-1:0] stage4_xoff_level;
  logic [EVENT_LANES-1:0] stage4_xoff_high;                      // level above every count
  logic [EVENT_LANES-1:0][COUNT_W-1:0] stage4_xon_level;
  logic [EVENT_LANES-1:0] stage4_xon_high;                       // level above every count
  logic [EVENT_LANES-1:0] stage4_xon_low;                        // level at or below zero

  always_ff @(posedge clk) begin
    stage3_lossless <= stage2_lossless;
    stage3_min <= stage2_min;
  end

  for (genvar lane = 0; lane < EVENT_LANES; lane++) begin : stage3_level
    always_ff @(posedge clk) begin
      stage3_threshold_high[lane] <= HIGH_W'(stage2_threshold[lane][THRESHOLD_W-1:LIMIT_W]);
      stage3_xoff_low[lane] <= {1'b0, stage2_threshold[lane][LIMIT_W-1:0]} + {1'b0, stage2_min[lane]};
      stage3_xon_low[lane] <= {2'b00, stage2_threshold[lane][LIMIT_W-1:0]} + {2'b00, stage2_min[lane]}
                              - {2'b00, stage2_xon_offset[lane]};
    end
  end

  // The high part is stepped by bitwise prefix terms, which keeps synthesis from sharing one adder
  // between the two directions behind the carry select.
  function automatic logic [HIGH_W-1:0] step(input logic [HIGH_W-1:0] high, input logic up, input logic down);
    logic [HIGH_W-1:0] raised;
    logic [HIGH_W-1:0] lowered;
    logic ones;
    logic zeros;
    ones = 1'b1;
    zeros = 1'b1;
    for (int i = 0; i < HIGH_W; i++) begin
      raised[i] = high[i] ^ ones;
      lowered[i] = high[i] ^ zeros;
      ones = ones && high[i];
      zeros = zeros && !high[i];
    end
    if (down) begin
      return lowered;
    end
    if (up) begin
      return raised;
    end
    return high;
  endfunction

  for (genvar lane = 0; lane < EVENT_LANES; lane++) begin : level
    logic [LEVEL_W-1:0] xoff_level;
    logic [LEVEL_W-1:0] xon_level;

    assign xoff_level = {step(stage3_threshold_high[lane], stage3_xoff_low[lane][LIMIT_W], 1'b0),
                         stage3_xoff_low[lane][LIMIT_W-1:0]};
    assign xon_level = {step(stage3_threshold_high[lane], stage3_xon_low[lane][LIMIT_W],
                             stage3_xon_low[lane][LIMIT_W+1]),
                        stage3_xon_low[lane][LIMIT_W-1:0]};

    always_ff @(posedge clk) begin
      stage4_xoff_level[lane] <= xoff_level[COUNT_W-1:0];
      stage4_xoff_high[lane] <= xoff_level[LEVEL_W-1:COUNT_W] != '0;
      stage4_xon_level[lane] <= xon_level[COUNT_W-1:0];
      stage4_xon_high[lane] <= !xon_level[LEVEL_W-1] && xon_level[LEVEL_W-2:COUNT_W] != '0;
      stage4_xon_low[lane] <= xon_level[LEVEL_W-1] || xon_level == '0;
    end
  end

  always_ff @(posedge clk) begin
    stage4_lossless <= stage3_lossless;
    stage4_min <= stage3_min;
  end

  // S5 EVALUATION
  logic [EVENT_LANES-1:0] set_xoff;
  logic [EVENT_LANES-1:0] set_xon;

  for (genvar lane = 0; lane < EVENT_LANES; lane++) begin : evaluate
    logic empty;
    logic over;
    logic under;

    assign empty = at_least(COUNT_W'(stage4_min[lane]), stage4_shared[lane]) && stage4_headroom[lane] == '0;
    assign over = (!stage4_xoff_high[lane] && at_least(stage4_shared[lane], stage4_xoff_level[lane]))
                  || stage4_headroom[lane] != '0;
    assign under = stage4_xon_high[lane]
                   || (!stage4_xon_low[lane] && !at_least(stage4_shared[lane], stage4_xon_level[lane]));
    assign set_xoff[lane] = stage4_valid[lane] && stage4_lossless[lane] && !empty && over;
    assign set_xon[lane] = stage4_valid[lane] && (!stage4_lossless[lane] || empty || (!over && under));
  end

  // The compares are built as a prefix tree of greater and equal terms, since a plain compare maps to a chain
  // that leaves no time for the group and port logic behind it.
  function automatic logic at_least(input logic [COUNT_W-1:0] a, input logic [COUNT_W-1:0] b);
    localparam int SPAN = 32;
    logic [SPAN-1:0] greater;
    logic [SPAN-1:0] equal;
    greater = {{(SPAN-COUNT_W){1'b0}}, a & ~b};
    equal = {{(SPAN-COUNT_W){1'b1}}, ~(a ^ b)};
    for (int width = SPAN / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        greater[i] = greater[2*i+1] || (equal[2*i+1] && greater[2*i]);
        equal[i] = equal[2*i+1] && equal[2*i];
      end
    end
    return greater[0] || equal[0];
  endfunction

  // GROUP STATE
  logic [GROUPS-1:0] xoff_next;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic [EVENT_LANES-1:0] hit;

    for (genvar lane = 0; lane < EVENT_LANES; lane++) begin : lane_hit
      assign hit[lane] = stage4_group[lane] == GROUP_W'(g);
    end

    assign xoff_next[g] = (hit & set_xoff) != '0 || (group_xoff[g] && (hit & set_xon) == '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_xoff <= '0;
    end else begin
      group_xoff <= xoff_next;
    end
  end

  // PORT VECTORS AND REFRESH
  // The vector is all ones while the slice is not ready, so it follows the ready register's next value. A BIST
  // start comes late in the cycle from the event pins, so it selects between kept nets at the last gate. Reset
  // sets every pause flop to a fixed value: the vector to all ones, pause_valid to 1 and the timer to 1, the count
  // that follows a pause_valid. A timer that counted through a reset could not be set by it, so pause_valid stays
  // high in every cycle of a reset instead: the change into all ones is reported in the first, and a reset of any
  // length refreshes the XOFF in every cycle. The first cycle after a reset continues from a pause_valid.
  for (genvar port = 0; port < PORTS; port++) begin : vector
    (* keep *) logic [PRIORITIES-1:0] xoff;
    (* keep *) logic run_valid;
    (* keep *) logic forced_valid;
    logic [REFRESH_W-1:0] elapsed;
    logic [REFRESH_W-1:0] elapsed_next;

    for (genvar priority_index = 0; priority_index < PRIORITIES; priority_index++) begin : bit_select
      logic [ENTRY_W-1:0] entry;
      logic [GROUPS_PER_PORT-1:0] mapped;

      assign entry = priority_map[port][priority_index*ENTRY_W +: ENTRY_W];
      for (genvar g = 0; g < GROUPS_PER_PORT; g++) begin : decode
        assign mapped[g] = entry == ENTRY_W'(g);
      end
      assign xoff[priority_index] = !ready_quiet
                                    || (mapped & xoff_next[port*GROUPS_PER_PORT +: GROUPS_PER_PORT]) != '0;
    end

    assign elapsed_next = pause_valid[port] ? REFRESH_W'(1) : elapsed + REFRESH_W'(elapsed != '1);
    assign run_valid = xoff != pause_xoff[port] || (xoff != '0 && elapsed_next >= refresh);
    assign forced_valid = pause_xoff[port] != '1 || elapsed_next >= refresh;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pause_xoff[port] <= '1;
        pause_valid[port] <= 1'b1;
        elapsed <= REFRESH_W'(1);
      end else begin
        pause_xoff[port] <= bist_start ? '1 : xoff;
        pause_valid[port] <= bist_start ? forced_valid : run_valid;
        elapsed <= elapsed_next;
      end
    end
  end

endmodule
