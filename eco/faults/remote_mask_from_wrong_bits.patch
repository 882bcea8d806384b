A deliberate test bug for the fault runs of sign-off: the remote mask is
written from bits 31:26 of SOURCE instead of bits 29:24.

--- a/build/eco1/src/rtl/tsync_regs.sv
+++ b/build/eco1/src/rtl/tsync_regs.sv
@@ -336,7 +336,7 @@
       local_source  <= cross_wdata[5:0];
       remote_source <= cross_wdata[13:8];
       local_mask    <= cross_wdata[21:16];
-      remote_mask   <= cross_wdata[29:24];
+      remote_mask   <= cross_wdata[31:26];
     end
   end
 
