--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -61,6 +61,7 @@
 OP_SCAN = 0x11
 OP_FILL = 0x12
 OP_WAIT_LAST = 0x13
+OP_RELEASE = 0x20
 
 READY_HIGH = 0
 READY_RANDOM = 1
@@ -844,11 +845,173 @@
     case.command(model.status())
     case.start(0x8000, 0)
     case.finish_pass()
+    check_second_abort(case)
     case.end()
     return case
 
 
 # ----------------------------------------------------------------------
+# ABORT in the abort state
+# ----------------------------------------------------------------------
+
+ABORT_STREAM = 24
+LANE_RESET_STREAM = 40
+UNUSED_ADDRESS = 0x13
+
+# The capture ends about 7,790 cycles after ARM.
+CAPTURE_END_WAIT = 7700
+CAPTURE_END_STREAM = 200
+
+
+def command_deferred(case, word, at_once=False):
+    """Sends the command and returns its words unexpected, for the caller to place."""
+    answers = case.block.command(word)
+    case.op(OP_CMD, CMD_AT_ONCE if at_once else 0, 0, word)
+    return answers
+
+
+def check_second_abort(case):
+    abort = model.abort()
+
+    # pass aborted while every engine holds its last words at the stopped
+    # result link, second ABORT before they drain
+    case.start(0x000F, 0, options=report_abort_options(range(4), REPORT_ABORTS))
+    case.wait(REPORT_STALL)
+    case.ready(READY_LOW)
+    case.wait(300)
+    case.command(abort)
+    case.wait(100)
+    case.command(abort)
+    case.wait(200)
+    case.ready(READY_HIGH)
+    case.finish_abort()
+
+    # PASS_DONE in the status queue behind three STATUS answers
+    case.start(0x0100, 0)
+    case.ready(READY_HOLD_LAST)
+    case.op(OP_WAIT_LAST)
+    for _ in range(3):
+        case.command(model.status())
+    case.expect(case.block.pass_done())
+    case.ready(READY_ONE)
+    case.wait(20)
+    case.command(abort)
+    case.command(abort, at_once=True)
+    case.expect(case.block.abort_done())
+    case.wait(100)
+    case.ready(READY_HIGH)
+    case.sync()
+    case.block.done_accepted()
+
+    # commands decoded in cycles n, n+1 and n+2 of the ABORT_DONE handshake
+    groups = ((abort, abort, abort),
+              (model.arm(), model.start(0xFFFF), abort),
+              (model.start(0x0001), model.arm(), model.status()))
+    case.ready(READY_HOLD_DONE)
+    case.command(abort)
+    for first, second, third in groups:
+        case.expect(case.block.abort_done())
+        case.op(OP_WAIT_PENDING, model.ABORT_DONE)
+        case.op(OP_RELEASE)
+        case.command(first)
+        case.command(second, at_once=True)
+        case.block.done_accepted()
+        case.command(third, at_once=True)
+    case.ready(READY_HIGH)
+    case.sync()
+
+    # ABORT_DONE in the status queue behind three STATUS answers
+    case.ready(READY_LOW)
+    for _ in range(3):
+        case.command(model.status())
+    case.command(abort)
+    case.expect(case.block.abort_done())
+    case.wait(100)
+    case.command(abort)
+    case.ready(READY_HIGH)
+    case.sync()
+    case.block.done_accepted()
+
+    # ABORT in every cycle of an idle abort, ABORT_DONE held back
+    case.command(abort)
+    for _ in range(ABORT_STREAM):
+        case.command(abort, at_once=True)
+    case.finish_abort()
+
+    # Aborted capture, second ABORT in the next cycle. CAPTURE_END would
+    # enter in the refusal's decode cycle, so it follows the refusal.
+    case.arm()
+    case.wait(2000)
+    capture_end = command_deferred(case, abort)
+    case.command(abort, at_once=True)
+    for word in capture_end:
+        case.expect(word)
+    case.finish_abort()
+
+    # aborted capture, second ABORT after CAPTURE_END entered
+    case.arm()
+    case.wait(2000)
+    case.command(abort)
+    case.wait(1)
+    case.command(abort)
+    case.finish_abort()
+
+    # Capture complete, its CAPTURE_END held back by a STATUS in every
+    # cycle. The ABORT decoded while it waits marks it ABORTED, and it
+    # enters in that cycle, ahead of the second ABORT's refusal.
+    case.arm()
+    case.wait(CAPTURE_END_WAIT)
+    case.command(model.status())
+    for _ in range(CAPTURE_END_STREAM):
+        case.command(model.status(), at_once=True)
+    case.command(abort, at_once=True)
+    case.command(abort, at_once=True)
+    case.finish_abort()
+
+    # Aborted capture with the result link stopped. Two STATUS answers
+    # wait in the queue, CAPTURE_END takes the third entry in the cycle
+    # in which the second ABORT is accepted, and its refusal the fourth.
+    case.arm()
+    case.wait(2000)
+    case.ready(READY_LOW)
+    for _ in range(3):
+        case.command(model.status())
+    case.wait(10)
+    case.command(model.status())
+    case.command(model.status(), at_once=True)
+    capture_end = command_deferred(case, abort, at_once=True)
+    case.command(model.cfg_write(UNUSED_ADDRESS, 0), at_once=True)
+    for word in capture_end:
+        case.expect(word)
+    case.command(abort, at_once=True)
+    case.expect(case.block.abort_done())
+    case.wait(100)
+    case.ready(READY_HIGH)
+    case.sync()
+    case.block.done_accepted()
+
+    # ABORT in every cycle across a lane reset, STATUS before and after
+    case.command(abort)
+    case.command(model.lane_reset(0x2), at_once=True)
+    command_deferred(case, model.status(), at_once=True)
+    case.expect(case.block.status_word(in_reset=0x2))
+    for _ in range(LANE_RESET_STREAM):
+        case.command(abort, at_once=True)
+    case.command(model.status(), at_once=True)
+    case.finish_abort()
+
+    # ABORT held across a core reset that ends an open abort
+    case.ready(READY_HOLD_DONE)
+    case.command(abort)
+    case.op(OP_WAIT_PENDING, model.ABORT_DONE)
+    case.reset(2, held=abort)
+    case.ready(READY_HIGH)
+    case.command(abort, at_once=True)
+    case.finish_abort()
+    case.poll()
+
+
+# ----------------------------------------------------------------------
 # Read-back
 # ----------------------------------------------------------------------
 
