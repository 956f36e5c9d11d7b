--- a/rtl/cmd_decoder.sv
+++ b/rtl/cmd_decoder.sv
@@ -100,6 +100,7 @@
   logic [7:0]  read_address;
   logic        read_hit;
   logic [15:0] read_value;
+  logic        abort_refused;
 
   // ====================================================================
   // Port flops
@@ -213,6 +214,7 @@
         end
         OP_ABORT: begin
           abort_command = !abort_open;
+          answer_word   = {2'b11, CODE_CMD_REFUSED, opcode, busy_reason, 16'd0};
         end
         OP_LANE_RESET: begin
           lane_reset_command = command_word[3:0];
@@ -304,6 +306,11 @@
     end
   end
 
+  // An ABORT decoded while the abort is open is refused. Its word takes
+  // the event slot ahead of every event, so the answer push of the other
+  // commands gains no gate.
+  assign abort_refused = accepted && opcode == OP_ABORT && abort_open;
+
   // ====================================================================
   // Status queue
   // ====================================================================
@@ -322,7 +329,9 @@
     event_push        = 1'b0;
     event_word        = {2'b11, CODE_ABORT_DONE, 24'd0};
     if (!answer_push && (3'd4 - queue_count) > {2'b00, ready_copy}) begin
-      if (capture_end_request) begin
+      if (abort_refused) begin
+        event_push = 1'b1;
+      end else if (capture_end_request) begin
         capture_end_grant = 1'b1;
         event_push        = 1'b1;
         event_word        = {2'b11, CODE_CAPTURE_END, capture_end_detail};
@@ -338,7 +347,7 @@
   end
 
   assign queue_push = answer_push || event_push;
-  assign queue_word = answer_push ? answer_word : event_word;
+  assign queue_word = (answer_push || abort_refused) ? answer_word : event_word;
   assign queue_pop  = status_pop && queue_count != 3'd0;
 
   for (genvar e = 0; e < 4; e++) begin : g_entry
