A deliberate test bug for the fault runs of sign-off: the binner matches
the remote side by equal IDs and ignores the remote mask.

--- a/build/eco1/src/rtl/tsync_binner.sv
+++ b/build/eco1/src/rtl/tsync_binner.sv
@@ -133,7 +133,7 @@
   // ----------------------------------------------------------------
 
   assign local_hit  = (((tag_source ^ local_source) & local_mask) == 6'd0);
-  assign remote_hit = (((tag_source ^ remote_source) & remote_mask) == 6'd0);
+  assign remote_hit = (tag_source == remote_source);
   assign tag_match  = tag_valid && (local_hit || remote_hit);
 
   assign bin = 11'(tag_time >> current_k) & (current_small ? 11'h0ff : 11'h7ff);
