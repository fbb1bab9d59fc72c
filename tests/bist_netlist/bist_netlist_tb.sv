// Runs the memory BIST of a slice netlist, or of every slice in a top netlist, and checks done and fail.
`timescale 1ns/1ps

module bist_netlist_tb;

`ifdef BIST_TOP
  localparam int SLICES = 8;
`else
  localparam int SLICES = 1;
`endif
  localparam int MACROS = 5;
  localparam real PERIOD = 0.943;
  localparam int READY_LIMIT = 40;         // cycles from reset release to slice_ready
  localparam int BIST_LIMIT = 400;         // cycles from the start to slice_ready again

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  wire [SLICES-1:0] slice_ready;
  int cycle;

  // Reset length in clk cycles, at least the specified 8.
  int reset_cycles;
  // Fail bits that the run must end with, MACROS bits a slice, slice 0 lowest.
  logic [MACROS*SLICES-1:0] expected;

  // CLOCKS
  // axi_clk is clk divided by two, with its rising edges on those of clk. Inputs change on the falling edge of
  // clk and outputs are sampled there.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    cycle = 0;
    forever begin
      #(PERIOD / 2);
      cycle++;
      clk = 1'b1;
      axi_clk = cycle[0];
      #(PERIOD / 2);
      clk = 1'b0;
    end
  end

  // DESIGN
  // Every input that the run does not use is held at 0, scan_enable and test_mode included.
