diff --git a/rtl/shell/lvds_rx.sv b/rtl/shell/lvds_rx.sv
index b3ad5a5..1163598 100644
--- a/rtl/shell/lvds_rx.sv
+++ b/rtl/shell/lvds_rx.sv
@@ -444,9 +444,19 @@ module lvds_rx (
     end
   end
 
-  // The capture side cannot drop its own flag without a clock. The flag is
-  // registered here, by the group's pins, because the reader sits mid-die.
-  always_ff @(posedge clk_core)
-    locked <= locked_sync && clock_present && !rst_core;
+  // The capture side cannot drop its own flag without a clock, and a core
+  // reset forces the monitor present. So the flag also waits for a divider
+  // edge seen since the core reset, to keep a dead group from loading
+  // sample_time. It is registered here, by the group's pins, because the
+  // reader sits mid-die.
+  logic edge_seen;
+
+  always_ff @(posedge clk_core) begin
+    if (rst_core)
+      edge_seen <= 1'b0;
+    else if (divider_seen != divider_sync)
+      edge_seen <= 1'b1;
+    locked <= locked_sync && clock_present && edge_seen && !rst_core;
+  end
 
 endmodule
