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
@@ -44,8 +45,8 @@
   localparam logic [14:0] TEST_ACCESS_OFFSET = 15'h0070;
   localparam logic [14:0] SLICE_READY_OFFSET = 15'h0074;
 
-  localparam logic [31:0] ID_VALUE = {28'h4D55010, 4'(GROUPS_PER_PORT)};
-  localparam int IRQ_W = 3 * SLICES;
+  localparam logic [31:0] ID_VALUE = {28'h4D55011, 4'(GROUPS_PER_PORT)};
+  localparam int IRQ_W = 3 * SLICES + POOL_IDS;
 
   logic [14:0] address;
   logic write_strobe;
@@ -80,7 +81,7 @@
   logic [IRQ_W-1:0] irq_enable;
 
   assign bist_end = (bist_done & ~bist_done_q) | (bist_running_q & ~bist_running);
-  assign irq_set = {storm_event, bist_end, error_event};
+  assign irq_set = {pool_exhausted, storm_event, bist_end, error_event};
   assign irq_clear = (write_strobe && address == IRQ_STATUS_OFFSET) ? access_wdata[IRQ_W-1:0] : '0;
 
   always_ff @(posedge clk) begin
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
