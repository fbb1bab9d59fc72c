diff -ruN a/rtl/mmu_top.sv b/rtl/mmu_top.sv
--- a/rtl/mmu_top.sv
+++ b/rtl/mmu_top.sv
@@ -78,6 +78,7 @@
   logic [POOL_IDS-1:0][COUNT_W-1:0] pool_size;
   logic [POOL_IDS-1:0][POOL_USE_W-1:0] pool_use;
   logic [POOL_IDS-1:0][COUNT_W-1:0] pool_free;
+  logic [POOL_IDS-1:0] pool_exhausted;
 
   pool_accounting u_pools (
     .clk(clk),
@@ -85,7 +86,8 @@
     .pool_delta(pool_delta),
     .pool_size(pool_size),
     .pool_use(pool_use),
-    .pool_free(pool_free)
+    .pool_free(pool_free),
+    .pool_exhausted(pool_exhausted)
   );
 
   // AXI SLAVE
@@ -137,7 +139,7 @@
   logic global_valid;
   logic global_write;
   logic [12:0] global_offset;
-  logic [23:0] global_wdata;
+  logic [28:0] global_wdata;
   logic global_hit;
   logic global_test_access;
   logic [31:0] global_rdata;
@@ -206,6 +208,7 @@
     .bist_refused(bist_refused),
     .pool_size(pool_size),
     .pool_use(pool_use),
+    .pool_exhausted(pool_exhausted),
     .slice_ready(slice_ready),
     .bist_running(bist_running),
     .bist_done(bist_done),
diff -ruN a/rtl/pool_accounting.sv b/rtl/pool_accounting.sv
--- a/rtl/pool_accounting.sv
+++ b/rtl/pool_accounting.sv
@@ -7,7 +7,8 @@
   input  logic [SLICES-1:0][POOL_IDS-1:0][DELTA_W-1:0] pool_delta,   // signed, per slice and pool
   input  logic [POOL_IDS-1:0][COUNT_W-1:0] pool_size,
   output logic [POOL_IDS-1:0][POOL_USE_W-1:0] pool_use,
-  output logic [POOL_IDS-1:0][COUNT_W-1:0] pool_free
+  output logic [POOL_IDS-1:0][COUNT_W-1:0] pool_free,
+  output logic [POOL_IDS-1:0] pool_exhausted     // free space became zero
 );
 
   localparam int HALVES = 2;                    // slices 0 to 3 above the band, 4 to 7 below
@@ -114,6 +115,24 @@
       end
     end
 
