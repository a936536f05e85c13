--- a/rtl/lite_regs.sv	2026-12-23 12:28:28.211804167 +0000
+++ b/rtl/lite_regs.sv	2026-12-23 12:28:28.212745480 +0000
@@ -291,10 +291,22 @@
     end
   end
 
+  // counter zero pulse
+  logic zero_counters;
+
+  always_ff @(posedge core_clk) begin
+    if (!rst_n_q) begin
+      zero_counters <= 1'b0;
+    end else begin
+      zero_counters <= write_ctrl & w_data_q[5];
+    end
+  end
+
   // event counters
   // Events are registered first, so the pulses from the units reach no counter's carry logic.
   // Each count is two 16-bit halves, and a flag kept beside the low half says that it is all
-  // ones, so the high half takes its carry from a register.
+  // ones, so the high half takes its carry from a register. The zero shares the reset term,
+  // so a step at the zeroing edge is lost, and low_full is cleared with the halves.
   logic [COUNTERS-1:0]             events;
   logic [COUNTERS-1:0]             events_q;
   logic [COUNTERS-1:0][31:0]       event_count;
@@ -312,7 +324,7 @@
 
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
     always_ff @(posedge core_clk) begin
-      if (!rst_n_q) begin
+      if (!rst_n_q | zero_counters) begin
         event_count[i] <= '0;
         low_full[i] <= 1'b0;
       end else begin
@@ -333,6 +345,7 @@
   // writing, because the read at the first edge then missed that write. The carries out of the
   // low half for both steps are found at the first edge too.
   logic                            command_sent_q;
+  logic                            command_zeroed_q;
   logic [DRIVE_W-1:0]              command_drive_q;
   logic [31:0]                     command_count_q;
   logic                            command_twice_q;
@@ -354,8 +367,10 @@
   always_ff @(posedge core_clk) begin
     if (!rst_n_q) begin
       command_sent_q <= 1'b0;
+      command_zeroed_q <= 1'b0;
     end else begin
       command_sent_q <= command_sent;
+      command_zeroed_q <= zero_counters;
     end
   end
 
@@ -369,13 +384,20 @@
 
   assign command_carry = command_twice_q ? carry_two_q : carry_one_q;
 
+  // A command whose count was read at the zeroing edge carries the old count and old carries,
+  // so it is written back as 1. Its twice flag is ignored because the command ahead of it was
+  // written back at the zeroing edge and lost there.
   for (genvar d = 0; d < NUM_DRIVES; d++) begin : g_drive_count
     always_ff @(posedge core_clk) begin
-      if (!rst_n_q) begin
+      if (!rst_n_q | zero_counters) begin
         drive_commands[d] <= '0;
       end else if (command_sent_q & (command_drive_q == DRIVE_W'(d))) begin
-        drive_commands[d][15:0] <= command_count_q[15:0] + {14'd0, command_twice_q, ~command_twice_q};
-        drive_commands[d][31:16] <= command_count_q[31:16] + {15'd0, command_carry};
+        if (command_zeroed_q) begin
+          drive_commands[d] <= 32'd1;
+        end else begin
+          drive_commands[d][15:0] <= command_count_q[15:0] + {14'd0, command_twice_q, ~command_twice_q};
+          drive_commands[d][31:16] <= command_count_q[31:16] + {15'd0, command_carry};
+        end
       end
     end
   end
