--- a/rtl/icm_shard_regs.sv
+++ b/rtl/icm_shard_regs.sv
@@ -67,6 +67,17 @@
     .reg_not_ready (clearing)
   );
 
+  // clears by ring write
+  // Each clear is kept as a net of its own, so that the metal change can take it where synthesis
+  // would fold it into the counters' enables.
+  (* keep *) logic stash_clear;
+  (* keep *) logic table_full_clear;
+  (* keep *) logic check_error_clear;
+
+  assign stash_clear = reg_valid & reg_write & (reg_addr == ADDR_STASH) & ~clearing;
+  assign table_full_clear = reg_valid & reg_write & (reg_addr == ADDR_TABLE_FULL) & ~clearing;
+  assign check_error_clear = reg_valid & reg_write & (reg_addr == ADDR_CHECK_ERROR) & ~clearing;
+
   // counters
   logic [5:0]  stash_now;
   logic [5:0]  stash_max;
@@ -79,35 +90,53 @@
     if (!rst_n) begin
       stash_now <= '0;
       stash_max <= '0;
-      table_full_count <= '0;
-      check_error_count <= '0;
       expiry_count <= '0;
     end else begin
       stash_now <= stat_stash;
-      if (stat_stash > stash_max) begin
+      if ((stat_stash > stash_max) | stash_clear) begin
         stash_max <= stat_stash;
       end
-      if (stat_table_full & (table_full_count != 16'hFFFF)) begin
-        table_full_count <= table_full_count + 16'd1;
-      end
-      if (stat_check_error & (check_error_count != 16'hFFFF)) begin
-        check_error_count <= check_error_count + 16'd1;
-      end
       if (stat_expiry) begin
         expiry_count <= expiry_count + 16'd1;
       end
     end
   end
 
+  // a clear drops an event counted at the same edge
+  always_ff @(posedge clk) begin
+    if (!rst_n | table_full_clear) begin
+      table_full_count <= '0;
+    end else if (stat_table_full & (table_full_count != 16'hFFFF)) begin
+      table_full_count <= table_full_count + 16'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n | check_error_clear) begin
+      check_error_count <= '0;
+    end else if (stat_check_error & (check_error_count != 16'hFFFF)) begin
+      check_error_count <= check_error_count + 16'd1;
+    end
+  end
+
   // read and check
   always_comb begin
     reg_rdata = '0;
     reg_error = reg_write;
     case (reg_addr)
       ADDR_LIVE: reg_rdata = {5'd0, stat_live};
-      ADDR_STASH: reg_rdata = {2'd0, stash_max, 2'd0, stash_now};
-      ADDR_TABLE_FULL: reg_rdata = table_full_count;
-      ADDR_CHECK_ERROR: reg_rdata = check_error_count;
+      ADDR_STASH: begin
+        reg_rdata = {2'd0, stash_max, 2'd0, stash_now};
+        reg_error = 1'b0;
+      end
+      ADDR_TABLE_FULL: begin
+        reg_rdata = table_full_count;
+        reg_error = 1'b0;
+      end
+      ADDR_CHECK_ERROR: begin
+        reg_rdata = check_error_count;
+        reg_error = 1'b0;
+      end
       ADDR_EXPIRY: reg_rdata = expiry_count;
       ADDR_INJECT: begin
         reg_rdata = {7'd0, inject_armed, inject_slot, inject_bit};
