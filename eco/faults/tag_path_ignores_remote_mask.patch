A deliberate test bug for the fault runs of sign-off: the tag path
corrects only the remote ID itself and ignores the remote mask.

--- a/build/eco1/src/rtl/tsync_tag_path.sv
+++ b/build/eco1/src/rtl/tsync_tag_path.sv
@@ -80,7 +80,7 @@
   // Stage 2, corrected time
   // ----------------------------------------------------------------
 
-  assign remote = stage1_valid && (((stage1_source ^ remote_source) & remote_mask) == 6'd0);
+  assign remote = stage1_valid && (stage1_source == remote_source);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
