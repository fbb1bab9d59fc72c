// Four-state reset bench: mmu_top starts from X and no control output may stay unknown through reset.
`timescale 1ns/1ps

module reset_tb;

  // By default both resets are asserted at time 0 and held for the specification's minimum lengths.
  localparam real PERIOD_NS = 0.943;
  localparam real AXI_PERIOD_NS = 2.0 * PERIOD_NS;
  localparam int CORE_RESET_CYCLES = 8;         // clk cycles
  localparam int AXI_RESET_CYCLES = 4;          // axi_clk cycles

  // Two synchronizer stages, the band's slice reset register, the slice's own reset register and the edge at which
  // the flops take reset. From that edge on, with reset still held, every output of its domain must be known.
  localparam int CORE_KNOWN_EDGE = 5;
  localparam int AXI_KNOWN_EDGE = 3;
  localparam int IRQ_KNOWN_DELAY = 2;           // irq samples the core's interrupt at the next axi_clk edge

  localparam int READY_LIMIT = 40;              // clk cycles from rst_n release to slice_ready
  localparam int RUN_CYCLES = 64;               // clk cycles after both releases before the register accesses
  localparam int RESPONSE_LIMIT = 64;           // axi_clk cycles per transfer

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  logic [15:0] enq_valid;
  logic [15:0][1:0] enq_port;
  logic [15:0][2:0] enq_priority;
  logic [15:0][5:0] enq_cells;
  logic [15:0] credit_valid;
  logic [15:0][1:0] credit_port;
  logic [15:0][2:0] credit_priority;
  logic [15:0][5:0] credit_cells;
  logic [15:0] credit_headroom;
  logic [255:0] egress_paused;

  logic [15:0] admit_valid;
  logic [15:0] admit_accept;
  logic [15:0] admit_headroom;
  logic [31:0] pause_valid;
  logic [31:0][7:0] pause_xoff;
  logic [255:0] watchdog_storm;
  logic [7:0] slice_ready;

  logic [15:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic irq;

  logic scan_enable;
  logic test_mode;
  logic [98:0] scan_in;
  logic [98:0] scan_out;

  mmu_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .enq_valid(enq_valid),
    .enq_port(enq_port),
    .enq_priority(enq_priority),
    .enq_cells(enq_cells),
    .credit_valid(credit_valid),
    .credit_port(credit_port),
    .credit_priority(credit_priority),
    .credit_cells(credit_cells),
    .credit_headroom(credit_headroom),
    .egress_paused(egress_paused),
    .admit_valid(admit_valid),
    .admit_accept(admit_accept),
    .admit_headroom(admit_headroom),
    .pause_valid(pause_valid),
    .pause_xoff(pause_xoff),
    .watchdog_storm(watchdog_storm),
    .slice_ready(slice_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  // axi_clk toggles on every rising edge of clk, in the same time step, so both rising edges are aligned.
  int edges;
  int axi_edges;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    edges = 0;
    axi_edges = 0;
    forever begin
      #0.472;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      edges = edges + 1;
      if (axi_clk) begin
        axi_edges = axi_edges + 1;
      end
      #0.471;
      clk = 1'b0;
    end
  end

  // SETTINGS
  // +core_reset_at and +axi_reset_at assert a reset that many clk cycles after time 0 instead of at once, with the
  // pin high before. +core_reset_cycles and +axi_reset_cycles change a reset's length (0 releases it before the
  // first edge of its clock). +unknown_input=NAME sets that input to X until the register accesses drive it.
  // +core_reset_again asserts rst_n once more after the register accesses, for its minimum length, and
  // +unknown_in_reset_again=NAME sets the event input NAME to X from then until slice_ready rises again.
  int core_reset_at;
  int axi_reset_at;
  int core_reset_cycles;
  int axi_reset_cycles;
  string unknown_input;
  bit core_reset_again;
  string unknown_again;

  initial begin
    core_reset_at = 0;
    axi_reset_at = 0;
    core_reset_cycles = CORE_RESET_CYCLES;
    axi_reset_cycles = AXI_RESET_CYCLES;
    unknown_input = "";
    unknown_again = "";
    core_reset_again = $test$plusargs("core_reset_again");
    void'($value$plusargs("core_reset_at=%d", core_reset_at));
    void'($value$plusargs("axi_reset_at=%d", axi_reset_at));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("axi_reset_cycles=%d", axi_reset_cycles));
    void'($value$plusargs("unknown_input=%s", unknown_input));
    void'($value$plusargs("unknown_in_reset_again=%s", unknown_again));
    if (unknown_again != "" && !(core_reset_again && (unknown_again == "enq_valid"
        || unknown_again == "credit_valid" || unknown_again == "egress_paused"))) begin
      $display("unknown_in_reset_again=%s names no event input or lacks +core_reset_again", unknown_again);
      $display("FOUR-STATE FAIL");
      $finish;
    end
  end

  // INPUTS
  initial begin
    enq_valid = '0;
    enq_port = '0;
    enq_priority = '0;
    enq_cells = '0;
    credit_valid = '0;
    credit_port = '0;
    credit_priority = '0;
    credit_cells = '0;
    credit_headroom = '0;
    egress_paused = '0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    scan_enable = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #0;
    // Icarus mishandles a case statement on a string, so the names are compared one by one.
    if (unknown_input == "enq_valid") begin
      enq_valid = 'x;
    end else if (unknown_input == "credit_valid") begin
      credit_valid = 'x;
    end else if (unknown_input == "egress_paused") begin
      egress_paused = 'x;
    end else if (unknown_input == "s_axi_awvalid") begin
      s_axi_awvalid = 1'bx;
    end else if (unknown_input == "s_axi_wvalid") begin
      s_axi_wvalid = 1'bx;
    end else if (unknown_input == "s_axi_arvalid") begin
      s_axi_arvalid = 1'bx;
    end else if (unknown_input == "s_axi_bready") begin
      s_axi_bready = 1'bx;
    end else if (unknown_input == "test_mode") begin
      test_mode = 1'bx;
    end else if (unknown_input != "") begin
      $display("unknown_input=%s names no input of the bench", unknown_input);
      $display("FOUR-STATE FAIL");
      $finish;
    end
    if (unknown_input != "") begin
      $display("input %s left at X", unknown_input);
    end
  end

  // RESETS
  // The known windows of each domain open a fixed number of edges after its reset is asserted.
  int core_known_edge;
  int axi_known_edge;
  int reset_known_edge;                         // of the latest core reset
  int reset_last_edge;                          // last edge at which the slices see it
  bit core_released;
  bit axi_released;
  int core_release_edge;
  bit core_again;
  bit core_again_released;

  // Each process that reads a setting waits with #0 at time 0, so that the plusargs have been read.
  initial begin
    realtime length;
    core_known_edge = 1 << 30;
    reset_known_edge = 1 << 30;
    reset_last_edge = 1 << 30;
    core_released = 1'b0;
    core_again = 1'b0;
    core_again_released = 1'b0;
    #0;
    core_known_edge = core_reset_at + CORE_KNOWN_EDGE;
    reset_known_edge = core_known_edge;
    rst_n = (core_reset_at > 0);
    #(core_reset_at * PERIOD_NS);
    rst_n = 1'b0;
    length = (core_reset_cycles > 0) ? core_reset_cycles * PERIOD_NS : 0.2;
    $display("rst_n asserted at %0.3f ns for %0d clk cycles", $realtime, core_reset_cycles);
    #(length);
    rst_n = 1'b1;
    core_released = 1'b1;
    core_release_edge = edges;
    reset_last_edge = edges + CORE_KNOWN_EDGE - 1;
  end

  initial begin
    realtime length;
    axi_known_edge = 1 << 30;
    axi_released = 1'b0;
    #0;
    axi_rst_n = (axi_reset_at > 0);
    #(axi_reset_at * PERIOD_NS);
    axi_rst_n = 1'b0;
    axi_known_edge = axi_edges + AXI_KNOWN_EDGE;
    length = (axi_reset_cycles > 0) ? axi_reset_cycles * AXI_PERIOD_NS : 0.2;
    $display("axi_rst_n asserted at %0.3f ns for %0d axi_clk cycles", $realtime, axi_reset_cycles);
    #(length);
    axi_rst_n = 1'b1;
    axi_released = 1'b1;
  end

  // UNKNOWN OUTPUTS
  // The first unknown sample of each output is printed, and the rest are counted.
  localparam int OUTPUTS = 16;

  string output_name [OUTPUTS];
  int unknown_samples [OUTPUTS];
  int value_errors;
  int failures;

  initial begin
    output_name[0] = "admit_valid";
    output_name[1] = "admit_accept";
    output_name[2] = "admit_headroom";
    output_name[3] = "pause_valid";
    output_name[4] = "pause_xoff";
    output_name[5] = "watchdog_storm";
    output_name[6] = "slice_ready";
    output_name[7] = "s_axi_awready";
    output_name[8] = "s_axi_wready";
    output_name[9] = "s_axi_bvalid";
    output_name[10] = "s_axi_arready";
    output_name[11] = "s_axi_rvalid";
    output_name[12] = "irq";
    output_name[13] = "s_axi_bresp";
    output_name[14] = "s_axi_rresp";
    output_name[15] = "s_axi_rdata";
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_samples[i] = 0;
    end
    value_errors = 0;
    failures = 0;
  end

  function automatic string reset_phase(input string name, input logic pin, input bit released);
    if (pin === 1'b0) begin
      return {"in ", name};
    end
    if (released) begin
      return {"after ", name};
    end
    return {"before ", name};
  endfunction

  function automatic string where_now();
    string core_phase;
    if (core_again) begin
      core_phase = reset_phase("rst_n again", rst_n, core_again_released);
    end else begin
      core_phase = reset_phase("rst_n", rst_n, core_released);
    end
    return $sformatf("%0.3f ns, clk edge %0d, %s, %s", $realtime, edges, core_phase,
                     reset_phase("axi_rst_n", axi_rst_n, axi_released));
  endfunction

  task automatic check_known(input int index, input logic [255:0] value, input int width);
    int count;
    int lowest;
    count = 0;
    lowest = -1;
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        count++;
        if (lowest < 0) begin
          lowest = i;
        end
      end
    end
    if (count > 0) begin
      if (unknown_samples[index] == 0) begin
        if (width == 1) begin
          $display("UNKNOWN %s is %b at %s", output_name[index], value[0], where_now());
        end else begin
          $display("UNKNOWN %s has %0d of %0d bits unknown, lowest bit %0d, at %s", output_name[index], count,
                   width, lowest, where_now());
        end
      end
      unknown_samples[index]++;
    end
  endtask

  task automatic value_error(input string text);
    if (value_errors < 20) begin
      $display("WRONG %s at %s", text, where_now());
    end
    value_errors++;
  endtask

  // SAMPLING
  // Outputs are sampled at each falling edge of clk, half a cycle away from every edge that changes them.
  //
  // After every edge at which the slices see a core reset, each port must show an all-ones vector with pause_valid.
  // Outside those edges, from the first one on, pause_valid is asserted exactly when the vector changes. PAUSE_REFRESH
  // keeps its default, so no refresh falls due in this run.
  bit core_window;
  bit axi_window;
  bit irq_window;
  bit slice_reset;
  logic [255:0] pause_flat;                     // Icarus takes no variable part-select of a packed 2-D array
  logic [255:0] pause_before;                   // vectors of the previous sample
  logic expected_valid;
  logic [16:0] port_sample;                     // Icarus misreads $isunknown of a concatenation in a loop

  assign pause_flat = pause_xoff;

  always @(negedge clk) begin
    core_window = edges >= core_known_edge;
    axi_window = axi_edges >= axi_known_edge;
    irq_window = axi_window && edges >= core_known_edge + IRQ_KNOWN_DELAY;
    slice_reset = edges >= reset_known_edge && edges <= reset_last_edge;

    if (core_window) begin
      check_known(0, 256'(admit_valid), 16);
      check_known(1, 256'(admit_accept), 16);
      check_known(2, 256'(admit_headroom), 16);
      check_known(3, 256'(pause_valid), 32);
      check_known(4, 256'(pause_xoff), 256);
      check_known(5, watchdog_storm, 256);
      check_known(6, 256'(slice_ready), 8);

      if (rst_n !== 1'b1 && edges >= reset_known_edge && slice_ready !== 8'h00) begin
        value_error($sformatf("slice_ready is %b in rst_n, expected 0", slice_ready));
      end
      for (int s = 0; s < 8; s++) begin
        if (slice_ready[s] !== 1'b1 && pause_flat[32*s +: 32] !== '1) begin
          value_error($sformatf("pause_xoff of slice %0d is %h while slice_ready is %b, expected all ones", s,
                                pause_flat[32*s +: 32], slice_ready[s]));
        end
      end

      if (slice_reset) begin
        if (pause_valid !== '1) begin
          value_error($sformatf("pause_valid is %h while the slices see rst_n, expected all ones", pause_valid));
        end
        if (pause_flat !== '1) begin
          value_error($sformatf("pause_xoff is %h while the slices see rst_n, expected all ones", pause_flat));
        end
      end else begin
        for (int p = 0; p < 32; p++) begin
          expected_valid = pause_flat[8*p +: 8] !== pause_before[8*p +: 8];
          port_sample = {pause_valid[p], pause_before[8*p +: 8], pause_flat[8*p +: 8]};
          if (!$isunknown(port_sample) && pause_valid[p] !== expected_valid) begin
            value_error($sformatf("pause_valid of port %0d is %b as its vector goes from %h to %h, expected %b", p,
                                  pause_valid[p], pause_before[8*p +: 8], pause_flat[8*p +: 8], expected_valid));
          end
        end
      end
    end
    pause_before = pause_flat;

    if (axi_window) begin
      check_known(7, 256'(s_axi_awready), 1);
      check_known(8, 256'(s_axi_wready), 1);
      check_known(9, 256'(s_axi_bvalid), 1);
      check_known(10, 256'(s_axi_arready), 1);
      check_known(11, 256'(s_axi_rvalid), 1);
      if (irq_window) begin
        check_known(12, 256'(irq), 1);
      end
      if (s_axi_bvalid === 1'b1) begin
        check_known(13, 256'(s_axi_bresp), 2);
      end
      if (s_axi_rvalid === 1'b1) begin
        check_known(14, 256'(s_axi_rresp), 2);
        check_known(15, 256'(s_axi_rdata), 32);
      end

      if (axi_rst_n !== 1'b1 && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000) begin
        value_error($sformatf("awready, wready, arready are %b%b%b in axi_rst_n, expected 0", s_axi_awready,
                              s_axi_wready, s_axi_arready));
      end
    end
  end

  // REGISTER ACCESSES
  // A write and three reads after slice_ready, so that bresp and rresp are seen with their valids high. Inputs
  // change half a clk cycle after each rising edge of axi_clk, and the handshakes are taken at the edges.
  task automatic axi_wait();
    @(posedge axi_clk);
    #(PERIOD_NS / 2.0);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int waited;
    bit address_done;
    bit data_done;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'b1111;
    s_axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (s_axi_bvalid !== 1'b1 && waited < RESPONSE_LIMIT) begin
      @(posedge axi_clk);
      if (s_axi_awready === 1'b1) begin
        address_done = 1'b1;
      end
      if (s_axi_wready === 1'b1) begin
        data_done = 1'b1;
      end
      #(PERIOD_NS / 2.0);
      if (address_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
      end
      waited++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (s_axi_bvalid !== 1'b1) begin
      $display("NO RESPONSE to the write of %h in %0d axi_clk cycles", address, RESPONSE_LIMIT);
      failures++;
    end else begin
      $display("write %h: bresp %b", address, s_axi_bresp);
    end
    axi_wait();
  endtask

  task automatic axi_read(input logic [15:0] address);
    int waited;
    bit address_done;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    address_done = 1'b0;
    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < RESPONSE_LIMIT) begin
      @(posedge axi_clk);
      if (s_axi_arready === 1'b1) begin
        address_done = 1'b1;
      end
      #(PERIOD_NS / 2.0);
      if (address_done) begin
        s_axi_arvalid = 1'b0;
      end
      waited++;
    end
    s_axi_arvalid = 1'b0;
    if (s_axi_rvalid !== 1'b1) begin
      $display("NO RESPONSE to the read of %h in %0d axi_clk cycles", address, RESPONSE_LIMIT);
      failures++;
    end else begin
      $display("read %h: rresp %b rdata %h", address, s_axi_rresp, s_axi_rdata);
    end
    axi_wait();
  endtask

  // READY
  task automatic wait_ready(input int release_edge, input string name);
    while (edges < release_edge + READY_LIMIT + 1 && slice_ready !== 8'hFF) begin
      @(negedge clk);
    end
    if (slice_ready === 8'hFF) begin
      $display("slice_ready high %0d clk cycles after %s release", edges - release_edge, name);
    end else begin
      $display("NOT READY slice_ready is %b %0d clk cycles after %s release", slice_ready, READY_LIMIT, name);
      failures++;
    end
  endtask

  // SECOND CORE RESET
  task automatic drive_event_input(input string name, input logic value);
    if (name == "enq_valid") begin
      enq_valid = {16{value}};
    end else if (name == "credit_valid") begin
      credit_valid = {16{value}};
    end else if (name == "egress_paused") begin
      egress_paused = {256{value}};
    end
  endtask

  task automatic reset_core_again();
    int release_edge;

    // The pin asserts a quarter cycle after a falling edge, so that no sample shares its time step.
    @(negedge clk);
    #(PERIOD_NS / 4.0);
    if (slice_ready !== 8'hFF || pause_flat !== '0) begin
      value_error($sformatf("slice_ready is %b and pause_xoff is %h before rst_n again, expected FF and 0",
                            slice_ready, pause_flat));
    end
    rst_n = 1'b0;
    core_again = 1'b1;
    reset_known_edge = edges + CORE_KNOWN_EDGE;
    reset_last_edge = 1 << 30;
    $display("rst_n asserted again at %0.3f ns for %0d clk cycles", $realtime, CORE_RESET_CYCLES);
    if (unknown_again != "") begin
      drive_event_input(unknown_again, 1'bx);
      $display("input %s at X until slice_ready rises", unknown_again);
    end
    #(CORE_RESET_CYCLES * PERIOD_NS);
    rst_n = 1'b1;
    core_again_released = 1'b1;
    release_edge = edges;
    reset_last_edge = edges + CORE_KNOWN_EDGE - 1;

    wait_ready(release_edge, "the second rst_n");
    if (unknown_again != "") begin
      drive_event_input(unknown_again, 1'b0);
    end

    // IRQ_STATUS
    axi_read(16'h0060);
  endtask

  // RUN
  int release_edge;

  initial begin
    #0;
    wait (core_released && axi_released);
    release_edge = edges;

    wait_ready(core_release_edge, "rst_n");
    while (edges < release_edge + RUN_CYCLES) begin
      @(negedge clk);
    end

    // IRQ_ENABLE, ID and SLICE_STATUS of slices 0 and 7
    axi_wait();
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    if (unknown_input == "s_axi_bready") begin
      s_axi_bready = 1'bx;
    end
    axi_write(16'h0064, 32'h0000_0000);
    axi_read(16'h0000);
    axi_read(16'h840C);
    axi_read(16'hF40C);
    if (core_reset_again) begin
      reset_core_again();
    end
    repeat (8) begin
      @(negedge clk);
    end
    finish_run();
  end

  // VERDICT
  task automatic finish_run();
    int unknown_outputs;
    unknown_outputs = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_samples[i] > 0) begin
        $display("UNKNOWN %s in %0d samples", output_name[i], unknown_samples[i]);
        unknown_outputs++;
      end
    end
    $display("checked %0d clk edges, %0d outputs unknown, %0d wrong values, %0d other failures", edges,
             unknown_outputs, value_errors, failures);
    if (unknown_outputs == 0 && value_errors == 0 && failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  endtask

  initial begin
    #2000;
    $display("TIME-OUT at %0.3f ns", $realtime);
    $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
