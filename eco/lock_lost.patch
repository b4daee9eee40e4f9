diff --git a/rtl/sc_regs.sv b/rtl/sc_regs.sv
index bbc08f5..83e0607 100644
--- a/rtl/sc_regs.sv
+++ b/rtl/sc_regs.sv
@@ -85,6 +85,7 @@ module sc_regs (
   // goes to the tap control except a TAP_I write, which only stages the I part.
 
   logic write_access;
+  logic tap_finish;
   logic tap_space;
   logic tap_start;
   logic plain_done;
@@ -220,6 +221,20 @@ module sc_regs (
     end
   end
 
+  // LOCK LOSS
+  // Set after every cycle with locked low and cleared by an accepted STATUS read, which returns the value from before
+  // its edge. A set in the read's own cycle wins. The bit is held in a spare flop without a reset pin, so it has no
+  // reset branch: locked is low throughout rst_n, so the bit reads 1 after it.
+
+  logic status_read;
+  logic lock_lost;
+
+  assign status_read = rst_n & ~tap_finish & cfg_valid & ~cfg_write & (cfg_addr == ADDR_STATUS);
+
+  always_ff @(posedge clk) begin
+    lock_lost <= ~locked | (lock_lost & ~status_read);
+  end
+
   // READ MULTIPLEXER
 
   logic [31:0] read_value;
@@ -232,7 +247,8 @@ module sc_regs (
       ADDR_REVERT_LEVEL:  read_value = {12'd0, revert_level};
       ADDR_PIVOT_LEVEL:   read_value = {8'd0, pivot_level};
       ADDR_HOLDOFF:       read_value = {16'd0, holdoff};
-      ADDR_STATUS:        read_value = {25'd0, init_busy, swapped, ls_loaded, solver_busy, sweep_busy, window_full, locked};
+      ADDR_STATUS:        read_value = {24'd0, lock_lost, init_busy, swapped, ls_loaded, solver_busy, sweep_busy, window_full,
+                                        locked};
       ADDR_SOLVE_COUNT:   read_value = solve_count;
       ADDR_DISCARD_COUNT: read_value = discard_count;
       ADDR_REVERT_COUNT:  read_value = revert_count;
@@ -251,7 +267,6 @@ module sc_regs (
 
   logic        tap_pending;
   logic        tap_q_part;
-  logic        tap_finish;
   logic [22:0] tap_part;
   logic [31:0] tap_value;
 
