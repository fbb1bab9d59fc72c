// Self-checking testbench of mmu_top with a cycle-level scoreboard.
module mmu_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // PORTS OF THE DESIGN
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
  string test_name;
  int seed;
  int cycle;
  int cycle_limit;
  real period_ns;
  real high_ns;
  real low_ns;
  real drive_ns;                            // inputs change here after each rising edge
  real sample_ns;                           // the scoreboard samples here
  real axi_sample_ns;                       // the AXI master samples here
  bit clocks_running;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    cycle = 0;
    wait (clocks_running);
    forever begin
      cycle = cycle + 1;
      clk = 1'b1;
      axi_clk = cycle[0];
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
    end
  end

  `include "mmu_model.svh"

  // TRAFFIC SETTINGS
  bit traffic_on;
  logic [7:0] traffic_slices;
  int enq_percent;
  int credit_percent;
  int cells_low;
  int cells_high;
  int credit_high;
  int honor_percent;
  int hot_percent;
  int hot_port [SLICES];
  int hot_priority [SLICES];
  bit zero_credits;                         // keep credit lanes busy with empty credits
  logic [7:0] allowed [SLICES][4];          // priorities the generator may use, per port
  int outstanding [SLICES][4][8][2];        // cells admitted and not yet credited, by headroom flag

  // one-shot events set by a test for the next driven cycle
  bit manual_enq [LANES];
  int manual_enq_port [LANES];
  int manual_enq_priority [LANES];
  int manual_enq_cells [LANES];
  bit manual_credit [LANES];
  int manual_credit_port [LANES];
  int manual_credit_priority [LANES];
  int manual_credit_cells [LANES];
  bit manual_credit_headroom [LANES];

  // egress_paused: 0 held, 1 random with holds of 33 cycles or more
  int egress_mode;
  logic [255:0] egress_value;
  int egress_next [QUEUES];
  int egress_percent;

  // enqueues of the last cycles, for the credit bookkeeping
  bit history_valid [8][LANES];
  int history_port [8][LANES];
  int history_priority [8][LANES];
  int history_cells [8][LANES];

  // throughput window
  bit measure_on;
  logic [31:0][7:0] pause_seen;

  function automatic void traffic_defaults();
    traffic_on = 1'b0;
    traffic_slices = 8'hff;
    enq_percent = 50;
    credit_percent = 50;
    cells_low = 1;
    cells_high = 63;
    credit_high = 63;
    honor_percent = 90;
    hot_percent = 0;
    zero_credits = 1'b0;
    for (int slice = 0; slice < loop_slices; slice++) begin
      hot_port[slice] = 0;
      hot_priority[slice] = 3;
      for (int port = 0; port < loop_slice_ports; port++)
        allowed[slice][port] = 8'hff;
    end
  endfunction

  task automatic pick_enqueue(input int slice, output int port, output int prio, output bit found);
    found = 1'b0;
    for (int attempt = 0; attempt < 6 && !found; attempt++) begin
      logic [7:0] paused;
      if (attempt < 2 && chance(hot_percent)) begin
        port = hot_port[slice];
        prio = hot_priority[slice];
      end else begin
        port = random_range(0, 3);
        prio = random_range(0, 7);
      end
      paused = pause_seen[slice * 4 + port];
      found = allowed[slice][port][prio] && !(paused[prio] === 1'b1 && attempt < 5 && chance(honor_percent));
    end
  endtask

  task automatic pick_credit(input int slice, output int port, output int prio, output bit headroom, output bit found);
    found = 1'b0;
    for (int attempt = 0; attempt < 8 && !found; attempt++) begin
      port = random_range(0, 3);
      prio = random_range(0, 7);
      headroom = random_word() % 4 == 0;
      found = allowed[slice][port][prio] && outstanding[slice][port][prio][headroom] > 0;
    end
    for (int index = 0; index < 8 * loop_priorities && !found; index++) begin
      port = index / 16;
      prio = (index / 2) % 8;
      headroom = index % 2;
      found = allowed[slice][port][prio] && outstanding[slice][port][prio][headroom] > 0;
    end
  endtask

  task automatic drive_lanes();
    for (int lane = 0; lane < loop_lanes; lane++) begin
      int slice;
      int port;
      int prio;
      bit headroom;
      bit found;
      slice = lane / 2;

      // enqueue lane
      sent_enq_valid[lane] = 1'b0;
      if (manual_enq[lane]) begin
        sent_enq_valid[lane] = 1'b1;
        sent_enq_port[lane] = manual_enq_port[lane];
        sent_enq_priority[lane] = manual_enq_priority[lane];
        sent_enq_cells[lane] = manual_enq_cells[lane];
        manual_enq[lane] = 1'b0;
      end else if (traffic_on && traffic_slices[slice] && chance(enq_percent)) begin
        pick_enqueue(slice, port, prio, found);
        if (found) begin
          sent_enq_valid[lane] = 1'b1;
          sent_enq_port[lane] = port;
          sent_enq_priority[lane] = prio;
          sent_enq_cells[lane] = random_range(cells_low, cells_high);
        end
      end
      if (!sent_enq_valid[lane]) begin
        sent_enq_port[lane] = random_range(0, 3);
        sent_enq_priority[lane] = random_range(0, 7);
        sent_enq_cells[lane] = random_range(0, 63);
      end

      // credit lane
      sent_credit_valid[lane] = 1'b0;
      if (manual_credit[lane]) begin
        sent_credit_valid[lane] = 1'b1;
        sent_credit_port[lane] = manual_credit_port[lane];
        sent_credit_priority[lane] = manual_credit_priority[lane];
        sent_credit_cells[lane] = manual_credit_cells[lane];
        sent_credit_headroom[lane] = manual_credit_headroom[lane];
        manual_credit[lane] = 1'b0;
      end else if (traffic_on && traffic_slices[slice] && chance(credit_percent)) begin
        pick_credit(slice, port, prio, headroom, found);
        if (found) begin
          int cells;
          cells = random_range(1, credit_high);
          if (cells > outstanding[slice][port][prio][headroom])
            cells = outstanding[slice][port][prio][headroom];
          outstanding[slice][port][prio][headroom] -= cells;
          sent_credit_valid[lane] = 1'b1;
          sent_credit_port[lane] = port;
          sent_credit_priority[lane] = prio;
          sent_credit_cells[lane] = cells;
          sent_credit_headroom[lane] = headroom;
        end else if (zero_credits) begin
          pick_enqueue(slice, port, prio, found);
          sent_credit_valid[lane] = found;
          sent_credit_port[lane] = port;
          sent_credit_priority[lane] = prio;
          sent_credit_cells[lane] = 0;
          sent_credit_headroom[lane] = 1'b0;
        end
      end
      if (!sent_credit_valid[lane]) begin
        sent_credit_port[lane] = random_range(0, 3);
        sent_credit_priority[lane] = random_range(0, 7);
        sent_credit_cells[lane] = random_range(0, 63);
        sent_credit_headroom[lane] = random_word() % 2;
      end

      enq_valid[lane] = sent_enq_valid[lane];
      enq_port[lane] = 2'(sent_enq_port[lane]);
      enq_priority[lane] = 3'(sent_enq_priority[lane]);
      enq_cells[lane] = 6'(sent_enq_cells[lane]);
      credit_valid[lane] = sent_credit_valid[lane];
      credit_port[lane] = 2'(sent_credit_port[lane]);
      credit_priority[lane] = 3'(sent_credit_priority[lane]);
      credit_cells[lane] = 6'(sent_credit_cells[lane]);
      credit_headroom[lane] = sent_credit_headroom[lane];

      history_valid[cycle % 8][lane] = sent_enq_valid[lane];
      history_port[cycle % 8][lane] = sent_enq_port[lane];
      history_priority[cycle % 8][lane] = sent_enq_priority[lane];
      history_cells[cycle % 8][lane] = sent_enq_cells[lane];
    end

    if (egress_mode == 1) begin
      for (int queue = 0; queue < loop_queues; queue++)
        if (cycle >= egress_next[queue]) begin
          egress_value[queue] = chance(egress_percent);
          egress_next[queue] = cycle + random_range(33, 300);
        end
    end
    egress_paused = egress_value;
  endtask

  // Credits follow what the design admitted, as a link partner would see it.
  task automatic bookkeeping();
    for (int lane = 0; lane < loop_lanes; lane++) begin
      int slot;
      slot = (cycle + 3) % 8;
      if (admit_valid[lane] === 1'b1 && admit_accept[lane] === 1'b1 && history_valid[slot][lane])
        outstanding[lane / 2][history_port[slot][lane]][history_priority[slot][lane]][admit_headroom[lane] === 1'b1] +=
          history_cells[slot][lane];
    end
    if (measure_on) begin
      measured_cycles++;
      for (int lane = 0; lane < loop_lanes; lane++)
        if (admit_valid[lane] === 1'b1)
          measured_admits++;
    end
    pause_seen = pause_xoff;
  endtask

  // Shared model state is written only outside the main test process. The
  // lifetime optimisation of the simulator can fold a scalar that one process
  // set and another changed across a timing control.
  bit model_ready;

  initial begin
    model_init();
    model_ready = 1'b1;
    wait (clocks_running);
    forever begin
      @(posedge clk);
      #(drive_ns);
      drive_lanes();
      #(sample_ns - drive_ns);
      model_step();
      bookkeeping();
    end
  end

  // CORE RESET EDGES
  always @(negedge rst_n) begin
    if (model_ready)
      model_core_reset_asserted();
  end

  always @(posedge rst_n) begin
    if (model_ready && core_window)
      model_core_reset_released();
  end

  // RUN TIME LIMIT
  always @(posedge clk)
    if (cycle > cycle_limit) begin
      $display("ERROR cycle %0d: run time limit of %0d cycles reached", cycle, cycle_limit);
      $display("BENCH FAIL");
      $fatal(1, "run time limit");
    end

  // AXI MASTER
  int axi_last_response_cycle;
  bit axi_write_busy;
  bit axi_read_busy;

  task automatic axi_idle();
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
  endtask

  task automatic axi_edge();
    @(posedge axi_clk);
    #(drive_ns);
  endtask

  // Core reset and slice state seen while a transfer is open.
  typedef struct packed {
    int start_cycle;
    int end_cycle;
    int handshake_cycle;                    // axi_clk edge that completes a write's address and data
    bit dropped;
    bit reset_low_always;
    bit reset_low_seen;
    bit ready_low_always;
    bit ready_low_seen;
  } transfer_t;

  task automatic transfer_watch(inout transfer_t watch, input int slice, input bit first);
    bit low;
    bit not_ready;
    low = rst_n !== 1'b1;
    not_ready = slice >= 0 && slice_ready[slice] !== 1'b1;
    if (first) begin
      watch.reset_low_always = low;
      watch.ready_low_always = not_ready;
      watch.reset_low_seen = low || (core_release_cycle != NEVER && cycle < core_release_cycle + 8);
      watch.ready_low_seen = not_ready;
    end else begin
      watch.reset_low_always &= low;
      watch.ready_low_always &= not_ready;
      watch.reset_low_seen |= low;
      watch.ready_low_seen |= not_ready;
    end
  endtask

  // Starts at an axi_clk drive point when now is set, else waits for the next one.
  task automatic axi_write_transfer(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, input bit now,
                           input int slice, output logic [1:0] response, output transfer_t watch);
    bit address_done;
    bit data_done;
    int waited;
    if (!now)
      axi_edge();
    axi_write_busy = 1'b1;
    watch.start_cycle = cycle;
    watch.handshake_cycle = NEVER;
    watch.dropped = 1'b0;
    response = 2'bxx;
    s_axi_awaddr = address;
    s_axi_awprot = 3'(random_word());
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    transfer_watch(watch, slice, 1'b1);
    forever begin
      bit address_now;
      bit data_now;
      #(axi_sample_ns - drive_ns);
      transfer_watch(watch, slice, 1'b0);
      if (axi_rst_n !== 1'b1) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        watch.dropped = 1'b1;
        break;
      end
      if (s_axi_bvalid === 1'b1) begin
        if (!(address_done && data_done))
          fail($sformatf("bvalid before the write to %h was accepted", address));
        response = s_axi_bresp;
        break;
      end
      address_now = s_axi_awvalid && s_axi_awready === 1'b1;
      data_now = s_axi_wvalid && s_axi_wready === 1'b1;
      waited++;
      if (waited > 400) begin
        fail($sformatf("write to %h: no response in 400 axi_clk cycles", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        break;
      end
      axi_edge();
      if ((address_now || data_now) && (address_done || address_now) && (data_done || data_now))
        watch.handshake_cycle = cycle;
      if (address_now) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_now) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
    end
    watch.end_cycle = cycle;
    axi_last_response_cycle = cycle;
    axi_write_busy = 1'b0;
  endtask

  task automatic axi_read_transfer(input logic [15:0] address, input bit now, input int slice, output logic [1:0] response,
                          output logic [31:0] data, output transfer_t watch);
    bit address_done;
    int waited;
    if (!now)
      axi_edge();
    axi_read_busy = 1'b1;
    watch.start_cycle = cycle;
    watch.dropped = 1'b0;
    response = 2'bxx;
    data = 'x;
    s_axi_araddr = address;
    s_axi_arprot = 3'(random_word());
    s_axi_arvalid = 1'b1;
    address_done = 1'b0;
    waited = 0;
    transfer_watch(watch, slice, 1'b1);
    forever begin
      bit address_now;
      #(axi_sample_ns - drive_ns);
      transfer_watch(watch, slice, 1'b0);
      if (axi_rst_n !== 1'b1) begin
        s_axi_arvalid = 1'b0;
        watch.dropped = 1'b1;
        break;
      end
      if (s_axi_rvalid === 1'b1) begin
        if (!address_done)
          fail($sformatf("rvalid before the read of %h was accepted", address));
        response = s_axi_rresp;
        data = s_axi_rdata;
        break;
      end
      address_now = s_axi_arvalid && s_axi_arready === 1'b1;
      waited++;
      if (waited > 400) begin
        fail($sformatf("read of %h: no response in 400 axi_clk cycles", address));
        s_axi_arvalid = 1'b0;
        break;
      end
      axi_edge();
      if (address_now) begin
        s_axi_arvalid = 1'b0;
        address_done = 1'b1;
      end
    end
    watch.end_cycle = cycle;
    axi_last_response_cycle = cycle;
    axi_read_busy = 1'b0;
  endtask

  // REGISTER MODEL
  task automatic decode(input logic [15:0] address, output int kind, output int slice, output int index);
    logic [15:0] word;
    logic [11:0] offset;
    word = {address[15:2], 2'b00};
    offset = word[11:0];
    kind = R_UNMAPPED;
    slice = -1;
    index = 0;
    if (word[15]) begin
      slice = int'(word[14:12]);
      if (offset < 12'h100) begin
        index = int'(offset[7:3]);
        kind = offset[2] ? R_CFG_HI : R_CFG_LO;
      end else if (offset < 12'h200) begin
        index = int'(offset[7:3]);
        kind = offset[2] ? R_HEADROOM_USE : R_SHARED_USE;
      end else if (offset < 12'h210) begin
        index = int'(offset[3:2]);
        kind = R_PRIORITY_MAP;
      end else if (offset >= 12'h300 && offset < 12'h380) begin
        index = int'(offset[6:2]);
        kind = R_GROUP_STATE;
      end else begin
        case (offset)
          12'h400: kind = R_PAUSE_REFRESH;
          12'h404: kind = R_WATCHDOG_TIMEOUT;
          12'h408: kind = R_WATCHDOG_RESTORE;
          12'h40c: kind = R_SLICE_STATUS;
          12'h410: kind = R_PAUSE_STATE;
          12'h414: kind = R_STORM_STATE;
          12'h420: kind = R_BIST_START;
          default: kind = R_UNMAPPED;
        endcase
      end
      if ((kind == R_CFG_LO || kind == R_CFG_HI || kind == R_SHARED_USE || kind == R_HEADROOM_USE
           || kind == R_GROUP_STATE) && index >= 4 * GPP)
        kind = R_UNMAPPED;
    end else begin
      case (word)
        16'h0000: kind = R_ID;
        16'h0010, 16'h0014, 16'h0018, 16'h001c: begin
          kind = R_POOL_SIZE;
          index = int'(word[3:2]);
        end
        16'h0020: begin
          kind = R_POOL_SIZE;
          index = 4;
        end
        16'h0030, 16'h0034, 16'h0038, 16'h003c: begin
          kind = R_POOL_USE;
          index = int'(word[3:2]);
        end
        16'h0040: begin
          kind = R_POOL_USE;
          index = 4;
        end
        16'h0060: kind = R_IRQ_STATUS;
        16'h0064: kind = R_IRQ_ENABLE;
        16'h0070: kind = R_TEST_ACCESS;
        16'h0074: kind = R_SLICE_READY;
        default: kind = R_UNMAPPED;
      endcase
    end
  endtask

  function automatic bit slice_quiet(input int slice);
    return cycle - last_slice_event[slice] > 14 && !core_window;
  endfunction

  function automatic bit all_quiet();
    return cycle - last_any_event > 14 && !core_window;
  endfunction

  function automatic bit group_live(input int slice, input int group);
    if (shared_use[slice][group] != 0 || headroom_use[slice][group] != 0)
      return 1'b1;
    for (int index = 0; index < pending_count[slice]; index++)
      if (pending_group[slice][index] == group)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit slice_counters_zero(input int slice);
    for (int group = 0; group < loop_used_groups; group++)
      if (group_live(slice, group))
        return 1'b0;
    return 1'b1;
  endfunction

  // Expected value and known bits of a read answered OKAY.
  task automatic expected_read(input int kind, input int slice, input int index, output logic [31:0] value,
                                        output logic [31:0] known);
    value = '0;
    known = '1;
    case (kind)
      R_ID: value = {28'h4d55011, 4'(GPP)};
      R_POOL_SIZE: value = 32'(pool_size[index]);
      R_POOL_USE: begin
        value = 32'(pool_use[index]);
        if (!all_quiet())
          known = '0;
      end
      R_IRQ_STATUS: begin
        value = {3'b000, irq_status};
        known = {3'b111, ~(irq_unknown | exhaustion_recent())};
        // BIST done and storm bits follow outputs with no stated latency
        for (int other = 0; other < loop_slices; other++)
          if (bist_state[other] != 0)
            known[8 + other] = 1'b0;
        for (int other = 0; other < loop_slices; other++)
          if (cycle - last_storm_change[other] < 16)
            known[16 + other] = 1'b0;
      end
      R_IRQ_ENABLE: value = {3'b000, irq_enable};
      R_TEST_ACCESS: begin
        for (int other = 0; other < loop_slices; other++) begin
          value[other] = bist_state[other] == 2;
          value[8 + other] = bist_done[other];
          value[16 + other] = |bist_fail[other];
          value[24 + other] = bist_refused[other];
          if (bist_state[other] != 0 || core_window) begin
            known[other] = 1'b0;
            known[8 + other] = 1'b0;
            known[16 + other] = 1'b0;
          end
          if (bist_state[other] == 1 || bist_refused_unknown[other])
            known[24 + other] = 1'b0;
        end
      end
      R_SLICE_READY: begin
        // The bridge samples the bits some cycles before the response, so a bit that changed lately is not judged.
        value = {24'h0, ready_observed};
        for (int other = 0; other < loop_slices; other++)
          if (core_window || bist_state[other] != 0 || cycle - ready_changed[other] < 16)
            known[other] = 1'b0;
      end
      R_CFG_LO: value = staging[slice];
      R_CFG_HI: value = '0;
      R_SHARED_USE: begin
        value = 32'(shared_use[slice][index]);
        if (!slice_quiet(slice))
          known = '0;
      end
      R_HEADROOM_USE: begin
        value = 32'(headroom_use[slice][index]);
        if (!slice_quiet(slice))
          known = '0;
      end
      R_PRIORITY_MAP: begin
        for (int prio = 0; prio < loop_priorities; prio++)
          value[3 * prio +: 3] = priority_map[slice][index][prio];
      end
      R_GROUP_STATE: begin
        value[1:0] = 2'(field_pool(group_config[slice][index]));
        value[2] = field_lossless(group_config[slice][index]);
        value[3] = group_xoff[slice][index] && field_lossless(group_config[slice][index]);
        if (!slice_quiet(slice))
          known[3] = 1'b0;
      end
      R_PAUSE_REFRESH: value = 32'(refresh_period[slice]);
      R_WATCHDOG_TIMEOUT: value = 32'(watchdog_timeout[slice]);
      R_WATCHDOG_RESTORE: value = 32'(watchdog_restore[slice]);
      R_SLICE_STATUS: begin
        value[0] = 1'b1;
        value[5:1] = bist_fail[slice];
        value[6] = bist_done[slice];
      end
      R_PAUSE_STATE: begin
        for (int group = 0; group < loop_used_groups; group++)
          value[group] = group_xoff[slice][group] && field_lossless(group_config[slice][group]);
        if (!slice_quiet(slice))
          known = '0;
      end
      R_STORM_STATE: begin
        for (int queue = 0; queue < loop_groups; queue++)
          value[queue] = storm_observed[slice * 32 + queue];
        if (cycle - last_storm_change[slice] < 16)
          known = '0;
      end
      default: known = '0;
    endcase
  endtask

  // Expected response of a write. Sets either when OKAY and SLVERR are both allowed.
  task automatic expected_write(input int kind, input int slice, input int index, input logic [31:0] data,
                                         input logic [3:0] strobe, output logic [1:0] response, output bit either);
    response = OKAY;
    either = 1'b0;
    if (kind == R_UNMAPPED) begin
      response = DECERR;
      return;
    end
    if (strobe != 4'hf) begin
      response = SLVERR;
      return;
    end
    case (kind)
      R_CFG_HI: begin
        logic [45:0] word;
        logic [45:0] old;
        word = {data[13:0], staging[slice]};
        old = group_config[slice][index];
        if (word[31:30] != old[31:30] || word[45] != old[45]) begin
          if (group_live(slice, index))
            response = SLVERR;
          else if (cycle - last_port_event[slice][index / GPP] < 16)
            either = 1'b1;
        end
      end
      R_PRIORITY_MAP: begin
        bit changed;
        bit live;
        changed = 1'b0;
        live = 1'b0;
        for (int prio = 0; prio < loop_priorities; prio++) begin
          int entry;
          entry = int'(data[3 * prio +: 3]);
          if (entry >= GPP)
            response = SLVERR;
          if (3'(entry) != priority_map[slice][index][prio]) begin
            changed = 1'b1;
            if (group_live(slice, index * GPP + entry) || group_live(slice, group_of(slice, index, prio)))
              live = 1'b1;
          end
        end
        if (response == OKAY && changed) begin
          if (live)
            response = SLVERR;
          else if (cycle - last_port_event[slice][index] < 16)
            either = 1'b1;
        end
      end
      R_TEST_ACCESS: begin
        for (int other = 0; other < loop_slices; other++)
          if (data[other]) begin
            if (core_window || bist_state[other] == 2 || !slice_counters_zero(other))
              response = SLVERR;
            else if (cycle - last_slice_event[other] < 16)
              either = 1'b1;
          end
      end
      R_BIST_START: begin
        if (data[0]) begin
          if (!slice_counters_zero(slice))
            response = SLVERR;
          else if (cycle - last_slice_event[slice] < 16)
            either = 1'b1;
        end
      end
      default: ;
    endcase
  endtask

  function automatic void start_bist_model(input int slice, input bit through_test_access);
    bist_state[slice] = 2;
    bist_response_cycle[slice] = cycle;
    if (through_test_access) begin
      bist_refused[slice] = 1'b0;
      bist_refused_unknown[slice] = 1'b0;
    end else if (bist_refused[slice]) begin
      bist_refused_unknown[slice] = 1'b1;
    end
    bist_runs++;
    for (int group = 0; group < loop_groups; group++)
      group_config[slice][group] = DEFAULT_CONFIG;
    if (!slice_counters_zero(slice))
      fail($sformatf("BIST accepted on slice %0d while its counters are not all zero", slice));
  endfunction

  function automatic void apply_write(input int kind, input int slice, input int index, input logic [31:0] data);
    case (kind)
      R_POOL_SIZE: begin
        pool_size[index] = int'(data[19:0]);
        pool_size_written[index] = cycle;
        if (!all_quiet())
          irq_set_maybe(IRQ_POOL + index);
      end
      R_IRQ_STATUS: irq_clear(data[28:0], cycle);
      R_IRQ_ENABLE: irq_enable = data[28:0];
      R_TEST_ACCESS: begin
        for (int other = 0; other < loop_slices; other++)
          if (data[other])
            start_bist_model(other, 1'b1);
      end
      R_BIST_START: if (data[0]) start_bist_model(slice, 1'b0);
      R_CFG_LO: staging[slice] = data;
      R_CFG_HI: begin
        group_config[slice][index] = {data[13:0], staging[slice]};
        vector_dirty[slice] = 1'b1;
      end
      R_PRIORITY_MAP: begin
        for (int prio = 0; prio < loop_priorities; prio++)
          priority_map[slice][index][prio] = data[3 * prio +: 3];
        vector_dirty[slice] = 1'b1;
      end
      R_PAUSE_REFRESH: refresh_period[slice] = int'(data[15:0]);
      R_WATCHDOG_TIMEOUT: watchdog_timeout[slice] = int'(data[21:0]);
      R_WATCHDOG_RESTORE: watchdog_restore[slice] = int'(data[21:0]);
      default: ;
    endcase
  endfunction

  function automatic bit in_slice_window(input logic [15:0] address);
    return address[15];
  endfunction

  // Write with the model's expectation; returns the response.
  task automatic write_checked(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input bit now, output logic [1:0] response);
    int kind;
    int slice;
    int index;
    logic [1:0] expected;
    bit either;
    bit slverr_allowed;
    transfer_t watch;
    decode(address, kind, slice, index);
    if (kind == R_TEST_ACCESS)
      for (int other = 0; other < loop_slices; other++)
        if (data[other] && bist_state[other] == 0) begin
          bist_state[other] = 1;
          bist_ready_fell[other] = 1'b0;
        end
    if (kind == R_BIST_START && data[0] && bist_state[slice] == 0) begin
      bist_state[slice] = 1;
      bist_ready_fell[slice] = 1'b0;
    end
    axi_write_transfer(address, data, strobe, now, in_slice_window(address) ? slice : -1, response, watch);
    if (watch.dropped) begin
      for (int other = 0; other < loop_slices; other++)
        if (bist_state[other] == 1)
          bist_state[other] = 0;
      return;
    end
    expected_write(kind, slice, index, data, strobe, expected, either);
    slverr_allowed = either || watch.reset_low_seen || (in_slice_window(address) && watch.ready_low_seen)
                     || (kind == R_UNMAPPED && strobe != 4'hf);
    if (watch.reset_low_always || (in_slice_window(address) && watch.ready_low_always))
      expected = SLVERR;
    if (response !== expected && !(slverr_allowed && response === SLVERR) && !(either && response === OKAY))
      fail($sformatf("write %h to %h (strobe %b): response %b, expected %b%s", data, address, strobe, response,
                     expected, slverr_allowed ? " or SLVERR" : ""));
    if (response === OKAY)
      apply_write(kind, slice, index, data);
    // a slice already running BIST is refused too
    if (kind == R_TEST_ACCESS && response === SLVERR && !watch.reset_low_seen)
      for (int other = 0; other < loop_slices; other++)
        if (data[other] && bist_state[other] == 2) begin
          bist_refused[other] = 1'b1;
          bist_refused_unknown[other] = 1'b0;
        end
    if (kind == R_TEST_ACCESS || kind == R_BIST_START)
      for (int other = 0; other < loop_slices; other++)
        if (bist_state[other] == 1) begin
          bist_state[other] = 0;
          if (response === SLVERR && !watch.reset_low_seen) begin
            bist_refused[other] = 1'b1;
            bist_refused_unknown[other] = 1'b0;
            if (bist_ready_fell[other])
              fail($sformatf("slice_ready[%0d] fell during a refused BIST start", other));
          end
        end
  endtask

  task automatic read_checked(input logic [15:0] address, input bit now, output logic [1:0] response,
                               output logic [31:0] data);
    int kind;
    int slice;
    int index;
    logic [31:0] value;
    logic [31:0] known;
    logic [1:0] expected;
    bit slverr_allowed;
    transfer_t watch;
    decode(address, kind, slice, index);
    axi_read_transfer(address, now, in_slice_window(address) ? slice : -1, response, data, watch);
    if (watch.dropped)
      return;
    expected = kind == R_UNMAPPED ? DECERR : OKAY;
    slverr_allowed = watch.reset_low_seen || (in_slice_window(address) && watch.ready_low_seen);
    if (watch.reset_low_always || (in_slice_window(address) && watch.ready_low_always))
      expected = SLVERR;
    if (response !== expected && !(slverr_allowed && response === SLVERR))
      fail($sformatf("read of %h: response %b, expected %b%s", address, response, expected,
                     slverr_allowed ? " or SLVERR" : ""));
    if (response === SLVERR && watch.reset_low_always && data !== 32'h0)
      fail($sformatf("read of %h during the core reset: data %h, expected 0", address, data));
    if (response === OKAY && kind != R_UNMAPPED) begin
      expected_read(kind, slice, index, value, known);
      check_count++;
      if (((data ^ value) & known) !== 32'h0)
        fail($sformatf("read of %h: %h, expected %h (known bits %h)", address, data, value, known));
    end
  endtask

  // REGISTER AGENTS
  // Every access runs in one of these two processes, so the transfer and
  // checking tasks are expanded once; tests call the small request tasks below.
  bit write_request;
  bit write_raw;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  bit write_now;
  int write_slice;
  logic [1:0] write_response;
  transfer_t write_watch;
  bit read_request;
  bit read_raw;
  logic [15:0] read_address;
  bit read_now;
  int read_slice;
  logic [1:0] read_response;
  logic [31:0] read_data;
  transfer_t read_watch;

  initial begin
    write_request = 1'b0;
    forever begin
      wait (write_request);
      if (write_raw)
        axi_write_transfer(write_address, write_data, write_strobe, write_now, write_slice, write_response,
                           write_watch);
      else
        write_checked(write_address, write_data, write_strobe, write_now, write_response);
      if (trace_axi)
        $display("TRACE %0d write %h = %h strobe %b: %b", cycle, write_address, write_data, write_strobe,
                 write_response);
      write_request = 1'b0;
    end
  end

  initial begin
    read_request = 1'b0;
    forever begin
      wait (read_request);
      if (read_raw)
        axi_read_transfer(read_address, read_now, read_slice, read_response, read_data, read_watch);
      else
        read_checked(read_address, read_now, read_response, read_data);
      if (trace_axi)
        $display("TRACE %0d read %h = %h: %b", cycle, read_address, read_data, read_response);
      read_request = 1'b0;
    end
  end

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, input bit now,
                           input int slice, output logic [1:0] response, output transfer_t watch);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_now = now;
    write_slice = slice;
    write_raw = 1'b1;
    write_request = 1'b1;
    wait (!write_request);
    response = write_response;
    watch = write_watch;
  endtask

  task automatic axi_read(input logic [15:0] address, input bit now, input int slice, output logic [1:0] response,
                          output logic [31:0] data, output transfer_t watch);
    read_address = address;
    read_now = now;
    read_slice = slice;
    read_raw = 1'b1;
    read_request = 1'b1;
    wait (!read_request);
    response = read_response;
    data = read_data;
    watch = read_watch;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input bit now, output logic [1:0] response);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_now = now;
    write_raw = 1'b0;
    write_request = 1'b1;
    wait (!write_request);
    response = write_response;
  endtask

  task automatic read_register(input logic [15:0] address, input bit now, output logic [1:0] response,
                               output logic [31:0] data);
    read_address = address;
    read_now = now;
    read_raw = 1'b0;
    read_request = 1'b1;
    wait (!read_request);
    response = read_response;
    data = read_data;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    write_register(address, data, 4'hf, 1'b0, response);
  endtask

  task automatic read(input logic [15:0] address);
    logic [1:0] response;
    logic [31:0] data;
    read_register(address, 1'b0, response, data);
  endtask

  `include "mmu_tests.svh"

  // MAIN

  initial begin
    int period_ps;
    clocks_running = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    drive_ns = (period_ps / 10) / 1000.0;
    sample_ns = (period_ps * 4 / 10) / 1000.0;
    axi_sample_ns = (period_ps * 45 / 100) / 1000.0;
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0)
      random_state = 1;
    cycle_limit = 200000;
    crossing_pool = -1;
    irq_low_from = NEVER;
    wait (model_ready);
    traffic_defaults();
    measure_on = 1'b0;
    axi_last_response_cycle = 0;
    axi_write_busy = 1'b0;
    axi_read_busy = 1'b0;
    egress_mode = 0;
    egress_value = '0;
    egress_percent = 30;
    for (int queue = 0; queue < loop_queues; queue++)
      egress_next[queue] = 0;
    for (int lane = 0; lane < loop_lanes; lane++) begin
      manual_enq[lane] = 1'b0;
      manual_credit[lane] = 1'b0;
      sent_enq_valid[lane] = 1'b0;
      sent_credit_valid[lane] = 1'b0;
      for (int slot = 0; slot < loop_slots; slot++)
        history_valid[slot][lane] = 1'b0;
    end
    for (int slice = 0; slice < loop_slices; slice++)
      for (int port = 0; port < loop_slice_ports; port++)
        for (int prio = 0; prio < loop_priorities; prio++) begin
          outstanding[slice][port][prio][0] = 0;
          outstanding[slice][port][prio][1] = 0;
        end
    pause_seen = '1;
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
    scan_enable = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    axi_idle();
    rst_n = 1'b1;
    axi_rst_n = 1'b0;
    $display("test %s seed %0d clk period %0d ps", test_name, seed, period_ps);
    clocks_running = 1'b1;

    run_test(test_name);

    $display("checks %0d, errors %0d, min %0d shared %0d headroom %0d drop %0d, XOFF %0d XON %0d, underflows %0d",
             check_count, error_count, class_count[0], class_count[1], class_count[2], class_count[3],
             xoff_transitions, xon_transitions, underflow_count);
    if (error_count != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", error_count);
    end
    $display("BENCH PASS");
    $finish;
  end
endmodule
