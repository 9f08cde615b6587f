diff --git a/rtl/shell/lvds_rx.sv b/rtl/shell/lvds_rx.sv
index b3ad5a5..33fefb4 100644
--- a/rtl/shell/lvds_rx.sv
+++ b/rtl/shell/lvds_rx.sv
@@ -374,6 +374,19 @@ module lvds_rx (
     if (buffer_write)
       buffer[buffer_address] <= buffer_word;
 
+  // Lock report. A reset or lock loss leaves the old entries in the buffer,
+  // so the core hears of a lock only once every entry has been written since
+  // it. The count moves with the write pointer.
+  localparam int FILL_BITS = $clog2(ALIGN_DEPTH);
+
+  logic [FILL_BITS:0] filled_entries;
+
+  always_ff @(posedge clk_rx)
+    if (rst_rx || !rx_locked)
+      filled_entries <= '0;
+    else if (buffer_write && buffer_address[1:0] == 2'd3 && !filled_entries[FILL_BITS])
+      filled_entries <= filled_entries + 1'd1;
+
   // Two registers after the read, so that the block RAM's clock-to-output
   // (about 4.1 ns) ends at a flop beside it and not at the reader mid-die.
   // The reader addresses every word a cycle earlier to make up for it.
@@ -391,7 +404,7 @@ module lvds_rx (
   logic       locked_sync;
 
   sync_bits #(.WIDTH(6)) sync_pointer (.clk(clk_core), .d(write_gray), .q(write_gray_sync));
-  sync_bits sync_locked (.clk(clk_core), .d(rx_locked), .q(locked_sync));
+  sync_bits sync_locked (.clk(clk_core), .d(filled_entries[FILL_BITS]), .q(locked_sync));
   sync_bits sync_frame_lost (.clk(clk_core), .d(frame_lost_toggle), .q(frame_lost_sync));
 
   assign write_pointer = from_gray(write_gray_sync);
@@ -444,9 +457,19 @@ module lvds_rx (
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
