--- a/rtl/stx_echo.sv
+++ b/rtl/stx_echo.sv
@@ -42,6 +42,7 @@
 
   // Register word addresses
   localparam logic [11:2] ECHO_VALID_ADDR   = 10'h020;
+  localparam logic [11:2] ECHO_REJECTS_ADDR = 10'h021;
   localparam logic [11:2] ECHO_SAMPLES_ADDR = 10'h022;
   localparam logic [11:6] DELAY_PAGE        = 6'h04;
   localparam logic [11:6] ASYM_PAGE         = 6'h05;
@@ -158,10 +159,16 @@
   // Every decision to take a sample into the window is made here. It drives the SRAM write and the sum, count and
   // pointer write-back alike.
   logic sample_cancel;
+  logic sample_taken;
+  logic sample_high;
+  logic sample_reject;
   logic sample_accept;
 
   assign sample_cancel = pick_cancel | pick_clear;
-  assign sample_accept = pick_found & ~sample_cancel;
+  assign sample_taken  = pick_found & ~sample_cancel;
+  assign sample_high   = 43'({pick_sample, 10'b0}) > 43'(pick_sum) * 43'd9;
+  assign sample_reject = sample_taken & pick_full & sample_high;
+  assign sample_accept = sample_taken & ~sample_reject;
 
   // CLUSTERS
   logic [CLUSTERS-1:0]                    cluster_read;
@@ -395,6 +402,8 @@
   logic        asym_write;
   logic        samples_clear;
   logic [31:0] echo_samples;
+  logic        rejects_clear;
+  logic [7:0]  echo_rejects;
   logic [3:0]  bus_index;
   logic [31:0] read_value;
 
@@ -415,6 +424,7 @@
   assign bus_index     = bus_addr[5:2];
   assign asym_write    = bus_valid && bus_write && bus_addr[11:6] == ASYM_PAGE;
   assign samples_clear = bus_valid && bus_write && bus_addr == ECHO_SAMPLES_ADDR;
+  assign rejects_clear = bus_valid && bus_write && bus_addr == ECHO_REJECTS_ADDR;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -468,12 +478,31 @@
     end
   end
 
+  // REJECT COUNTER
+  // A rejection is counted in the write phase, where the slot's decision is taken.
+  logic       reject_count;
+  logic [7:0] rejects_base;
+
+  assign reject_count = phase == PHASE_WRITE && sample_reject;
+  assign rejects_base = rejects_clear ? '0 : echo_rejects;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      echo_rejects <= '0;
+    end else if (reject_count && rejects_base != 8'hFF) begin
+      echo_rejects <= rejects_base + 8'd1;
+    end else begin
+      echo_rejects <= rejects_base;
+    end
+  end
+
   // READ DATA
-  // ECHO_REJECTS is reserved and reads 0 with every other unmapped word.
   always_comb begin
     read_value = '0;
     if (bus_addr == ECHO_VALID_ADDR) begin
       read_value = 32'(port_full);
+    end else if (bus_addr == ECHO_REJECTS_ADDR) begin
+      read_value = 32'(echo_rejects);
     end else if (bus_addr == ECHO_SAMPLES_ADDR) begin
       read_value = echo_samples;
     end else if (bus_addr[11:6] == DELAY_PAGE) begin
