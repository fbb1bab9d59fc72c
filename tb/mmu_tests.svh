// HELPERS
function automatic logic [15:0] slice_address(input int slice, input int offset);
  return 16'h8000 + 16'(slice * 16'h1000) + 16'(offset);
endfunction

task automatic tick(input int count);
  repeat (count) @(posedge clk);
endtask

// A point inside the current cycle that is neither a drive nor a sample point.
real reset_offset;

task automatic random_offset();
  reset_offset = (random_range(0, 2) == 0 ? 0.05 : (random_range(0, 1) == 0 ? 0.25 : 0.65)) * period_ns;
  #(reset_offset);
endtask

task automatic wait_ready();
  int waited;
  waited = 0;
  while ((slice_ready !== 8'hff || core_window) && waited < 2000) begin
    tick(1);
    waited++;
  end
  tick(2);
endtask

real core_offset;
int core_assert_cycle;

task automatic assert_core_reset();
  @(posedge clk);
  random_offset();
  core_offset = reset_offset;
  core_assert_cycle = cycle;
  rst_n = 1'b0;
endtask

// Releases after exactly the given number of cycles of assertion.
task automatic release_core_reset(input int cycles);
  int target;
  target = core_assert_cycle + cycles;
  while (cycle < target)
    @(posedge clk);
  #(core_offset);
  rst_n = 1'b1;
endtask

task automatic pulse_axi_reset(input int cycles);
  real offset;
  @(posedge axi_clk);
  random_offset();
  offset = reset_offset;
  axi_rst_n = 1'b0;
  repeat (cycles) @(posedge axi_clk);
  #(offset);
  axi_rst_n = 1'b1;
endtask

task automatic reset_both();
  assert_core_reset();
  axi_rst_n = 1'b0;
  release_core_reset(12);
  axi_rst_n = 1'b1;
  wait_ready();
endtask

task automatic quiet(input int cycles);
  traffic_on = 1'b0;
  tick(cycles);
endtask

task automatic enqueue(input int slice, input int lane, input int port, input int prio, input int cells);
  if (cells > 63)
    fail($sformatf("bench: an enqueue of %0d cells does not fit the lane", cells));
  manual_enq[slice * 2 + lane] = 1'b1;
  manual_enq_port[slice * 2 + lane] = port;
  manual_enq_priority[slice * 2 + lane] = prio;
  manual_enq_cells[slice * 2 + lane] = cells;
endtask

task automatic credit(input int slice, input int lane, input int port, input int prio, input int cells,
                      input bit headroom);
  if (cells > 63)
    fail($sformatf("bench: a credit of %0d cells does not fit the lane", cells));
  manual_credit[slice * 2 + lane] = 1'b1;
  manual_credit_port[slice * 2 + lane] = port;
  manual_credit_priority[slice * 2 + lane] = prio;
  manual_credit_cells[slice * 2 + lane] = cells;
  manual_credit_headroom[slice * 2 + lane] = headroom;
  outstanding[slice][port][prio][headroom] -= cells;
  if (outstanding[slice][port][prio][headroom] < 0)
    outstanding[slice][port][prio][headroom] = 0;
endtask

// GROUPS THROUGH THE PRIORITY MAP
// Directed cases name a group as port * GPP + entry and reach it through the
// lowest priority that the port's current map sends there.
function automatic int group_priority(input int slice, input int group);
  for (int prio = 0; prio < loop_priorities; prio++)
    if (group_of(slice, group / GPP, prio) == group)
      return prio;
  return -1;
endfunction

function automatic logic [7:0] group_priorities(input int slice, input int group);
  logic [7:0] mask;
  mask = '0;
  for (int prio = 0; prio < loop_priorities; prio++)
    mask[prio] = group_of(slice, group / GPP, prio) == group;
  return mask;
endfunction

function automatic logic [23:0] default_map();
  logic [23:0] map;
  for (int prio = 0; prio < 8; prio++)
    map[3 * prio +: 3] = 3'(prio * GPP / 8);
  return map;
endfunction

// Default map with one priority moved to the next entry.
function automatic logic [23:0] moved_map(input int prio);
  logic [23:0] map;
  map = default_map();
  map[3 * prio +: 3] = 3'((prio * GPP / 8 + 1) % GPP);
  return map;
endfunction

// Mostly legal entries, and now and then one of GPP or more when GPP is below 8.
function automatic logic [23:0] random_map();
  logic [23:0] map;
  for (int prio = 0; prio < 8; prio++)
    map[3 * prio +: 3] = 3'(random_range(0, GPP - 1));
  if (GPP < 8 && random_range(0, 3) == 0)
    map[3 * random_range(0, 7) +: 3] = 3'(random_range(GPP, 7));
  return map;
endfunction

task automatic enqueue_group(input int slice, input int lane, input int group, input int cells);
  int prio;
  prio = group_priority(slice, group);
  if (prio < 0)
    fail($sformatf("bench: no priority of slice %0d maps to group %0d", slice, group));
  enqueue(slice, lane, group / GPP, prio < 0 ? 0 : prio, cells);
endtask

task automatic credit_group(input int slice, input int lane, input int group, input int cells, input bit headroom);
  int prio;
  prio = group_priority(slice, group);
  if (prio < 0)
    fail($sformatf("bench: no priority of slice %0d maps to group %0d", slice, group));
  credit(slice, lane, group / GPP, prio < 0 ? 0 : prio, cells, headroom);
endtask

task automatic expect_class(input int slice, input int lane, input int wanted, input string what);
  int seen;
  seen = last_decided_class[slice * 2 + lane];
  if (seen != wanted)
    fail($sformatf("%s: slice %0d lane %0d decided as class %0d, the case needs class %0d", what, slice, lane, seen,
                   wanted));
endtask

task automatic configure(input int slice, input int group, input logic [45:0] word);
  logic [1:0] response;
  if (staging[slice] !== word[31:0])
    write_register(slice_address(slice, 8 * group), word[31:0], 4'hf, 1'b0, response);
  write_register(slice_address(slice, 8 * group + 4), {18'h0, word[45:32]}, 4'hf, 1'b0, response);
endtask

task automatic set_pool(input int pool, input int size);
  write(pool == 4 ? 16'h0020 : 16'h0010 + 16'(4 * pool), 32'(size));
endtask

task automatic read_expect(input logic [15:0] address, input logic [31:0] value, input string what);
  read_expect_bits(address, value, 32'hffff_ffff, what);
endtask

task automatic read_expect_bits(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask,
                                input string what);
  logic [1:0] response;
  logic [31:0] data;
  read_register(address, 1'b0, response, data);
  if (response !== OKAY || ((data ^ value) & mask) !== 32'h0)
    fail($sformatf("%s: read of %h gave %h (response %b), expected %h in bits %h", what, address, data, response,
                   value, mask));
endtask

task automatic check_slice_counters(input int slice);
  for (int group = 0; group < loop_used_groups; group++) begin
    read(slice_address(slice, 12'h100 + 8 * group));
    read(slice_address(slice, 12'h104 + 8 * group));
  end
endtask

task automatic check_pools();
  for (int pool = 0; pool < loop_pools; pool++)
    read(pool == 4 ? 16'h0040 : 16'h0030 + 16'(4 * pool));
endtask

// Pool use against the sum of the group counters, both read through registers.
task automatic check_pool_sums(input logic [7:0] slices);
  int sums [5];
  logic [1:0] response;
  logic [31:0] data;
  logic [31:0] state;
  logic [31:0] shared;
  for (int pool = 0; pool < loop_pools; pool++)
    sums[pool] = 0;
  for (int slice = 0; slice < loop_slices; slice++) begin
    if (!slices[slice]) begin
      if (!slice_counters_zero(slice))
        fail($sformatf("pool sum check: slice %0d holds cells but is not read", slice));
      continue;
    end
    for (int group = 0; group < loop_used_groups; group++) begin
      read_register(slice_address(slice, 12'h300 + 4 * group), 1'b0, response, state);
      read_register(slice_address(slice, 12'h100 + 8 * group), 1'b0, response, shared);
      read_register(slice_address(slice, 12'h104 + 8 * group), 1'b0, response, data);
      sums[state[1:0]] += int'(shared);
      sums[4] += int'(data);
    end
  end
  for (int pool = 0; pool < loop_pools; pool++) begin
    read_register(pool == 4 ? 16'h0040 : 16'h0030 + 16'(4 * pool), 1'b0, response, data);
    if (int'(data) != sums[pool])
      fail($sformatf("pool %0d use reads %0d, its groups' counters sum to %0d", pool, data, sums[pool]));
  end
endtask

// Waits until the generator holds no admitted cells on the given slices.
task automatic drain(input logic [7:0] slices, input int limit);
  int left;
  traffic_slices = slices;
  enq_percent = 0;
  credit_percent = 100;
  credit_high = 63;
  zero_credits = 1'b0;
  traffic_on = 1'b1;
  for (int waited = 0; waited < limit; waited++) begin
    tick(1);
    left = 0;
    for (int slice = 0; slice < loop_slices; slice++)
      if (slices[slice])
        for (int port = 0; port < loop_slice_ports; port++)
          for (int prio = 0; prio < loop_priorities; prio++)
            left += outstanding[slice][port][prio][0] + outstanding[slice][port][prio][1];
    if (left == 0)
      break;
  end
  quiet(16);
endtask

// One checked irq level, sampled away from interrupt changes.
task automatic check_irq(input string what);
  logic [28:0] pending;
  @(posedge axi_clk);
  #(axi_sample_ns);
  pending = irq_status & irq_enable;
  if (((irq_unknown | exhaustion_recent()) & irq_enable) == 0) begin
    check_count++;
    if (irq !== (|pending))
      fail($sformatf("%s: irq %b, expected %b (status %h, enable %h)", what, irq, |pending, irq_status, irq_enable));
  end
endtask

// CONFIGURATIONS
function automatic logic [45:0] lossless_config(input int min_guarantee, input int headroom_limit, input int alpha,
                                                input int pool, input int xon_offset);
  return make_config(min_guarantee, headroom_limit, alpha, pool, xon_offset, 1'b1);
endfunction

function automatic logic [45:0] lossy_config(input int min_guarantee, input int alpha, input int pool);
  return make_config(min_guarantee, 0, alpha, pool, 0, 1'b0);
endfunction

function automatic logic [45:0] random_config();
  return make_config(random_range(0, 3) == 0 ? random_range(0, 8191) : random_range(0, 200),
                     random_range(0, 3) == 0 ? random_range(0, 8191) : random_range(0, 400), random_range(0, 8),
                     random_range(0, 3), random_range(0, 300), random_range(0, 3) != 0);
endfunction

// Configures every group of the slices, writing CFG_LO once per distinct low word.
task automatic configure_slices(input logic [7:0] slices, input int variant);
  for (int slice = 0; slice < loop_slices; slice++) begin
    if (!slices[slice])
      continue;
    for (int kind = 0; kind < loop_slice_ports; kind++)
      for (int group = 0; group < loop_used_groups; group++)
        if (group % 4 == kind) begin
          logic [45:0] word;
          if (variant == 0)
            word = make_config(16 + 8 * kind, 150 + 50 * kind, 1 + kind, kind, 64, (group % GPP) != 0);
          else
            word = make_config(8 * kind, 100 + 60 * kind, 2 + kind, kind, 32 + 16 * kind, (group % GPP) != GPP - 1);
          configure(slice, group, word);
        end
  end
endtask

// TESTS
task automatic run_test(input string name);
  if (name == "workload")
    test_workload();
  else if (name == "admission")
    test_admission();
  else if (name == "pause")
    test_pause();
  else if (name == "watchdog")
    test_watchdog();
  else if (name == "registers")
    test_registers();
  else if (name == "core_reset")
    test_core_reset();
  else if (name == "axi_reset")
    test_axi_reset();
  else if (name == "reset_length")
    test_reset_length();
  else if (name == "bist")
    test_bist(1'b0);
  else if (name == "bist_fault")
    test_bist(1'b1);
  else if (name == "random")
    test_random();
  else
    fail($sformatf("unknown test %s", name));
endtask

// SUSTAINED INCAST
task automatic test_workload();
  real figure;
  int phase;
  bit near_full;
  reset_both();
  cycle_limit = cycle + 60000;
  set_pool(0, 3000);
  set_pool(1, 2500);
  set_pool(2, 2000);
  set_pool(3, 1500);
  set_pool(4, 3000);
  configure_slices(8'hff, 0);

  // every lane busy every cycle, incast on one class per slice
  traffic_slices = 8'hff;
  enq_percent = 100;
  credit_percent = 100;
  zero_credits = 1'b1;
  cells_low = 1;
  cells_high = 40;
  hot_percent = 45;
  honor_percent = 85;
  for (int slice = 0; slice < loop_slices; slice++) begin
    hot_port[slice] = slice % 4;
    hot_priority[slice] = 3 + slice % 3;
    write(slice_address(slice, 12'h200 + 4 * ((slice + 1) % 4)), 32'(moved_map(hot_priority[slice])));
  end
  egress_mode = 1;
  egress_percent = 40;
  traffic_on = 1'b1;

  phase = 0;
  for (int step = 0; step < 16; step++) begin
    // fill and drain phases move the groups across XOFF and XON
    credit_high = step % 2 == 0 ? 6 : 63;
    if (step == 1)
      measure_on = 1'b1;
    tick(250);
  end
  measure_on = 1'b0;
  figure = real'(measured_admits) / real'(measured_cycles);
  $display("FIGURE enqueues_per_cycle %0.3f", figure);
  $display("workload: %0d admit decisions in %0d cycles", measured_admits, measured_cycles);

  drain(8'hff, 3000);
  egress_mode = 0;
  egress_value = '0;
  tick(20);
  check_pools();
  for (int slice = 0; slice < loop_slices; slice += 3)
    check_slice_counters(slice);

  near_full = 1'b0;
  for (int pool = 0; pool < loop_pools; pool++) begin
    $display("workload: pool %0d peak use %0d of %0d", pool, pool_peak[pool], pool_size[pool]);
    if (pool_peak[pool] * 10 >= pool_size[pool] * 9)
      near_full = 1'b1;
  end
  if (!near_full || xoff_transitions < 100 || xon_transitions < 100)
    fail($sformatf("workload shape: pools near full %b, XOFF %0d, XON %0d", near_full, xoff_transitions,
                   xon_transitions));
endtask

// ADMISSION CLASSES AND ORDERING
// Pool crossing monitor: cumulative cells that the design admitted to one pool,
// by enqueue cycle, and the first enqueue cycle at which they reach the size.
int crossing_pool;
int crossing_size;
int crossing_used;
int crossing_cycle;
bit crossing_restart;

task automatic crossing_monitor();
  if (crossing_pool < 0)
    return;
  if (crossing_restart) begin
    crossing_used = 0;
    crossing_cycle = NEVER;
    crossing_restart = 1'b0;
  end
  for (int lane = 0; lane < loop_lanes; lane++) begin
    int slot;
    int group;
    logic [45:0] word;
    slot = (cycle + 3) % 8;
    if (admit_valid[lane] !== 1'b1 || admit_accept[lane] !== 1'b1 || !history_valid[slot][lane])
      continue;
    group = group_of(lane / 2, history_port[slot][lane], history_priority[slot][lane]);
    word = group_config[lane / 2][group];
    if (crossing_pool == 4 ? admit_headroom[lane] === 1'b1
                           : (admit_headroom[lane] === 1'b0 && field_pool(word) == crossing_pool)) begin
      // admission to min does not look at free space
      if (crossing_cycle != NEVER && cycle - 5 >= crossing_cycle + 8 && history_cells[slot][lane] > 0
          && expected_class[cycle % 8][lane] != 0) begin
        fail($sformatf("pool %0d: enqueue of cycle %0d admitted, but the pool was full from cycle %0d (age bound 8)",
                       crossing_pool, cycle - 5, crossing_cycle));
      end
      crossing_used += history_cells[slot][lane];
    end
  end
  if (crossing_cycle == NEVER && crossing_used >= crossing_size)
    crossing_cycle = cycle - 5;
endtask

always @(posedge clk) begin
  #(sample_ns + 0.001);
  crossing_monitor();
end

task automatic exhaust_pool(input int pool, input int size);
  int bound;
  logic [1:0] response;
  logic [31:0] data;
  for (int other = 0; other < loop_pools; other++)
    set_pool(other, other == pool ? size : 0);
  crossing_size = size;
  crossing_restart = 1'b1;
  crossing_pool = pool;
  traffic_slices = 8'hff;
  for (int slice = 0; slice < loop_slices; slice++)
    for (int port = 0; port < loop_slice_ports; port++)
      allowed[slice][port] = port == (pool == 4 ? 3 : pool) ? 8'h03 : 8'h00;
  enq_percent = 100;
  credit_percent = 0;
  cells_low = 63;
  cells_high = 63;
  honor_percent = 0;
  hot_percent = 0;
  traffic_on = 1'b1;
  tick(60);
  traffic_on = 1'b0;
  tick(16);
  crossing_pool = -1;
  bound = size + POOL_RESERVE + service_min_sum(pool == 4 ? -1 : pool);
  read_register(pool == 4 ? 16'h0040 : 16'h0030 + 16'(4 * pool), 1'b0, response, data);
  $display("admission: pool %0d of size %0d reached %0d (bound %0d), full from cycle %0d", pool, size, data, bound,
           crossing_cycle);
  if (int'(data) > bound || pool_peak[pool] > bound)
    fail($sformatf("pool %0d use %0d exceeds size %0d plus the reserve", pool, data, size));
  if (crossing_cycle == NEVER || int'(data) <= size)
    fail($sformatf("pool %0d was never overrun by the exhaustion case (use %0d)", pool, data));
  drain(8'hff, 400);
  for (int slice = 0; slice < loop_slices; slice++)
    for (int port = 0; port < loop_slice_ports; port++)
      allowed[slice][port] = 8'hff;
endtask

task automatic test_admission();
  logic [1:0] response;
  logic [31:0] data;
  int group;
  reset_both();
  cycle_limit = cycle + 40000;
  crossing_pool = -1;

  // min, shared, headroom and drop on one group
  group = 1;
  set_pool(1, 1000);
  set_pool(4, 500);
  configure(1, group, lossless_config(100, 100, 3, 1, 50));
  tick(1);
  enqueue_group(1, 0, group, 60);
  tick(1);
  tick(1);
  expect_class(1, 0, 0, "min");
  enqueue_group(1, 0, group, 40);
  tick(2);
  expect_class(1, 0, 0, "min up to the guarantee");
  enqueue_group(1, 1, group, 1);
  tick(2);
  expect_class(1, 1, 1, "shared above the guarantee");
  for (int step = 0; step < 14; step++) begin
    enqueue_group(1, 0, group, 63);
    enqueue_group(1, 1, group, 63);
    tick(1);
  end
  tick(12);
  read_expect(slice_address(1, 12'h104 + 8 * group), 32'(headroom_use[1][group]), "headroom use");
  if (headroom_use[1][group] == 0 || class_count[3] == 0)
    fail("admission: the group never reached headroom and drop");

  // headroom needs room in the headroom pool
  group = 2;
  configure(1, group, lossless_config(0, 8000, 15, 1, 0));
  set_pool(4, pool_use[4] + 20);
  tick(10);
  enqueue_group(1, 0, group, 40);
  tick(2);
  expect_class(1, 0, 3, "headroom pool short of the event");
  tick(10);

  // two lanes on one group in one cycle, admitted to min with the pool full
  group = GPP + 2;
  set_pool(2, 0);
  configure(1, group, lossy_config(100, 3, 2));
  tick(1);
  enqueue_group(1, 0, group, 45);
  tick(2);
  expect_class(1, 0, 0, "min with the pool full");
  enqueue_group(1, 0, group, 45);
  tick(4);
  enqueue_group(1, 0, group, 10);
  enqueue_group(1, 1, group, 10);
  tick(2);
  expect_class(1, 0, 0, "first of two lanes");
  expect_class(1, 1, 0, "second of two lanes");
  tick(12);
  read_expect(slice_address(1, 12'h100 + 8 * group), 32'd110, "two lanes on one group");

  // back-to-back events on one group
  group = 2 * GPP;
  configure(1, group, lossy_config(100, 3, 2));
  tick(1);
  enqueue_group(1, 0, group, 60);
  tick(1);
  enqueue_group(1, 1, group, 60);
  tick(1);
  expect_class(1, 0, 0, "first back-to-back event");
  enqueue_group(1, 0, group, 1);
  tick(1);
  expect_class(1, 1, 0, "second back-to-back event decided without the first");
  enqueue_group(1, 1, group, 1);
  tick(1);
  expect_class(1, 0, 0, "third event sees the first only");
  tick(1);
  expect_class(1, 1, 3, "fourth event sees the first two");
  tick(12);
  read_expect(slice_address(1, 12'h100 + 8 * group), 32'd121, "back-to-back events");

  // enqueue and credit on one group in one cycle
  group = 3 * GPP + 3;
  set_pool(3, 0);
  configure(1, group, lossless_config(200, 50, 3, 3, 10));
  tick(1);
  enqueue_group(1, 0, group, 50);
  tick(4);
  enqueue_group(1, 1, group, 20);
  credit_group(1, 0, group, 30, 1'b0);
  tick(12);
  read_expect(slice_address(1, 12'h100 + 8 * group), 32'd40, "enqueue and credit in one cycle");

  // credit underflow saturates and sets the error bit
  write(16'h0064, 32'h0000_0002);
  check_irq("no error yet");
  credit_group(1, 1, group, 63, 1'b0);
  tick(1);
  credit_group(1, 0, group, 5, 1'b1);
  tick(16);
  read_expect(slice_address(1, 12'h100 + 8 * group), 32'd0, "saturated shared use");
  read_expect(slice_address(1, 12'h104 + 8 * group), 32'd0, "saturated headroom use");
  read_expect(16'h003c, 32'd0, "pool charged only the applied change");
  read_expect_bits(16'h0060, 32'h0000_0002, 32'h00ff_ffff, "error bit of slice 1 alone");
  tick(8);
  check_irq("error interrupt enabled");
  write(16'h0060, 32'h0000_0002);
  tick(8);
  read_expect_bits(16'h0060, 32'h0000_0000, 32'h00ff_ffff, "error bit cleared");
  check_irq("error interrupt cleared");
  write(16'h0064, 32'h0);

  // alpha from 1/32 down to 1/4096 against one free space, eight groups on two ports
  drain(8'hff, 200);
  for (group = 0; group < 8; group++)
    configure(6, group, lossy_config(0, 8 + group, 2));
  set_pool(2, 4096);
  tick(10);
  for (group = 0; group < 8; group++) begin
    int limit;
    limit = threshold(4096 - pool_use[2], 8 + group);
    enqueue_group(6, 0, group, limit > 63 ? 63 : limit);
    enqueue_group(6, 1, group, limit + 1 > 63 ? 63 : limit + 1);
    tick(2);
    expect_class(6, 0, limit == 0 ? 0 : 1, "shared at the threshold");
    if (limit < 63)
      expect_class(6, 1, 3, "drop above the threshold");
    tick(10);
  end

  // pool exhaustion with maximum-size events on every lane
  quiet(16);
  drain(8'hff, 400);
  // the groups of priorities 0 and 1 hold a min guarantee, which the bound adds to the reserve
  for (int slice = 0; slice < loop_slices; slice++)
    for (int port = 0; port < loop_slice_ports; port++)
      for (int prio = 0; prio < 2; prio++)
        if (prio == 0 || group_of(slice, port, 1) != group_of(slice, port, 0))
          configure(slice, group_of(slice, port, prio),
                    port == 3 ? lossless_config(100, 8191, 0, 3, 0) : lossy_config(100, 0, port));
  for (int pool = 0; pool < loop_slice_ports; pool++)
    exhaust_pool(pool, 4000 + 500 * pool);
  exhaust_pool(4, 3000);
  check_pools();
endtask

// PAUSE
task automatic test_pause();
  int last_credit;
  int group;
  int lossy_group;
  int shared_group;
  int high_group;
  logic [7:0] mask;
  logic [23:0] map;
  reset_both();
  cycle_limit = cycle + 40000;
  write(slice_address(2, 12'h400), 32'd40);
  set_pool(0, 800);
  set_pool(4, 2000);

  // fill to XOFF, then headroom, then hold with refreshes
  group = 3;
  configure(2, group, lossless_config(50, 500, 3, 0, 100));
  for (int step = 0; step < 24; step++) begin
    enqueue_group(2, step % 2, group, 40);
    tick(1);
  end
  tick(140);
  if (!group_xoff[2][group])
    fail("pause: the group did not go XOFF");

  // every priority that the default map sends to the group is paused, and no other
  mask = group_priorities(2, group);
  if (pause_xoff[8] !== mask)
    fail($sformatf("pause: port 8 reads %b with group %0d XOFF, its priorities are %b", pause_xoff[8], group, mask));

  // drain in small steps through the hysteresis band
  while (headroom_use[2][group] > 0) begin
    credit_group(2, 0, group, headroom_use[2][group] > 63 ? 63 : headroom_use[2][group], 1'b1);
    tick(8);
  end
  while (shared_use[2][group] > 0) begin
    credit_group(2, 1, group, shared_use[2][group] > 10 ? 10 : shared_use[2][group], 1'b0);
    tick(8);
  end
  tick(10);
  if (group_xoff[2][group] || hysteresis_holds == 0)
    fail($sformatf("pause: hysteresis not exercised (holds %0d)", hysteresis_holds));

  // R1: a paused group drains while its pool is short, offset above the threshold
  lossy_group = GPP + 3;
  group = GPP + 2;
  set_pool(1, 1000);
  configure(2, lossy_group, lossy_config(90, 3, 1));
  configure(2, group, lossless_config(0, 300, 3, 1, 200));
  tick(1);
  enqueue_group(2, 0, lossy_group, 60);
  enqueue_group(2, 1, lossy_group, 30);
  tick(2);
  enqueue_group(2, 0, group, 30);
  enqueue_group(2, 1, group, 30);
  tick(12);

  // the pool shrinks below the group's use, so T falls under A and under the offset
  set_pool(1, 200);
  tick(10);
  enqueue_group(2, 0, group, 30);
  tick(12);
  if (!group_xoff[2][group] || headroom_use[2][group] != 30)
    fail($sformatf("pause: group %0d did not reach headroom and XOFF", group));
  credit_group(2, 0, group, 30, 1'b1);
  tick(10);
  while (shared_use[2][group] > 5) begin
    credit_group(2, 0, group, 5, 1'b0);
    tick(8);
  end
  if (!group_xoff[2][group])
    fail($sformatf("pause: group %0d left XOFF before it was empty although the offset exceeds the threshold", group));
  credit_group(2, 0, group, shared_use[2][group], 1'b0);
  last_credit = cycle;
  tick(8);
  if ((pause_xoff[9] & group_priorities(2, group)) !== 8'h00)
    fail($sformatf("pause: emptied group %0d still XOFF 7 cycles after its last credit in cycle %0d", group,
                   last_credit));
  credit_group(2, 1, lossy_group, 60, 1'b0);
  tick(1);
  credit_group(2, 1, lossy_group, 30, 1'b0);
  tick(10);

  // R7: a map that sends three priorities to one group and two to the last group
  shared_group = 3 * GPP + 2;
  high_group = 3 * GPP + GPP - 1;
  map = {3'd1, 3'd0, 3'd0, 3'(GPP - 1), 3'(GPP - 1), 3'd2, 3'd2, 3'd2};
  write(slice_address(2, 12'h200 + 12), 32'(map));
  read(slice_address(2, 12'h200 + 12));
  if (group_priorities(2, shared_group) !== 8'b0000_0111 || group_priorities(2, high_group) !== 8'b0001_1000)
    fail("pause: the map of port 11 was not taken");
  configure(2, shared_group, lossless_config(20, 200, 3, 0, 30));
  configure(2, high_group, lossless_config(20, 200, 3, 0, 30));
  tick(1);
  for (int step = 0; step < 20; step++) begin
    enqueue(2, 0, 3, 1, 40);
    enqueue(2, 1, 3, 4, 5);
    tick(1);
  end
  tick(10);
  if (pause_xoff[11][2:0] !== 3'b111 || !group_xoff[2][shared_group])
    fail($sformatf("pause: mapped priorities 0 to 2 of port 11 read %b", pause_xoff[11]));
  read(slice_address(2, 12'h100 + 8 * shared_group));
  read(slice_address(2, 12'h100 + 8 * high_group));
  read(slice_address(2, 12'h100 + 8 * (3 * GPP + 1)));
  read(slice_address(2, 12'h410));
  for (int step = 0; step < 30 && (shared_use[2][shared_group] > 0 || headroom_use[2][shared_group] > 0); step++) begin
    if (headroom_use[2][shared_group] > 0)
      credit(2, 0, 3, 2, headroom_use[2][shared_group] > 63 ? 63 : headroom_use[2][shared_group], 1'b1);
    else
      credit(2, 0, 3, 0, shared_use[2][shared_group] > 63 ? 63 : shared_use[2][shared_group], 1'b0);
    tick(8);
  end
  while (shared_use[2][high_group] > 0) begin
    credit(2, 1, 3, 3, shared_use[2][high_group] > 63 ? 63 : shared_use[2][high_group], 1'b0);
    tick(4);
  end
  tick(12);
  if (group_xoff[2][shared_group])
    fail("pause: mapped group stayed XOFF after draining");
  write(slice_address(2, 12'h200 + 12), 32'(default_map()));

  // refresh of 0 acts as 1
  group = 3;
  write(slice_address(2, 12'h400), 32'd0);
  for (int step = 0; step < 10; step++) begin
    enqueue_group(2, step % 2, group, 60);
    tick(1);
  end
  tick(30);
  while (shared_use[2][group] > 0 || headroom_use[2][group] > 0) begin
    if (headroom_use[2][group] > 0)
      credit_group(2, 0, group, headroom_use[2][group] > 63 ? 63 : headroom_use[2][group], 1'b1);
    else
      credit_group(2, 0, group, shared_use[2][group] > 63 ? 63 : shared_use[2][group], 1'b0);
    tick(4);
  end
  tick(12);
  write(slice_address(2, 12'h400), 32'h4000);
  read(slice_address(2, 12'h410));
  check_slice_counters(2);
  pause_entry_sweep();
  pause_core_resets();
endtask

// PAUSE THROUGH A CORE RESET
// From a state with every slice ready and every port's vector 0x00, rst_n is held for the given number of cycles. The
// slice flops see it for as many edges, from the fifth after the assertion, and every port must show 0xFF with
// pause_valid in exactly those cycles. Outside them the normal rules hold, with PAUSE_REFRESH back at 0x4000 and
// counted from the last pause_valid of the reset, up to the cycle in which slice_ready rises and the vector returns
// to 0x00.
task automatic pause_reset_watch(input int hold, input string what);
  logic [7:0] previous [PORTS];
  int last_valid [PORTS];
  int frames [PORTS];
  int first_reset;
  int last_reset;
  int ready_cycle;
  @(posedge clk);
  #(sample_ns);
  if (slice_ready !== 8'hff)
    fail($sformatf("%s: slice_ready %b before the reset", what, slice_ready));
  for (int port = 0; port < loop_ports; port++) begin
    previous[port] = pause_xoff[port];
    last_valid[port] = last_pause_valid[port];
    frames[port] = 0;
    if (pause_xoff[port] !== 8'h00)
      fail($sformatf("%s: pause_xoff[%0d] %b before the reset, expected 0x00", what, port, pause_xoff[port]));
  end
  ready_cycle = NEVER;
  fork
    begin
      assert_core_reset();
      release_core_reset(hold);
    end
    begin
      @(posedge clk);
      for (int count = 0; count < hold + 80 && ready_cycle == NEVER; count++) begin
        bit in_reset;
        @(posedge clk);
        #(sample_ns);
        first_reset = core_assert_cycle + SLICE_RESET_EDGE;
        last_reset = core_assert_cycle + hold + SLICE_RESET_EDGE - 1;
        in_reset = cycle >= first_reset && cycle <= last_reset;
        if (!in_reset && cycle > last_reset && slice_ready === 8'hff)
          ready_cycle = cycle;
        for (int port = 0; port < loop_ports; port++) begin
          logic [7:0] vector;
          logic [7:0] expected_vector;
          bit due;
          bit expected;
          vector = pause_xoff[port];
          if (cycle < first_reset || ready_cycle == cycle)
            expected_vector = 8'h00;
          else
            expected_vector = 8'hff;
          if (vector !== expected_vector)
            fail($sformatf("%s: pause_xoff[%0d] %b in cycle %0d, expected %b (reset at the slice in cycles %0d to %0d)",
                           what, port, vector, cycle, expected_vector, first_reset, last_reset));
          due = vector !== 8'h00 && cycle - last_valid[port] >= REFRESH_DEFAULT;
          expected = in_reset || vector !== previous[port] || due;
          if (pause_valid[port] !== expected) begin
            string reason;
            if (in_reset)
              reason = "reset at the slice";
            else if (vector !== previous[port])
              reason = $sformatf("the vector changes from %b", previous[port]);
            else if (due)
              reason = $sformatf("refresh due, last pause_valid in cycle %0d", last_valid[port]);
            else
              reason = $sformatf("no change and no refresh due, last pause_valid in cycle %0d", last_valid[port]);
            fail($sformatf("%s: pause_valid[%0d] %b in cycle %0d, expected %b (%s)", what, port, pause_valid[port],
                           cycle, expected, reason));
          end
          if (in_reset && pause_valid[port] === 1'b1)
            frames[port]++;
          // a missed frame counts as sent, so that one miss is reported once
          if (pause_valid[port] === 1'b1 || expected)
            last_valid[port] = cycle;
          previous[port] = vector;
        end
      end
    end
  join
  if (ready_cycle == NEVER)
    fail($sformatf("%s: slice_ready did not rise", what));
  for (int port = 0; port < loop_ports; port++)
    if (frames[port] != hold)
      fail($sformatf("%s: %0d frames on port %0d in the reset, expected %0d", what, frames[port], port, hold));
endtask

task automatic pause_core_resets();
  reset_both();
  cycle_limit = cycle + 20000;

  // events on the lanes against the default, lossy groups: no XOFF anywhere
  traffic_slices = 8'hff;
  enq_percent = 60;
  credit_percent = 40;
  traffic_on = 1'b1;
  tick(60);
  pause_reset_watch(8, "core reset of 8 cycles");
  tick(40);

  // a reset longer than PAUSE_REFRESH: a period written before it does not survive it
  traffic_on = 1'b0;
  quiet(20);
  write(slice_address(1, 12'h400), 32'd40);
  write(slice_address(6, 12'h400), 32'd1);
  tick(20);
  pause_reset_watch(REFRESH_DEFAULT + 40, "core reset longer than PAUSE_REFRESH");
  read(slice_address(1, 12'h400));
  read(slice_address(6, 12'h400));
endtask

// Every group of every slice is made lossless with no threshold, so one cell
// sends it to headroom and XOFF. Each pass pauses the groups whose entry has
// one bit at one value, and the maps rotate so that every priority takes every
// entry. Every compare of the pause-side map decode is then told from its
// neighbours.
task automatic pause_entry_sweep();
  logic [45:0] word;
  logic [1:0] response;
  set_pool(0, 0);
  set_pool(4, 20000);
  word = lossless_config(0, 100, 0, 0, 0);
  for (int slice = 0; slice < loop_slices; slice++)
    for (int group = 0; group < loop_used_groups; group++)
      configure(slice, group, word);
  for (int rotation = 0; rotation <= GPP; rotation++) begin
    logic [23:0] map;
    for (int prio = 0; prio < 8; prio++)
      map[3 * prio +: 3] = 3'((prio + rotation) % GPP);
    if (rotation == GPP)
      map = default_map();
    tick(16);
    for (int slice = 0; slice < loop_slices; slice++)
      for (int port = 0; port < loop_slice_ports; port++) begin
        write_register(slice_address(slice, 12'h200 + 4 * port), 32'(map), 4'hf, 1'b0, response);
        if (response !== OKAY)
          fail($sformatf("pause sweep: map write on slice %0d port %0d refused", slice, port));
      end
    if (rotation == GPP)
      break;
    tick(1);
    for (int pass = 0; pass < 6; pass++) begin
      int chosen [20];
      int count;
      count = 0;
      for (int group = 0; group < loop_used_groups; group++)
        if (((group % GPP) >> (pass / 2) & 1) == pass % 2) begin
          chosen[count] = group;
          count++;
        end
      for (int index = 0; index < count; index += 2) begin
        for (int slice = 0; slice < loop_slices; slice++) begin
          enqueue_group(slice, 0, chosen[index], 1);
          if (index + 1 < count)
            enqueue_group(slice, 1, chosen[index + 1], 1);
        end
        tick(1);
      end
      tick(10);
      for (int slice = 0; slice < loop_slices; slice++)
        for (int index = 0; index < count; index++)
          if (!group_xoff[slice][chosen[index]])
            fail($sformatf("pause sweep: group %0d of slice %0d did not go XOFF", chosen[index], slice));
      for (int index = 0; index < count; index += 2) begin
        for (int slice = 0; slice < loop_slices; slice++) begin
          credit_group(slice, 0, chosen[index], 1, 1'b1);
          if (index + 1 < count)
            credit_group(slice, 1, chosen[index + 1], 1, 1'b1);
        end
        tick(1);
      end
      tick(10);
    end
  end
  read(slice_address(5, 12'h410));
endtask

// WATCHDOG
task automatic hold_queues(input logic [255:0] queues, input bit value, input int cycles);
  @(posedge clk);
  for (int queue = 0; queue < loop_queues; queue++)
    if (queues[queue])
      egress_value[queue] = value;
  tick(cycles);
endtask

task automatic test_watchdog();
  logic [255:0] storm_queues;
  logic [255:0] short_queues;
  reset_both();
  cycle_limit = cycle + 30000;
  write(slice_address(1, 12'h404), 32'd3);
  write(slice_address(1, 12'h408), 32'd2);
  write(slice_address(3, 12'h404), 32'd2);
  write(slice_address(3, 12'h408), 32'd3);
  write(slice_address(6, 12'h404), 32'd1);
  write(slice_address(6, 12'h408), 32'd1);
  write(16'h0064, 32'h004a_0000);
  read(slice_address(1, 12'h404));
  read(slice_address(3, 12'h408));
  storm_queues = '0;
  storm_queues[32 + 5] = 1'b1;
  storm_queues[32 + 17] = 1'b1;
  storm_queues[96] = 1'b1;
  storm_queues[96 + 31] = 1'b1;
  storm_queues[192 + 12] = 1'b1;
  short_queues = '0;
  short_queues[32 + 9] = 1'b1;
  short_queues[96 + 7] = 1'b1;
  traffic_slices = 8'hff;
  traffic_on = 1'b1;
  enq_percent = 20;
  credit_percent = 20;

  // held paused: flagged inside the window
  hold_queues(storm_queues, 1'b1, 32 * 4 + 12);
  if ((watchdog_storm & storm_queues) !== storm_queues)
    fail($sformatf("watchdog: queues not flagged, storm %h", watchdog_storm & storm_queues));
  read(slice_address(1, 12'h414));
  read(slice_address(3, 12'h414));
  read(slice_address(6, 12'h414));
  read(16'h0060);
  check_irq("storm interrupts");

  // short unpaused blips keep a storm queue flagged
  // hold_queues takes one cycle more than its count, hence 62 for 64
  for (int round = 0; round < 2; round++) begin
    hold_queues(256'h1 << 96, 1'b0, 62);
    hold_queues(256'h1 << 96, 1'b1, 40);
  end
  if (watchdog_storm[96] !== 1'b1)
    fail("watchdog: queue 96 restored by unpaused blips shorter than its restore time");

  // released: restored inside the window
  hold_queues(storm_queues, 1'b0, 32 * 4 + 12);
  if ((watchdog_storm & storm_queues) !== '0)
    fail($sformatf("watchdog: queues not restored, storm %h", watchdog_storm & storm_queues));
  read(slice_address(1, 12'h414));

  // paused for less than the timeout: never flagged
  for (int round = 0; round < 3; round++) begin
    hold_queues(short_queues, 1'b1, 30);
    hold_queues(256'h1 << 103, 1'b0, 30);
    hold_queues(short_queues, 1'b0, 40);
  end
  if ((watchdog_storm & short_queues) !== '0)
    fail("watchdog: a queue paused for less than its timeout was flagged");

  // storm interrupt clear
  write(16'h0060, 32'h00ff_0000);
  tick(8);
  read(16'h0060);
  check_irq("storm interrupts cleared");

  // random pauses against the window rule
  egress_mode = 1;
  egress_percent = 50;
  tick(3000);
  egress_mode = 0;
  egress_value = '0;
  tick(32 * 4 + 12);
  if (storm_rises == 0)
    fail("watchdog: no storm in the random part");
  $display("watchdog: %0d storms entered, %0d restored", storm_rises, storm_falls);
  quiet(20);
endtask

// REGISTERS
task automatic order_pair(input logic [15:0] address, input logic [31:0] data, input bit write_first,
                          input string what);
  logic [1:0] write_response;
  logic [1:0] read_response;
  logic [31:0] read_data;
  logic [31:0] old_value;
  transfer_t write_watch;
  transfer_t read_watch;
  old_value = 32'(pool_size[address[3:2]]);
  axi_edge();
  fork
    axi_write(address, data, 4'hf, 1'b1, -1, write_response, write_watch);
    axi_read(address, 1'b1, -1, read_response, read_data, read_watch);
  join
  if (write_response !== OKAY || read_response !== OKAY)
    fail($sformatf("%s: responses %b and %b", what, write_response, read_response));
  if (write_first != (write_watch.end_cycle < read_watch.end_cycle))
    fail($sformatf("%s: write answered in cycle %0d, read in cycle %0d, the %s must go first", what,
                   write_watch.end_cycle, read_watch.end_cycle, write_first ? "write" : "read"));
  if (write_watch.end_cycle == read_watch.end_cycle)
    fail($sformatf("%s: write and read answered in one cycle", what));
  if (read_data !== (write_first ? data : old_value))
    fail($sformatf("%s: read %h, expected %h", what, read_data, write_first ? data : old_value));
  apply_write(R_POOL_SIZE, -1, int'(address[3:2]), data);
endtask

task automatic test_registers();
  logic [1:0] response;
  logic [31:0] data;
  logic [15:0] unmapped [16];
  reset_both();
  cycle_limit = cycle + 80000;

  // write and read waiting together
  order_pair(16'h0018, 32'h0001_2345, 1'b1, "first pair after reset");
  order_pair(16'h0018, 32'h0006_789a, 1'b1, "pair after a read");
  write(16'h0014, 32'h0000_0777);
  order_pair(16'h0018, 32'h0000_0bcd, 1'b0, "pair after a write");
  exhaustion_after_reset();

  // global registers
  read(16'h0000);
  for (int pool = 0; pool < loop_pools; pool++) begin
    logic [15:0] address;
    address = pool == 4 ? 16'h0020 : 16'h0010 + 16'(4 * pool);
    read(address);
    write(address, 32'hffff_ffff);
    read(address);
    write(address, 32'ha5a5_a5a5 >> pool);
    read(address);
    write(pool == 4 ? 16'h0040 : 16'h0030 + 16'(4 * pool), 32'h1234);
    read(pool == 4 ? 16'h0040 : 16'h0030 + 16'(4 * pool));
  end
  write(16'h0000, 32'h0);
  read(16'h0000);
  read(16'h0060);
  write(16'h0064, 32'hffff_ffff);
  read(16'h0064);
  write(16'h0064, 32'h0012_3456);
  read(16'h0064);
  write(16'h0064, 32'h0);
  read(16'h0070);
  read(16'h0074);
  write(16'h0074, 32'h0);
  read(16'h0074);

  // partial strobes change nothing
  write_register(16'h0010, 32'h0000_0001, 4'b0111, 1'b0, response);
  write_register(16'h0010, 32'h0000_0001, 4'b0001, 1'b0, response);
  write_register(slice_address(4, 12'h400), 32'h0000_0001, 4'b1110, 1'b0, response);
  read(16'h0010);
  read(slice_address(4, 12'h400));

  // unmapped addresses
  unmapped[0] = 16'h0004;
  unmapped[1] = 16'h0024;
  unmapped[2] = 16'h0044;
  unmapped[3] = 16'h0050;
  unmapped[4] = 16'h0068;
  unmapped[5] = 16'h0078;
  unmapped[6] = 16'h1000;
  unmapped[7] = 16'h7ffc;
  unmapped[8] = slice_address(0, 12'h210);
  unmapped[9] = slice_address(1, 12'h380);
  unmapped[10] = slice_address(2, 12'h418);
  unmapped[11] = slice_address(3, 12'h41c);
  unmapped[12] = slice_address(4, 12'h424);
  unmapped[13] = slice_address(5, 12'h500);
  unmapped[14] = slice_address(6, 12'hffc);
  unmapped[15] = slice_address(7, 12'h2fc);
  for (int index = 0; index < 16; index++) begin
    read(unmapped[index]);
    write(unmapped[index], 32'hffff_ffff);
  end

  // every slice register of every slice
  for (int slice = 0; slice < loop_slices; slice++) begin
    read(slice_address(slice, 12'h000));
    write(slice_address(slice, 8 * random_range(0, 4 * GPP - 1)), 32'h5a5a_0000 + 32'(slice));
    read(slice_address(slice, 8 * random_range(0, 4 * GPP - 1)));
    read(slice_address(slice, 8 * random_range(0, 4 * GPP - 1) + 4));
    for (int group = 0; group < loop_used_groups; group++)
      if (slice == seed % SLICES || random_range(0, 7) == 0) begin
        read(slice_address(slice, 12'h100 + 8 * group));
        read(slice_address(slice, 12'h104 + 8 * group));
        read(slice_address(slice, 12'h300 + 4 * group));
      end
    write(slice_address(slice, 12'h100), 32'h55);
    write(slice_address(slice, 12'h300), 32'hf);
    if (GPP < 8)
      for (int group = 4 * GPP; group < 32; group += 31 - 4 * GPP) begin
        write(slice_address(slice, 8 * group), 32'h1234_5678);
        read(slice_address(slice, 8 * group));
        write(slice_address(slice, 8 * group + 4), 32'h0000_2000);
        read(slice_address(slice, 12'h100 + 8 * group));
        read(slice_address(slice, 12'h104 + 8 * group));
        read(slice_address(slice, 12'h300 + 4 * group));
      end
    read(slice_address(slice, 12'h100));
    read(slice_address(slice, 12'h300));
    for (int port = 0; port < loop_slice_ports; port++) begin
      read(slice_address(slice, 12'h200 + 4 * port));
      write(slice_address(slice, 12'h200 + 4 * port), 32'hff00_0000 | 32'(random_map()));
      read(slice_address(slice, 12'h200 + 4 * port));
    end
    for (int offset = 12'h400; offset <= 12'h408; offset += 4) begin
      read(slice_address(slice, offset));
      write(slice_address(slice, offset), 32'hffff_ffff);
      read(slice_address(slice, offset));
      write(slice_address(slice, offset), random_word());
      read(slice_address(slice, offset));
    end
    read(slice_address(slice, 12'h40c));
    read(slice_address(slice, 12'h410));
    read(slice_address(slice, 12'h414));
    write(slice_address(slice, 12'h40c), 32'hffff_ffff);
    write(slice_address(slice, 12'h410), 32'hffff_ffff);
    write(slice_address(slice, 12'h414), 32'hffff_ffff);
    read(slice_address(slice, 12'h40c));
    write(slice_address(slice, 12'h400), 32'h4000);
    write(slice_address(slice, 12'h404), 32'd3313892);
    write(slice_address(slice, 12'h408), 32'd3313892);
    for (int port = 0; port < loop_slice_ports; port++)
      write(slice_address(slice, 12'h200 + 4 * port), 32'(default_map()));
  end

  // map writes beside a live group on every port of every slice
  registers_map_rules();

  // an entry of GPP or more in any priority is refused
  for (int slice = 0; slice < loop_slices; slice++)
    for (int prio = 0; prio < loop_priorities; prio++)
      for (int entry = GPP; entry < 8; entry++) begin
        logic [23:0] map;
        map = default_map();
        map[3 * prio +: 3] = 3'(entry);
        write_register(slice_address(slice, 12'h200 + 4 * (prio % 4)), 32'(map), 4'hf, 1'b0, response);
        if (response !== SLVERR)
          fail($sformatf("registers: map entry %0d for priority %0d of slice %0d taken", entry, prio, slice));
      end

  // staging and commit, with another group's CFG_LO between
  write(slice_address(5, 8 * 3), 32'(make_config(10, 0, 3, 2, 0, 0)));
  write(slice_address(5, 8 * 9), 32'(make_config(30, 40, 3, 1, 0, 0)));
  read(slice_address(5, 8 * 3));
  write(slice_address(5, 8 * 3 + 4), 32'h0000_2000 | 32'd25);
  read(slice_address(5, 12'h300 + 4 * 3));
  read(slice_address(5, 8 * 3 + 4));
  if (group_config[5][3] !== lossless_config(30, 40, 3, 1, 25))
    fail("registers: the commit did not take the last CFG_LO");
  set_pool(1, 0);
  set_pool(4, 1000);
  tick(10);

  // both enqueue lanes read the committed word from their own copy
  enqueue_group(5, 0, 3, 15);
  enqueue_group(5, 1, 3, 15);
  tick(2);
  expect_class(5, 0, 0, "guarantee from the last staging write");
  expect_class(5, 1, 0, "guarantee from the last staging write");
  enqueue_group(5, 1, 3, 30);
  tick(2);
  expect_class(5, 1, 2, "headroom limit from the last staging write");
  enqueue_group(5, 0, 3, 11);
  tick(2);
  expect_class(5, 0, 3, "headroom limit from the last staging write");
  tick(12);

  // live group: pool and lossless changes refused and change nothing
  write(slice_address(5, 8 * 3), 32'(make_config(200, 40, 3, 2, 0, 0)));
  write_register(slice_address(5, 8 * 3 + 4), 32'h0000_2000 | 32'd25, 4'hf, 1'b0, response);
  if (response !== SLVERR)
    fail("registers: pool change on a live group was not refused");
  write(slice_address(5, 8 * 3), 32'(make_config(200, 40, 3, 1, 0, 0)));
  write_register(slice_address(5, 8 * 3 + 4), 32'h0000_0000 | 32'd25, 4'hf, 1'b0, response);
  if (response !== SLVERR)
    fail("registers: lossless change on a live group was not refused");
  read(slice_address(5, 12'h300 + 4 * 3));
  enqueue_group(5, 1, 3, 1);
  tick(2);
  expect_class(5, 1, 2, "old guarantee kept after refused commits");
  tick(12);

  // threshold-only commit on a live group is taken
  write(slice_address(5, 8 * 3), 32'(make_config(200, 40, 3, 1, 0, 0)));
  write(slice_address(5, 8 * 3 + 4), 32'h0000_2000 | 32'd25);
  tick(2);
  enqueue_group(5, 1, 3, 1);
  tick(2);
  expect_class(5, 1, 0, "new guarantee on a live group");
  tick(12);

  // priority map of a live port refused, whether the moved priority leaves or joins the live group
  write_register(slice_address(5, 12'h200), 32'(moved_map(group_priority(5, 3))), 4'hf, 1'b0, response);
  if (response !== SLVERR)
    fail("registers: map change that leaves a live group was not refused");
  begin
    logic [23:0] map;
    map = default_map();
    map[3 * group_priority(5, 0) +: 3] = 3'd3;
    write_register(slice_address(5, 12'h200), 32'(map), 4'hf, 1'b0, response);
    if (response !== SLVERR)
      fail("registers: map change that joins a live group was not refused");
  end
  read(slice_address(5, 12'h200));
  write_register(slice_address(5, 12'h204), 32'(moved_map(group_priority(5, GPP + 3))), 4'hf, 1'b0, response);
  if (response !== OKAY)
    fail("registers: map change on an empty port was refused");
  read(slice_address(5, 12'h204));
  write(slice_address(5, 12'h204), 32'(default_map()));

  // drained group takes the pool change
  credit_group(5, 0, 3, headroom_use[5][3], 1'b1);
  credit_group(5, 1, 3, shared_use[5][3], 1'b0);
  tick(20);
  write(slice_address(5, 8 * 3), 32'(make_config(200, 40, 3, 2, 0, 0)));
  write_register(slice_address(5, 8 * 3 + 4), 32'h0000_2000 | 32'd25, 4'hf, 1'b0, response);
  if (response !== OKAY)
    fail("registers: pool change on an empty group was refused");
  read(slice_address(5, 12'h300 + 4 * 3));

  // pool id, lossless, map and BIST start against events of the port in every cycle
  set_pool(0, 0);
  for (int slice = 0; slice < loop_slices; slice++)
    registers_refused_beside_events(slice);

  // pool-id commit just after an enqueue to the empty group
  registers_pipeline_sweep();

  // interrupt enable and status
  credit(0, 0, 0, 0, 1, 1'b0);
  tick(12);
  read(16'h0060);
  write(16'h0064, 32'h0000_0001);
  tick(4);
  check_irq("error interrupt");
  write(16'h0060, 32'h0000_0001);
  tick(4);
  check_irq("error interrupt cleared");
  read(16'h0060);
  write(16'h0064, 32'h0);

  registers_pool_exhaustion();
endtask

// For each priority in turn, the map sends it alone to entry 0 and the others
// to entry 1, and its cells make group 0 live. Moving the next priority from
// entry 1 to entry 2 must be taken, and moving it into entry 0 refused. Ports
// 0 and 3 are used because their group bases differ in every bit.
task automatic registers_map_rules();
  logic [1:0] response;
  set_pool(0, 100000);
  for (int port = 0; port < loop_slice_ports; port += 3)
    for (int prio = 0; prio < loop_priorities; prio++) begin
      int next;
      logic [23:0] map;
      next = (prio + 1) % 8;
      for (int other = 0; other < 8; other++)
        map[3 * other +: 3] = other == prio ? 3'd0 : 3'd1;
      for (int slice = 0; slice < loop_slices; slice++) begin
        write_register(slice_address(slice, 12'h200 + 4 * port), 32'(map), 4'hf, 1'b0, response);
        if (response !== OKAY)
          fail($sformatf("registers: map write on empty groups of slice %0d port %0d refused", slice, port));
      end
      tick(1);
      for (int slice = 0; slice < loop_slices; slice++)
        enqueue(slice, 0, port, prio, 5);
      quiet(16);
      for (int slice = 0; slice < loop_slices; slice++) begin
        write_register(slice_address(slice, 12'h200 + 4 * port), 32'(map), 4'hf, 1'b0, response);
        if (response !== OKAY)
          fail($sformatf("registers: unchanged map of live slice %0d port %0d refused", slice, port));
        map[3 * next +: 3] = 3'd2;
        write_register(slice_address(slice, 12'h200 + 4 * port), 32'(map), 4'hf, 1'b0, response);
        if (response !== OKAY)
          fail($sformatf("registers: map write between empty groups of slice %0d port %0d refused beside live priority %0d",
                         slice, port, prio));
        map[3 * next +: 3] = 3'd0;
        write_register(slice_address(slice, 12'h200 + 4 * port), 32'(map), 4'hf, 1'b0, response);
        if (response !== SLVERR)
          fail($sformatf("registers: map write moving priority %0d into the live group of slice %0d port %0d taken",
                         next, slice, port));
        map[3 * next +: 3] = 3'd1;
      end
      tick(1);
      for (int slice = 0; slice < loop_slices; slice++)
        credit(slice, 0, port, prio, 5, 1'b0);
      quiet(16);
    end
  for (int slice = 0; slice < loop_slices; slice++)
    for (int port = 0; port < loop_slice_ports; port += 3)
      write(slice_address(slice, 12'h200 + 4 * port), 32'(default_map()));
endtask

// An event of the port stands in the pipeline in every cycle of the transfer,
// while every counter of the slice is zero, so each of these must be refused.
task automatic registers_refused_beside_events(input int slice);
  logic [1:0] response;
  logic [45:0] word;
  string what;
  bit streaming;
  int busy_group;
  int group;
  int moved;
  busy_group = 2 * GPP;                     // default word and an empty pool 0, so every event is dropped
  group = 2 * GPP + 1;
  moved = group_priority(slice, 2 * GPP + 2);
  quiet(16);
  for (int kind = 0; kind < 5; kind++) begin
    streaming = 1'b1;
    fork
      begin
        while (streaming) begin
          if (kind < 2 || kind == 4)
            enqueue_group(slice, kind % 2, busy_group, 9);
          else
            credit_group(slice, kind - 2, busy_group, 0, 1'b0);
          tick(1);
        end
      end
      begin
        tick(8);
        case (kind)
          0: begin
            what = "pool change";
            word = make_config(0, 0, 0, 1, 0, 1'b0);
            write(slice_address(slice, 8 * group), word[31:0]);
            write_register(slice_address(slice, 8 * group + 4), 32'(word[45:32]), 4'hf, 1'b0, response);
          end
          1: begin
            what = "lossless change";
            word = make_config(0, 0, 0, 0, 0, 1'b1);
            write(slice_address(slice, 8 * group), word[31:0]);
            write_register(slice_address(slice, 8 * group + 4), 32'(word[45:32]), 4'hf, 1'b0, response);
          end
          2: begin
            what = "map write";
            write_register(slice_address(slice, 12'h208), 32'(moved_map(moved)), 4'hf, 1'b0, response);
          end
          3: begin
            what = "BIST start";
            write_register(16'h0070, 32'(1 << slice), 4'hf, 1'b0, response);
          end
          default: begin
            what = "unchanged map";
            write_register(slice_address(slice, 12'h208), 32'(default_map()), 4'hf, 1'b0, response);
          end
        endcase
        tick(2);
        streaming = 1'b0;
      end
    join
    if (kind < 4 && response !== SLVERR)
      fail($sformatf("registers: %s on slice %0d taken with an event of the port in the pipeline (response %b)", what,
                     slice, response));
    if (kind == 4 && response !== OKAY)
      fail($sformatf("registers: %s on slice %0d refused beside an event of the port", what, slice));
    tick(12);
  end
  read(slice_address(slice, 12'h300 + 4 * group));
  read(slice_address(slice, 12'h208));
  read(16'h0070);

  // the same map write and commit with the port quiet
  write_register(slice_address(slice, 12'h208), 32'(moved_map(moved)), 4'hf, 1'b0, response);
  if (response !== OKAY)
    fail("registers: map write on a quiet port refused");
  write(slice_address(slice, 12'h208), 32'(default_map()));
  write_register(slice_address(slice, 8 * group + 4), 32'(word[45:32]), 4'hf, 1'b0, response);
  if (response !== OKAY)
    fail("registers: lossless change on a quiet port refused");
  configure(slice, group, DEFAULT_CONFIG);

  // events of another port on all four lanes do not hold back a commit
  for (int port = 0; port < loop_slice_ports; port++) begin
    int other;
    other = ((port + 2) % 4) * GPP;
    streaming = 1'b1;
    fork
      begin
        while (streaming) begin
          enqueue_group(slice, 0, other, 9);
          enqueue_group(slice, 1, other, 9);
          credit_group(slice, 0, other, 0, 1'b0);
          credit_group(slice, 1, other, 0, 1'b0);
          tick(1);
        end
      end
      begin
        tick(8);
        for (int step = 0; step < 2; step++) begin
          word = make_config(0, 0, 0, 1 - step, 0, 1'b0);
          write(slice_address(slice, 8 * (port * GPP + 1)), word[31:0]);
          write_register(slice_address(slice, 8 * (port * GPP + 1) + 4), 32'(word[45:32]), 4'hf, 1'b0, response);
          if (response !== OKAY)
            fail($sformatf("registers: commit on slice %0d port %0d refused beside events of another port", slice,
                           port));
        end
        streaming = 1'b0;
      end
    join
    tick(12);
  end
endtask

// Commits a pool change while an enqueue to the empty group moves through the
// pipeline, at every offset. A commit taken with the event in flight leaves the
// old pool charged, which the pool registers show once the cells are credited.
task automatic registers_pipeline_sweep();
  logic [1:0] response;
  transfer_t watch;
  int refused;
  int taken;
  int group;
  refused = 0;
  taken = 0;
  set_pool(0, 0);
  set_pool(1, 0);
  group = GPP + 1;
  configure(4, group, lossy_config(40, 3, 0));
  for (int offset = -6; offset <= 2 * loop_slots; offset++) begin
    logic [45:0] word;
    word = make_config(40, 0, 3, field_pool(group_config[4][group]) == 0 ? 1 : 0, 0, 0);
    write(slice_address(4, 8 * group), word[31:0]);
    tick(1);

    // both configurations admit the event to min, so only the pool charged differs
    fork
      begin
        if (offset > 0) begin
          @(posedge axi_clk);
          tick(offset);
        end
        enqueue_group(4, offset & 1, group, 7);
      end
      begin
        if (offset < 0)
          tick(-offset);
        axi_edge();
        axi_write(slice_address(4, 8 * group + 4), 32'h0, 4'hf, 1'b1, 4, response, watch);
      end
    join
    if (response === OKAY) begin
      taken++;
      group_config[4][group] = word;
    end else if (response === SLVERR) begin
      refused++;
    end else begin
      fail($sformatf("commit beside an event: response %b", response));
    end
    tick(12);
    credit_group(4, 0, group, 7, 1'b0);
    tick(16);
    for (int pool = 0; pool < loop_pools; pool++) begin
      pool_use[pool] = 0;
      for (int slot = 0; slot < loop_slots; slot++)
        use_history[slot][pool] = 0;
    end
    read(slice_address(4, 12'h300 + 4 * group));
    read_expect(16'h0030, 32'h0, "pool 0 after the commit sweep step");
    read_expect(16'h0034, 32'h0, "pool 1 after the commit sweep step");
    read(slice_address(4, 12'h100 + 8 * group));
  end
  $display("registers: pipeline sweep, %0d commits taken and %0d refused", taken, refused);
  if (refused == 0 || taken == 0)
    fail("registers: the commit sweep did not cover both outcomes");
endtask

// CORE RESET ALONE
task automatic test_core_reset();
  logic [1:0] response;
  logic [1:0] read_response;
  logic [31:0] data;
  transfer_t watch;
  transfer_t read_watch;
  reset_both();
  cycle_limit = cycle + 50000;
  set_pool(0, 6000);
  set_pool(1, 6000);
  set_pool(2, 6000);
  set_pool(3, 6000);
  set_pool(4, 4000);
  write(16'h0064, 32'h0000_00ff);
  configure_slices(8'b0010_0001, 1);
  traffic_slices = 8'b0010_0101;
  enq_percent = 70;
  credit_percent = 40;
  cells_low = 1;
  cells_high = 40;
  honor_percent = 80;
  traffic_on = 1'b1;
  tick(600);

  // rst_n alone in mid-traffic, with accesses while it is held
  assert_core_reset();
  tick(4);
  read(16'h0000);
  write(16'h0010, 32'h100);
  read(slice_address(3, 12'h400));
  write(slice_address(5, 12'h400), 32'h10);
  fork
    read(16'h0064);
    write(16'h0014, 32'h200);
  join
  tick(20);

  // release with an access and an event in the first cycle after
  while (cycle < core_assert_cycle + 40)
    tick(1);
  axi_edge();
  rst_n = 1'b1;
  fork
    write_register(16'h0018, 32'h300, 4'hf, 1'b1, response);
    read_register(slice_address(0, 12'h000), 1'b1, read_response, data);
    begin
      @(posedge clk);
      enqueue(2, 0, 1, 1, 5);
      credit(2, 1, 1, 1, 5, 1'b0);
    end
  join
  if (read_response !== SLVERR)
    fail("core reset: slice access in the first cycle after reset was not refused");

  // accesses during the sweep
  read(slice_address(1, 12'h40c));
  read(16'h0074);
  wait_ready();
  read(16'h0074);
  read(16'h0018);

  // stale credits against the default configuration, then reprogrammed traffic
  tick(200);
  traffic_on = 1'b0;
  tick(16);
  set_pool(0, 6000);
  set_pool(1, 6000);
  set_pool(2, 6000);
  set_pool(3, 6000);
  set_pool(4, 4000);
  configure_slices(8'b0010_0001, 0);
  traffic_on = 1'b1;
  tick(300);
  drain(8'b0010_0101, 2000);
  if ((irq_status & 8'b0010_0001) != 8'b0010_0001)
    fail("core reset: stale credits did not set the error bits");
  read(16'h0060);
  check_pools();
  check_pool_sums(8'b0010_0101);
  core_reset_across_transfers();
  core_reset_exhaustion();
endtask

// CORE RESET ACROSS TRANSFERS
int reset_edge [3];                       // first three axi_clk edges after rst_n asserts

task automatic offer(input bit write, input logic [15:0] address, input logic [31:0] data, input bit now,
                     input int slice, output logic [1:0] response, output logic [31:0] read_data,
                     output transfer_t watch);
  read_data = '0;
  if (write)
    axi_write(address, data, 4'hf, now, slice, response, watch);
  else
    axi_read(address, now, slice, response, read_data, watch);
endtask

task automatic core_reset_across_transfers();
  logic [1:0] response;
  transfer_t watch;
  int duration;
  quiet(16);
  axi_write(slice_address(1, 12'h400), 32'd50, 4'hf, 1'b0, 1, response, watch);
  apply_write(R_PAUSE_REFRESH, 1, 0, 32'd50);
  duration = watch.end_cycle - watch.start_cycle;

  // Every pass sends four transfers to the bridge after its release, so each
  // cut transfer moves the bridge toggles from 0 to 1. A toggle that keeps its
  // value through the core reset shows only from that state.
  for (int delay = 0; delay <= duration + 3; delay++)
    for (int kind = 0; kind < 3; kind++) begin
      int slice;
      string what;
      string late_what;
      string pass;
      bit cut_write;
      logic [15:0] cut_address;
      logic [31:0] cut_value;
      logic [31:0] refresh;
      logic [1:0] cut_response;
      logic [31:0] cut_data;
      transfer_t cut_watch;
      bit late_write;
      logic [15:0] late_address;
      logic [1:0] late_response;
      logic [31:0] late_data;
      transfer_t late_watch;
      logic [15:0] stale_address;
      logic [31:0] size;
      logic [1:0] first_response;
      logic [31:0] first_data;
      transfer_t first_watch;

      // cut and late transfers
      slice = delay % 8;
      refresh = 32'(refresh_period[slice]);
      case (kind)
        0: begin
          what = "slice write";
          cut_write = 1'b1;
          cut_address = slice_address(slice, 12'h000);
          cut_value = 32'hc0de_0000 + 32'(delay);
          late_write = 1'b0;
          late_what = "read";
          late_address = 16'h0000;
          stale_address = 16'h0018;
        end
        1: begin
          what = "slice read";
          cut_write = 1'b0;
          cut_address = slice_address(slice, 12'h400);
          cut_value = '0;
          late_write = 1'b1;
          late_what = "write";
          late_address = 16'h0014;
          stale_address = 16'h0014;
        end
        default: begin
          what = "global write";
          cut_write = 1'b1;
          cut_address = 16'h0018;
          cut_value = 32'h500 + 32'(delay);
          late_write = 1'b0;
          late_what = "read";
          late_address = slice_address(slice, 12'h400);
          stale_address = 16'h0018;
        end
      endcase

      fork
        offer(cut_write, cut_address, cut_value, 1'b0, kind < 2 ? slice : -1, cut_response, cut_data, cut_watch);
        begin
          axi_edge();
          tick(delay);
          assert_core_reset();
          release_core_reset(20);
        end
        begin
          wait (rst_n === 1'b0);
          for (int index = 0; index < 3; index++) begin
            @(posedge axi_clk);
            reset_edge[index] = cycle;
          end
        end

        // Offered at the first axi_clk edge after the assertion if the cut
        // transfer is closed. The bridge clears its toggles in the next clk
        // cycles, and a toggle left set holds back the acceptance.
        begin
          wait (rst_n === 1'b0);
          axi_edge();
          while (axi_write_busy || axi_read_busy)
            axi_edge();
          offer(late_write, late_address, 32'(200 + delay), 1'b1, kind == 2 ? slice : -1, late_response, late_data,
                late_watch);
        end
      join
      pass = $sformatf("core reset in cycle %0d of a %s to %h", core_assert_cycle - cut_watch.start_cycle, what,
                       cut_address);

      // the cut transfer
      if (cut_watch.end_cycle > reset_edge[2])
        fail($sformatf("%s: answered in cycle %0d, after the third axi_clk edge of the reset (cycle %0d)", pass,
                       cut_watch.end_cycle, reset_edge[2]));
      if (cut_watch.end_cycle < core_assert_cycle && cut_response !== OKAY)
        fail($sformatf("%s: answered %b before rst_n asserted", pass, cut_response));
      if (cut_response !== OKAY && cut_response !== SLVERR)
        fail($sformatf("%s: answered %b", pass, cut_response));
      if (!cut_write && cut_response === SLVERR && cut_data !== 32'h0)
        fail($sformatf("%s: read data %h with SLVERR", pass, cut_data));
      if (!cut_write && cut_response === OKAY && cut_data !== refresh)
        fail($sformatf("%s: read %h with OKAY, expected %h", pass, cut_data, refresh));

      // the transfer offered while rst_n is held
      if (late_response !== SLVERR || late_data !== 32'h0)
        fail($sformatf("%s: %s of %h offered in reset answered %b, data %h, expected SLVERR and 0", pass,
                       late_what, late_address, late_response, late_data));
      if (late_watch.end_cycle - late_watch.start_cycle > 4)
        fail($sformatf("%s: %s of %h offered in reset in cycle %0d answered in cycle %0d, over two axi_clk cycles",
                       pass, late_what, late_address, late_watch.start_cycle, late_watch.end_cycle));

      // first transfers after the release
      size = 32'(1000 + 4 * delay + kind);
      axi_write(16'h001c, size, 4'hf, 1'b0, -1, first_response, first_watch);
      if (first_response === OKAY)
        apply_write(R_POOL_SIZE, -1, 3, size);
      else
        fail($sformatf("%s: first write after the release answered %b", pass, first_response));
      axi_read(16'h001c, 1'b0, -1, first_response, first_data, first_watch);
      if (first_response !== OKAY || first_data !== size)
        fail($sformatf("%s: first read after the release answered %b, data %h, expected OKAY and %h", pass,
                       first_response, first_data, size));
      axi_read(stale_address, 1'b0, -1, first_response, first_data, first_watch);
      if (first_response !== OKAY || first_data !== 32'h0)
        fail($sformatf("%s: %h read %h (%b) after the release, expected its reset value 0", pass, stale_address,
                       first_data, first_response));

      // the slice keeps nothing of the cut write
      wait_ready();
      read(slice_address(slice, 12'h000));
    end
endtask

// AXI RESET ALONE
task automatic axi_reset_during(input bit use_read, input logic [15:0] address, input logic [31:0] data,
                                input int delay);
  logic [1:0] response;
  logic [31:0] read_data;
  transfer_t watch;
  int low_cycles;
  fork
    begin
      if (use_read)
        axi_read(address, 1'b0, -1, response, read_data, watch);
      else
        axi_write(address, data, 4'hf, 1'b0, -1, response, watch);
    end
    begin
      axi_edge();
      tick(delay);
      random_offset();
      axi_rst_n = 1'b0;
    end
  join

  // ready outputs low while the AXI reset is held, after its synchronizer
  low_cycles = 0;
  for (int count = 0; count < 6; count++) begin
    @(posedge axi_clk);
    #(axi_sample_ns);
    if (count >= 2 && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
      fail("axi reset: a ready output is high while axi_rst_n is held");
    if (count >= 2 && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1))
      fail("axi reset: a response is offered while axi_rst_n is held");
  end

  // release with a transfer offered in the first cycle after
  axi_edge();
  axi_rst_n = 1'b1;
  fork
    begin
      logic [1:0] first_response;
      logic [31:0] first_data;
      read_register(16'h0010, 1'b1, first_response, first_data);
      if (first_response !== OKAY)
        fail("axi reset: read in the first cycle after reset not answered OKAY");
    end
    begin
      for (int count = 0; count < 3; count++) begin
        @(posedge axi_clk);
        #(axi_sample_ns);
        if (s_axi_bvalid === 1'b1)
          fail("axi reset: a write response of the dropped transfer appeared after reset");
      end
    end
  join
endtask

task automatic test_axi_reset();
  logic [1:0] response;
  logic [31:0] data;
  transfer_t watch;
  reset_both();
  cycle_limit = cycle + 40000;
  set_pool(0, 5000);
  set_pool(1, 4000);
  set_pool(2, 3000);
  set_pool(3, 2000);
  set_pool(4, 3000);
  configure_slices(8'b1001_0110, 0);
  write(slice_address(1, 12'h400), 32'd60);
  write(slice_address(2, 12'h200), 32'(moved_map(1)));
  write(16'h0064, 32'h00ff_00ff);
  credit(4, 0, 0, 0, 9, 1'b0);
  tick(16);
  read(16'h0060);
  traffic_slices = 8'hff;
  enq_percent = 80;
  credit_percent = 60;
  cells_high = 30;
  honor_percent = 80;
  egress_mode = 1;
  traffic_on = 1'b1;
  tick(300);

  // a staging write cut by the AXI reset lands whole or not at all
  axi_reset_during(1'b0, slice_address(3, 12'h000), 32'hdead_beef, 3);
  axi_read(slice_address(3, 12'h000), 1'b0, 3, response, data, watch);
  if (data !== staging[3] && data !== 32'hdead_beef)
    fail($sformatf("axi reset: staging register reads %h, neither old %h nor new", data, staging[3]));
  write(slice_address(3, 12'h000), data);
  tick(200);

  // a read cut by the AXI reset
  axi_reset_during(1'b1, slice_address(6, 12'h100), 32'h0, 1);
  tick(100);

  // an enable write cut at its data phase
  axi_reset_during(1'b0, 16'h0064, 32'h0000_0f0f, 0);
  axi_read(16'h0064, 1'b0, -1, response, data, watch);
  if (data !== {8'h0, irq_enable} && data !== 32'h0000_0f0f)
    fail($sformatf("axi reset: IRQ_ENABLE reads %h, neither old nor new", data));
  write(16'h0064, data);
  tick(300);

  // settings unchanged
  quiet(20);
  egress_mode = 0;
  egress_value = '0;
  for (int pool = 0; pool < loop_pools; pool++)
    read(pool == 4 ? 16'h0020 : 16'h0010 + 16'(4 * pool));
  read(16'h0060);
  read(slice_address(1, 12'h400));
  read(slice_address(2, 12'h200));
  read(slice_address(4, 12'h404));
  read(slice_address(7, 12'h300 + 4 * 5));
  check_irq("interrupts after the AXI resets");
  check_pools();
  check_slice_counters(1);
  axi_reset_exhaustion();
  axi_reset_dropped_offers();
  axi_backpressure();
endtask

// RESPONSES HELD UNDER BACKPRESSURE
// With rready or bready low, a response stays offered with the same data and code until the edge that takes it.
task automatic held_response(input bit write, input logic [15:0] address, input logic [31:0] value,
                             input logic [1:0] expected);
  logic [1:0] code;
  logic [31:0] data;
  int waited;
  axi_edge();
  if (write) begin
    s_axi_awaddr = address;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
  end else begin
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
  end
  waited = 0;
  forever begin
    #(axi_sample_ns - drive_ns);
    if ((write ? s_axi_bvalid : s_axi_rvalid) === 1'b1 || waited > 100)
      break;
    if (write ? s_axi_awready === 1'b1 : s_axi_arready === 1'b1) begin
      axi_edge();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
    end else begin
      axi_edge();
    end
    waited++;
  end
  code = write ? s_axi_bresp : s_axi_rresp;
  data = s_axi_rdata;
  if (waited > 100 || code !== expected || (!write && expected != DECERR && data !== value))
    fail($sformatf("%s of %h with the ready low: response %b, data %h, expected %b and %h", write ? "write" : "read",
                   address, code, data, expected, value));
  for (int count = 0; count < 3; count++) begin
    axi_edge();
    #(axi_sample_ns - drive_ns);
    if (write && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== code))
      fail($sformatf("write of %h: bvalid %b bresp %b %0d edges into bready low, offered %b", address, s_axi_bvalid,
                     s_axi_bresp, count + 1, code));
    if (!write && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== code || s_axi_rdata !== data))
      fail($sformatf("read of %h: rvalid %b rresp %b rdata %h %0d edges into rready low, offered %b and %h", address,
                     s_axi_rvalid, s_axi_rresp, s_axi_rdata, count + 1, code, data));
  end
  s_axi_bready = 1'b1;
  s_axi_rready = 1'b1;
  axi_edge();
  #(axi_sample_ns - drive_ns);
  if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
    fail($sformatf("%s of %h: the response is still offered after the edge that took it", write ? "write" : "read",
                   address));
endtask

task automatic axi_backpressure();
  logic [31:0] value;
  quiet(8);
  value = 32'hffff_ffff;
  for (int pass = 0; pass < 3; pass++) begin
    held_response(1'b1, slice_address(4, 12'h000), value, OKAY);
    apply_write(R_CFG_LO, 4, 0, value);
    held_response(1'b0, slice_address(4, 12'h000), value, OKAY);
    held_response(1'b0, 16'h0000, 32'h4d55_0110 | 32'(GPP), OKAY);
    value = pass == 0 ? 32'h5a5a_a5a5 : ~32'h5a5a_a5a5;
  end
  held_response(1'b0, 16'h0ffc, 32'h0, DECERR);
  read(slice_address(4, 12'h000));

  // answered by the slave itself while the core side is in reset
  assert_core_reset();
  tick(16);
  held_response(1'b0, 16'h0000, 32'h0, SLVERR);
  held_response(1'b1, 16'h0010, 32'h0, SLVERR);
  release_core_reset(60);
  wait_ready();
endtask

// AN OFFER DROPPED AT AN AXI RESET
// The slave is idle. At axi_clk edge A the master offers a transfer while the slave's readies are low; between A
// and A+1 axi_rst_n asserts at the pin and the master drops its valids at once, and at A+1 the readies are high. No
// edge has VALID and READY together, so there was no transfer: nothing may change and nothing may be answered,
// during the reset or after it. kind 0 writes 0x105 to POOL_SIZE[3], 1 reads POOL_SIZE[3], 2 writes it with
// wstrb 4'b0011. late drops the valids in the second clk cycle of the axi_clk cycle instead of the first.
// A read taken by mistake with the core side running has no effect that the pins show (its answer is lost in the
// reset), so that case checks only that nothing is answered; with rst_n asserted the slave would answer it itself.
task automatic dropped_offer(input int kind, input bit late, input bit core_in_reset);
  string what;
  bit readies_high;
  int edge_a;
  case (kind)
    0: what = "write";
    1: what = "read";
    default: what = "partial-strobe write";
  endcase
  what = {what, " of POOL_SIZE[3] dropped at an AXI reset"};
  if (late)
    what = {what, " late in the cycle"};
  if (core_in_reset)
    what = {what, " with rst_n asserted"};
  axi_edge();
  axi_edge();
  if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0
      || s_axi_rvalid !== 1'b0)
    fail($sformatf("%s: the slave is not idle before the offer", what));

  // the offer, seen at edge A with the readies low
  if (kind == 1) begin
    s_axi_araddr = 16'h001c;
    s_axi_arvalid = 1'b1;
  end else begin
    s_axi_awaddr = 16'h001c;
    s_axi_wdata = 32'h0000_0105;
    s_axi_wstrb = kind == 0 ? 4'b1111 : 4'b0011;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
  end
  #(axi_sample_ns - drive_ns);
  if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
    fail($sformatf("%s: a ready is high before edge A", what));
  @(posedge axi_clk);
  edge_a = cycle;

  // axi_rst_n asserts between A and A+1, held for 4 axi_clk cycles, and the valids drop with it
  if (late)
    @(posedge clk);
  #(late ? 0.65 * period_ns : drive_ns);
  readies_high = kind == 1 ? s_axi_arready === 1'b1 : (s_axi_awready === 1'b1 && s_axi_wready === 1'b1);
  axi_rst_n = 1'b0;
  s_axi_awvalid = 1'b0;
  s_axi_wvalid = 1'b0;
  s_axi_arvalid = 1'b0;
  fork
    begin
      #(8 * period_ns);
      axi_rst_n = 1'b1;
    end
  join_none
  if (!readies_high)
    fail($sformatf("bench: %s: the readies are not high at edge A+1 (cycle %0d), so the case is not reached", what,
                   edge_a + 2));

  // no response at any edge from A+1 on, in the reset or after it
  for (int count = 0; count < 20; count++) begin
    @(posedge axi_clk);
    #(axi_sample_ns);
    if (s_axi_bvalid === 1'b1)
      fail($sformatf("%s: bvalid with bresp %b in cycle %0d (edge A in cycle %0d)", what, s_axi_bresp, cycle, edge_a));
    if (s_axi_rvalid === 1'b1)
      fail($sformatf("%s: rvalid with rresp %b in cycle %0d (edge A in cycle %0d)", what, s_axi_rresp, cycle, edge_a));
  end
  axi_idle();
  if (axi_rst_n !== 1'b1)
    fail("bench: axi_rst_n not released");
endtask

task automatic axi_reset_dropped_offers();
  logic [1:0] response;
  logic [31:0] data;
  traffic_on = 1'b0;
  egress_mode = 0;
  egress_value = '0;
  quiet(20);
  for (int kind = 0; kind < 3; kind++)
    for (int late = 0; late < 2; late++) begin
      set_pool(3, 5);
      dropped_offer(kind, late, 1'b0);
      read_register(16'h001c, 1'b0, response, data);
      if (response !== OKAY || data !== 32'd5)
        fail($sformatf("offer of kind %0d dropped at an AXI reset (late %0d): POOL_SIZE[3] reads %h (%b) after it, expected 5",
                       kind, late, data, response));
    end

  // with the core side in reset the slave answers SLVERR itself, and must not answer an offer that was dropped
  assert_core_reset();
  tick(16);
  for (int kind = 0; kind < 3; kind++)
    dropped_offer(kind, 1'b0, 1'b1);
  release_core_reset(core_assert_cycle + 200 > cycle ? 200 : cycle - core_assert_cycle + 2);
  wait_ready();
  read_expect(16'h001c, 32'h0, "POOL_SIZE[3] after the core reset");
endtask

// MINIMUM RESET LENGTHS
task automatic random_start_state();
  int slice;
  quiet(18);
  for (int pool = 0; pool < loop_pools; pool++)
    set_pool(pool, random_range(500, 8000));
  for (int count = 0; count < 12; count++)
    configure(random_range(0, 7), random_range(0, 4 * GPP - 1), random_config());

  // the refresh period moves only while the slice sends no XOFF
  slice = random_range(0, 7);
  if (port_vector[4 * slice] == 0 && port_vector[4 * slice + 1] == 0 && port_vector[4 * slice + 2] == 0
      && port_vector[4 * slice + 3] == 0)
    write(slice_address(slice, 12'h400), random_range(1, 300));
  write(16'h0064, random_word());
  traffic_slices = 8'hff;
  enq_percent = random_range(20, 100);
  credit_percent = random_range(20, 100);
  cells_high = random_range(1, 63);
  egress_mode = 1;
  traffic_on = 1'b1;
  tick(random_range(50, 200));
endtask

task automatic check_reset_state();
  traffic_on = 1'b0;
  egress_mode = 0;
  egress_value = '0;
  wait_ready();
  tick(16);
  for (int pool = 0; pool < loop_pools; pool++)
    read(pool == 4 ? 16'h0020 : 16'h0010 + 16'(4 * pool));
  check_pools();
  read(16'h0060);
  read(16'h0064);
  read(16'h0070);
  read(16'h0074);
  for (int slice = 0; slice < loop_slices; slice += 3) begin
    read(slice_address(slice, 12'h000));
    read(slice_address(slice, 12'h200));
    read(slice_address(slice, 12'h400));
    read(slice_address(slice, 12'h404));
    read(slice_address(slice, 12'h408));
    read(slice_address(slice, 12'h40c));
    read(slice_address(slice, 12'h410));
    read(slice_address(slice, 12'h300 + 4 * random_range(0, 4 * GPP - 1)));
  end
endtask

task automatic test_reset_length();
  logic [1:0] response;
  logic [31:0] data;
  transfer_t watch;
  int duration;
  reset_both();
  cycle_limit = cycle + 80000;

  // core reset alone at 8 cycles
  random_start_state();
  assert_core_reset();
  release_core_reset(8);
  check_reset_state();

  // AXI reset alone at 4 axi_clk cycles
  random_start_state();
  pulse_axi_reset(4);
  tick(4);
  read(16'h0064);
  for (int pool = 0; pool < loop_pools; pool++)
    read(pool == 4 ? 16'h0020 : 16'h0010 + 16'(4 * pool));
  tick(100);

  // both together at their minimum lengths
  random_start_state();
  assert_core_reset();
  axi_rst_n = 1'b0;
  release_core_reset(8);
  axi_rst_n = 1'b1;
  check_reset_state();

  // length of one register transfer from the AXI side to a slice and back
  axi_write(slice_address(2, 12'h400), 32'd77, 4'hf, 1'b0, 2, response, watch);
  apply_write(R_PAUSE_REFRESH, 2, 0, 32'd77);
  duration = watch.end_cycle - watch.start_cycle;
  $display("reset_length: a slice write takes %0d cycles", duration);

  // core reset asserted in each cycle of a write and of a read
  for (int kind = 0; kind < 2; kind++)
    for (int delay = 0; delay <= duration + 1; delay++) begin
      int assert_cycle;
      logic [31:0] read_data;
      fork
        begin
          if (kind == 0)
            axi_write(slice_address(2, 12'h400), 32'd99, 4'hf, 1'b0, 2, response, watch);
          else
            axi_read(slice_address(2, 12'h404), 1'b0, 2, response, read_data, watch);
        end
        begin
          axi_edge();
          tick(delay);
          assert_core_reset();
          assert_cycle = cycle;
          release_core_reset(8);
        end
      join
      if (watch.end_cycle >= assert_cycle + 4 && response !== SLVERR)
        fail($sformatf("reset sweep: transfer answered in cycle %0d, rst_n asserted in cycle %0d, response %b",
                       watch.end_cycle, assert_cycle, response));
      if (watch.end_cycle < assert_cycle && response !== OKAY)
        fail($sformatf("reset sweep: transfer finished before rst_n with response %b", response));
      wait_ready();
      read(slice_address(2, 12'h400));
    end

  // AXI reset asserted in each cycle of a write
  for (int delay = 0; delay <= duration + 1; delay++) begin
    logic [31:0] value;
    logic [31:0] old;
    old = 32'(refresh_period[2]);
    value = 32'(100 + delay);
    fork
      axi_write(slice_address(2, 12'h400), value, 4'hf, 1'b0, 2, response, watch);
      begin
        axi_edge();
        tick(delay);
        random_offset();
        axi_rst_n = 1'b0;
        tick(8);
        #(reset_offset);
        axi_rst_n = 1'b1;
      end
    join
    tick(8);
    axi_read(slice_address(2, 12'h400), 1'b0, 2, response, data, watch);
    if (response !== OKAY || (data !== old && data !== value))
      fail($sformatf("AXI reset sweep at %0d: PAUSE_REFRESH reads %h (%b), neither %h nor %h", delay, data, response,
                     old, value));
    write(slice_address(2, 12'h400), data);
  end
  read(16'h0000);
endtask

// MEMORY BIST
task automatic start_bist(input int slice, input bit through_slice, input bit now, output logic [1:0] response);
  if (through_slice)
    write_register(slice_address(slice, 12'h420), 32'h1, 4'hf, now, response);
  else
    write_register(16'h0070, 32'h1 << slice, 4'hf, now, response);
endtask

function automatic int text_index(input string text, input string part);
  for (int i = 0; i + part.len() <= text.len(); i++)
    if (text.substr(i, i + part.len() - 1) == part)
      return i;
  return -1;
endfunction

// The expected fail bits come from the same +stuck_macro texts that plant the faults in the macro model, one
// text a macro (u_slice_N with u_config.lookup[M] for macros 0 to 3, or u_watchdog for macro 4).
task automatic expect_planted_faults();
  string texts;
  string part;
  int start;
  int place;
  int slice;
  int macro;
  byte digit;
  if (!$value$plusargs("stuck_macro=%s", texts) || !$test$plusargs("stuck_bit="))
    fail("bist_fault needs +stuck_macro and +stuck_bit");
  start = 0;
  for (int i = 0; i <= texts.len(); i++) begin
    if (i < texts.len() && texts.getc(i) != ",")
      continue;
    part = i > start ? texts.substr(start, i - 1) : "";
    start = i + 1;
    if (part.len() == 0)
      continue;
    slice = -1;
    macro = -1;
    place = text_index(part, "u_slice_");
    if (place >= 0 && place + 8 < part.len()) begin
      digit = part.getc(place + 8);
      if (digit >= "0" && digit <= "7")
        slice = int'(digit - "0");
    end
    if (text_index(part, "u_watchdog") >= 0) begin
      macro = 4;
    end else begin
      place = text_index(part, "lookup[");
      if (place >= 0 && place + 7 < part.len()) begin
        digit = part.getc(place + 7);
        if (digit >= "0" && digit <= "3")
          macro = int'(digit - "0");
      end
    end
    if (slice < 0 || macro < 0)
      fail($sformatf("bist_fault: no slice and macro in the stuck_macro text %s", part));
    else
      bist_expected_fail[slice][macro] = 1'b1;
  end

  // a stuck watchdog entry may move storm timing, so the storm checks of such a slice are off until its BIST
  for (int other = 0; other < loop_slices; other++) begin
    if (bist_expected_fail[other][4])
      watchdog_check_from[other] = NEVER;
    $display("bist_fault: slice %0d expects fail bits %b", other, bist_expected_fail[other]);
  end
endtask

task automatic test_bist(input bit with_fault);
  logic [1:0] response;
  logic [31:0] data;
  transfer_t watch;
  int rounds;
  int frozen;
  reset_both();
  cycle_limit = cycle + 60000;
  if (with_fault)
    expect_planted_faults();
  set_pool(0, 3000);
  set_pool(1, 3000);
  set_pool(2, 3000);
  set_pool(3, 3000);
  set_pool(4, 2000);
  configure_slices(8'b0000_1011, 0);
  write(slice_address(2, 12'h400), 32'd50);
  traffic_slices = 8'b0000_1011;
  enq_percent = 60;
  credit_percent = 50;
  cells_high = 30;
  traffic_on = 1'b1;
  tick(100);

  if (with_fault) begin
    // every slice drained, then started alternately through TEST_ACCESS and BIST_START
    drain(8'hff, 1000);
    write(16'h0064, 32'h0000_ff00);
    check_irq("bist_fault: done interrupts before the runs");
    for (int slice = 0; slice < loop_slices; slice++) begin
      start_bist(slice, slice % 2 == 1, 1'b0, response);
      if (response !== OKAY)
        fail($sformatf("bist_fault: start on idle slice %0d refused", slice));
    end
    read(16'h0070);
    for (int slice = 0; slice < loop_slices; slice++)
      while (bist_state[slice] != 0)
        tick(1);
    wait_ready();

    // done on every slice, failed exactly where a fault was planted
    read_register(16'h0070, 1'b0, response, data);
    for (int slice = 0; slice < loop_slices; slice++)
      if (response !== OKAY || data[slice] !== 1'b0 || data[8 + slice] !== 1'b1
          || data[16 + slice] !== (bist_expected_fail[slice] != '0))
        fail($sformatf("bist_fault: TEST_ACCESS reads %h (response %b), slice %0d expects done with failed %b", data,
                       response, slice, bist_expected_fail[slice] != '0));
    for (int slice = 0; slice < loop_slices; slice++) begin
      read_register(slice_address(slice, 12'h40c), 1'b0, response, data);
      if (response !== OKAY || data[6:0] !== {1'b1, bist_expected_fail[slice], 1'b1})
        fail($sformatf("bist_fault: SLICE_STATUS of slice %0d reads %h (response %b), expected fail bits %b", slice,
                       data, response, bist_expected_fail[slice]));
    end
    read_expect(16'h0074, 32'h0000_00ff, "bist_fault: every slice ready again");
    read_register(16'h0060, 1'b0, response, data);
    if (response !== OKAY || data[15:8] !== 8'hff)
      fail($sformatf("bist_fault: IRQ_STATUS reads %h (response %b), expected every done bit", data, response));
    check_irq("bist_fault: done interrupts");
    write(16'h0060, 32'h0000_ff00);
    tick(8);
    read_register(16'h0060, 1'b0, response, data);
    if (response !== OKAY || data[15:8] !== 8'h00)
      fail($sformatf("bist_fault: IRQ_STATUS reads %h (response %b) after the done bits were cleared", data,
                     response));
    check_irq("bist_fault: done interrupts cleared");
    write(16'h0064, 32'h0);

    // the sweep left the default word in group 3, which the slices set up above had lossless in pool 3
    for (int slice = 0; slice < loop_slices; slice++)
      read(slice_address(slice, 12'h300 + 4 * 3));

    // every slice reprogrammed and back in traffic
    configure_slices(8'hff, 1);
    traffic_slices = 8'hff;
    enq_percent = 60;
    credit_percent = 50;
    cells_high = 30;
    traffic_on = 1'b1;
    tick(300);
    drain(8'hff, 1000);
    check_pools();
    read(16'h0070);
    return;
  end

  // idle slice: runs, discards events, holds XOFF
  start_bist(2, 1'b0, 1'b0, response);
  if (response !== OKAY)
    fail("bist: start on an idle slice refused");
  for (int step = 0; step < 60; step++) begin
    enqueue(2, step % 2, step % 4, step % 8, 10);
    credit(2, step % 2, step % 4, step % 8, 3, 1'b0);
    tick(1);
  end
  read_register(16'h0070, 1'b0, response, data);
  if (data[2] !== 1'b1)
    fail($sformatf("bist: TEST_ACCESS running bit of slice 2 reads %h during BIST", data));
  read_register(slice_address(2, 12'h40c), 1'b0, response, data);
  if (response !== SLVERR)
    fail("bist: register access during BIST not refused");

  // busy slice: refused with the status bit, slice stays ready
  start_bist(3, 1'b0, 1'b0, response);
  if (response !== SLVERR)
    fail("bist: start on a busy slice not refused");
  read(16'h0070);
  tick(50);
  wait_ready();
  read(16'h0070);
  read(16'h0060);
  read(slice_address(2, 12'h40c));
  for (int group = 0; group < loop_used_groups; group += 5)
    read(slice_address(2, 12'h300 + 4 * group));
  read(slice_address(2, 12'h400));

  // traffic on the default configuration, then on a new one
  traffic_slices = 8'b0000_1111;
  tick(100);
  traffic_slices = 8'b0000_1011;
  tick(16);
  configure_slices(8'b0000_0100, 1);
  traffic_slices = 8'b0000_1111;
  tick(300);

  // the busy slice drained: accepted, which clears its refused bit
  drain(8'b0000_1000, 1000);
  traffic_slices = 8'b0000_0111;
  enq_percent = 60;
  credit_percent = 50;
  traffic_on = 1'b1;
  start_bist(3, 1'b0, 1'b0, response);
  if (response !== OKAY)
    fail("bist: start on a drained slice refused");
  read(16'h0070);

  // start against an event moving through the pipeline, at every offset
  traffic_slices = 8'b0000_0111;
  quiet(16);
  set_pool(0, 0);
  rounds = 0;
  for (int offset = -4; offset <= loop_slots + 4; offset++) begin
    int slice;
    slice = 4 + (offset + 4) % 4;
    while (bist_state[slice] != 0 || slice_ready[slice] !== 1'b1)
      tick(1);
    fork
      begin
        if (offset > 0) begin
          @(posedge axi_clk);
          tick(offset);
        end
        enqueue(slice, offset & 1, 2, 5, 9);
      end
      begin
        if (offset < 0)
          tick(-offset);
        axi_edge();
        start_bist(slice, offset % 3 == 0, 1'b1, response);
      end
    join
    if (response === OKAY)
      rounds++;
    tick(12);
  end
  $display("bist: %0d of 17 starts beside an event were taken, %0d runs in all", rounds, bist_runs);
  for (int slice = 4; slice < 8; slice++)
    while (bist_state[slice] != 0)
      tick(1);
  wait_ready();
  read(16'h0070);
  read(16'h0060);
  drain(8'hff, 1000);
  check_pools();

  // start against the credits that empty all-XOFF ports, at every offset
  // In every slice, every priority of two ports maps to one group each, held XOFF by its headroom, and both groups
  // are emptied in one cycle. A start taken after the counters are back at zero but before the XON reaches the pins
  // keeps those vectors at 0xFF with no frame.
  traffic_on = 1'b0;
  quiet(16);
  rounds = 0;
  frozen = 0;
  for (int first_port = 0; first_port < 4; first_port += 2) begin
    for (int slice = 0; slice < loop_slices; slice++) begin
      write(slice_address(slice, 12'h200 + 4 * first_port), 32'h0);
      write(slice_address(slice, 12'h200 + 4 * first_port + 4), 32'h0);
    end
    for (int offset = -2; offset <= 12; offset++) begin
      bit saw_xon [PORTS];
      for (int slice = 0; slice < loop_slices; slice++)
        while (bist_state[slice] != 0 || slice_ready[slice] !== 1'b1)
          tick(1);
      for (int slice = 0; slice < loop_slices; slice++)
        for (int lane = 0; lane < 2; lane++)
          configure(slice, (first_port + lane) * GPP, lossless_config(0, 100, 0, 0, 0));
      for (int slice = 0; slice < loop_slices; slice++)
        for (int lane = 0; lane < 2; lane++)
          enqueue(slice, lane, first_port + lane, 3, 9);
      tick(10);
      for (int port = 0; port < loop_ports; port++) begin
        saw_xon[port] = 1'b0;
        if (port % 4 / 2 == first_port / 2 && pause_xoff[port] !== 8'hff)
          fail($sformatf("bist: pause_xoff[%0d] %b with its only group in headroom, expected 0xFF", port,
                         pause_xoff[port]));
      end
      fork
        begin
          if (offset > 0) begin
            @(posedge axi_clk);
            tick(offset);
          end
          for (int slice = 0; slice < loop_slices; slice++)
            for (int lane = 0; lane < 2; lane++)
              credit(slice, lane, first_port + lane, 6, 9, 1'b1);
        end
        begin
          if (offset < 0)
            tick(-offset);
          axi_edge();
          write_register(16'h0070, 32'h0000_00ff, 4'hf, 1'b1, response);
        end
        repeat (40) begin
          @(posedge clk);
          #(sample_ns);
          for (int port = 0; port < loop_ports; port++)
            if (pause_xoff[port] === 8'h00)
              saw_xon[port] = 1'b1;
        end
      join
      if (response === OKAY) begin
        rounds++;
        for (int port = 0; port < loop_ports; port++)
          if (port % 4 / 2 == first_port / 2 && !saw_xon[port])
            frozen++;
      end
      tick(12);
    end
    for (int slice = 0; slice < loop_slices; slice++)
      while (bist_state[slice] != 0 || slice_ready[slice] !== 1'b1)
        tick(1);
    for (int slice = 0; slice < loop_slices; slice++) begin
      write(slice_address(slice, 12'h200 + 4 * first_port), 32'(default_map()));
      write(slice_address(slice, 12'h200 + 4 * first_port + 4), 32'(default_map()));
    end
  end
  $display("bist: %0d of 30 starts beside emptying credits were taken, %0d ports of them still at 0xFF", rounds,
           frozen);

  // every slice started by one write, then refused while it runs
  traffic_on = 1'b0;
  quiet(16);
  write_register(16'h0070, 32'h0000_00ff, 4'hf, 1'b0, response);
  if (response !== OKAY)
    fail("bist: start of every idle slice in one write refused");
  write_register(16'h0070, 32'h0000_00ff, 4'hf, 1'b0, response);
  if (response !== SLVERR)
    fail("bist: start of slices already running BIST not refused");
  read(16'h0070);

  // BIST_START in the window of a slice under test, halfway through its run
  // It must be refused at once without a restart, which would break the 400-cycle bound.
  tick(150);
  start_bist(5, 1'b1, 1'b0, response);
  if (response !== SLVERR)
    fail("bist: BIST_START of slice 5 during its own run not refused");
  read(16'h0070);
  for (int slice = 0; slice < loop_slices; slice++)
    while (bist_state[slice] != 0)
      tick(1);
  wait_ready();
  read(16'h0070);
  for (int slice = 0; slice < loop_slices; slice++)
    read(slice_address(slice, 12'h40c));
endtask

// RANDOM TRAFFIC AND CONFIGURATION
task automatic test_random();
  logic [1:0] response;
  reset_both();
  cycle_limit = cycle + 80000;
  for (int pool = 0; pool < loop_pools; pool++)
    set_pool(pool, random_range(0, 5) == 0 ? random_range(0, 500) : random_range(1000, 30000));
  for (int slice = 0; slice < loop_slices; slice++) begin
    for (int count = 0; count < 12; count++)
      configure(slice, random_range(0, 4 * GPP - 1), random_config());
    if (random_range(0, 1) == 0) begin
      logic [23:0] map;
      for (int prio = 0; prio < loop_priorities; prio++)
        map[3 * prio +: 3] = 3'(random_range(0, GPP - 1));
      write(slice_address(slice, 12'h200 + 4 * random_range(0, 3)), 32'(map));
    end
    write(slice_address(slice, 12'h400), random_range(0, 3) == 0 ? random_range(0, 4) : random_range(20, 400));
  end
  write(slice_address(5, 12'h404), 32'd4);
  write(slice_address(5, 12'h408), 32'd2);
  write(16'h0064, random_word());
  egress_mode = 1;
  egress_percent = 40;

  for (int phase = 0; phase < 8; phase++) begin
    traffic_slices = random_range(0, 3) == 0 ? 8'(random_word()) : 8'hff;
    enq_percent = random_range(10, 100);
    credit_percent = random_range(10, 100);
    cells_low = random_range(0, 10);
    cells_high = random_range(cells_low, 63);
    credit_high = random_range(1, 63);
    honor_percent = random_range(0, 100);
    hot_percent = random_range(0, 80);
    zero_credits = random_range(0, 1);
    for (int slice = 0; slice < loop_slices; slice++) begin
      hot_port[slice] = random_range(0, 3);
      hot_priority[slice] = random_range(0, 7);
    end
    traffic_on = 1'b1;
    for (int step = 0; step < 6; step++) begin
      int slice;
      int port;
      int group;
      slice = random_range(0, 7);
      port = random_range(0, 3);
      group = port * GPP + random_range(0, GPP - 1);
      read(16'h0000);
      read(slice_address(random_range(0, 7), 12'h200 + 4 * random_range(0, 3)));

      // a commit on a group whose port is held quiet for the commit
      allowed[slice][port] = 8'h00;
      tick(18);
      configure(slice, group, random_range(0, 1) == 0 ? random_config()
                                                      : {group_config[slice][group][45:26], 13'(random_range(0, 300)),
                                                         13'(random_range(0, 300))});
      tick(2);
      allowed[slice][port] = 8'hff;
      tick(random_range(10, 80));
    end
    quiet(20);
    check_slice_counters(random_range(0, 7));
    check_pools();
    read(16'h0060);
    write(16'h0060, random_word());
    write(16'h0064, random_word());
    tick(4);
    check_irq("random phase");
  end
  egress_mode = 0;
  egress_value = '0;
  drain(8'hff, 3000);
  check_pools();
  check_pool_sums(8'hff);
  $display("random: %0d pool exhaustions", exhaustion_sets);
endtask

// POOL EXHAUSTION
// Slice 7 holds a lossy group with T = F in entry p of port 0 for each service pool p, and a lossless group in
// entry 0 of port 1 whose alpha of 1/4096 keeps it out of shared, so its cells go to headroom.
localparam int EXHAUST_SLICE = 7;

int race_rise;                              // first cycle with irq high in a race, NEVER when none
int irq_low_from;                           // irq must be low from 5 cycles after this one, NEVER when off

function automatic int exhaust_group(input int pool);
  return pool == 4 ? GPP : pool;
endfunction

function automatic logic [31:0] pool_bit(input int pool);
  return 32'h1 << (IRQ_POOL + pool);
endfunction

task automatic exhaustion_groups();
  for (int pool = 0; pool < 4; pool++)
    configure(EXHAUST_SLICE, pool, lossy_config(0, 3, pool));
  configure(EXHAUST_SLICE, GPP, make_config(0, 4000, 15, 0, 0, 1'b1));
endtask

// Both lanes in one cycle, so both cells counts are decided against the same free space. Each call waits for a
// clk edge, so the event stands in the cycle that begins there and a second call never overwrites the first.
task automatic exhaust_fill(input int pool, input int cells);
  @(posedge clk);
  enqueue_group(EXHAUST_SLICE, 0, exhaust_group(pool), cells > 63 ? 63 : cells);
  if (cells > 63)
    enqueue_group(EXHAUST_SLICE, 1, exhaust_group(pool), cells - 63);
endtask

task automatic exhaust_drain(input int pool, input int cells);
  @(posedge clk);
  credit_group(EXHAUST_SLICE, 0, exhaust_group(pool), cells > 63 ? 63 : cells, pool == 4);
  if (cells > 63)
    credit_group(EXHAUST_SLICE, 1, exhaust_group(pool), cells - 63, pool == 4);
endtask

task automatic exhaustion_expect(input logic [4:0] bits, input string what);
  logic [1:0] response;
  logic [31:0] data;
  read_register(16'h0060, 1'b0, response, data);
  if (response !== OKAY || data[28:24] !== bits)
    fail($sformatf("%s: IRQ_STATUS reads %h (response %b), exhaustion bits expected %b", what, data, response,
                   bits));
endtask

// The wait keeps the W1C 40 cycles clear of the model's last set, so that the model knows the bits afterwards.
task automatic exhaustion_clear(input logic [4:0] bits);
  tick(40);
  write(16'h0060, {3'b000, bits, 24'h0});
  tick(4);
endtask

task automatic irq_expect(input bit level, input string what);
  tick(6);
  @(posedge axi_clk);
  #(axi_sample_ns);
  check_count++;
  if (irq !== level)
    fail($sformatf("%s: irq %b, expected %b", what, irq, level));
endtask

// After a core reset irq may stay high for two axi_clk cycles at most.
always @(posedge axi_clk) begin
  #(axi_sample_ns);
  if (irq_low_from != NEVER && cycle >= irq_low_from + 5 && irq !== 1'b0)
    fail($sformatf("irq %b after rst_n asserted in cycle %0d", irq, irq_low_from));
end

task automatic wait_irq_rise(input int edges, output int rise);
  rise = NEVER;
  for (int count = 0; count < edges && rise == NEVER; count++) begin
    @(posedge axi_clk);
    #(axi_sample_ns);
    if (irq === 1'b1)
      rise = cycle;
  end
endtask

// Pools still at size 0 since the reset take events and never set their bits.
task automatic exhaustion_after_reset();
  exhaustion_groups();
  for (int step = 0; step < 6; step++)
    for (int pool = 0; pool < 5; pool++)
      if (pool_size[pool] == 0) begin
        exhaust_fill(pool, 40);
        tick(1);
      end
  tick(2);
  expect_class(EXHAUST_SLICE, 0, 3, "event to a pool of size 0");
  set_pool(0, 0);
  tick(20);
  exhaustion_expect(5'b00000, "pools left at size 0 since the reset");
  for (int pool = 0; pool < loop_pools; pool++)
    configure(EXHAUST_SLICE, exhaust_group(pool), DEFAULT_CONFIG);
endtask

task automatic registers_pool_exhaustion();
  quiet(20);
  exhaustion_groups();
  write(16'h0064, 32'h0);
  for (int pool = 0; pool < loop_pools; pool++)
    set_pool(pool, 100);
  exhaustion_clear(5'b11111);
  exhaustion_expect(5'b00000, "every pool with free space");

  // each pool runs out in turn and sets its own bit
  for (int pool = 0; pool < loop_pools; pool++) begin
    exhaust_fill(pool, 100);
    tick(2);
    expect_class(EXHAUST_SLICE, 0, pool == 4 ? 2 : 1, "first half of the cells that fill the pool");
    expect_class(EXHAUST_SLICE, 1, pool == 4 ? 2 : 1, "second half of the cells that fill the pool");
    tick(24);
    exhaustion_expect(5'((1 << (pool + 1)) - 1), $sformatf("pool %0d out of free space", pool));
  end

  // held once the pools have free space again
  for (int pool = 0; pool < loop_pools; pool++)
    exhaust_drain(pool, 100);
  tick(24);
  exhaustion_expect(5'b11111, "pools with free space again");

  // irq follows status and enable bit by bit, and W1C clears one bit alone
  tick(40);
  for (int pool = 0; pool < loop_pools; pool++) begin
    write(16'h0064, pool_bit(pool));
    irq_expect(1'b1, $sformatf("exhaustion bit %0d set and enabled", IRQ_POOL + pool));
    check_irq("exhaustion bit enabled");
    write(16'h0060, pool_bit(pool));
    irq_expect(1'b0, $sformatf("exhaustion bit %0d cleared, others set but not enabled", IRQ_POOL + pool));
    exhaustion_expect(5'(5'b11110 << pool), $sformatf("W1C of exhaustion bit %0d alone", IRQ_POOL + pool));
  end
  write(16'h0064, 32'h0);

  // out again after the clear, then again while set, which one W1C clears
  exhaust_fill(0, 100);
  tick(24);
  exhaustion_expect(5'b00001, "pool 0 out again after its bit was cleared");
  exhaust_drain(0, 100);
  tick(24);
  exhaust_fill(0, 100);
  tick(24);
  exhaustion_expect(5'b00001, "pool 0 out again while its bit is set");
  exhaustion_clear(5'b00001);
  exhaustion_expect(5'b00000, "one W1C after two exhaustions");
  exhaust_drain(0, 100);
  tick(24);

  // size writes: 0 on a pool with free space, above the use, and below the use
  set_pool(3, 0);
  tick(8);
  exhaustion_expect(5'b01000, "size 0 written to a pool with free space");
  set_pool(3, 100);
  exhaustion_clear(5'b01000);
  set_pool(1, 200);
  exhaust_fill(1, 120);
  tick(24);
  set_pool(1, 130);
  tick(8);
  exhaustion_expect(5'b00000, "size written above the use");
  set_pool(1, 90);
  tick(8);
  exhaustion_expect(5'b00010, "size written below the use");
  exhaust_drain(1, 120);
  set_pool(1, 100);
  exhaustion_clear(5'b00010);

  registers_exhaustion_races();
endtask

// The write starts at a fixed axi_clk edge, and the event of pool 1 comes the given number of cycles after that
// (before it when negative): kind 0 fills the pool with 100 cells, kind 1 credits 10. The model takes the write
// at its response.
int race_event;                             // cycle of the race's event
int race_handshake;                         // axi_clk edge that completed the race's write
int race_start;                             // cycle in which the race's write was offered

task automatic exhaustion_race(input int kind, input int offset, input logic [15:0] address, input logic [31:0] data,
                               input int watch_edges, output logic [1:0] response);
  transfer_t watch;
  fork
    begin
      @(posedge axi_clk);
      tick(23 + offset);
      if (kind == 0)
        exhaust_fill(1, 100);
      else
        exhaust_drain(1, 10);
      race_event = cycle;
    end
    begin
      int kind_written;
      int slice;
      int index;
      @(posedge axi_clk);
      tick(23);
      axi_edge();
      race_start = cycle;
      axi_write(address, data, 4'hf, 1'b1, -1, response, watch);
      race_handshake = watch.handshake_cycle;
      decode(address, kind_written, slice, index);
      if (response === OKAY)
        apply_write(kind_written, slice, index, data);
    end
    begin
      @(posedge axi_clk);
      wait_irq_rise(watch_edges, race_rise);
    end
  join
  if (response !== OKAY || race_handshake == NEVER)
    fail($sformatf("exhaustion race: write of %h to %h answered %b", data, address, response));
  tick(30);
endtask

// A write whose handshake completes at axi_clk edge H is taken in cycle H+1, and a new size reaches F in cycle
// H+3, while the event of cycle m reaches F in cycle m+9. Growing the size to 150 while the use reaches the old
// size of 100 sets the bit only when the size comes later, and shrinking it to 95 while a credit brings the use
// from 100 to 90 sets it only when the size comes earlier. When both come in one cycle neither sets.
task automatic registers_exhaustion_races();
  int first;
  int last;
  int lag;
  bit grown;
  bit shrunk;
  string pattern;
  logic [1:0] response;
  logic [31:0] data;
  first = -20;
  last = 12;
  lag = NEVER;
  pattern = "";
  exhaustion_open[1] = 1'b1;
  for (int offset = first; offset <= last; offset++) begin
    set_pool(1, 100);
    exhaustion_clear(5'b00010);
    exhaustion_race(0, offset, 16'h0014, 32'd150, 0, response);
    read_register(16'h0060, 1'b0, response, data);
    grown = data[25];
    if (grown !== (race_handshake + 3 > race_event + 9))
      fail($sformatf("size 100 to 150 with handshake in cycle %0d against the fill of cycle %0d: exhaustion bit %b",
                     race_handshake, race_event, grown));
    lag = race_handshake - race_start;
    exhaust_drain(1, 100);
    tick(16);

    set_pool(1, 150);
    exhaust_fill(1, 100);
    tick(24);
    exhaustion_clear(5'b00010);
    exhaustion_race(1, offset, 16'h0014, 32'd95, 0, response);
    read_register(16'h0060, 1'b0, response, data);
    shrunk = data[25];
    if (shrunk !== (race_handshake + 3 < race_event + 9))
      fail($sformatf("size 150 to 95 with handshake in cycle %0d against the credit of cycle %0d: exhaustion bit %b",
                     race_handshake, race_event, shrunk));
    exhaust_drain(1, 90);
    tick(16);
    pattern = {pattern, $sformatf(" %0d:%b%b", race_event + 9 - race_handshake - 3, grown, shrunk)};
  end
  $display("registers: size write against use change (use change minus size in F cycles: grown, shrunk)%s", pattern);
  if (lag == NEVER || lag - 5 <= first || lag - 5 >= last)
    fail($sformatf("size write against use change: the sweep does not bring both into one cycle (handshake lag %0d)",
                   lag));
  set_pool(1, 100);

  // W1C taken in cycle H+1 against the set at the end of cycle m+9
  if (lag != NEVER)
    for (int offset = lag - 11; offset <= lag - 3; offset++) begin
      bit kept;
      exhaustion_clear(5'b00010);
      exhaustion_race(0, offset, 16'h0060, pool_bit(1), 0, response);
      read_register(16'h0060, 1'b0, response, data);
      kept = data[25];
      if (kept !== (race_event + 9 >= race_handshake + 1))
        fail($sformatf("W1C taken in cycle %0d against the set at the end of cycle %0d: bit reads %b", race_handshake + 1,
                       race_event + 9, kept));
      exhaust_drain(1, 100);
      tick(16);
    end

  // The enable taken one cycle after the set, in its cycle and one cycle before, against the enable written beforehand
  if (lag != NEVER)
    for (int offset = lag - 8; offset <= lag - 6; offset++) begin
      int rise [2];
      int set_cycle;
      int take_cycle;
      for (int late = 0; late < 2; late++) begin
        write(16'h0064, late ? 32'h0 : pool_bit(1));
        exhaustion_clear(5'b00010);
        exhaustion_race(0, offset, 16'h0064, pool_bit(1), 50, response);
        rise[late] = race_rise - race_event;
        set_cycle = race_event + 9;
        take_cycle = race_handshake + 1;
        irq_expect(1'b1, $sformatf("exhaustion bit set and enabled at offset %0d", offset));
        exhaust_drain(1, 100);
        tick(16);
      end
      if (rise[0] == NEVER || rise[1] == NEVER)
        fail($sformatf("enable against the exhaustion of pool 1 at offset %0d: irq never rose", offset));
      else if (set_cycle < take_cycle ? !(rise[1] == rise[0] || rise[1] == rise[0] + 2) : rise[1] != rise[0])
        fail($sformatf("enable taken in cycle %0d, set at the end of cycle %0d: irq rose %0d cycles after the event, with the enable written beforehand %0d",
                       take_cycle, set_cycle, rise[1], rise[0]));
    end
  write(16'h0064, 32'h0);
  exhaustion_open[1] = 1'b0;
  exhaustion_clear(5'b00010);
  exhaustion_expect(5'b00000, "after the exhaustion races");
endtask

// Pool 2 is filled with an enable on its bit while slices 0 and 1 keep traffic in pool 0. Pools 1, 3 and 4 stay at
// size 0 and take events too. Traffic stops at each reset, so that no discarded credit sets an error bit while the
// status is read after the release.
task automatic exhaustion_reset_setup(input int pool);
  quiet(16);
  set_pool(0, 3000);
  set_pool(pool, 100);
  exhaustion_groups();
  write(16'h0064, pool_bit(pool));
  traffic_slices = 8'b0000_0011;
  enq_percent = 60;
  credit_percent = 50;
  cells_high = 30;
  traffic_on = 1'b1;
  tick(20);
endtask

// rst_n alone at its minimum length, asserted in each cycle around the set of pool 2's bit, the reference being
// the cycle in which irq rose with no reset.
task automatic core_reset_exhaustion();
  logic [1:0] response;
  logic [31:0] data;
  int event_cycle;
  int rise;
  int reference;
  exhaustion_reset_setup(2);
  exhaustion_clear(5'b00100);
  exhaust_fill(2, 100);
  event_cycle = cycle;
  wait_irq_rise(40, rise);
  if (rise == NEVER) begin
    fail("core reset: irq did not rise for the exhaustion of pool 2");
    reference = 12;
  end else begin
    reference = rise - event_cycle;
  end
  $display("core_reset: irq rose %0d cycles after the exhausting event", reference);
  exhaust_drain(2, 100);

  for (int delay = reference - 5; delay <= reference; delay++) begin
    if (delay > reference - 5)
      exhaustion_reset_setup(2);
    exhaustion_clear(5'b00100);
    for (int pool = 1; pool < loop_pools; pool += 2) begin
      exhaust_fill(pool, 30);
      tick(1);
    end
    exhaust_fill(2, 100);
    tick(delay - 1);
    assert_core_reset();
    traffic_on = 1'b0;
    irq_low_from = core_assert_cycle;
    while (cycle < core_assert_cycle + 8)
      tick(1);

    // release at an axi_clk drive point with a read of the status in the same cycle
    axi_edge();
    rst_n = 1'b1;
    read_register(16'h0060, 1'b1, response, data);
    if (response === OKAY && data[28:24] !== 5'b00000)
      fail($sformatf("core reset %0d cycles after the exhausting event: IRQ_STATUS reads %h in the first cycle after",
                     delay, data));
    wait_ready();
    exhaustion_expect(5'b00000, $sformatf("after a core reset %0d cycles after the exhausting event", delay));
    read(16'h0064);
    for (int pool = 1; pool < loop_pools; pool += 2) begin
      exhaust_fill(pool, 30);
      tick(1);
    end
    tick(24);
    exhaustion_expect(5'b00000, "pools left at size 0 after the core reset");
    irq_low_from = NEVER;
    check_irq("after the core reset");
  end
  traffic_on = 1'b0;
  quiet(16);
endtask

// axi_rst_n alone for 4 axi_clk cycles, asserted in each cycle around the set of pool 3's bit. irq must be low
// from the third axi_clk edge of the reset until the release, and high again from the fourth edge after it.
task automatic axi_reset_exhaustion();
  logic [1:0] response;
  logic [31:0] data;
  int event_cycle;
  int rise;
  int reference;
  int assert_cycle;
  bit high [4];
  drain(8'b1001_0110, 1000);
  set_pool(3, 100);
  write(16'h0064, pool_bit(3));
  exhaustion_groups();
  traffic_slices = 8'b0110_1001;
  enq_percent = 80;
  credit_percent = 60;
  traffic_on = 1'b1;
  exhaustion_clear(5'b01000);
  exhaust_fill(3, 100);
  event_cycle = cycle;
  wait_irq_rise(40, rise);
  if (rise == NEVER) begin
    fail("axi reset: irq did not rise for the exhaustion of pool 3");
    reference = 12;
  end else begin
    reference = rise - event_cycle;
  end
  $display("axi_reset: irq rose %0d cycles after the exhausting event", reference);
  exhaust_drain(3, 100);
  tick(16);

  for (int delay = reference - 5; delay <= reference; delay++) begin
    exhaustion_clear(5'b01000);
    exhaust_fill(3, 100);
    tick(delay - 1);
    @(posedge clk);
    random_offset();
    axi_rst_n = 1'b0;
    assert_cycle = cycle;
    for (int count = 0; count < 4; count++) begin
      @(posedge axi_clk);
      #(axi_sample_ns);
      if (cycle >= assert_cycle + 5 && irq !== 1'b0)
        fail($sformatf("axi reset %0d cycles after the exhausting event: irq %b while axi_rst_n is held", delay, irq));
    end

    // release at an axi_clk drive point with a read of the status in the same cycle
    axi_edge();
    axi_rst_n = 1'b1;
    fork
      read_register(16'h0060, 1'b1, response, data);
      for (int count = 0; count < 4; count++) begin
        @(posedge axi_clk);
        #(axi_sample_ns);
        high[count] = irq === 1'b1;
      end
    join
    if (high[0] || high[1] || !high[3])
      fail($sformatf("axi reset %0d cycles after the exhausting event: irq at the first four edges after the release %b%b%b%b",
                     delay, high[0], high[1], high[2], high[3]));
    if (response !== OKAY || data[27] !== 1'b1)
      fail($sformatf("axi reset %0d cycles after the exhausting event: IRQ_STATUS reads %h (response %b) in the first cycle after, bit 27 expected",
                     delay, data, response));
    irq_expect(1'b1, "exhaustion bit kept through the AXI reset");
    check_irq("after the AXI reset");
    exhaust_drain(3, 100);
    tick(16);
  end
  exhaustion_clear(5'b01000);
  irq_expect(1'b0, "exhaustion bit cleared after the AXI resets");
  write(16'h0064, 32'h0);
endtask
