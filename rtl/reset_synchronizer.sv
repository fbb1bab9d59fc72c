// Core and AXI reset synchronizers, and the core reset stage of each slice.
module reset_synchronizer
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  output logic core_reset_n,
  output logic axi_reset_n,
  output logic [SLICES-1:0] slice_reset_n
);

  // CORE RESET
  sync_cell u_core_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_reset_n)
  );

  // SLICE RESET STAGE
  // The eight flops hold the same value and synthesis merges them unless they
  // are kept. Each one is meant to sit in the band beside its own slice.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    (* keep *)
    always_ff @(posedge clk) begin
      slice_reset_n[s] <= core_reset_n;
    end
  end

  // AXI RESET
  sync_cell u_axi_sync (
    .clk(axi_clk),
    .d(axi_rst_n),
    .q(axi_reset_n)
  );

endmodule
