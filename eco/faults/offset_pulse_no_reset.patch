A deliberate test bug for the fault runs of sign-off, in the release 1.1 copy:
the offset write pulse of the register file loses its reset, so it can
stay up while the core is in reset. The internal-net checks must catch it.

--- a/build/eco1/src/rtl/tsync_regs.sv
+++ b/build/eco1/src/rtl/tsync_regs.sv
@@ -412,19 +412,21 @@
       restart           <= 1'b0;
       config_change     <= 1'b0;
       counts_clear      <= 1'b0;
-      ring_offset_write <= 1'b0;
       ring_drift_write  <= 1'b0;
       twiddle_write     <= 1'b0;
     end else begin
       restart           <= control_write && cross_wdata[1];
       config_change     <= source_write || acquire_write || track_write || offset_high_write || drift_write;
       counts_clear      <= counts_write;
-      ring_offset_write <= offset_high_write;
       ring_drift_write  <= drift_write;
       twiddle_write     <= twiddle_data_write;
     end
   end
 
+  always_ff @(posedge clk) begin
+    ring_offset_write <= offset_high_write;
+  end
+
   assign ring_offset_value = {write_data, offset_low_stage};
   assign ring_drift_value  = write_data;
   assign twiddle_data      = write_data;
