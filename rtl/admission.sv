// Admission decision of one enqueue lane against its group's counter snapshot.
module admission
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // S3
  input  logic valid,
  input  logic [CELLS_W-1:0] cells,
  input  logic lossless,
  input  logic [THRESHOLD_W-1:0] threshold,
  input  logic [LIMIT_W:0] min_room,          // min_guarantee less cells, signed
  input  logic [LIMIT_W:0] headroom_room,     // headroom_limit less cells, signed
  input  logic pool_room,                     // cells within the headroom pool's free space
  input  logic [COUNT_W-1:0] shared_use,
  input  logic [COUNT_W-1:0] headroom_use,

  // S4
  output logic add_shared,
  output logic add_headroom,

  // east pins
  output logic admit_valid,
  output logic admit_accept,
  output logic admit_headroom
);

  localparam int EXCESS_W = THRESHOLD_W + 2;

  logic [EXCESS_W-1:0] shared_excess;
  logic [EXCESS_W-1:0] shared_term;
  logic [EXCESS_W-1:0] threshold_term;
  logic [EXCESS_W-1:0] min_term;
  logic [EXCESS_W-1:0] row_sum;
  logic [EXCESS_W-1:0] row_carry;
  logic [COUNT_W+1:0] min_excess;
  logic [COUNT_W+1:0] headroom_excess;
  logic fits;
  logic to_min;
  logic to_shared;
  logic to_headroom;
  logic stage3_valid;

  // DECISION
  // Each rule U + c <= L is taken from the sign of U - (L - c) - 1, so the counter snapshot meets a single
  // carry chain. The shared rule S + c - min_guarantee <= T is the sign of S + ~T + ~min_room + 1, which one
  // carry-save row brings to two terms, with the 1 in the free low bit of the carries.
  assign min_excess = {2'b00, shared_use} - {{(COUNT_W-LIMIT_W+1){min_room[LIMIT_W]}}, min_room} - 1'b1;
  assign headroom_excess = {2'b00, headroom_use} - {{(COUNT_W-LIMIT_W+1){headroom_room[LIMIT_W]}}, headroom_room}
                           - 1'b1;
  assign shared_term = {{(EXCESS_W-COUNT_W){1'b0}}, shared_use};
  assign threshold_term = ~{2'b00, threshold};
  assign min_term = ~{{(EXCESS_W-LIMIT_W-1){min_room[LIMIT_W]}}, min_room};
  assign row_sum = shared_term ^ threshold_term ^ min_term;
  assign row_carry = {(shared_term[EXCESS_W-2:0] & threshold_term[EXCESS_W-2:0])
                      | (shared_term[EXCESS_W-2:0] & min_term[EXCESS_W-2:0])
                      | (threshold_term[EXCESS_W-2:0] & min_term[EXCESS_W-2:0]), 1'b1};
  assign shared_excess = row_sum + row_carry;

  // S + c fits in 20 bits unless the bits above the cell count are all ones
  assign fits = shared_use[COUNT_W-1:CELLS_W] != '1 || shared_use[CELLS_W-1:0] <= ~cells;

  assign to_min = min_excess[COUNT_W+1];
  assign to_shared = shared_excess[EXCESS_W-1] && fits;
  assign to_headroom = lossless && pool_room && headroom_excess[COUNT_W+1];

  // S3 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      add_shared <= 1'b0;
      add_headroom <= 1'b0;
    end else begin
      stage3_valid <= valid;
      add_shared <= valid && (to_min || to_shared);
      add_headroom <= valid && !to_min && !to_shared && to_headroom;
    end
  end

  // ADMIT OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_valid <= 1'b0;
      admit_accept <= 1'b0;
      admit_headroom <= 1'b0;
    end else begin
      admit_valid <= stage3_valid;
      admit_accept <= add_shared || add_headroom;
      admit_headroom <= add_headroom;
    end
  end

endmodule
