// Top of the buffer accounting unit: eight slices, the pool loop and the register block.
module mmu_top
  import mmu_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,

  // EVENTS
  input  logic [15:0] enq_valid,
  input  logic [15:0][1:0] enq_port,
  input  logic [15:0][2:0] enq_priority,
  input  logic [15:0][5:0] enq_cells,
  input  logic [15:0] credit_valid,
  input  logic [15:0][1:0] credit_port,
  input  logic [15:0][2:0] credit_priority,
  input  logic [15:0][5:0] credit_cells,
  input  logic [15:0] credit_headroom,
  input  logic [255:0] egress_paused,

  // RESULTS
  output logic [15:0] admit_valid,
  output logic [15:0] admit_accept,
  output logic [15:0] admit_headroom,
  output logic [31:0] pause_valid,
  output logic [31:0][7:0] pause_xoff,
  output logic [255:0] watchdog_storm,
  output logic [7:0] slice_ready,

  // AXI4-LITE
  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0] s_axi_awprot,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  output logic [1:0] s_axi_bresp,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic [2:0] s_axi_arprot,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic irq,

  // TEST
  input  logic scan_enable,
  input  logic test_mode,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  // RESETS
  logic core_reset_n;
  logic axi_reset_n;
  logic [SLICES-1:0] slice_reset_n;

  reset_synchronizer u_reset (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .core_reset_n(core_reset_n),
    .axi_reset_n(axi_reset_n),
    .slice_reset_n(slice_reset_n)
  );

  // POOL LOOP
  logic [SLICES-1:0][POOL_IDS-1:0][DELTA_W-1:0] pool_delta;
  logic [POOL_IDS-1:0][COUNT_W-1:0] pool_size;
  logic [POOL_IDS-1:0][POOL_USE_W-1:0] pool_use;
  logic [POOL_IDS-1:0][COUNT_W-1:0] pool_free;
  logic [POOL_IDS-1:0] pool_exhausted;

  pool_accounting u_pools (
    .clk(clk),
    .rst_n(core_reset_n),
    .pool_delta(pool_delta),
    .pool_size(pool_size),
    .pool_use(pool_use),
    .pool_free(pool_free),
    .pool_exhausted(pool_exhausted)
  );

  // AXI SLAVE
  logic request_valid;
  logic request_write;
  logic [15:2] request_address;
  logic [31:0] request_wdata;
  logic core_idle;
  logic response_ready;
  logic [1:0] response_code;
  logic [31:0] response_rdata;
  logic interrupt;

  // Address bits 1:0 and the protection fields are not used.
  axi_lite_slave u_axi (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_reset_n),
    .core_rst_n(core_reset_n),
    .s_axi_awaddr(s_axi_awaddr[15:2]),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr[15:2]),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .core_idle(core_idle),
    .response_ready(response_ready),
    .response_code(response_code),
    .response_rdata(response_rdata),
    .interrupt(interrupt),
    .irq(irq)
  );

  // BRIDGE
  logic global_valid;
  logic global_write;
  logic [12:0] global_offset;
  logic [28:0] global_wdata;
  logic global_hit;
  logic global_test_access;
  logic [31:0] global_rdata;
  logic bist_result_valid;
  logic [SLICES-1:0] bist_accepted;
  logic [SLICES-1:0] bist_refused;
  logic [SLICES-1:0] access_valid;
  logic access_write;
  logic [9:0] access_offset;
  logic [31:0] access_wdata;
  logic [SLICES-1:0] access_done;
  logic [SLICES-1:0][1:0] access_response;
  logic [SLICES-1:0][31:0] access_rdata;
  logic [SLICES-1:0] bist_running;
  logic [SLICES-1:0] bist_done;
  logic [SLICES-1:0] bist_fail;
  logic [SLICES-1:0] error_event;
  logic [SLICES-1:0] storm_event;

  slice_bridge u_bridge (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_reset_n),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .core_idle(core_idle),
    .response_ready(response_ready),
    .response_code(response_code),
    .response_rdata(response_rdata),
    .clk(clk),
    .rst_n(core_reset_n),
    .global_valid(global_valid),
    .global_write(global_write),
    .global_offset(global_offset),
    .global_wdata(global_wdata),
    .global_hit(global_hit),
    .global_test_access(global_test_access),
    .global_rdata(global_rdata),
    .bist_result_valid(bist_result_valid),
    .bist_accepted(bist_accepted),
    .bist_refused(bist_refused),
    .slice_ready(slice_ready),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_offset(access_offset),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_response(access_response),
    .access_rdata(access_rdata)
  );

  // GLOBAL REGISTERS
  register_file u_registers (
    .clk(clk),
    .rst_n(core_reset_n),
    .access_valid(global_valid),
    .access_write(global_write),
    .access_offset(global_offset),
    .access_wdata(global_wdata),
    .access_hit(global_hit),
    .test_access_write(global_test_access),
    .access_rdata(global_rdata),
    .bist_result_valid(bist_result_valid),
    .bist_accepted(bist_accepted),
    .bist_refused(bist_refused),
    .pool_size(pool_size),
    .pool_use(pool_use),
    .pool_exhausted(pool_exhausted),
    .slice_ready(slice_ready),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .error_event(error_event),
    .storm_event(storm_event),
    .interrupt(interrupt)
  );

  // SLICES
  mmu_slice u_slice_0 (
    .clk(clk),
    .rst_n(slice_reset_n[0]),
    .enq_valid(enq_valid[1:0]),
    .enq_port(enq_port[1:0]),
    .enq_priority(enq_priority[1:0]),
    .enq_cells(enq_cells[1:0]),
    .credit_valid(credit_valid[1:0]),
    .credit_port(credit_port[1:0]),
    .credit_priority(credit_priority[1:0]),
    .credit_cells(credit_cells[1:0]),
    .credit_headroom(credit_headroom[1:0]),
    .egress_paused(egress_paused[31:0]),
    .admit_valid(admit_valid[1:0]),
    .admit_accept(admit_accept[1:0]),
    .admit_headroom(admit_headroom[1:0]),
    .pause_valid(pause_valid[3:0]),
    .pause_xoff(pause_xoff[3:0]),
    .watchdog_storm(watchdog_storm[31:0]),
    .slice_ready(slice_ready[0]),
    .pool_free(pool_free),
    .pool_delta(pool_delta[0]),
    .access_valid(access_valid[0]),
    .access_write(access_write),
    .access_offset(access_offset),
    .access_wdata(access_wdata),
    .access_done(access_done[0]),
    .access_response(access_response[0]),
    .access_rdata(access_rdata[0]),
    .bist_running(bist_running[0]),
    .bist_done(bist_done[0]),
    .bist_fail(bist_fail[0]),
    .error_event(error_event[0]),
    .storm_event(storm_event[0]),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in[11:0]),
    .scan_out(scan_out[11:0])
  );

  mmu_slice u_slice_1 (
    .clk(clk),
    .rst_n(slice_reset_n[1]),
    .enq_valid(enq_valid[3:2]),
    .enq_port(enq_port[3:2]),
    .enq_priority(enq_priority[3:2]),
    .enq_cells(enq_cells[3:2]),
    .credit_valid(credit_valid[3:2]),
    .credit_port(credit_port[3:2]),
    .credit_priority(credit_priority[3:2]),
    .credit_cells(credit_cells[3:2]),
    .credit_headroom(credit_headroom[3:2]),
    .egress_paused(egress_paused[63:32]),
    .admit_valid(admit_valid[3:2]),
    .admit_accept(admit_accept[3:2]),
    .admit_headroom(admit_headroom[3:2]),
    .pause_valid(pause_valid[7:4]),
    .pause_xoff(pause_xoff[7:4]),
    .watchdog_storm(watchdog_storm[63:32]),
    .slice_ready(slice_ready[1]),
    .pool_free(pool_free),
    .pool_delta(pool_delta[1]),
    .access_valid(access_valid[1]),
    .access_write(access_write),
    .access_offset(access_offset),
    .access_wdata(access_wdata),
    .access_done(access_done[1]),
    .access_response(access_response[1]),
    .access_rdata(access_rdata[1]),
    .bist_running(bist_running[1]),
    .bist_done(bist_done[1]),
    .bist_fail(bist_fail[1]),
    .error_event(error_event[1]),
    .storm_event(storm_event[1]),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in[23:12]),
    .scan_out(scan_out[23:12])
  );

  mmu_slice u_slice_2 (
    .clk(clk),
    .rst_n(slice_reset_n[2]),
    .enq_valid(enq_valid[5:4]),
    .enq_port(enq_port[5:4]),
    .enq_priority(enq_priority[5:4]),
    .enq_cells(enq_cells[5:4]),
    .credit_valid(credit_valid[5:4]),
    .credit_port(credit_port[5:4]),
    .credit_priority(credit_priority[5:4]),
    .credit_cells(credit_cells[5:4]),
    .credit_headroom(credit_headroom[5:4]),
    .egress_paused(egress_paused[95:64]),
    .admit_valid(admit_valid[5:4]),
    .admit_accept(admit_accept[5:4]),
    .admit_headroom(admit_headroom[5:4]),
    .pause_valid(pause_valid[11:8]),
    .pause_xoff(pause_xoff[11:8]),
    .watchdog_storm(watchdog_storm[95:64]),
    .slice_ready(slice_ready[2]),
    .pool_free(pool_free),
    .pool_delta(pool_delta[2]),
    .access_valid(access_valid[2]),
    .access_write(access_write),
    .access_offset(access_offset),
    .access_wdata(access_wdata),
    .access_done(access_done[2]),
    .access_response(access_response[2]),
    .access_rdata(access_rdata[2]),
    .bist_running(bist_running[2]),
    .bist_done(bist_done[2]),
    .bist_fail(bist_fail[2]),
    .error_event(error_event[2]),
    .storm_event(storm_event[2]),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in[35:24]),
    .scan_out(scan_out[35:24])
  );

  mmu_slice u_slice_3 (
    .clk(clk),
    .rst_n(slice_reset_n[3]),
    .enq_valid(enq_valid[7:6]),
    .enq_port(enq_port[7:6]),
    .enq_priority(enq_priority[7:6]),
    .enq_cells(enq_cells[7:6]),
    .credit_valid(credit_valid[7:6]),
    .credit_port(credit_port[7:6]),
    .credit_priority(credit_priority[7:6]),
    .credit_cells(credit_cells[7:6]),
    .credit_headroom(credit_headroom[7:6]),
    .egress_paused(egress_paused[127:96]),
    .admit_valid(admit_valid[7:6]),
    .admit_accept(admit_accept[7:6]),
    .admit_headroom(admit_headroom[7:6]),
    .pause_valid(pause_valid[15:12]),
    .pause_xoff(pause_xoff[15:12]),
    .watchdog_storm(watchdog_storm[127:96]),
    .slice_ready(slice_ready[3]),
    .pool_free(pool_free),
    .pool_delta(pool_delta[3]),
    .access_valid(access_valid[3]),
    .access_write(access_write),
    .access_offset(access_offset),
    .access_wdata(access_wdata),
    .access_done(access_done[3]),
    .access_response(access_response[3]),
    .access_rdata(access_rdata[3]),
    .bist_running(bist_running[3]),
    .bist_done(bist_done[3]),
    .bist_fail(bist_fail[3]),
    .error_event(error_event[3]),
    .storm_event(storm_event[3]),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in[47:36]),
    .scan_out(scan_out[47:36])
  );

  mmu_slice u_slice_4 (
    .clk(clk),
    .rst_n(slice_reset_n[4]),
    .enq_valid(enq_valid[9:8]),
    .enq_port(enq_port[9:8]),
    .enq_priority(enq_priority[9:8]),
    .enq_cells(enq_cells[9:8]),
    .credit_valid(credit_valid[9:8]),
    .credit_port(credit_port[9:8]),
    .credit_priority(credit_priority[9:8]),
    .credit_cells(credit_cells[9:8]),
    .credit_headroom(credit_headroom[9:8]),
    .egress_paused(egress_paused[159:128]),
    .admit_valid(admit_valid[9:8]),
    .admit_accept(admit_accept[9:8]),
    .admit_headroom(admit_headroom[9:8]),
    .pause_valid(pause_valid[19:16]),
    .pause_xoff(pause_xoff[19:16]),
    .watchdog_storm(watchdog_storm[159:128]),
    .slice_ready(slice_ready[4]),
    .pool_free(pool_free),
    .pool_delta(pool_delta[4]),
    .access_valid(access_valid[4]),
    .access_write(access_write),
    .access_offset(access_offset),
    .access_wdata(access_wdata),
    .access_done(access_done[4]),
    .access_response(access_response[4]),
    .access_rdata(access_rdata[4]),
    .bist_running(bist_running[4]),
    .bist_done(bist_done[4]),
    .bist_fail(bist_fail[4]),
    .error_event(error_event[4]),
    .storm_event(storm_event[4]),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in[59:48]),
    .scan_out(scan_out[59:48])
  );

  mmu_slice u_slice_5 (
    .clk(clk),
    .rst_n(slice_reset_n[5]),
    .enq_valid(enq_valid[11:10]),
    .enq_port(enq_port[11:10]),
    .enq_priority(enq_priority[11:10]),
    .enq_cells(enq_cells[11:10]),
    .credit_valid(credit_valid[11:10]),
    .credit_port(credit_port[11:10]),
    .credit_priority(credit_priority[11:10]),
    .credit_cells(credit_cells[11:10]),
    .credit_headroom(credit_headroom[11:10]),
    .egress_paused(egress_paused[191:160]),
    .admit_valid(admit_valid[11:10]),
    .admit_accept(admit_accept[11:10]),
    .admit_headroom(admit_headroom[11:10]),
    .pause_valid(pause_valid[23:20]),
    .pause_xoff(pause_xoff[23:20]),
    .watchdog_storm(watchdog_storm[191:160]),
    .slice_ready(slice_ready[5]),
    .pool_free(pool_free),
    .pool_delta(pool_delta[5]),
    .access_valid(access_valid[5]),
    .access_write(access_write),
    .access_offset(access_offset),
    .access_wdata(access_wdata),
    .access_done(access_done[5]),
    .access_response(access_response[5]),
    .access_rdata(access_rdata[5]),
    .bist_running(bist_running[5]),
    .bist_done(bist_done[5]),
    .bist_fail(bist_fail[5]),
    .error_event(error_event[5]),
    .storm_event(storm_event[5]),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in[71:60]),
    .scan_out(scan_out[71:60])
  );

  mmu_slice u_slice_6 (
    .clk(clk),
    .rst_n(slice_reset_n[6]),
    .enq_valid(enq_valid[13:12]),
    .enq_port(enq_port[13:12]),
    .enq_priority(enq_priority[13:12]),
    .enq_cells(enq_cells[13:12]),
    .credit_valid(credit_valid[13:12]),
    .credit_port(credit_port[13:12]),
    .credit_priority(credit_priority[13:12]),
    .credit_cells(credit_cells[13:12]),
    .credit_headroom(credit_headroom[13:12]),
    .egress_paused(egress_paused[223:192]),
    .admit_valid(admit_valid[13:12]),
    .admit_accept(admit_accept[13:12]),
    .admit_headroom(admit_headroom[13:12]),
    .pause_valid(pause_valid[27:24]),
    .pause_xoff(pause_xoff[27:24]),
    .watchdog_storm(watchdog_storm[223:192]),
    .slice_ready(slice_ready[6]),
    .pool_free(pool_free),
    .pool_delta(pool_delta[6]),
    .access_valid(access_valid[6]),
    .access_write(access_write),
    .access_offset(access_offset),
    .access_wdata(access_wdata),
    .access_done(access_done[6]),
    .access_response(access_response[6]),
    .access_rdata(access_rdata[6]),
    .bist_running(bist_running[6]),
    .bist_done(bist_done[6]),
    .bist_fail(bist_fail[6]),
    .error_event(error_event[6]),
    .storm_event(storm_event[6]),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in[83:72]),
    .scan_out(scan_out[83:72])
  );

  mmu_slice u_slice_7 (
    .clk(clk),
    .rst_n(slice_reset_n[7]),
    .enq_valid(enq_valid[15:14]),
    .enq_port(enq_port[15:14]),
    .enq_priority(enq_priority[15:14]),
    .enq_cells(enq_cells[15:14]),
    .credit_valid(credit_valid[15:14]),
    .credit_port(credit_port[15:14]),
    .credit_priority(credit_priority[15:14]),
    .credit_cells(credit_cells[15:14]),
    .credit_headroom(credit_headroom[15:14]),
    .egress_paused(egress_paused[255:224]),
    .admit_valid(admit_valid[15:14]),
    .admit_accept(admit_accept[15:14]),
    .admit_headroom(admit_headroom[15:14]),
    .pause_valid(pause_valid[31:28]),
    .pause_xoff(pause_xoff[31:28]),
    .watchdog_storm(watchdog_storm[255:224]),
    .slice_ready(slice_ready[7]),
    .pool_free(pool_free),
    .pool_delta(pool_delta[7]),
    .access_valid(access_valid[7]),
    .access_write(access_write),
    .access_offset(access_offset),
    .access_wdata(access_wdata),
    .access_done(access_done[7]),
    .access_response(access_response[7]),
    .access_rdata(access_rdata[7]),
    .bist_running(bist_running[7]),
    .bist_done(bist_done[7]),
    .bist_fail(bist_fail[7]),
    .error_event(error_event[7]),
    .storm_event(storm_event[7]),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in[95:84]),
    .scan_out(scan_out[95:84])
  );

  // TOP SCAN CHAINS
  // Stitched after placement, so the RTL ties the outputs low.
  assign scan_out[CHAINS-1:SLICES*SLICE_CHAINS] = '0;

endmodule
