--- a/model/block.py
+++ b/model/block.py
@@ -282,7 +282,7 @@
             return []
         if opcode == ABORT:
             if self.state == ABORTING:
-                return []
+                return [refused_word(opcode, REASON_ABORT)]
             words = []
             if self.state == CAPTURING:
                 words.append(capture_end_word(aborted=True))
