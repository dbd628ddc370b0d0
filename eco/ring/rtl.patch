--- a/rtl/eurydome_icm.sv
+++ b/rtl/eurydome_icm.sv
@@ -246,6 +246,7 @@
   logic [15:0] cfg_wdata;
   logic        cfg_ready;
   logic        cfg_done;
+  logic        cfg_waiting;
   logic [15:0] cfg_rdata;
   logic        cfg_error;
   logic        cfg_not_ready;
@@ -263,6 +264,7 @@
     .cfg_wdata     (cfg_wdata),
     .cfg_ready     (cfg_ready),
     .cfg_done      (cfg_done),
+    .cfg_waiting   (cfg_waiting),
     .cfg_rdata     (cfg_rdata),
     .cfg_error     (cfg_error),
     .cfg_not_ready (cfg_not_ready)
@@ -279,6 +281,7 @@
     .cfg_wdata     (cfg_wdata),
     .cfg_ready     (cfg_ready),
     .cfg_done      (cfg_done),
+    .cfg_waiting   (cfg_waiting),
     .cfg_rdata     (cfg_rdata),
     .cfg_error     (cfg_error),
     .cfg_not_ready (cfg_not_ready),
--- a/rtl/icm_cfg_crossing.sv
+++ b/rtl/icm_cfg_crossing.sv
@@ -9,8 +9,9 @@
   input  logic        cfg_write,
   input  logic [7:0]  cfg_addr,
   input  logic [15:0] cfg_wdata,
-  output logic        cfg_ready,
+  output logic        cfg_accept,
   output logic        cfg_done,
+  output logic        cfg_waiting,
   output logic [15:0] cfg_rdata,
   output logic        cfg_error,
   output logic        cfg_not_ready,
@@ -61,6 +62,8 @@
   logic        acknowledge;
   logic        acknowledge_ring;
   logic        launch;
+  logic        cfg_ready;
+  logic        core_half_released;
   logic        hold_write;
   logic [7:0]  hold_addr;
   logic [15:0] hold_wdata;
@@ -72,8 +75,19 @@
     .q     (acknowledge_ring)
   );
 
-  assign launch = cfg_valid & cfg_ready;
+  // A ring reset clears the core half only at clk edges. Until clk has taken it through the reset,
+  // the core half may hold a toggle from before, so the ring half takes no access.
+  icm_sync2 u_core_half_sync (
+    .clk   (ring_clk),
+    .rst_n (ring_rst_n),
+    .d     (ring_reset_core_n),
+    .q     (core_half_released)
+  );
+
+  assign cfg_accept = cfg_ready & core_half_released;
+  assign launch = cfg_valid & cfg_accept;
   assign cfg_done = waiting & (acknowledge_ring == request);
+  assign cfg_waiting = waiting;
 
   always_ff @(posedge ring_clk) begin
     if (!ring_half_rst_n) begin
--- a/rtl/icm_ring_station.sv
+++ b/rtl/icm_ring_station.sv
@@ -13,6 +13,7 @@
   output logic [15:0] cfg_wdata,
   input  logic        cfg_ready,
   input  logic        cfg_done,
+  input  logic        cfg_waiting,
   input  logic [15:0] cfg_rdata,
   input  logic        cfg_error,
   input  logic        cfg_not_ready
@@ -20,6 +21,7 @@
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_SCRATCH = 8'h01;
+  localparam logic [7:0] ADDR_LATE = 8'h02;
 
   // frame state, position 0 outside a frame
   logic [3:0]  position;
@@ -34,6 +36,13 @@
   logic        status_ack;
   logic        status_not_ready;
   logic        status_error;
+  logic        status_outstanding;
+
+  // the last access that its frame left outstanding
+  logic        late_outstanding;
+  logic        late_ack;
+  logic        late_not_ready;
+  logic        late_error;
 
   logic header;
   logic at_address;
