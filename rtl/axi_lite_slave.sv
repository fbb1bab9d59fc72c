// AXI4-Lite slave on axi_clk that serves one transfer at a time through the bridge.
module axi_lite_slave
  import mmu_pkg::*;
(
  input  logic axi_clk,
  input  logic axi_rst_n,
  input  logic core_rst_n,              // clk domain, read as a level

  // AXI4-LITE
  input  logic [15:2] s_axi_awaddr,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  output logic [1:0] s_axi_bresp,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  input  logic [15:2] s_axi_araddr,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,

  // BRIDGE
  output logic request_valid,
  output logic request_write,
  output logic [15:2] request_address,
  output logic [31:0] request_wdata,
  input  logic core_idle,
  input  logic response_ready,
  input  logic [1:0] response_code,
  input  logic [31:0] response_rdata,

  // INTERRUPT
  input  logic interrupt,
  output logic irq
);

  logic write_accept;                   // awready and wready
  logic read_accept;                    // arready
  logic waiting;                        // request handed to the bridge
  logic last_write;                     // the last transfer served was a write
  logic idle;
  logic write_waiting;
  logic start_write;
  logic start_read;
  logic strobe_error;
  logic write_transfer;                 // both valids and both readies high
  logic read_transfer;

  assign s_axi_awready = write_accept;
  assign s_axi_wready = write_accept;
  assign s_axi_arready = read_accept;

  // ARBITRATION
  assign idle = ~(write_accept | read_accept | waiting | s_axi_bvalid | s_axi_rvalid);
  assign write_waiting = s_axi_awvalid & s_axi_wvalid;
  assign start_write = idle & core_idle & write_waiting & (~s_axi_arvalid | ~last_write);
  assign start_read = idle & core_idle & s_axi_arvalid & (~write_waiting | last_write);

  // REQUEST
  // A partial write and every transfer met while the core side is in reset are
  // answered here and never reach the bridge. A ready whose valid was dropped
  // is no transfer: a master drops its valids when axi_rst_n asserts, one or
  // two edges before the synchronized reset clears the readies here.
  assign write_transfer = write_accept & s_axi_awvalid & s_axi_wvalid;
  assign read_transfer = read_accept & s_axi_arvalid;
  assign strobe_error = (s_axi_wstrb != 4'b1111);
  assign request_valid = core_rst_n & (read_transfer | (write_transfer & ~strobe_error));
  assign request_write = write_accept;
  assign request_address = write_accept ? s_axi_awaddr : s_axi_araddr;
  assign request_wdata = s_axi_wdata;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_accept <= 1'b0;
      read_accept <= 1'b0;
      waiting <= 1'b0;
      last_write <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESPONSE_OKAY;
      s_axi_rdata <= '0;
    end else begin
      write_accept <= start_write;
      read_accept <= start_read;

      // ACCEPT
      if (start_write) begin
        last_write <= 1'b1;
      end
      if (start_read) begin
        last_write <= 1'b0;
      end
      if (request_valid) begin
        waiting <= 1'b1;
      end
      if (write_transfer && !request_valid) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= RESPONSE_SLVERR;
      end
      if (read_transfer && !request_valid) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= RESPONSE_SLVERR;
        s_axi_rdata <= '0;
      end

      // RESPONSE
      if (waiting && response_ready) begin
        waiting <= 1'b0;
        if (last_write) begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= response_code;
        end else begin
          s_axi_rvalid <= 1'b1;
          s_axi_rresp <= response_code;
          s_axi_rdata <= response_rdata;
        end
      end

      // HANDSHAKE
      if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // INTERRUPT
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= interrupt;
    end
  end

endmodule
