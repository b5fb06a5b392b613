diff -ruN a/rtl/top/xtc_regs.sv b/rtl/top/xtc_regs.sv
--- a/rtl/top/xtc_regs.sv	2026-12-26 00:41:17.348332992 +0000
+++ b/rtl/top/xtc_regs.sv	2026-12-26 00:41:17.352956413 +0000
@@ -125,6 +125,7 @@
   logic [31:0] read_value;
   logic [15:0] skipped_count;
   logic [15:0] dropped_count;
+  logic        drop_seen;
 
   assign register_access = host_req && !is_coef;
   assign write_control   = register_access && host_write && is_control;
@@ -144,7 +145,7 @@
       read_value   = {28'd0, adapt};
     end else if (is_status) begin
       access_error = host_write;
-      read_value   = {29'd0, skew_pending, map_pending, clear_busy};
+      read_value   = {28'd0, drop_seen, skew_pending, map_pending, clear_busy};
     end else if (is_port_map) begin
       access_error = host_write && !map_valid;
       read_value   = {24'd0, port_map};
@@ -281,6 +282,24 @@
     end
   end
 
+  // ===========================================================================
+  // Drop flag
+  // ===========================================================================
+  logic clear_drop_seen;
+
+  // Firmware clears the flag with bit 31 before it reads ERR_DROPPED and
+  // writes the count back, so a drop in between sets it again. A write
+  // without bit 31 leaves it, and a drop at the clearing edge wins.
+  assign clear_drop_seen = write_dropped && host_wdata[31];
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      drop_seen <= 1'b0;
+    end else begin
+      drop_seen <= err_drop || (drop_seen && !clear_drop_seen);
+    end
+  end
+
   // ===========================================================================
   // Coefficient access
   // ===========================================================================
diff -ruN a/rtl/top/xtc_version_straps.sv b/rtl/top/xtc_version_straps.sv
--- a/rtl/top/xtc_version_straps.sv	2026-12-26 00:41:17.348487142 +0000
+++ b/rtl/top/xtc_version_straps.sv	2026-12-26 00:41:17.353079765 +0000
@@ -5,7 +5,7 @@
   output logic [7:0] version
 );
 
-  localparam logic [7:0] VERSION = 8'h03;
+  localparam logic [7:0] VERSION = 8'h04;
 
   // One tie cell a bit, under the same instance name whatever its value, so
   // that a metal-only release moves the bit's net to the tie cell of the
