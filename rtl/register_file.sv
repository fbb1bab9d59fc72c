// Global registers, interrupt status and enable, and the test access register.
module register_file
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // ACCESS
  input  logic access_valid,
  input  logic access_write,
  input  logic [12:0] access_offset,            // byte address bits 14:2
  input  logic [28:0] access_wdata,            // no global register has writable bits above 28
  output logic access_hit,
  output logic test_access_write,
  output logic [31:0] access_rdata,

  // BIST START RESULT
  input  logic bist_result_valid,
  input  logic [SLICES-1:0] bist_accepted,
  input  logic [SLICES-1:0] bist_refused,

  // POOLS
  output logic [POOL_IDS-1:0][COUNT_W-1:0] pool_size,
  input  logic [POOL_IDS-1:0][POOL_USE_W-1:0] pool_use,
  input  logic [POOL_IDS-1:0] pool_exhausted,

  // SLICE STATUS
  input  logic [SLICES-1:0] slice_ready,
  input  logic [SLICES-1:0] bist_running,
  input  logic [SLICES-1:0] bist_done,
  input  logic [SLICES-1:0] bist_fail,
  input  logic [SLICES-1:0] error_event,
  input  logic [SLICES-1:0] storm_event,
  output logic interrupt
);

  // OFFSETS
  localparam logic [14:0] ID_OFFSET = 15'h0000;
  localparam logic [14:0] POOL_SIZE_OFFSET = 15'h0010;            // + 4 * pool
  localparam logic [14:0] HEADROOM_POOL_SIZE_OFFSET = 15'h0020;
  localparam logic [14:0] POOL_USE_OFFSET = 15'h0030;             // + 4 * pool
  localparam logic [14:0] HEADROOM_POOL_USE_OFFSET = 15'h0040;
  localparam logic [14:0] IRQ_STATUS_OFFSET = 15'h0060;
  localparam logic [14:0] IRQ_ENABLE_OFFSET = 15'h0064;
  localparam logic [14:0] TEST_ACCESS_OFFSET = 15'h0070;
  localparam logic [14:0] SLICE_READY_OFFSET = 15'h0074;

  localparam logic [31:0] ID_VALUE = {28'h4D55010, 4'(GROUPS_PER_PORT)};
  localparam logic [31:0] ID_REVISION = 32'h10;
  localparam int SLICE_IRQ_W = 3 * SLICES;
  localparam int IRQ_W = SLICE_IRQ_W + POOL_IDS;

  logic [14:0] address;
  logic write_strobe;

  assign address = {access_offset, 2'b00};
  assign write_strobe = access_valid & access_write;
  assign test_access_write = write_strobe & (address == TEST_ACCESS_OFFSET);

  // POOL SIZES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_size <= '0;
    end else begin
      for (int p = 0; p < POOLS; p++) begin
        if (write_strobe && address == POOL_SIZE_OFFSET + 15'(4 * p)) begin
          pool_size[p] <= access_wdata[COUNT_W-1:0];
        end
      end
      if (write_strobe && address == HEADROOM_POOL_SIZE_OFFSET) begin
        pool_size[HEADROOM_POOL] <= access_wdata[COUNT_W-1:0];
      end
    end
  end

  // INTERRUPTS
  logic [SLICES-1:0] bist_running_q;
  logic [SLICES-1:0] bist_done_q;
  logic [SLICES-1:0] bist_end;
  logic [IRQ_W-1:0] irq_set;
  logic [IRQ_W-1:0] irq_clear;
  logic [IRQ_W-1:0] irq_status;
  logic [IRQ_W-1:0] irq_enable;

  assign bist_end = (bist_done & ~bist_done_q) | (bist_running_q & ~bist_running);
  assign irq_set = {pool_exhausted, storm_event, bist_end, error_event};
  assign irq_clear = (write_strobe && address == IRQ_STATUS_OFFSET) ? access_wdata[IRQ_W-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_running_q <= '0;
      bist_done_q <= '0;
      irq_status <= '0;
      irq_enable <= '0;
    end else begin
      bist_running_q <= bist_running;
      bist_done_q <= bist_done;
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (write_strobe && address == IRQ_ENABLE_OFFSET) begin
        irq_enable <= access_wdata[IRQ_W-1:0];
      end
    end
  end

  // The slice bits and the pool bits are ORed as two terms, and the slice term
  // is kept as a net of its own. It is the whole interrupt of the base layout,
  // so a metal-only change adds the pool term to it instead of rebuilding it.
  (* keep *) logic slice_interrupt;

  assign slice_interrupt = |(irq_status[SLICE_IRQ_W-1:0] & irq_enable[SLICE_IRQ_W-1:0]);
  assign interrupt = slice_interrupt | (|(irq_status[IRQ_W-1:SLICE_IRQ_W] & irq_enable[IRQ_W-1:SLICE_IRQ_W]));

  // TEST ACCESS
  logic [SLICES-1:0] refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused <= '0;
    end else if (bist_result_valid) begin
      refused <= (refused & ~bist_accepted) | bist_refused;
    end
  end

  // READ
  // The read data of the base layout is kept as a net of its own and the
  // revision and pool bits are ORed onto it, for the same reason.
  (* keep *) logic [31:0] base_rdata;
  logic [31:0] added_rdata;

  always_comb begin
    access_hit = 1'b1;
    base_rdata = '0;
    case (address)
      ID_OFFSET: base_rdata = ID_VALUE;
      POOL_SIZE_OFFSET: base_rdata[COUNT_W-1:0] = pool_size[0];
      POOL_SIZE_OFFSET + 15'h4: base_rdata[COUNT_W-1:0] = pool_size[1];
      POOL_SIZE_OFFSET + 15'h8: base_rdata[COUNT_W-1:0] = pool_size[2];
      POOL_SIZE_OFFSET + 15'hC: base_rdata[COUNT_W-1:0] = pool_size[3];
      HEADROOM_POOL_SIZE_OFFSET: base_rdata[COUNT_W-1:0] = pool_size[HEADROOM_POOL];
      POOL_USE_OFFSET: base_rdata[POOL_USE_W-1:0] = pool_use[0];
      POOL_USE_OFFSET + 15'h4: base_rdata[POOL_USE_W-1:0] = pool_use[1];
      POOL_USE_OFFSET + 15'h8: base_rdata[POOL_USE_W-1:0] = pool_use[2];
      POOL_USE_OFFSET + 15'hC: base_rdata[POOL_USE_W-1:0] = pool_use[3];
      HEADROOM_POOL_USE_OFFSET: base_rdata[POOL_USE_W-1:0] = pool_use[HEADROOM_POOL];
      IRQ_STATUS_OFFSET: base_rdata[SLICE_IRQ_W-1:0] = irq_status[SLICE_IRQ_W-1:0];
      IRQ_ENABLE_OFFSET: base_rdata[SLICE_IRQ_W-1:0] = irq_enable[SLICE_IRQ_W-1:0];
      TEST_ACCESS_OFFSET: base_rdata = {refused, bist_fail, bist_done, bist_running};
      SLICE_READY_OFFSET: base_rdata[SLICES-1:0] = slice_ready;
      default: access_hit = 1'b0;
    endcase
  end

  always_comb begin
    added_rdata = '0;
    if (address == ID_OFFSET) begin
      added_rdata = ID_REVISION;
    end
    if (address == IRQ_STATUS_OFFSET) begin
      added_rdata[IRQ_W-1:SLICE_IRQ_W] = irq_status[IRQ_W-1:SLICE_IRQ_W];
    end
    if (address == IRQ_ENABLE_OFFSET) begin
      added_rdata[IRQ_W-1:SLICE_IRQ_W] = irq_enable[IRQ_W-1:SLICE_IRQ_W];
    end
  end

  assign access_rdata = base_rdata | added_rdata;

endmodule
