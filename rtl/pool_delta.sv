// Signed per-pool sum of the counter changes applied in S4, summed in S5 and registered toward the band.
module pool_delta
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [EVENT_LANES-1:0][1:0] stage2_pool,
  input  logic [EVENT_LANES-1:0][DELTA_W-1:0] shared_applied,
  input  logic [EVENT_LANES-1:0][DELTA_W-1:0] headroom_applied,
  input  logic [EVENT_LANES-1:0] shared_applied_carry,
  input  logic [EVENT_LANES-1:0] headroom_applied_carry,
  output logic [POOL_IDS-1:0][DELTA_W-1:0] pool_delta
);

  logic [EVENT_LANES-1:0][1:0] stage3_pool;
  logic [EVENT_LANES-1:0][1:0] stage4_pool;
  logic [POOL_IDS-1:0][DELTA_W-1:0] pool_sum;

  always_ff @(posedge clk) begin
    stage3_pool <= stage2_pool;
    stage4_pool <= stage3_pool;
  end

  // S5 REGISTER
  // The applied changes come late in S4, behind the admission results and the clamps, so they are summed in
  // the next cycle. This spends the pool loop's spare cycle, and the view stays within its bound of 8.
  logic [EVENT_LANES-1:0][DELTA_W-1:0] stage4_shared_applied;
  logic [EVENT_LANES-1:0][DELTA_W-1:0] stage4_headroom_applied;
  logic [EVENT_LANES-1:0] stage4_shared_carry;
  logic [EVENT_LANES-1:0] stage4_headroom_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_shared_applied <= '0;
      stage4_headroom_applied <= '0;
      stage4_shared_carry <= '0;
      stage4_headroom_carry <= '0;
    end else begin
      stage4_shared_applied <= shared_applied;
      stage4_headroom_applied <= headroom_applied;
      stage4_shared_carry <= shared_applied_carry;
      stage4_headroom_carry <= headroom_applied_carry;
    end
  end

  // SUMS
  // Two enqueues and two credits bound a cycle's sum to -126..126, so eight bits never overflow. Each sum
  // is one expression of masked terms, which synthesis builds as a single carry-save tree.
  for (genvar pool = 0; pool < POOL_IDS; pool++) begin : sum
    logic [EVENT_LANES-1:0][DELTA_W-1:0] term;
    logic [EVENT_LANES-1:0] carry;

    for (genvar lane = 0; lane < EVENT_LANES; lane++) begin : lane_term
      if (pool == HEADROOM_POOL) begin : headroom
        assign term[lane] = stage4_headroom_applied[lane];
        assign carry[lane] = stage4_headroom_carry[lane];
      end else begin : shared
        logic in_pool;

        assign in_pool = stage4_pool[lane] == 2'(pool);
        assign term[lane] = in_pool ? stage4_shared_applied[lane] : '0;
        assign carry[lane] = in_pool && stage4_shared_carry[lane];
      end
    end

    // Three carry-save rows take the four terms, and the carry bits enter the free low bit of each row.
    logic [2:0][DELTA_W-1:0] row_sum;
    logic [2:0][DELTA_W-1:0] row_carry;

    assign row_sum[0] = term[0] ^ term[1] ^ term[2];
    assign row_carry[0] = {majority(term[0], term[1], term[2]), carry[0]};
    assign row_sum[1] = row_sum[0] ^ row_carry[0] ^ term[3];
    assign row_carry[1] = {majority(row_sum[0], row_carry[0], term[3]), carry[1]};
    assign row_sum[2] = row_sum[1] ^ row_carry[1] ^ DELTA_W'(carry[2]);
    assign row_carry[2] = {majority(row_sum[1], row_carry[1], DELTA_W'(carry[2])), carry[3]};
    assign pool_sum[pool] = split_add(row_sum[2], row_carry[2]);
  end

  function automatic logic [DELTA_W-2:0] majority(input logic [DELTA_W-1:0] a, input logic [DELTA_W-1:0] b,
                                                  input logic [DELTA_W-1:0] c);
    return (a[DELTA_W-2:0] & b[DELTA_W-2:0]) | (a[DELTA_W-2:0] & c[DELTA_W-2:0]) | (b[DELTA_W-2:0] & c[DELTA_W-2:0]);
  endfunction

  // Final add in two nibbles, the high one stepped by the low carry.
  function automatic logic [DELTA_W-1:0] split_add(input logic [DELTA_W-1:0] a, input logic [DELTA_W-1:0] b);
    localparam int NIBBLE_W = DELTA_W / 2;
    logic [NIBBLE_W:0] low;
    logic [NIBBLE_W-1:0] high;
    logic [NIBBLE_W-1:0] raised;
    logic ones;
    low = {1'b0, a[NIBBLE_W-1:0]} + {1'b0, b[NIBBLE_W-1:0]};
    high = a[DELTA_W-1:NIBBLE_W] + b[DELTA_W-1:NIBBLE_W];
    ones = 1'b1;
    for (int i = 0; i < NIBBLE_W; i++) begin
      raised[i] = high[i] ^ ones;
      ones = ones && high[i];
    end
    return {low[NIBBLE_W] ? raised : high, low[NIBBLE_W-1:0]};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_delta <= '0;
    end else begin
      pool_delta <= pool_sum;
    end
  end

endmodule
