Bad input of make eco-src: the event log's word_valid hunk of the release 1.4 patch with its line numbers 16
lines early, so it applies only at an offset, which eco-src must refuse.

diff -uN a/rtl/lsr_event_log.sv b/rtl/lsr_event_log.sv
--- a/rtl/lsr_event_log.sv
+++ b/rtl/lsr_event_log.sv
@@ -20,7 +20,7 @@
     if (rst) begin
       word_valid <= 1'b0;
     end else begin
-      word_valid <= |ev_class;
+      word_valid <= |ev_class & ~log_hold;
     end
   end
 
