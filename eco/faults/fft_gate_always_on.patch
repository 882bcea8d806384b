A deliberate test bug for the fault runs of sign-off, in the release 1.1 copy:
the FFT clock gate is held enabled, so the datapath clock runs while the
engine is idle. No port shows it; the internal-net checks must catch it.

--- a/build/eco1/src/rtl/tsync_fft.sv
+++ b/build/eco1/src/rtl/tsync_fft.sv
@@ -48,7 +48,7 @@
 
   tsync_clock_gate u_clock_gate (
     .clk       (clk),
-    .enable    (busy),
+    .enable    (1'b1),
     .scan_en   (scan_en),
     .gated_clk (gated_clk)
   );
