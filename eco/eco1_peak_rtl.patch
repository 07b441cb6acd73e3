--- a/rtl/fca_pkg.sv
+++ b/rtl/fca_pkg.sv
@@ -25,6 +25,6 @@
 
   localparam int COUNT_WIDTH = 16;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4643_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h4643_0002;
 
 endpackage
--- a/rtl/fca_regfile.sv
+++ b/rtl/fca_regfile.sv
@@ -1,4 +1,4 @@
-// Register file: decode, quotas, clear strobes and the status read multiplexer
+// Register file: decode, quotas, clear strobes, level peaks and the status read multiplexer
 module fca_regfile
   import fca_pkg::*;
 (
@@ -23,6 +23,7 @@
   localparam logic [7:0] ADDR_STOP = 8'h01;
   localparam logic [7:0] ADDR_CLEAR = 8'h02;
   localparam logic [7:0] ADDR_LEVEL = 8'h03;
+  localparam logic [7:0] ADDR_PEAK = 8'h04;
   localparam logic [3:0] PAGE_QUOTA = 4'h1;
   localparam logic [3:0] PAGE_COUNT = 4'h2;
   localparam logic [3:0] PAGE_LOST = 4'h3;
@@ -34,6 +35,9 @@
   logic [COUNT_WIDTH-1:0]              quota_data_q;
   logic [SITES-1:0]                    clear_q;
   logic [SEQ_WIDTH-1:0]                ring_level;
+  logic [SEQ_WIDTH-1:0]                ring_peak;
+  logic [LEVEL_WIDTH-1:0]              drain_peak;
+  logic                                peak_write_q;
 
   assign write_access = access & write;
   assign site = addr[3:0];
@@ -46,11 +50,13 @@
     if (!rst_n) begin
       quota_write_q <= '0;
       clear_q <= '0;
+      peak_write_q <= 1'b0;
     end else begin
       for (int s = 0; s < SITES; s++) begin
         quota_write_q[s] <= write_access && addr == {PAGE_QUOTA, 4'(s)};
       end
       clear_q <= (write_access && addr == ADDR_CLEAR) ? wdata[SITES-1:0] : '0;
+      peak_write_q <= write_access && addr == ADDR_PEAK;
     end
   end
 
@@ -77,9 +83,27 @@
 
   assign clear = clear_q;
 
-  // status read
   assign ring_level = write_count - drain_count;
 
+  // level peaks
+  // A write to PEAK lands with the other writes and restarts both fields from
+  // the levels of that edge, so a new peak at that edge is kept as well.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ring_peak <= '0;
+      drain_peak <= '0;
+    end else begin
+      if (peak_write_q || ring_level > ring_peak) begin
+        ring_peak <= ring_level;
+      end
+      if (peak_write_q || drain_level > drain_peak) begin
+        drain_peak <= drain_level;
+      end
+    end
+  end
+
+  // status read
+
   always_comb begin
     rdata = '0;
     if (addr == ADDR_ID) begin
@@ -88,6 +112,8 @@
       rdata[SITES-1:0] = stop;
     end else if (addr == ADDR_LEVEL) begin
       rdata = {6'b0, drain_level, 4'b0, ring_level};
+    end else if (addr == ADDR_PEAK) begin
+      rdata = {6'b0, drain_peak, 4'b0, ring_peak};
     end else if (addr[7:4] == PAGE_QUOTA) begin
       rdata[COUNT_WIDTH-1:0] = quota[site];
     end else if (addr[7:4] == PAGE_COUNT) begin