@@ -54,13 +63,15 @@
   logic       access;
   logic       access_id;
   logic       access_scratch;
+  logic       access_late;
   logic       access_core;
 
   assign access_addr = write ? address : ring_in;
   assign access = write ? at_write_data : at_address;
   assign access_id = access & (access_addr == ADDR_ID);
   assign access_scratch = access & (access_addr == ADDR_SCRATCH);
-  assign access_core = access & ~access_id & ~access_scratch;
+  assign access_late = access & (access_addr == ADDR_LATE);
+  assign access_core = access & ~access_id & ~access_scratch & ~access_late;
 
   assign cfg_valid = access_core & cfg_ready;
   assign cfg_write = write;
@@ -78,25 +89,29 @@
   assign give_up = pending & ~cfg_done & deadline;
 
   // The crossing only drops ready after an answer when a core reset reaches it, which may have
-  // undone the access, so the frame reports not_ready instead of ack.
-  assign interrupted = launched & ~pending & ~cfg_ready;
+  // undone the access, so the frame reports not_ready instead of ack. While the crossing still
+  // waits, the access is outstanding and not interrupted.
+  assign interrupted = launched & ~pending & ~cfg_ready & ~cfg_waiting;
 
   // result and status as they stand after this edge
   logic [15:0] result_next;
   logic        ack_next;
   logic        not_ready_next;
   logic        error_next;
+  logic        outstanding_next;
 
   always_comb begin
     result_next = result;
     ack_next = status_ack;
     not_ready_next = status_not_ready;
     error_next = status_error;
+    outstanding_next = status_outstanding;
     if (header) begin
       result_next = '0;
       ack_next = 1'b0;
       not_ready_next = 1'b0;
       error_next = 1'b0;
+      outstanding_next = 1'b0;
     end
     if (access_id) begin
       result_next = ID;
@@ -107,6 +122,11 @@
       result_next = write ? result : scratch;
       ack_next = 1'b1;
     end
