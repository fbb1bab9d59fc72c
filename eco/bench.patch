diff -ruN a/tb/mmu_model.svh b/tb/mmu_model.svh
--- a/tb/mmu_model.svh
+++ b/tb/mmu_model.svh
@@ -68,6 +68,7 @@
 int loop_slots;
 int loop_pools;
 int loop_slice_ports;
+int loop_irq_bits;
 
 // TRACE (+trace_slice=N prints the events and outputs of one slice, +trace_axi the accesses)
 int trace_slice;
@@ -182,10 +183,14 @@
 int bist_runs;
 
 // INTERRUPTS
-logic [23:0] irq_status;
-logic [23:0] irq_unknown;
-logic [23:0] irq_enable;
-int irq_last_set [24];
+localparam int IRQ_POOL = 24;               // exhaustion bit of pool 0, the headroom pool at 28
+logic [28:0] irq_status;
+logic [28:0] irq_unknown;
+logic [28:0] irq_enable;
+int irq_last_set [29];
+int pool_size_written [5];                  // response cycle of the last size write
+int exhaustion_sets;
+bit exhaustion_open [5];                    // a directed case judges the pool's bit itself
 
 // WATCHDOG CHECKER
 bit queue_level [QUEUES];
@@ -354,8 +359,8 @@
 endfunction
 
 // Called with the cycle of a W1C write's response.
-function automatic void irq_clear(input logic [23:0] mask, input int response_cycle);
-  for (int index = 0; index < 3 * loop_slots; index++)
+function automatic void irq_clear(input logic [28:0] mask, input int response_cycle);
+  for (int index = 0; index < loop_irq_bits; index++)
     if (mask[index]) begin
       if (irq_last_set[index] > response_cycle - 40) begin
         irq_unknown[index] = 1'b1;
@@ -366,6 +371,33 @@
     end
 endfunction
 
+// A read samples the status at a point that the register path leaves open, and a size write lands before its
+// response, so an exhaustion bit is not judged for 16 cycles after the model sets it or its pool size is written.
+function automatic logic [28:0] exhaustion_recent();
+  logic [28:0] mask;
+  mask = '0;
+  for (int pool = 0; pool < loop_pools; pool++)
+    if (cycle - irq_last_set[IRQ_POOL + pool] < 16 || cycle - pool_size_written[pool] < 16)
+      mask[IRQ_POOL + pool] = 1'b1;
+  return mask;
+endfunction
+
+// Free space of this cycle's events against that of the cycle before. A core reset leaves the previous value at
+// zero, so a pool still at size 0 never sets its bit.
+function automatic void exhaustion_step();
+  for (int pool = 0; pool < loop_pools; pool++) begin
+    if (free_previous[pool] != 0 && free_view[pool] == 0) begin
+      exhaustion_sets++;
+      if (exhaustion_open[pool])
+        irq_set_maybe(IRQ_POOL + pool);
+      else
+        irq_set(IRQ_POOL + pool);
+    end
+    if (exhaustion_open[pool])
+      irq_unknown[IRQ_POOL + pool] = 1'b1;
+  end
+endfunction
+
 // RESET OF THE MODEL
 function automatic void model_reset_datapath();
   for (int slice = 0; slice < loop_slices; slice++) begin
@@ -399,6 +431,8 @@
     pool_use[pool] = 0;
     free_view[pool] = 0;
     free_previous[pool] = 0;
+    pool_size_written[pool] = -NEVER;
+    exhaustion_open[pool] = 1'b0;
     for (int slot = 0; slot < loop_slots; slot++)
       use_history[slot][pool] = 0;
   end
@@ -416,7 +450,7 @@
   irq_status = '0;
   irq_unknown = '0;
   irq_enable = '0;
-  for (int index = 0; index < 3 * loop_slots; index++)
+  for (int index = 0; index < loop_irq_bits; index++)
     irq_last_set[index] = -NEVER;
 endfunction
 
@@ -431,6 +465,8 @@
   loop_slots = 8;
   loop_pools = 5;
   loop_slice_ports = 4;
