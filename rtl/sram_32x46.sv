// Wrapper of the 32x46 register file macro with the BIST port in front of it.
module sram_32x46
  import mmu_pkg::*;
(
  input  logic clk,

  // functional ports
  input  logic read_enable,
  input  logic [ADDRESS_W-1:0] read_address,
  output logic [WORD_W-1:0] read_data,
  input  logic write_enable,
  input  logic [ADDRESS_W-1:0] write_address,
  input  logic [WORD_W-1:0] write_data,

  // BIST port, in use while bist_select is high
  input  logic bist_select,
  input  logic bist_read_enable,
  input  logic bist_write_enable,
  input  logic [ADDRESS_W-1:0] bist_address,
  input  logic bist_write_value
);

  // Both ports run on one clock edge. A read and a write of one entry on the same edge return the old
  // word, which configuration commits during traffic rely on.
  fakeregfile_32x46 memory (
    .rclk(clk),
    .wclk(clk),
    .ren_in(bist_select ? bist_read_enable : read_enable),
    .raddr_in(bist_select ? bist_address : read_address),
    .rdata_out(read_data),
    .wen_in(bist_select ? bist_write_enable : write_enable),
    .waddr_in(bist_select ? bist_address : write_address),
    .wdata_in(bist_select ? {WORD_W{bist_write_value}} : write_data),
    .wmask_in({WORD_W{1'b1}})
  );

endmodule
