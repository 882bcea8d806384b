A deliberate test bug for the fault runs of sign-off: the binner matches
the local side by equal IDs and ignores the local mask.

--- a/build/eco1/src/rtl/tsync_binner.sv
+++ b/build/eco1/src/rtl/tsync_binner.sv
@@ -132,7 +132,7 @@
   // Tag match and bin index
   // ----------------------------------------------------------------
 
-  assign local_hit  = (((tag_source ^ local_source) & local_mask) == 6'd0);
+  assign local_hit  = (tag_source == local_source);
   assign remote_hit = (((tag_source ^ remote_source) & remote_mask) == 6'd0);
   assign tag_match  = tag_valid && (local_hit || remote_hit);
 