+  loop_irq_bits = 29;
+  exhaustion_sets = 0;
   error_count = 0;
   check_count = 0;
   core_reset_cycle = NEVER;
@@ -814,6 +850,8 @@
     free = pool_size[pool] - use_history[cycle % 8][pool];
     free_view[pool] = free < 0 ? 0 : free;
   end
+  if (!core_window || cycle > core_release_cycle)
+    exhaustion_step();
 
   // DECISIONS OF THIS CYCLE
   for (int slice = 0; slice < loop_slices; slice++) begin
diff -ruN a/tb/mmu_tests.svh b/tb/mmu_tests.svh
--- a/tb/mmu_tests.svh
+++ b/tb/mmu_tests.svh
@@ -172,11 +172,17 @@
 endtask
 
 task automatic read_expect(input logic [15:0] address, input logic [31:0] value, input string what);
+  read_expect_bits(address, value, 32'hffff_ffff, what);
+endtask
+
+task automatic read_expect_bits(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask,
+                                input string what);
   logic [1:0] response;
   logic [31:0] data;
   read_register(address, 1'b0, response, data);
-  if (response !== OKAY || data !== value)
-    fail($sformatf("%s: read of %h gave %h (response %b), expected %h", what, address, data, response, value));
+  if (response !== OKAY || ((data ^ value) & mask) !== 32'h0)
+    fail($sformatf("%s: read of %h gave %h (response %b), expected %h in bits %h", what, address, data, response,
+                   value, mask));
 endtask
 
 task automatic check_slice_counters(input int slice);
@@ -246,11 +252,11 @@
 
 // One checked irq level, sampled away from interrupt changes.
 task automatic check_irq(input string what);
-  logic [23:0] pending;
+  logic [28:0] pending;
   @(posedge axi_clk);
   #(axi_sample_ns);
   pending = irq_status & irq_enable;
-  if ((irq_unknown & irq_enable) == 0) begin
+  if (((irq_unknown | exhaustion_recent()) & irq_enable) == 0) begin
     check_count++;
     if (irq !== (|pending))
       fail($sformatf("%s: irq %b, expected %b (status %h, enable %h)", what, irq, |pending, irq_status, irq_enable));
@@ -571,12 +577,12 @@
   read_expect(slice_address(1, 12'h100 + 8 * group), 32'd0, "saturated shared use");
   read_expect(slice_address(1, 12'h104 + 8 * group), 32'd0, "saturated headroom use");
   read_expect(16'h003c, 32'd0, "pool charged only the applied change");
-  read_expect(16'h0060, 32'h0000_0002, "error bit of slice 1 alone");
+  read_expect_bits(16'h0060, 32'h0000_0002, 32'h00ff_ffff, "error bit of slice 1 alone");
   tick(8);
   check_irq("error interrupt enabled");
   write(16'h0060, 32'h0000_0002);
   tick(8);
-  read_expect(16'h0060, 32'h0000_0000, "error bit cleared");
+  read_expect_bits(16'h0060, 32'h0000_0000, 32'h00ff_ffff, "error bit cleared");
   check_irq("error interrupt cleared");
   write(16'h0064, 32'h0);
 
@@ -954,6 +960,7 @@
   order_pair(16'h0018, 32'h0006_789a, 1'b1, "pair after a read");
   write(16'h0014, 32'h0000_0777);
   order_pair(16'h0018, 32'h0000_0bcd, 1'b0, "pair after a write");
+  exhaustion_after_reset();
 
   // global registers
   read(16'h0000);
@@ -1176,6 +1183,8 @@
   check_irq("error interrupt cleared");
   read(16'h0060);
   write(16'h0064, 32'h0);
+
+  registers_pool_exhaustion();
 endtask
 
 // For each priority in turn, the map sends it alone to entry 0 and the others
@@ -1482,6 +1491,7 @@
   check_pools();
   check_pool_sums(8'b0010_0101);
   core_reset_across_transfers();
+  core_reset_exhaustion();
 endtask
 
 // CORE RESET ACROSS TRANSFERS
@@ -1759,6 +1769,7 @@
   check_irq("interrupts after the AXI resets");
   check_pools();
   check_slice_counters(1);
+  axi_reset_exhaustion();
 endtask
 
 // MINIMUM RESET LENGTHS
@@ -2234,10 +2245,477 @@
     check_slice_counters(random_range(0, 7));
     check_pools();
     read(16'h0060);
+    write(16'h0060, random_word());
+    write(16'h0064, random_word());
+    tick(4);
+    check_irq("random phase");
   end
   egress_mode = 0;
   egress_value = '0;
   drain(8'hff, 3000);
   check_pools();
   check_pool_sums(8'hff);
+  $display("random: %0d pool exhaustions", exhaustion_sets);
+endtask
+
+// POOL EXHAUSTION
+// Slice 7 holds a lossy group with T = F in entry p of port 0 for each service pool p, and a lossless group in
+// entry 0 of port 1 whose alpha of 1/4096 keeps it out of shared, so its cells go to headroom.
+localparam int EXHAUST_SLICE = 7;
+
+int race_rise;                              // first cycle with irq high in a race, NEVER when none
+int irq_low_from;                           // irq must be low from 5 cycles after this one, NEVER when off
+
+function automatic int exhaust_group(input int pool);
+  return pool == 4 ? GPP : pool;
+endfunction
+
+function automatic logic [31:0] pool_bit(input int pool);
+  return 32'h1 << (IRQ_POOL + pool);
+endfunction
+
+task automatic exhaustion_groups();
+  for (int pool = 0; pool < 4; pool++)
+    configure(EXHAUST_SLICE, pool, lossy_config(0, 3, pool));
+  configure(EXHAUST_SLICE, GPP, make_config(0, 4000, 15, 0, 0, 1'b1));
+endtask
+
+// Both lanes in one cycle, so both cells counts are decided against the same free space. Each call waits for a
+// clk edge, so the event stands in the cycle that begins there and a second call never overwrites the first.
+task automatic exhaust_fill(input int pool, input int cells);
+  @(posedge clk);
+  enqueue_group(EXHAUST_SLICE, 0, exhaust_group(pool), cells > 63 ? 63 : cells);
+  if (cells > 63)
+    enqueue_group(EXHAUST_SLICE, 1, exhaust_group(pool), cells - 63);
+endtask
+
+task automatic exhaust_drain(input int pool, input int cells);
+  @(posedge clk);
+  credit_group(EXHAUST_SLICE, 0, exhaust_group(pool), cells > 63 ? 63 : cells, pool == 4);
+  if (cells > 63)
+    credit_group(EXHAUST_SLICE, 1, exhaust_group(pool), cells - 63, pool == 4);
+endtask
+
+task automatic exhaustion_expect(input logic [4:0] bits, input string what);
+  logic [1:0] response;
+  logic [31:0] data;
+  read_register(16'h0060, 1'b0, response, data);
+  if (response !== OKAY || data[28:24] !== bits)
+    fail($sformatf("%s: IRQ_STATUS reads %h (response %b), exhaustion bits expected %b", what, data, response,
+                   bits));
+endtask
+
+// The wait keeps the W1C 40 cycles clear of the model's last set, so that the model knows the bits afterwards.
+task automatic exhaustion_clear(input logic [4:0] bits);
+  tick(40);
+  write(16'h0060, {3'b000, bits, 24'h0});
+  tick(4);
+endtask
+
+task automatic irq_expect(input bit level, input string what);
+  tick(6);
+  @(posedge axi_clk);
+  #(axi_sample_ns);
+  check_count++;
+  if (irq !== level)
+    fail($sformatf("%s: irq %b, expected %b", what, irq, level));
+endtask
+
+// After a core reset irq may stay high for two axi_clk cycles at most.
+always @(posedge axi_clk) begin
+  #(axi_sample_ns);
+  if (irq_low_from != NEVER && cycle >= irq_low_from + 5 && irq !== 1'b0)
+    fail($sformatf("irq %b after rst_n asserted in cycle %0d", irq, irq_low_from));
+end
+
+task automatic wait_irq_rise(input int edges, output int rise);
+  rise = NEVER;
+  for (int count = 0; count < edges && rise == NEVER; count++) begin
+    @(posedge axi_clk);
+    #(axi_sample_ns);
+    if (irq === 1'b1)
+      rise = cycle;
+  end
+endtask
+
+// Pools still at size 0 since the reset take events and never set their bits.
+task automatic exhaustion_after_reset();
+  exhaustion_groups();
+  for (int step = 0; step < 6; step++)
+    for (int pool = 0; pool < 5; pool++)
+      if (pool_size[pool] == 0) begin
+        exhaust_fill(pool, 40);
+        tick(1);
+      end
+  tick(2);
+  expect_class(EXHAUST_SLICE, 0, 3, "event to a pool of size 0");
+  set_pool(0, 0);
+  tick(20);
+  exhaustion_expect(5'b00000, "pools left at size 0 since the reset");
+  for (int pool = 0; pool < loop_pools; pool++)
+    configure(EXHAUST_SLICE, exhaust_group(pool), DEFAULT_CONFIG);
+endtask
+
+task automatic registers_pool_exhaustion();
+  quiet(20);
+  exhaustion_groups();
+  write(16'h0064, 32'h0);
+  for (int pool = 0; pool < loop_pools; pool++)
+    set_pool(pool, 100);
+  exhaustion_clear(5'b11111);
+  exhaustion_expect(5'b00000, "every pool with free space");
+
+  // each pool runs out in turn and sets its own bit
+  for (int pool = 0; pool < loop_pools; pool++) begin
+    exhaust_fill(pool, 100);
+    tick(2);
+    expect_class(EXHAUST_SLICE, 0, pool == 4 ? 2 : 1, "first half of the cells that fill the pool");
+    expect_class(EXHAUST_SLICE, 1, pool == 4 ? 2 : 1, "second half of the cells that fill the pool");
+    tick(24);
+    exhaustion_expect(5'((1 << (pool + 1)) - 1), $sformatf("pool %0d out of free space", pool));
+  end
+
+  // held once the pools have free space again
+  for (int pool = 0; pool < loop_pools; pool++)
+    exhaust_drain(pool, 100);
+  tick(24);
+  exhaustion_expect(5'b11111, "pools with free space again");
+
+  // irq follows status and enable bit by bit, and W1C clears one bit alone
+  tick(40);
+  for (int pool = 0; pool < loop_pools; pool++) begin
+    write(16'h0064, pool_bit(pool));
+    irq_expect(1'b1, $sformatf("exhaustion bit %0d set and enabled", IRQ_POOL + pool));
+    check_irq("exhaustion bit enabled");
+    write(16'h0060, pool_bit(pool));
+    irq_expect(1'b0, $sformatf("exhaustion bit %0d cleared, others set but not enabled", IRQ_POOL + pool));
+    exhaustion_expect(5'(5'b11110 << pool), $sformatf("W1C of exhaustion bit %0d alone", IRQ_POOL + pool));
+  end
+  write(16'h0064, 32'h0);
+
+  // out again after the clear, then again while set, which one W1C clears
+  exhaust_fill(0, 100);
+  tick(24);
+  exhaustion_expect(5'b00001, "pool 0 out again after its bit was cleared");
+  exhaust_drain(0, 100);
+  tick(24);
+  exhaust_fill(0, 100);
+  tick(24);
+  exhaustion_expect(5'b00001, "pool 0 out again while its bit is set");
+  exhaustion_clear(5'b00001);
+  exhaustion_expect(5'b00000, "one W1C after two exhaustions");
+  exhaust_drain(0, 100);
+  tick(24);
+
+  // size writes: 0 on a pool with free space, above the use, and below the use
+  set_pool(3, 0);
+  tick(8);
+  exhaustion_expect(5'b01000, "size 0 written to a pool with free space");
+  set_pool(3, 100);
+  exhaustion_clear(5'b01000);
+  set_pool(1, 200);
+  exhaust_fill(1, 120);
+  tick(24);
+  set_pool(1, 130);
+  tick(8);
+  exhaustion_expect(5'b00000, "size written above the use");
+  set_pool(1, 90);
+  tick(8);
+  exhaustion_expect(5'b00010, "size written below the use");
+  exhaust_drain(1, 120);
+  set_pool(1, 100);
+  exhaustion_clear(5'b00010);
+
+  registers_exhaustion_races();
+endtask
+
+// The write starts at a fixed axi_clk edge, and the event of pool 1 comes the given number of cycles after that
+// (before it when negative): kind 0 fills the pool with 100 cells, kind 1 credits 10. The model takes the write
+// at its response.
+int race_event;                             // cycle of the race's event
+int race_handshake;                         // axi_clk edge that completed the race's write
+int race_start;                             // cycle in which the race's write was offered
+
+task automatic exhaustion_race(input int kind, input int offset, input logic [15:0] address, input logic [31:0] data,
+                               input int watch_edges, output logic [1:0] response);
+  transfer_t watch;
+  fork
+    begin
+      @(posedge axi_clk);
+      tick(23 + offset);
+      if (kind == 0)
+        exhaust_fill(1, 100);
+      else
+        exhaust_drain(1, 10);
+      race_event = cycle;
+    end
+    begin
+      int kind_written;
+      int slice;
+      int index;
+      @(posedge axi_clk);
+      tick(23);
+      axi_edge();
+      race_start = cycle;
+      axi_write(address, data, 4'hf, 1'b1, -1, response, watch);
+      race_handshake = watch.handshake_cycle;
+      decode(address, kind_written, slice, index);
+      if (response === OKAY)
+        apply_write(kind_written, slice, index, data);
+    end
+    begin
+      @(posedge axi_clk);
+      wait_irq_rise(watch_edges, race_rise);
+    end
+  join
+  if (response !== OKAY || race_handshake == NEVER)
+    fail($sformatf("exhaustion race: write of %h to %h answered %b", data, address, response));
+  tick(30);
+endtask
+
+// A write whose handshake completes at axi_clk edge H is taken in cycle H+1, and a new size reaches F in cycle
+// H+3, while the event of cycle m reaches F in cycle m+9. Growing the size to 150 while the use reaches the old
+// size of 100 sets the bit only when the size comes later, and shrinking it to 95 while a credit brings the use
+// from 100 to 90 sets it only when the size comes earlier. When both come in one cycle neither sets.
+task automatic registers_exhaustion_races();
+  int first;
+  int last;
+  int lag;
+  bit grown;
+  bit shrunk;
+  string pattern;
+  logic [1:0] response;
+  logic [31:0] data;
+  first = -20;
+  last = 12;
+  lag = NEVER;
+  pattern = "";
+  exhaustion_open[1] = 1'b1;
+  for (int offset = first; offset <= last; offset++) begin
+    set_pool(1, 100);
+    exhaustion_clear(5'b00010);
+    exhaustion_race(0, offset, 16'h0014, 32'd150, 0, response);
+    read_register(16'h0060, 1'b0, response, data);
+    grown = data[25];
+    if (grown !== (race_handshake + 3 > race_event + 9))
+      fail($sformatf("size 100 to 150 with handshake in cycle %0d against the fill of cycle %0d: exhaustion bit %b",
+                     race_handshake, race_event, grown));
+    lag = race_handshake - race_start;
+    exhaust_drain(1, 100);
+    tick(16);
+
+    set_pool(1, 150);
+    exhaust_fill(1, 100);
+    tick(24);
+    exhaustion_clear(5'b00010);
+    exhaustion_race(1, offset, 16'h0014, 32'd95, 0, response);
+    read_register(16'h0060, 1'b0, response, data);
+    shrunk = data[25];
+    if (shrunk !== (race_handshake + 3 < race_event + 9))
+      fail($sformatf("size 150 to 95 with handshake in cycle %0d against the credit of cycle %0d: exhaustion bit %b",
+                     race_handshake, race_event, shrunk));
+    exhaust_drain(1, 90);
+    tick(16);
+    pattern = {pattern, $sformatf(" %0d:%b%b", race_event + 9 - race_handshake - 3, grown, shrunk)};
+  end
+  $display("registers: size write against use change (use change minus size in F cycles: grown, shrunk)%s", pattern);
+  if (lag == NEVER || lag - 5 <= first || lag - 5 >= last)
+    fail($sformatf("size write against use change: the sweep does not bring both into one cycle (handshake lag %0d)",
+                   lag));
+  set_pool(1, 100);
+
+  // W1C taken in cycle H+1 against the set at the end of cycle m+9
+  if (lag != NEVER)
+    for (int offset = lag - 11; offset <= lag - 3; offset++) begin
+      bit kept;
+      exhaustion_clear(5'b00010);
+      exhaustion_race(0, offset, 16'h0060, pool_bit(1), 0, response);
+      read_register(16'h0060, 1'b0, response, data);
+      kept = data[25];
+      if (kept !== (race_event + 9 >= race_handshake + 1))
+        fail($sformatf("W1C taken in cycle %0d against the set at the end of cycle %0d: bit reads %b", race_handshake + 1,
+                       race_event + 9, kept));
+      exhaust_drain(1, 100);
+      tick(16);
+    end
+
+  // The enable taken one cycle after the set, in its cycle and one cycle before, against the enable written beforehand
+  if (lag != NEVER)
+    for (int offset = lag - 8; offset <= lag - 6; offset++) begin
+      int rise [2];
+      int set_cycle;
+      int take_cycle;
+      for (int late = 0; late < 2; late++) begin
+        write(16'h0064, late ? 32'h0 : pool_bit(1));
+        exhaustion_clear(5'b00010);
+        exhaustion_race(0, offset, 16'h0064, pool_bit(1), 50, response);
+        rise[late] = race_rise - race_event;
+        set_cycle = race_event + 9;
+        take_cycle = race_handshake + 1;
+        irq_expect(1'b1, $sformatf("exhaustion bit set and enabled at offset %0d", offset));
+        exhaust_drain(1, 100);
+        tick(16);
+      end
+      if (rise[0] == NEVER || rise[1] == NEVER)
+        fail($sformatf("enable against the exhaustion of pool 1 at offset %0d: irq never rose", offset));
+      else if (set_cycle < take_cycle ? !(rise[1] == rise[0] || rise[1] == rise[0] + 2) : rise[1] != rise[0])
+        fail($sformatf("enable taken in cycle %0d, set at the end of cycle %0d: irq rose %0d cycles after the event, with the enable written beforehand %0d",
+                       take_cycle, set_cycle, rise[1], rise[0]));
+    end
+  write(16'h0064, 32'h0);
+  exhaustion_open[1] = 1'b0;
+  exhaustion_clear(5'b00010);
+  exhaustion_expect(5'b00000, "after the exhaustion races");
+endtask
+
+// Pool 2 is filled with an enable on its bit while slices 0 and 1 keep traffic in pool 0. Pools 1, 3 and 4 stay at
+// size 0 and take events too. Traffic stops at each reset, so that no discarded credit sets an error bit while the
+// status is read after the release.
+task automatic exhaustion_reset_setup(input int pool);
+  quiet(16);
+  set_pool(0, 3000);
+  set_pool(pool, 100);
+  exhaustion_groups();
+  write(16'h0064, pool_bit(pool));
+  traffic_slices = 8'b0000_0011;
+  enq_percent = 60;
+  credit_percent = 50;
+  cells_high = 30;
+  traffic_on = 1'b1;
+  tick(20);
+endtask
+
+// rst_n alone at its minimum length, asserted in each cycle around the set of pool 2's bit, the reference being
+// the cycle in which irq rose with no reset.
+task automatic core_reset_exhaustion();
+  logic [1:0] response;
+  logic [31:0] data;
+  int event_cycle;
+  int rise;
+  int reference;
+  exhaustion_reset_setup(2);
+  exhaustion_clear(5'b00100);
+  exhaust_fill(2, 100);
+  event_cycle = cycle;
+  wait_irq_rise(40, rise);
+  if (rise == NEVER) begin
+    fail("core reset: irq did not rise for the exhaustion of pool 2");
+    reference = 12;
+  end else begin
+    reference = rise - event_cycle;
+  end
+  $display("core_reset: irq rose %0d cycles after the exhausting event", reference);
+  exhaust_drain(2, 100);
+
+  for (int delay = reference - 5; delay <= reference; delay++) begin
+    if (delay > reference - 5)
+      exhaustion_reset_setup(2);
+    exhaustion_clear(5'b00100);
+    for (int pool = 1; pool < loop_pools; pool += 2) begin
+      exhaust_fill(pool, 30);
+      tick(1);
+    end
+    exhaust_fill(2, 100);
+    tick(delay - 1);
+    assert_core_reset();
+    traffic_on = 1'b0;
+    irq_low_from = core_assert_cycle;
+    while (cycle < core_assert_cycle + 8)
+      tick(1);
+
+    // release at an axi_clk drive point with a read of the status in the same cycle
+    axi_edge();
+    rst_n = 1'b1;
+    read_register(16'h0060, 1'b1, response, data);
+    if (response === OKAY && data[28:24] !== 5'b00000)
+      fail($sformatf("core reset %0d cycles after the exhausting event: IRQ_STATUS reads %h in the first cycle after",
+                     delay, data));
+    wait_ready();
+    exhaustion_expect(5'b00000, $sformatf("after a core reset %0d cycles after the exhausting event", delay));
+    read(16'h0064);
+    for (int pool = 1; pool < loop_pools; pool += 2) begin
+      exhaust_fill(pool, 30);
+      tick(1);
+    end
+    tick(24);
+    exhaustion_expect(5'b00000, "pools left at size 0 after the core reset");
+    irq_low_from = NEVER;
+    check_irq("after the core reset");
+  end
+  traffic_on = 1'b0;
+  quiet(16);
+endtask
+
+// axi_rst_n alone for 4 axi_clk cycles, asserted in each cycle around the set of pool 3's bit. irq must be low
+// from the third axi_clk edge of the reset until the release, and high again from the fourth edge after it.
+task automatic axi_reset_exhaustion();
+  logic [1:0] response;
+  logic [31:0] data;
+  int event_cycle;
+  int rise;
+  int reference;
+  int assert_cycle;
+  bit high [4];
+  drain(8'b1001_0110, 1000);
+  set_pool(3, 100);
+  write(16'h0064, pool_bit(3));
+  exhaustion_groups();
+  traffic_slices = 8'b0110_1001;
+  enq_percent = 80;
+  credit_percent = 60;
+  traffic_on = 1'b1;
+  exhaustion_clear(5'b01000);
+  exhaust_fill(3, 100);
+  event_cycle = cycle;
+  wait_irq_rise(40, rise);
+  if (rise == NEVER) begin
+    fail("axi reset: irq did not rise for the exhaustion of pool 3");
+    reference = 12;
+  end else begin
+    reference = rise - event_cycle;
+  end
+  $display("axi_reset: irq rose %0d cycles after the exhausting event", reference);
+  exhaust_drain(3, 100);
+  tick(16);
+
+  for (int delay = reference - 5; delay <= reference; delay++) begin
+    exhaustion_clear(5'b01000);
+    exhaust_fill(3, 100);
+    tick(delay - 1);
+    @(posedge clk);
+    random_offset();
+    axi_rst_n = 1'b0;
+    assert_cycle = cycle;
+    for (int count = 0; count < 4; count++) begin
+      @(posedge axi_clk);
+      #(axi_sample_ns);
+      if (cycle >= assert_cycle + 5 && irq !== 1'b0)
+        fail($sformatf("axi reset %0d cycles after the exhausting event: irq %b while axi_rst_n is held", delay, irq));
+    end
+
+    // release at an axi_clk drive point with a read of the status in the same cycle
+    axi_edge();
+    axi_rst_n = 1'b1;
+    fork
+      read_register(16'h0060, 1'b1, response, data);
+      for (int count = 0; count < 4; count++) begin
+        @(posedge axi_clk);
+        #(axi_sample_ns);
+        high[count] = irq === 1'b1;
+      end
+    join
+    if (high[0] || high[1] || !high[3])
+      fail($sformatf("axi reset %0d cycles after the exhausting event: irq at the first four edges after the release %b%b%b%b",
+                     delay, high[0], high[1], high[2], high[3]));
+    if (response !== OKAY || data[27] !== 1'b1)
+      fail($sformatf("axi reset %0d cycles after the exhausting event: IRQ_STATUS reads %h (response %b) in the first cycle after, bit 27 expected",
+                     delay, data, response));
+    irq_expect(1'b1, "exhaustion bit kept through the AXI reset");
+    check_irq("after the AXI reset");
+    exhaust_drain(3, 100);
+    tick(16);
+  end
+  exhaustion_clear(5'b01000);
+  irq_expect(1'b0, "exhaustion bit cleared after the AXI resets");
+  write(16'h0064, 32'h0);
 endtask
diff -ruN a/tb/mmu_top_tb.sv b/tb/mmu_top_tb.sv
--- a/tb/mmu_top_tb.sv
+++ b/tb/mmu_top_tb.sv
@@ -406,6 +406,7 @@
   typedef struct packed {
     int start_cycle;
     int end_cycle;
+    int handshake_cycle;                    // axi_clk edge that completes a write's address and data
     bit dropped;
     bit reset_low_always;
     bit reset_low_seen;
@@ -441,6 +442,7 @@
       axi_edge();
     axi_write_busy = 1'b1;
     watch.start_cycle = cycle;
+    watch.handshake_cycle = NEVER;
     watch.dropped = 1'b0;
     response = 2'bxx;
     s_axi_awaddr = address;
@@ -480,6 +482,8 @@
         break;
       end
       axi_edge();
+      if ((address_now || data_now) && (address_done || address_now) && (data_done || data_now))
+        watch.handshake_cycle = cycle;
       if (address_now) begin
         s_axi_awvalid = 1'b0;
         address_done = 1'b1;
@@ -641,7 +645,7 @@
     value = '0;
     known = '1;
     case (kind)
-      R_ID: value = {28'h4d55010, 4'(GPP)};
+      R_ID: value = {28'h4d55011, 4'(GPP)};
       R_POOL_SIZE: value = 32'(pool_size[index]);
       R_POOL_USE: begin
         value = 32'(pool_use[index]);
@@ -649,8 +653,8 @@
           known = '0;
       end
       R_IRQ_STATUS: begin
-        value = {8'h00, irq_status};
-        known = {8'hff, ~irq_unknown};
+        value = {3'b000, irq_status};
+        known = {3'b111, ~(irq_unknown | exhaustion_recent())};
         // BIST done and storm bits follow outputs with no stated latency
         for (int other = 0; other < loop_slices; other++)
           if (bist_state[other] != 0)
@@ -659,7 +663,7 @@
           if (cycle - last_storm_change[other] < 16)
             known[16 + other] = 1'b0;
       end
-      R_IRQ_ENABLE: value = {8'h00, irq_enable};
+      R_IRQ_ENABLE: value = {3'b000, irq_enable};
       R_TEST_ACCESS: begin
         for (int other = 0; other < loop_slices; other++) begin
           value[other] = bist_state[other] == 2;
@@ -817,9 +821,14 @@
 
   function automatic void apply_write(input int kind, input int slice, input int index, input logic [31:0] data);
     case (kind)
-      R_POOL_SIZE: pool_size[index] = int'(data[19:0]);
-      R_IRQ_STATUS: irq_clear(data[23:0], cycle);
-      R_IRQ_ENABLE: irq_enable = data[23:0];
+      R_POOL_SIZE: begin
+        pool_size[index] = int'(data[19:0]);
+        pool_size_written[index] = cycle;
+        if (!all_quiet())
+          irq_set_maybe(IRQ_POOL + index);
+      end
+      R_IRQ_STATUS: irq_clear(data[28:0], cycle);
+      R_IRQ_ENABLE: irq_enable = data[28:0];
       R_TEST_ACCESS: begin
         for (int other = 0; other < loop_slices; other++)
           if (data[other])
@@ -1072,6 +1081,7 @@
       random_state = 1;
     cycle_limit = 200000;
     crossing_pool = -1;
+    irq_low_from = NEVER;
     wait (model_ready);
     traffic_defaults();
     measure_on = 1'b0;