`ifdef BIST_TOP
  logic [15:0] s_axi_awaddr;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic s_axi_wvalid;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;

  mmu_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .enq_valid('0),
    .enq_port('0),
    .enq_priority('0),
    .enq_cells('0),
    .credit_valid('0),
    .credit_port('0),
    .credit_priority('0),
    .credit_cells('0),
    .credit_headroom('0),
    .egress_paused('0),
    .admit_valid(),
    .admit_accept(),
    .admit_headroom(),
    .pause_valid(),
    .pause_xoff(),
    .watchdog_storm(),
    .slice_ready(slice_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot('0),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(4'hf),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot('0),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .irq(),
    .scan_enable(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out()
  );
`else
  logic access_valid;
  logic access_write;
  logic [9:0] access_offset;
  logic [31:0] access_wdata;
  wire access_done;
  wire [1:0] access_response;
  wire [31:0] access_rdata;
  wire bist_running;
  wire bist_done;
  wire bist_fail;

  mmu_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .enq_valid('0),
    .enq_port('0),
    .enq_priority('0),
    .enq_cells('0),
    .credit_valid('0),
    .credit_port('0),
    .credit_priority('0),
    .credit_cells('0),
    .credit_headroom('0),
    .egress_paused('0),
    .admit_valid(),
    .admit_accept(),
    .admit_headroom(),
    .pause_valid(),
    .pause_xoff(),
    .watchdog_storm(),
    .slice_ready(slice_ready),
    .pool_free('0),
    .pool_delta(),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_offset(access_offset),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_response(access_response),
    .access_rdata(access_rdata),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .error_event(),
    .storm_event(),
    .scan_enable(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out()
  );
`endif

  // CHECKS
  int failures;
  int checks;

  task automatic check(input string name, input bit good, input string detail);
    checks++;
    if (good) begin
      $display("check %s: %s: PASS", name, detail);
    end else begin
      $display("check %s: %s: FAIL", name, detail);
      failures++;
    end
  endtask

  function automatic string response_name(input logic [1:0] response);
    case (response)
      2'b00: return "OKAY";
      2'b10: return "SLVERR";
      2'b11: return "DECERR";
      default: return $sformatf("%b", response);
    endcase
  endfunction

  // REGISTER ACCESS
  // The slice is reached through its band access port with the offset in its window, the top over AXI4-Lite
  // with the full address.
`ifdef BIST_TOP
  localparam int WAIT_LIMIT = 200;         // axi_clk cycles for one transfer

  function automatic logic [15:0] slice_address(input int slice, input logic [11:0] offset);
    return 16'h8000 + 16'h1000 * slice + offset;
  endfunction

  // Drive point: the falling clk edge after an axi_clk rising edge. Sample point: one clk cycle later, before
  // the next axi_clk rising edge.
  task automatic axi_drive_point();
    @(posedge axi_clk);
    @(negedge clk);
  endtask

  task automatic axi_sample_point();
    @(negedge clk);
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    bit data_taken;
    axi_drive_point();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wvalid = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    response = 2'bxx;
    for (int waited = 0; waited < WAIT_LIMIT; waited++) begin
      axi_sample_point();
      if (s_axi_bvalid === 1'b1 && address_taken && data_taken) begin
        response = s_axi_bresp;
        break;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_taken = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_taken = 1'b1;
      end
      axi_drive_point();
      s_axi_awvalid = s_axi_awvalid && !address_taken;
      s_axi_wvalid = s_axi_wvalid && !data_taken;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    axi_drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    address_taken = 1'b0;
    response = 2'bxx;
    data = 'x;
    for (int waited = 0; waited < WAIT_LIMIT; waited++) begin
      axi_sample_point();
      if (s_axi_rvalid === 1'b1 && address_taken) begin
        response = s_axi_rresp;
        data = s_axi_rdata;
        break;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        address_taken = 1'b1;
      end
      axi_drive_point();
      s_axi_arvalid = s_axi_arvalid && !address_taken;
    end
    s_axi_arvalid = 1'b0;
  endtask
`else
  localparam int WAIT_LIMIT = 8;           // clk cycles for one access, 4 by the specification

  function automatic logic [11:0] slice_address(input int slice, input logic [11:0] offset);
    return offset;
  endfunction

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic [1:0] response);
    @(negedge clk);
    access_valid = 1'b1;
    access_write = write;
    access_offset = address[11:2];
    access_wdata = data;
    response = 2'bxx;
    read_data = 'x;
    @(negedge clk);
    access_valid = 1'b0;
    for (int waited = 1; waited <= WAIT_LIMIT; waited++) begin
      if (access_done === 1'b1) begin
        response = access_response;
        read_data = access_rdata;
        break;
      end
      @(negedge clk);
    end
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored, response);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    access(1'b0, address, '0, data, response);
  endtask
`endif

  // SEQUENCE
  logic [1:0] response;
  logic [31:0] data;
  logic [SLICES-1:0] expected_slices;
  logic [SLICES-1:0] ready_dropped;
  logic [MACROS-1:0] slice_expected;
  int release_cycle;
  int start_cycle;
  int ready_cycle;

  initial begin
    failures = 0;
    checks = 0;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 16;
    end
    if (!$value$plusargs("expected=%h", expected)) begin
      $display("no +expected=HEX given");
      failures++;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      expected_slices[slice] = expected[MACROS*slice +: MACROS] != '0;
    end
    $display("expected fail bits %b (slice %0d on the left), reset held %0d cycles", expected, SLICES - 1,
             reset_cycles);
`ifdef BIST_TOP
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_araddr = '0;
`else
    access_valid = 1'b0;
    access_write = 1'b0;
    access_offset = '0;
    access_wdata = '0;
`endif

    // RESET
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    release_cycle = cycle;
    while (slice_ready !== '1 && cycle - release_cycle <= READY_LIMIT + 20) begin
      @(negedge clk);
    end
    check("reset", slice_ready === '1 && cycle - release_cycle <= READY_LIMIT,
          $sformatf("slice_ready %b, %0d cycles after release against %0d", slice_ready, cycle - release_cycle,
                    READY_LIMIT));
`ifndef BIST_TOP
    check("idle", bist_running === 1'b0 && bist_done === 1'b0 && bist_fail === 1'b0,
          $sformatf("bist_running %b, bist_done %b, bist_fail %b before the start, expected 000", bist_running,
                    bist_done, bist_fail));
`endif

    // START
    // The slice's own BIST_START register, or TEST_ACCESS with every start bit at the top.
`ifdef BIST_TOP
    register_write(16'h0070, 32'h0000_00ff, response);
`else
    register_write(12'h420, 32'h1, response);
`endif
    start_cycle = cycle;
    check("start", response === 2'b00, $sformatf("response %s", response_name(response)));

    // RUN
    ready_dropped = '0;
    ready_cycle = -1;
    while (cycle - start_cycle <= BIST_LIMIT + 100) begin
      @(negedge clk);
      ready_dropped |= ~slice_ready;
      if (ready_dropped == '1 && slice_ready === '1) begin
        ready_cycle = cycle;
        break;
      end
    end
    check("run", ready_cycle >= 0 && ready_cycle - start_cycle <= BIST_LIMIT,
          $sformatf("slice_ready fell for %b and is %b again %0d cycles after the start, against %0d",
                    ready_dropped, slice_ready, ready_cycle >= 0 ? ready_cycle - start_cycle : cycle - start_cycle,
                    BIST_LIMIT));

    // RESULT
`ifdef BIST_TOP
    register_read(16'h0070, data, response);
    check("test_access", response === 2'b00 && data === {8'h00, 8'(expected_slices), 8'hff, 8'h00},
          $sformatf("TEST_ACCESS %h (%s): running %b, done %b, failed %b, refused %b, expected failed %b", data,
                    response_name(response), data[7:0], data[15:8], data[23:16], data[31:24], expected_slices));
    register_read(16'h0060, data, response);
    check("irq_status", response === 2'b00 && data[15:8] === 8'hff,
          $sformatf("IRQ_STATUS %h (%s): done bits %b", data, response_name(response), data[15:8]));
`else
    check("pins", bist_running === 1'b0 && bist_done === 1'b1 && bist_fail === expected_slices[0],
          $sformatf("bist_running %b, bist_done %b, bist_fail %b, expected 0 1 %b", bist_running, bist_done,
                    bist_fail, expected_slices[0]));
`endif
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_expected = expected[MACROS*slice +: MACROS];
      register_read(slice_address(slice, 12'h40c), data, response);
      check($sformatf("slice %0d status", slice), response === 2'b00 && data === {25'b0, 1'b1, slice_expected, 1'b1},
            $sformatf("SLICE_STATUS %h (%s): done %b, macros failed %b, ready %b, expected macros failed %b", data,
                      response_name(response), data[6], data[5:1], data[0], slice_expected));
    end

    $display("%0d checks, %0d failed", checks, failures);
    if (failures > 0) begin
      $display("BIST NETLIST FAIL");
    end else begin
      $display("BIST NETLIST PASS");
    end
    $finish;
  end

endmodule
