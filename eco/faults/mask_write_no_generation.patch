A deliberate test bug for the fault runs of sign-off: a SOURCE write
that changes only the masks starts no generation. A write of the value
already held still starts one.

--- a/build/eco1/src/rtl/tsync_regs.sv
+++ b/build/eco1/src/rtl/tsync_regs.sv
@@ -417,7 +417,9 @@
       twiddle_write     <= 1'b0;
     end else begin
       restart           <= control_write && cross_wdata[1];
-      config_change     <= source_write || acquire_write || track_write || offset_high_write || drift_write;
+      config_change     <= (source_write && !(cross_wdata[13:0] == {2'd0, remote_source, 2'd0, local_source}
+                                           && cross_wdata[29:16] != {remote_mask, 2'd0, local_mask}))
+                           || acquire_write || track_write || offset_high_write || drift_write;
       counts_clear      <= counts_write;
       ring_offset_write <= offset_high_write;
       ring_drift_write  <= drift_write;