+    // EXHAUSTION
+    // The flag of the last cycle resets to one, as if the pool had been empty
+    // before reset, so a pool whose size stays zero never reports.
+    logic free_zero;
+    logic free_zero_q;
+
+    assign free_zero = (pool_free[p] == '0);
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        free_zero_q <= 1'b1;
+      end else begin
+        free_zero_q <= free_zero;
+      end
+    end
+
+    assign pool_exhausted[p] = free_zero & ~free_zero_q;
+
   end
 
 endmodule
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -9,7 +9,7 @@
   input  logic access_valid,
   input  logic access_write,
   input  logic [12:0] access_offset,            // byte address bits 14:2
-  input  logic [23:0] access_wdata,            // no global register has writable bits above 23
+  input  logic [28:0] access_wdata,            // no global register has writable bits above 28
   output logic access_hit,
   output logic test_access_write,
   output logic [31:0] access_rdata,
@@ -22,6 +22,7 @@
   // POOLS
   output logic [POOL_IDS-1:0][COUNT_W-1:0] pool_size,
   input  logic [POOL_IDS-1:0][POOL_USE_W-1:0] pool_use,
+  input  logic [POOL_IDS-1:0] pool_exhausted,
 
   // SLICE STATUS
   input  logic [SLICES-1:0] slice_ready,
@@ -45,7 +46,9 @@
   localparam logic [14:0] SLICE_READY_OFFSET = 15'h0074;
 
   localparam logic [31:0] ID_VALUE = {28'h4D55010, 4'(GROUPS_PER_PORT)};
-  localparam int IRQ_W = 3 * SLICES;
+  localparam logic [31:0] ID_REVISION = 32'h10;
+  localparam int SLICE_IRQ_W = 3 * SLICES;
+  localparam int IRQ_W = SLICE_IRQ_W + POOL_IDS;
 
   logic [14:0] address;
   logic write_strobe;
@@ -80,7 +83,7 @@
   logic [IRQ_W-1:0] irq_enable;
 
   assign bist_end = (bist_done & ~bist_done_q) | (bist_running_q & ~bist_running);
-  assign irq_set = {storm_event, bist_end, error_event};
+  assign irq_set = {pool_exhausted, storm_event, bist_end, error_event};
   assign irq_clear = (write_strobe && address == IRQ_STATUS_OFFSET) ? access_wdata[IRQ_W-1:0] : '0;
 
   always_ff @(posedge clk) begin
@@ -99,7 +102,13 @@
     end
   end
 
-  assign interrupt = |(irq_status & irq_enable);
+  // The slice bits and the pool bits are ORed as two terms, and the slice term
+  // is kept as a net of its own. It is the whole interrupt of the base layout,
+  // so a metal-only change adds the pool term to it instead of rebuilding it.
+  (* keep *) logic slice_interrupt;
+
+  assign slice_interrupt = |(irq_status[SLICE_IRQ_W-1:0] & irq_enable[SLICE_IRQ_W-1:0]);
+  assign interrupt = slice_interrupt | (|(irq_status[IRQ_W-1:SLICE_IRQ_W] & irq_enable[IRQ_W-1:SLICE_IRQ_W]));
 
   // TEST ACCESS
   logic [SLICES-1:0] refused;
@@ -113,27 +122,47 @@
   end
 
   // READ
+  // The read data of the base layout is kept as a net of its own and the
+  // revision and pool bits are ORed onto it, for the same reason.
+  (* keep *) logic [31:0] base_rdata;
+  logic [31:0] added_rdata;
+
   always_comb begin
     access_hit = 1'b1;
-    access_rdata = '0;
+    base_rdata = '0;
     case (address)
-      ID_OFFSET: access_rdata = ID_VALUE;
-      POOL_SIZE_OFFSET: access_rdata[COUNT_W-1:0] = pool_size[0];
-      POOL_SIZE_OFFSET + 15'h4: access_rdata[COUNT_W-1:0] = pool_size[1];
-      POOL_SIZE_OFFSET + 15'h8: access_rdata[COUNT_W-1:0] = pool_size[2];
-      POOL_SIZE_OFFSET + 15'hC: access_rdata[COUNT_W-1:0] = pool_size[3];
-      HEADROOM_POOL_SIZE_OFFSET: access_rdata[COUNT_W-1:0] = pool_size[HEADROOM_POOL];
-      POOL_USE_OFFSET: access_rdata[POOL_USE_W-1:0] = pool_use[0];
-      POOL_USE_OFFSET + 15'h4: access_rdata[POOL_USE_W-1:0] = pool_use[1];
-      POOL_USE_OFFSET + 15'h8: access_rdata[POOL_USE_W-1:0] = pool_use[2];
-      POOL_USE_OFFSET + 15'hC: access_rdata[POOL_USE_W-1:0] = pool_use[3];
-      HEADROOM_POOL_USE_OFFSET: access_rdata[POOL_USE_W-1:0] = pool_use[HEADROOM_POOL];
-      IRQ_STATUS_OFFSET: access_rdata[IRQ_W-1:0] = irq_status;
-      IRQ_ENABLE_OFFSET: access_rdata[IRQ_W-1:0] = irq_enable;
-      TEST_ACCESS_OFFSET: access_rdata = {refused, bist_fail, bist_done, bist_running};
-      SLICE_READY_OFFSET: access_rdata[SLICES-1:0] = slice_ready;
+      ID_OFFSET: base_rdata = ID_VALUE;
+      POOL_SIZE_OFFSET: base_rdata[COUNT_W-1:0] = pool_size[0];
+      POOL_SIZE_OFFSET + 15'h4: base_rdata[COUNT_W-1:0] = pool_size[1];
+      POOL_SIZE_OFFSET + 15'h8: base_rdata[COUNT_W-1:0] = pool_size[2];
+      POOL_SIZE_OFFSET + 15'hC: base_rdata[COUNT_W-1:0] = pool_size[3];
+      HEADROOM_POOL_SIZE_OFFSET: base_rdata[COUNT_W-1:0] = pool_size[HEADROOM_POOL];
+      POOL_USE_OFFSET: base_rdata[POOL_USE_W-1:0] = pool_use[0];
+      POOL_USE_OFFSET + 15'h4: base_rdata[POOL_USE_W-1:0] = pool_use[1];
+      POOL_USE_OFFSET + 15'h8: base_rdata[POOL_USE_W-1:0] = pool_use[2];
+      POOL_USE_OFFSET + 15'hC: base_rdata[POOL_USE_W-1:0] = pool_use[3];
+      HEADROOM_POOL_USE_OFFSET: base_rdata[POOL_USE_W-1:0] = pool_use[HEADROOM_POOL];
+      IRQ_STATUS_OFFSET: base_rdata[SLICE_IRQ_W-1:0] = irq_status[SLICE_IRQ_W-1:0];
+      IRQ_ENABLE_OFFSET: base_rdata[SLICE_IRQ_W-1:0] = irq_enable[SLICE_IRQ_W-1:0];
+      TEST_ACCESS_OFFSET: base_rdata = {refused, bist_fail, bist_done, bist_running};
+      SLICE_READY_OFFSET: base_rdata[SLICES-1:0] = slice_ready;
       default: access_hit = 1'b0;
     endcase
   end
 
+  always_comb begin
+    added_rdata = '0;
+    if (address == ID_OFFSET) begin
+      added_rdata = ID_REVISION;
+    end
+    if (address == IRQ_STATUS_OFFSET) begin
+      added_rdata[IRQ_W-1:SLICE_IRQ_W] = irq_status[IRQ_W-1:SLICE_IRQ_W];
+    end
+    if (address == IRQ_ENABLE_OFFSET) begin
+      added_rdata[IRQ_W-1:SLICE_IRQ_W] = irq_enable[IRQ_W-1:SLICE_IRQ_W];
+    end
+  end
+
+  assign access_rdata = base_rdata | added_rdata;
+
 endmodule
diff -ruN a/rtl/slice_bridge.sv b/rtl/slice_bridge.sv
--- a/rtl/slice_bridge.sv
+++ b/rtl/slice_bridge.sv
@@ -22,7 +22,7 @@
   output logic global_valid,
   output logic global_write,
   output logic [12:0] global_offset,
-  output logic [23:0] global_wdata,
+  output logic [28:0] global_wdata,
   input  logic global_hit,
   input  logic global_test_access,
   input  logic [31:0] global_rdata,
@@ -106,7 +106,7 @@
   assign global_valid = (state == DECODE) & ~target_slice;
   assign global_write = access_write;
   assign global_offset = {slice_index, access_offset};
-  assign global_wdata = access_wdata[23:0];
+  assign global_wdata = access_wdata[28:0];
 
   // BIST START RESPONSES
   for (genvar s = 0; s < SLICES; s++) begin : g_bist