--- a/tb/pielinen_sre_tb.sv
+++ b/tb/pielinen_sre_tb.sv
@@ -41,6 +41,7 @@
   localparam logic [7:0] OP_SCAN         = 8'h11;
   localparam logic [7:0] OP_FILL         = 8'h12;
   localparam logic [7:0] OP_WAIT_LAST    = 8'h13;
+  localparam logic [7:0] OP_RELEASE      = 8'h20;
 
   localparam int READY_HIGH      = 0;
   localparam int READY_RANDOM    = 1;
@@ -49,6 +50,7 @@
   localparam int READY_HOLD_DONE = 4;
   localparam int READY_ONE       = 5;
   localparam int READY_HOLD_LAST = 6;
+  localparam int READY_RELEASE   = 16;
 
   localparam logic [31:0] STATUS_COMMAND = 32'h7000_0000;
 
@@ -227,6 +229,14 @@
         ready_mode = READY_LOW;
       end
       READY_HOLD_LAST: res_ready = !(res_valid === 1'b1 && ends_pass(res_data));
+      READY_RELEASE: begin
+        if (release_due()) begin
+          res_ready = 1'b1;
+          ready_mode = READY_HOLD_DONE;
+        end else begin
+          res_ready = !(res_valid && done_word(res_data));
+        end
+      end
       default: res_ready = 1'b0;
     endcase
   end
@@ -602,6 +612,24 @@
   end
 
   // --------------------------------------------------------------------
+  // Release of a held PASS_DONE or ABORT_DONE
+  // --------------------------------------------------------------------
+
+  // The held word is accepted in the cycle after the next command, so
+  // that command is decoded in the cycle of the word's handshake.
+  int release_mark = 0;
+
+  function automatic bit release_due();
+    if (commands_accepted == release_mark) begin
+      return 1'b0;
+    end
+    if (!(res_valid === 1'b1 && done_word(res_data))) begin
+      fail($sformatf("no PASS_DONE or ABORT_DONE held when command %0d was accepted", commands_accepted));
+    end
+    return 1'b1;
+  endfunction
+
+  // --------------------------------------------------------------------
   // Script
   // --------------------------------------------------------------------
 
@@ -886,6 +914,10 @@
         OP_FLOOD: flood_status(value);
         OP_FILL: fill_queue(value, int'(extent));
         OP_WAIT_LAST: wait_last();
+        OP_RELEASE: begin
+          release_mark = commands_accepted;
+          ready_mode = READY_RELEASE;
+        end
         OP_SCAN: scan_mode = selector[0];
         OP_STREAM: begin
           lane_base = selector[0] ? 4 * 2048 : 0;
@@ -904,8 +936,8 @@
       lane_stopped[lane] = 1'b0;
     end
     #0;
-    folder = {"tests/cases/", test_name};
-    $readmemh("tests/cases/lanes.hex", lane_memory);
+    folder = {"build/eco2/src/tests/cases/", test_name};
+    $readmemh("build/eco2/src/tests/cases/lanes.hex", lane_memory);
     $readmemh({folder, "/script.hex"}, script_memory);
     $readmemh({folder, "/status.hex"}, status_memory);
     $readmemh({folder, "/tracks.hex"}, track_memory);
