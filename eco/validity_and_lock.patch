diff -ruN a/rtl/tsync_fft.sv b/rtl/tsync_fft.sv
--- a/rtl/tsync_fft.sv	2026-12-27 22:12:13.190087692 +0000
+++ b/rtl/tsync_fft.sv	2026-12-27 23:53:43.134551283 +0000
@@ -291,6 +291,7 @@
     .start             (peak_start),
     .small_window      (result_small),
     .valid_shift       (valid_shift),
+    .mean              (result_mean),
     .sample_valid      (peak_sample),
     .sample_position_a (write_position_a),
     .sample_position_b (write_position_b),
diff -ruN a/rtl/tsync_peak.sv b/rtl/tsync_peak.sv
--- a/rtl/tsync_peak.sv	2026-12-27 22:12:13.190491750 +0000
+++ b/rtl/tsync_peak.sv	2026-12-27 23:53:39.865617580 +0000
@@ -12,6 +12,7 @@
   input  logic                   start,
   input  logic                   small_window,
   input  logic [2:0]             valid_shift,
+  input  logic [31:0]            mean,
 
   input  logic [LANES-1:0]       sample_valid,
   input  logic [LANES-1:0][10:0] sample_position_a,
@@ -168,7 +169,9 @@
 
   assign scaled_peak = small_window ? (34'(best_value) << 8) : (34'(best_value) << 11);
   assign scaled_sum  = 34'(best_sum) << valid_shift;
-  assign next_valid  = !best_value[15] && best_value != 16'd0 && scaled_peak > scaled_sum;
+  // With one histogram empty, MEAN is 0 and the correlation holds only
+  // twiddle residue scaled up by the separation pass, so it is never valid.
+  assign next_valid  = !best_value[15] && best_value != 16'd0 && scaled_peak > scaled_sum && mean != '0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/tsync_track.sv b/rtl/tsync_track.sv
--- a/rtl/tsync_track.sv	2026-12-27 22:12:13.191007134 +0000
+++ b/rtl/tsync_track.sv	2026-12-27 23:53:39.865239996 +0000
@@ -43,6 +43,7 @@
 
   logic                         register_event;
   logic                         accept;
+  logic                         tracking_next;
   logic                         update;
   logic                         enter_tracking;
   logic                         lose_lock;
@@ -211,7 +212,7 @@
   assign update            = apply_valid && !register_event;
   assign invalid_next      = invalid_count + 4'd1;
   assign enter_tracking    = update && !tracking && apply_peak_valid;
-  assign lose_lock         = update && tracking && !apply_peak_valid && (invalid_next == loss_count);
+  assign lose_lock         = update && tracking && !apply_peak_valid && (invalid_next >= loss_count);
   assign generation_change = register_event || enter_tracking || lose_lock;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -220,7 +221,6 @@
       generation     <= '0;
       new_generation <= 1'b0;
       invalid_count  <= '0;
-      locked         <= 1'b0;
     end else begin
       new_generation <= generation_change;
       if (generation_change) begin
@@ -230,20 +230,30 @@
       if (restart) begin
         tracking      <= 1'b0;
         invalid_count <= '0;
-        locked        <= 1'b0;
       end else if (update && apply_peak_valid) begin
         tracking      <= 1'b1;
         invalid_count <= '0;
-        locked        <= 1'b1;
       end else if (lose_lock) begin
         tracking      <= 1'b0;
         invalid_count <= '0;
-        locked        <= 1'b0;
       end else if (update && tracking) begin
         invalid_count <= invalid_next;
-        locked        <= 1'b0;
       end
     end
   end
 
+  // locked is the next tracking bit and the next PEAK valid bit, so an
+  // accepted invalid result clears it also when its update is dropped
+  assign tracking_next = !restart && ((update && apply_peak_valid) || (tracking && !lose_lock));
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      locked <= 1'b0;
+    end else if (accept && !generation_change) begin
+      locked <= tracking_next && result_peak_valid;
+    end else if (restart || (update && apply_peak_valid) || lose_lock) begin
+      locked <= tracking_next && status_peak_valid;
+    end
+  end
+
 endmodule
--- a/model/tsync_model.py	2026-12-27 22:12:13.211348043 +0000
+++ b/model/tsync_model.py	2026-12-27 22:12:24.660371770 +0000
@@ -333,6 +333,8 @@
     x, u, mean = separate(x)
     x, s_inverse = inverse(x, table)
     index, level, sum_abs, valid = peak_search(x, valid_shift)
+    # An empty histogram has a zero total, so the mean is 0 and the result invalid.
+    valid = valid and mean != 0
     exponent = _check_signed("exponent", sum(s_forward) - u + sum(s_inverse), 8)
     return dict(index=index, level=level, exponent=exponent, sum_abs=sum_abs,
                 mean=mean, valid=valid, u=u, s_forward=s_forward,
