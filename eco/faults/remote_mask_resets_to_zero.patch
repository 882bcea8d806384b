A deliberate test bug for the fault runs of sign-off: the remote mask
resets to 0 instead of 0x3F.

--- a/build/eco1/src/rtl/tsync_regs.sv
+++ b/build/eco1/src/rtl/tsync_regs.sv
@@ -331,7 +331,7 @@
       local_source  <= 6'd0;
       remote_source <= 6'd1;
       local_mask    <= 6'h3f;
-      remote_mask   <= 6'h3f;
+      remote_mask   <= 6'h00;
     end else if (source_write) begin
       local_source  <= cross_wdata[5:0];
       remote_source <= cross_wdata[13:8];
