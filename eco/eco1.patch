diff --git a/rtl/top/xtc_regs.sv b/rtl/top/xtc_regs.sv
index 6d2e717..f7a42fa 100644
--- a/rtl/top/xtc_regs.sv
+++ b/rtl/top/xtc_regs.sv
@@ -43,7 +43,7 @@ module xtc_regs (
   localparam logic [15:0] ADDR_SKIPPED     = 16'h0040;
   localparam logic [15:0] ADDR_ERR_DROPPED = 16'h0044;
 
-  localparam logic [31:0] ID_VALUE         = 32'h5854_4301;
+  localparam logic [31:0] ID_VALUE         = 32'h5854_4302;
   localparam logic [7:0]  PORT_MAP_RESET   = 8'hE4;
   localparam logic [10:0] BAND_EDGE_RESET  = 11'd2047;
   localparam logic [3:0]  BAND_SHIFT_RESET = 4'd8;
@@ -107,6 +107,8 @@ module xtc_regs (
   logic        write_port_map;
   logic        write_skew;
   logic        write_band;
+  logic        write_skipped;
+  logic        write_dropped;
   logic        access_error;
   logic [31:0] read_value;
   logic [15:0] skipped_count;
@@ -117,6 +119,8 @@ module xtc_regs (
   assign write_port_map  = register_access && host_write && is_port_map && map_valid;
   assign write_skew      = register_access && host_write && is_skew && skew_valid;
   assign write_band      = register_access && host_write && is_band;
+  assign write_skipped   = register_access && host_write && is_skipped;
+  assign write_dropped   = register_access && host_write && is_dropped;
 
   always_comb begin
     access_error = 1'b0;
@@ -138,10 +142,8 @@ module xtc_regs (
     end else if (is_band) begin
       read_value   = {12'd0, band_shift[4*band_index +: 4], 5'd0, band_edge[11*band_index +: 11]};
     end else if (is_skipped) begin
-      access_error = host_write;
       read_value   = {16'd0, skipped_count};
     end else if (is_dropped) begin
-      access_error = host_write;
       read_value   = {16'd0, dropped_count};
     end else begin
       access_error = 1'b1;
@@ -222,18 +224,43 @@ module xtc_regs (
   logic [2:0]  skip_events;
   logic [16:0] skipped_sum;
   logic [16:0] dropped_sum;
+  logic [17:0] skipped_left;
+  logic [17:0] dropped_left;
+  logic [15:0] skipped_next;
+  logic [15:0] dropped_next;
 
   assign skip_events = 3'(skip_pulse[0]) + 3'(skip_pulse[1]) + 3'(skip_pulse[2]) + 3'(skip_pulse[3]);
   assign skipped_sum = {1'b0, skipped_count} + {14'd0, skip_events};
   assign dropped_sum = {1'b0, dropped_count} + {16'd0, err_drop};
 
+  // A write takes its data off the count in the same edge as the events,
+  // so events that arrive while firmware writes back what it read are kept.
+  // The difference is formed from the held write data on every cycle, as
+  // one sum of three terms, and chosen by the decoded write only at the
+  // end, so that neither the address decode nor a second carry chain lies
+  // on the borrow chain.
+  assign skipped_left = {2'b00, skipped_count} + {15'd0, skip_events} - {2'b00, host_wdata[15:0]};
+  assign dropped_left = {2'b00, dropped_count} + {17'd0, err_drop} - {2'b00, host_wdata[15:0]};
+
+  // Below zero the count stops at zero, above 0xFFFF at 0xFFFF.
+  always_comb begin
+    skipped_next = skipped_sum[16] ? 16'hFFFF : skipped_sum[15:0];
+    dropped_next = dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
+    if (write_skipped) begin
+      skipped_next = skipped_left[17] ? 16'h0000 : (skipped_left[16] ? 16'hFFFF : skipped_left[15:0]);
+    end
+    if (write_dropped) begin
+      dropped_next = dropped_left[17] ? 16'h0000 : (dropped_left[16] ? 16'hFFFF : dropped_left[15:0]);
+    end
+  end
+
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       skipped_count <= 16'd0;
       dropped_count <= 16'd0;
     end else begin
-      skipped_count <= skipped_sum[16] ? 16'hFFFF : skipped_sum[15:0];
-      dropped_count <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
+      skipped_count <= skipped_next;
+      dropped_count <= dropped_next;
     end
   end
 
