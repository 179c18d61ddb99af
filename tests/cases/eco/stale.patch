Bad input of make eco-src: the event log's hunk of the release 1.4 patch, written against a word_valid line that
the sources do not have, so the hunk must be rejected.

diff -uN a/rtl/lsr_event_log.sv b/rtl/lsr_event_log.sv
--- a/rtl/lsr_event_log.sv
+++ b/rtl/lsr_event_log.sv
@@ -36,7 +36,7 @@
     if (rst) begin
       word_valid <= 1'b0;
     end else begin
-      word_valid <= |ev_class & armed;
+      word_valid <= |ev_class & armed & ~log_hold;
     end
   end
 
