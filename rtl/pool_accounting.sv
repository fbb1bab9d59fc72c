// Service and headroom pool use counters and the free-space broadcast.
module pool_accounting
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [SLICES-1:0][POOL_IDS-1:0][DELTA_W-1:0] pool_delta,   // signed, per slice and pool
  input  logic [POOL_IDS-1:0][COUNT_W-1:0] pool_size,
  output logic [POOL_IDS-1:0][POOL_USE_W-1:0] pool_use,
  output logic [POOL_IDS-1:0][COUNT_W-1:0] pool_free,
  output logic [POOL_IDS-1:0] pool_exhausted     // free space became zero
);

  localparam int HALVES = 2;                    // slices 0 to 3 above the band, 4 to 7 below
  localparam int HALF_W = DELTA_W + 2;
  localparam int LOW_W = 11;
  localparam int HIGH_W = POOL_USE_W - LOW_W;
  localparam int PARTIAL_W = LOW_W + 2;
  localparam int SEGMENT_W = 8;                 // free-space subtract, bits 7:0 and 15:8
  localparam int TOP_W = POOL_USE_W - 2 * SEGMENT_W;

  // BAND INPUT REGISTER
  // The deltas of the four slices above the band and of the four below it are
  // added ahead of the register, which leaves a three-term sum for the counter
  // cycle.
  logic [HALVES-1:0][POOL_IDS-1:0][HALF_W-1:0] half_sum;
  logic [HALVES-1:0][POOL_IDS-1:0][HALF_W-1:0] half_sum_q;

  for (genvar h = 0; h < HALVES; h++) begin : g_half
    for (genvar p = 0; p < POOL_IDS; p++) begin : g_pool
      logic [HALF_W-1:0] first_pair;
      logic [HALF_W-1:0] second_pair;

      assign first_pair = {{2{pool_delta[4*h][p][DELTA_W-1]}}, pool_delta[4*h][p]} + {{2{pool_delta[4*h+1][p][DELTA_W-1]}}, pool_delta[4*h+1][p]};
      assign second_pair = {{2{pool_delta[4*h+2][p][DELTA_W-1]}}, pool_delta[4*h+2][p]} + {{2{pool_delta[4*h+3][p][DELTA_W-1]}}, pool_delta[4*h+3][p]};
      assign half_sum[h][p] = first_pair + second_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_sum_q <= '0;
    end else begin
      half_sum_q <= half_sum;
    end
  end

  for (genvar p = 0; p < POOL_IDS; p++) begin : g_pool

    // USE COUNTER
    // A cycle moves the counter by -1,024 to +1,016 cells. Only the low eleven
    // bits take the sum, which lands between -1,024 and 3,063, so the high bits
    // step by -1, 0 or +1 and the step is picked from values formed at the start
    // of the cycle. This keeps the carry chain to thirteen bits.
    logic [PARTIAL_W-1:0] partial;
    logic [HIGH_W-1:0] use_high;
    logic [HIGH_W-1:0] use_high_up;
    logic [HIGH_W-1:0] use_high_down;

    logic [PARTIAL_W-1:0] north_part;
    logic [PARTIAL_W-1:0] south_part;

    assign north_part = {{(PARTIAL_W-HALF_W){half_sum_q[0][p][HALF_W-1]}}, half_sum_q[0][p]};
    assign south_part = {{(PARTIAL_W-HALF_W){half_sum_q[1][p][HALF_W-1]}}, half_sum_q[1][p]};
    assign partial = {2'b00, pool_use[p][LOW_W-1:0]} + north_part + south_part;
    assign use_high = pool_use[p][POOL_USE_W-1:LOW_W];
    assign use_high_up = use_high + 1'b1;
    assign use_high_down = use_high - 1'b1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pool_use[p] <= '0;
      end else begin
        pool_use[p][LOW_W-1:0] <= partial[LOW_W-1:0];
        case (partial[PARTIAL_W-1:LOW_W])
          2'b01: pool_use[p][POOL_USE_W-1:LOW_W] <= use_high_up;
          2'b11: pool_use[p][POOL_USE_W-1:LOW_W] <= use_high_down;
          default: pool_use[p][POOL_USE_W-1:LOW_W] <= use_high;
        endcase
      end
    end

    // FREE SPACE
    // size - use is formed in three segments. Each upper segment is formed with
    // and without a borrow (x + ~y is x - y - 1), and the borrow of the segment
    // below picks one. The top segment is signed, and a negative result is
    // clamped to zero, so an overrun pool reads as full instead of wrapping to a
    // large free value.
    logic [SEGMENT_W:0] low_difference;
    logic [SEGMENT_W:0] middle_difference;
    logic [SEGMENT_W:0] middle_difference_borrow;
    logic [SEGMENT_W:0] middle_selected;
    logic [TOP_W:0] size_top;
    logic [TOP_W:0] top_difference;
    logic [TOP_W:0] top_difference_borrow;
    logic [TOP_W:0] top_selected;

    assign low_difference = {1'b0, pool_size[p][SEGMENT_W-1:0]} - {1'b0, pool_use[p][SEGMENT_W-1:0]};
    assign middle_difference = {1'b0, pool_size[p][2*SEGMENT_W-1:SEGMENT_W]} - {1'b0, pool_use[p][2*SEGMENT_W-1:SEGMENT_W]};
    assign middle_difference_borrow = {1'b0, pool_size[p][2*SEGMENT_W-1:SEGMENT_W]} + ~{1'b0, pool_use[p][2*SEGMENT_W-1:SEGMENT_W]};
    assign middle_selected = low_difference[SEGMENT_W] ? middle_difference_borrow : middle_difference;

    assign size_top = {{(TOP_W+1+2*SEGMENT_W-COUNT_W){1'b0}}, pool_size[p][COUNT_W-1:2*SEGMENT_W]};
    assign top_difference = size_top - {1'b0, pool_use[p][POOL_USE_W-1:2*SEGMENT_W]};
    assign top_difference_borrow = size_top + ~{1'b0, pool_use[p][POOL_USE_W-1:2*SEGMENT_W]};
    assign top_selected = middle_selected[SEGMENT_W] ? top_difference_borrow : top_difference;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pool_free[p] <= '0;
      end else if (top_selected[TOP_W]) begin
        pool_free[p] <= '0;
      end else begin
        pool_free[p] <= {top_selected[COUNT_W-2*SEGMENT_W-1:0], middle_selected[SEGMENT_W-1:0], low_difference[SEGMENT_W-1:0]};
      end
    end

    // EXHAUSTION
    // The flag of the last cycle resets to one, as if the pool had been empty
    // before reset, so a pool whose size stays zero never reports.
    logic free_zero;
    logic free_zero_q;

    assign free_zero = (pool_free[p] == '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_zero_q <= 1'b1;
      end else begin
        free_zero_q <= free_zero;
      end
    end

    assign pool_exhausted[p] = free_zero & ~free_zero_q;

  end

endmodule