+    if (access_late) begin
+      result_next = {12'd0, late_outstanding, late_error, late_not_ready, late_ack};
+      ack_next = ~write;
+      error_next = write;
+    end
     if (access_core & ~cfg_ready) begin
       not_ready_next = 1'b1;
     end
@@ -116,10 +136,18 @@
       not_ready_next = cfg_not_ready;
       error_next = ~cfg_not_ready & cfg_error;
     end
-    if (give_up | interrupted) begin
+    // an access that the crossing still holds at the deadline will be done later
+    if (give_up) begin
+      result_next = '0;
+      ack_next = 1'b0;
+      not_ready_next = ~cfg_waiting;
+      outstanding_next = cfg_waiting;
+    end
+    if (interrupted) begin
       result_next = '0;
       ack_next = 1'b0;
       not_ready_next = 1'b1;
+      outstanding_next = 1'b0;
     end
   end
 
@@ -134,6 +162,11 @@
       status_ack <= 1'b0;
       status_not_ready <= 1'b0;
       status_error <= 1'b0;
+      status_outstanding <= 1'b0;
+      late_outstanding <= 1'b0;
+      late_ack <= 1'b0;
+      late_not_ready <= 1'b0;
+      late_error <= 1'b0;
     end else begin
       if (header) begin
         position <= 4'd1;
@@ -146,10 +179,27 @@
         position <= position + 4'd1;
       end
       pending <= cfg_valid | (pending & ~cfg_done & ~deadline);
-      launched <= cfg_valid | (launched & ~at_status);
+      launched <= cfg_valid | (launched & ~at_status & ~at_read_low);
       status_ack <= ack_next;
       status_not_ready <= not_ready_next;
       status_error <= error_next;
+      status_outstanding <= outstanding_next;
+
+      // late answer, or not_ready when a core reset empties the crossing first
+      if (give_up & cfg_waiting) begin
+        late_outstanding <= 1'b1;
+        late_ack <= 1'b0;
+        late_not_ready <= 1'b0;
+        late_error <= 1'b0;
+      end else if (late_outstanding & cfg_done) begin
+        late_outstanding <= 1'b0;
+        late_ack <= ~cfg_not_ready & ~cfg_error;
+        late_not_ready <= cfg_not_ready;
+        late_error <= ~cfg_not_ready & cfg_error;
+      end else if (late_outstanding & ~cfg_waiting) begin
+        late_outstanding <= 1'b0;
+        late_not_ready <= 1'b1;
+      end
     end
   end
 
@@ -184,7 +234,7 @@
     end else if (at_read_high) begin
       ring_out <= result[15:8];
     end else if (at_status) begin
-      ring_out <= {5'b00000, error_next, not_ready_next, ack_next};
+      ring_out <= {4'b0000, outstanding_next, error_next, not_ready_next, ack_next};
     end else begin
       ring_out <= ring_in;
     end
--- a/rtl/icm_shard.sv
+++ b/rtl/icm_shard.sv
@@ -261,6 +261,7 @@
   logic [15:0] cfg_wdata;
   logic        cfg_ready;
   logic        cfg_done;
+  logic        cfg_waiting;
   logic [15:0] cfg_rdata;
   logic        cfg_error;
   logic        cfg_not_ready;
@@ -278,6 +279,7 @@
     .cfg_wdata     (cfg_wdata),
     .cfg_ready     (cfg_ready),
     .cfg_done      (cfg_done),
+    .cfg_waiting   (cfg_waiting),
     .cfg_rdata     (cfg_rdata),
     .cfg_error     (cfg_error),
     .cfg_not_ready (cfg_not_ready)
@@ -294,6 +296,7 @@
     .cfg_wdata        (cfg_wdata),
     .cfg_ready        (cfg_ready),
     .cfg_done         (cfg_done),
+    .cfg_waiting      (cfg_waiting),
     .cfg_rdata        (cfg_rdata),
     .cfg_error        (cfg_error),
     .cfg_not_ready    (cfg_not_ready),
--- a/rtl/icm_shard_regs.sv
+++ b/rtl/icm_shard_regs.sv
@@ -11,6 +11,7 @@
   input  logic [15:0] cfg_wdata,
   output logic        cfg_ready,
   output logic        cfg_done,
+  output logic        cfg_waiting,
   output logic [15:0] cfg_rdata,
   output logic        cfg_error,
   output logic        cfg_not_ready,
@@ -51,8 +52,9 @@
     .cfg_write     (cfg_write),
     .cfg_addr      (cfg_addr),
     .cfg_wdata     (cfg_wdata),
-    .cfg_ready     (cfg_ready),
+    .cfg_accept    (cfg_ready),
     .cfg_done      (cfg_done),
+    .cfg_waiting   (cfg_waiting),
     .cfg_rdata     (cfg_rdata),
     .cfg_error     (cfg_error),
     .cfg_not_ready (cfg_not_ready),
--- a/rtl/icm_top_regs.sv
+++ b/rtl/icm_top_regs.sv
@@ -11,6 +11,7 @@
   input  logic [15:0] cfg_wdata,
   output logic        cfg_ready,
   output logic        cfg_done,
+  output logic        cfg_waiting,
   output logic [15:0] cfg_rdata,
   output logic        cfg_error,
   output logic        cfg_not_ready,
@@ -38,8 +39,9 @@
     .cfg_write     (cfg_write),
     .cfg_addr      (cfg_addr),
     .cfg_wdata     (cfg_wdata),
-    .cfg_ready     (cfg_ready),
+    .cfg_accept    (cfg_ready),
     .cfg_done      (cfg_done),
+    .cfg_waiting   (cfg_waiting),
     .cfg_rdata     (cfg_rdata),
     .cfg_error     (cfg_error),
     .cfg_not_ready (cfg_not_ready),
