A deliberate test bug for the fault runs of sign-off: a tag that matches
both sides increments only the local count of its bin.

--- a/build/eco1/src/rtl/tsync_binner.sv
+++ b/build/eco1/src/rtl/tsync_binner.sv
@@ -138,7 +138,7 @@
 
   assign bin = 11'(tag_time >> current_k) & (current_small ? 11'h0ff : 11'h7ff);
 
-  assign tag_entry = {window_bank, bin, local_hit, remote_hit};
+  assign tag_entry = {window_bank, bin, local_hit, remote_hit && !local_hit};
 
   // ----------------------------------------------------------------
   // Input FIFO
