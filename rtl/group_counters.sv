// Shared-use and headroom-use counters of the slice's groups, with the merged four-lane update.
module group_counters
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,

  // S3 lanes
  input  logic [EVENT_LANES-1:0] stage2_valid,
  input  logic [EVENT_LANES-1:0][PORT_W-1:0] stage2_port,
  input  logic [EVENT_LANES-1:0][GROUP_W-1:0] stage2_group,
  input  logic [EVENT_LANES-1:0][GROUPS-1:0] stage2_select,
  input  logic [EVENT_LANES-1:0][CELLS_W-1:0] stage2_cells,
  input  logic [LANES-1:0] stage2_credit_headroom,
  output logic [LANES-1:0][COUNT_W-1:0] shared_snapshot,
  output logic [LANES-1:0][COUNT_W-1:0] headroom_snapshot,

  // S4 lanes
  input  logic [LANES-1:0] add_shared,
  input  logic [LANES-1:0] add_headroom,
  output logic [EVENT_LANES-1:0] stage3_valid,
  output logic [EVENT_LANES-1:0][PORT_W-1:0] stage3_port,
  output logic [EVENT_LANES-1:0][DELTA_W-1:0] shared_applied,    // first lane of each group, else 0
  output logic [EVENT_LANES-1:0][DELTA_W-1:0] headroom_applied,
  output logic [EVENT_LANES-1:0] shared_applied_carry,           // add 1 to shared_applied
  output logic [EVENT_LANES-1:0] headroom_applied_carry,

  // S5 lanes
  output logic [EVENT_LANES-1:0] stage4_valid,
  output logic [EVENT_LANES-1:0][GROUP_W-1:0] stage4_group,
  output logic [EVENT_LANES-1:0][COUNT_W-1:0] stage4_shared,
  output logic [EVENT_LANES-1:0][COUNT_W-1:0] stage4_headroom,

  // errors and register reads
  input  logic credit_discarded,
  output logic error_event,
  input  logic [GROUP_W:0] use_select,                           // {group, headroom}
  output logic [COUNT_W-1:0] use_value,
  output logic [GROUPS-1:0] group_used
);

  // The update adds at most 126 cells and removes at most 126 in a cycle, so it is done on the low byte
  // with a carry or borrow into the high part, which is precomputed both ways.
  localparam int LOW_W = 8;
  localparam int HIGH_W = COUNT_W - LOW_W;
  localparam int SUM_W = LOW_W + 2;
  localparam int AMOUNT_W = CELLS_W + 1;
  localparam logic [COUNT_W-1:0] COUNT_MAX = '1;

  logic [GROUPS-1:0][COUNT_W-1:0] shared_use;
  logic [GROUPS-1:0][COUNT_W-1:0] headroom_use;

  // S3 COUNTER READ
  logic [EVENT_LANES-1:0][COUNT_W-1:0] shared_read;
  logic [EVENT_LANES-1:0][COUNT_W-1:0] headroom_read;

  for (genvar lane = 0; lane < EVENT_LANES; lane++) begin : read
    always_comb begin
      shared_read[lane] = '0;
      headroom_read[lane] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        shared_read[lane] = shared_read[lane] | ({COUNT_W{stage2_select[lane][g]}} & shared_use[g]);
        headroom_read[lane] = headroom_read[lane] | ({COUNT_W{stage2_select[lane][g]}} & headroom_use[g]);
      end
    end
  end

  assign shared_snapshot = shared_read[LANES-1:0];
  assign headroom_snapshot = headroom_read[LANES-1:0];

  // S3 LANE PAIRS
  logic [EVENT_LANES-1:0][GROUP_W-1:0] stage3_group;
  logic [EVENT_LANES-1:0][EVENT_LANES-1:0] same_group;            // [lane][other] meet on one group in S3
  logic [EVENT_LANES-1:0][EVENT_LANES-1:0] forward;               // [lane][other] lane reads what S4 lane other writes now
  logic [EVENT_LANES-1:0] first;                                  // lowest lane on its group

  for (genvar lane = 0; lane < EVENT_LANES; lane++) begin : pair
    for (genvar other = 0; other < EVENT_LANES; other++) begin : compare
      assign same_group[lane][other] = stage2_valid[other] && stage2_group[other] == stage2_group[lane];
      assign forward[lane][other] = stage3_valid[other] && stage3_group[other] == stage2_group[lane];
    end

    if (lane == 0) begin : leader
      assign first[lane] = stage2_valid[lane];
    end else begin : follower
      assign first[lane] = stage2_valid[lane] && same_group[lane][lane-1:0] == '0;
    end
  end

  // S3 CREDIT MERGE
  // Credits are known before the admission decisions, so each lane's credited cells are summed in S3.
  logic [AMOUNT_W-1:0] credit_pair;
  logic [AMOUNT_W-1:0] enqueue_pair;
  logic [EVENT_LANES-1:0][AMOUNT_W-1:0] shared_credit;
  logic [EVENT_LANES-1:0][AMOUNT_W-1:0] headroom_credit;

  assign credit_pair = AMOUNT_W'(stage2_cells[LANES]) + AMOUNT_W'(stage2_cells[LANES+1]);
  assign enqueue_pair = AMOUNT_W'(stage2_cells[0]) + AMOUNT_W'(stage2_cells[1]);

  for (genvar lane = 0; lane < EVENT_LANES; lane++) begin : credit_merge
    logic [LANES-1:0] to_shared;
    logic [LANES-1:0] to_headroom;

    for (genvar credit = 0; credit < LANES; credit++) begin : credit_lane
      assign to_shared[credit] = same_group[lane][LANES+credit] && !stage2_credit_headroom[credit];
      assign to_headroom[credit] = same_group[lane][LANES+credit] && stage2_credit_headroom[credit];
    end

    assign shared_credit[lane] = pair_select(to_shared, AMOUNT_W'(stage2_cells[LANES]),
                                             AMOUNT_W'(stage2_cells[LANES+1]), credit_pair);
    assign headroom_credit[lane] = pair_select(to_headroom, AMOUNT_W'(stage2_cells[LANES]),
                                               AMOUNT_W'(stage2_cells[LANES+1]), credit_pair);
  end

  function automatic logic [AMOUNT_W-1:0] pair_select(input logic [1:0] take, input logic [AMOUNT_W-1:0] one,
                                                      input logic [AMOUNT_W-1:0] two,
                                                      input logic [AMOUNT_W-1:0] both);
    case (take)
      2'b01: return one;
      2'b10: return two;
      2'b11: return both;
      default: return '0;
    endcase
  endfunction

  // S3 REGISTER
  logic [EVENT_LANES-1:0][COUNT_W-1:0] stage3_shared;
  logic [EVENT_LANES-1:0][COUNT_W-1:0] stage3_headroom;
  logic [EVENT_LANES-1:0] stage3_shared_empty;                    // high part zero
  logic [EVENT_LANES-1:0] stage3_shared_full;                     // high part all ones
  logic [EVENT_LANES-1:0] stage3_headroom_empty;
  logic [EVENT_LANES-1:0][EVENT_LANES-1:0] stage3_same_group;
  logic [EVENT_LANES-1:0][EVENT_LANES-1:0] stage3_forward;
  logic [EVENT_LANES-1:0] stage3_first;
  logic [EVENT_LANES-1:0][AMOUNT_W-1:0] stage3_shared_credit;
  logic [EVENT_LANES-1:0][AMOUNT_W-1:0] stage3_headroom_credit;
  logic [LANES-1:0][AMOUNT_W-1:0] stage3_enqueue_cells;
  logic [AMOUNT_W-1:0] stage3_enqueue_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= '0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_port <= stage2_port;
    stage3_group <= stage2_group;
    stage3_shared <= shared_read;
    stage3_headroom <= headroom_read;
    stage3_same_group <= same_group;
    stage3_forward <= forward;
    stage3_first <= first;
    stage3_shared_credit <= shared_credit;
    stage3_headroom_credit <= headroom_credit;
    stage3_enqueue_pair <= enqueue_pair;
    for (int lane = 0; lane < LANES; lane++) begin
      stage3_enqueue_cells[lane] <= AMOUNT_W'(stage2_cells[lane]);
    end
  end

  // High-part flags for the carry into the upper twelve bits
  for (genvar lane = 0; lane < EVENT_LANES; lane++) begin : read_flags
    logic [HIGH_W-1:0] shared_high;
    logic [HIGH_W-1:0] headroom_high;

    assign shared_high = shared_read[lane][COUNT_W-1:LOW_W];
    assign headroom_high = headroom_read[lane][COUNT_W-1:LOW_W];

    always_ff @(posedge clk) begin
      stage3_shared_empty[lane] <= shared_high == '0;
      stage3_shared_full[lane] <= shared_high == '1;
      stage3_headroom_empty[lane] <= headroom_high == '0;
    end
  end

  // S4 UPDATE
  logic [EVENT_LANES-1:0][COUNT_W-1:0] shared_next;
  logic [EVENT_LANES-1:0][COUNT_W-1:0] headroom_next;
  logic [EVENT_LANES-1:0] underflow;
  logic [EVENT_LANES-1:0] stage4_shared_empty;
  logic [EVENT_LANES-1:0] stage4_shared_full;
  logic [EVENT_LANES-1:0] stage4_headroom_empty;

  for (genvar lane = 0; lane < EVENT_LANES; lane++) begin : update
    logic [AMOUNT_W-1:0] shared_add;
    logic [AMOUNT_W-1:0] headroom_add;
    logic [COUNT_W-1:0] shared_old;
    logic [COUNT_W-1:0] headroom_old;
    logic shared_old_empty;
    logic shared_old_full;
    logic headroom_old_empty;
    logic [SUM_W-1:0] shared_low;
    logic [SUM_W-1:0] headroom_low;
    logic [HIGH_W-1:0] shared_high;
    logic [HIGH_W-1:0] headroom_high;
    logic shared_under;
    logic shared_over;
    logic headroom_under;
    logic [DELTA_W-1:0] shared_delta;
    logic [DELTA_W-1:0] headroom_delta;

    assign shared_add = pair_select(stage3_same_group[lane][LANES-1:0] & add_shared, stage3_enqueue_cells[0],
                                    stage3_enqueue_cells[1], stage3_enqueue_pair);
    assign headroom_add = pair_select(stage3_same_group[lane][LANES-1:0] & add_headroom, stage3_enqueue_cells[0],
                                      stage3_enqueue_cells[1], stage3_enqueue_pair);

    // Lanes that wrote one group last cycle hold equal values, so the forwarded values are ORed.
    always_comb begin
      shared_old = '0;
      headroom_old = '0;
      shared_old_empty = 1'b0;
      shared_old_full = 1'b0;
      headroom_old_empty = 1'b0;
      if (stage3_forward[lane] == '0) begin
        shared_old = stage3_shared[lane];
        headroom_old = stage3_headroom[lane];
        shared_old_empty = stage3_shared_empty[lane];
        shared_old_full = stage3_shared_full[lane];
        headroom_old_empty = stage3_headroom_empty[lane];
      end
      for (int other = 0; other < EVENT_LANES; other++) begin
        if (stage3_forward[lane][other]) begin
          shared_old = shared_old | stage4_shared[other];
          headroom_old = headroom_old | stage4_headroom[other];
          shared_old_empty = shared_old_empty | stage4_shared_empty[other];
          shared_old_full = shared_old_full | stage4_shared_full[other];
          headroom_old_empty = headroom_old_empty | stage4_headroom_empty[other];
        end
      end
    end

    // LOW BYTE AND CARRY
    assign shared_low = SUM_W'(shared_old[LOW_W-1:0]) + SUM_W'(shared_add) - SUM_W'(stage3_shared_credit[lane]);
    assign headroom_low = SUM_W'(headroom_old[LOW_W-1:0]) + SUM_W'(headroom_add)
                          - SUM_W'(stage3_headroom_credit[lane]);
    assign shared_high = carry_select(shared_old[COUNT_W-1:LOW_W], shared_low);
    assign headroom_high = carry_select(headroom_old[COUNT_W-1:LOW_W], headroom_low);

    // CLAMP
    // Headroom use stays below headroom_limit plus one cycle's overshoot, so only shared use can reach the top.
    assign shared_under = shared_low[SUM_W-1] && shared_old_empty;
    assign shared_over = !shared_low[SUM_W-1] && shared_low[LOW_W] && shared_old_full;
    assign headroom_under = headroom_low[SUM_W-1] && headroom_old_empty;

    always_comb begin
      shared_next[lane] = {shared_high, shared_low[LOW_W-1:0]};
      if (shared_under) begin
        shared_next[lane] = '0;
      end else if (shared_over) begin
        shared_next[lane] = COUNT_MAX;
      end
    end

    assign headroom_next[lane] = headroom_under ? '0 : {headroom_high, headroom_low[LOW_W-1:0]};
    assign underflow[lane] = stage3_valid[lane] && (shared_under || headroom_under);

    // APPLIED CHANGE
    // A clamped counter changed by 0 - old (underflow) or by MAX - old (overflow). Both are sent as ~old,
    // with the 1 of the negation on its own carry bit, so no adder sits behind the late clamp flags.
    assign shared_delta = DELTA_W'(shared_add) - DELTA_W'(stage3_shared_credit[lane]);
    assign headroom_delta = DELTA_W'(headroom_add) - DELTA_W'(stage3_headroom_credit[lane]);

    always_comb begin
      shared_applied[lane] = '0;
      shared_applied_carry[lane] = 1'b0;
      if (stage3_first[lane]) begin
        shared_applied[lane] = shared_under || shared_over ? ~shared_old[DELTA_W-1:0] : shared_delta;
        shared_applied_carry[lane] = shared_under;
      end
    end

    always_comb begin
      headroom_applied[lane] = '0;
      headroom_applied_carry[lane] = 1'b0;
      if (stage3_first[lane]) begin
        headroom_applied[lane] = headroom_under ? ~headroom_old[DELTA_W-1:0] : headroom_delta;
        headroom_applied_carry[lane] = headroom_under;
      end
    end
  end

  // The high part is stepped by bitwise prefix terms rather than an adder, which keeps synthesis from
  // sharing one adder between the two directions behind the carry select.
  function automatic logic [HIGH_W-1:0] carry_select(input logic [HIGH_W-1:0] high, input logic [SUM_W-1:0] low);
    logic [HIGH_W-1:0] up;
    logic [HIGH_W-1:0] down;
    logic ones;
    logic zeros;
    ones = 1'b1;
    zeros = 1'b1;
    for (int i = 0; i < HIGH_W; i++) begin
      up[i] = high[i] ^ ones;
      down[i] = high[i] ^ zeros;
      ones = ones && high[i];
      zeros = zeros && !high[i];
    end
    if (low[SUM_W-1]) begin
      return down;
    end
    if (low[LOW_W]) begin
      return up;
    end
    return high;
  endfunction

  // COUNTER WRITE
  // A lane's load term is cleared while rst_n is low and the gate is open then, so reset loads zero.
  for (genvar g = 0; g < GROUPS; g++) begin : counter
    logic [EVENT_LANES-1:0] load;
    logic enable;
    logic group_clk;
    logic [COUNT_W-1:0] shared_load;
    logic [COUNT_W-1:0] headroom_load;
    logic [COUNT_W-1:0] shared;
    logic [COUNT_W-1:0] headroom;

    for (genvar lane = 0; lane < EVENT_LANES; lane++) begin : hit
      assign load[lane] = rst_n && stage3_valid[lane] && stage3_group[lane] == GROUP_W'(g);
    end

    assign enable = load != '0 || !rst_n;

    always_comb begin
      shared_load = '0;
      headroom_load = '0;
      for (int lane = 0; lane < EVENT_LANES; lane++) begin
        shared_load = shared_load | ({COUNT_W{load[lane]}} & shared_next[lane]);
        headroom_load = headroom_load | ({COUNT_W{load[lane]}} & headroom_next[lane]);
      end
    end

    clock_gate gate (
      .clk,
      .enable,
      .scan_enable,
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      shared <= shared_load;
      headroom <= headroom_load;
    end

    assign shared_use[g] = shared;
    assign headroom_use[g] = headroom;
    assign group_used[g] = shared != '0 || headroom != '0;
  end

  // S4 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= '0;
      error_event <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
      error_event <= credit_discarded || underflow != '0;
    end
  end

  always_ff @(posedge clk) begin
    stage4_group <= stage3_group;
    stage4_shared <= shared_next;
    stage4_headroom <= headroom_next;
  end

  for (genvar lane = 0; lane < EVENT_LANES; lane++) begin : next_flags
    logic [HIGH_W-1:0] shared_high;
    logic [HIGH_W-1:0] headroom_high;

    assign shared_high = shared_next[lane][COUNT_W-1:LOW_W];
    assign headroom_high = headroom_next[lane][COUNT_W-1:LOW_W];

    always_ff @(posedge clk) begin
      stage4_shared_empty[lane] <= shared_high == '0;
      stage4_shared_full[lane] <= shared_high == '1;
      stage4_headroom_empty[lane] <= headroom_high == '0;
    end
  end

  // REGISTER READ
  assign use_value = use_select[0] ? headroom_use[use_select[GROUP_W:1]] : shared_use[use_select[GROUP_W:1]];

endmodule
