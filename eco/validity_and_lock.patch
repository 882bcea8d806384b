diff -ruN a/rtl/tsync_track.sv b/rtl/tsync_track.sv
--- a/rtl/tsync_track.sv	2026-12-27 22:12:13.191007134 +0000
+++ b/rtl/tsync_track.sv	2026-12-27 23:29:25.695951212 +0000
@@ -43,6 +43,8 @@
 
   logic                         register_event;
   logic                         accept;
+  logic                         result_judged;
+  logic                         tracking_next;
   logic                         update;
   logic                         enter_tracking;
   logic                         lose_lock;
@@ -90,6 +92,10 @@
   assign register_event = restart | config_change;
   assign accept         = result_valid && (result_generation == generation) && !register_event;
 
+  // A result is valid only with both histograms non-empty: MEAN, the product
+  // of the two totals at position 0, is 0 exactly when either total is 0.
+  assign result_judged  = result_peak_valid && (result_mean != '0);
+
   // Signed bin offset, p = index or index - N
   assign signed_index = result_small ? 12'(signed'(result_index[7:0])) : 12'(signed'(result_index[10:0]));
 
@@ -108,7 +114,7 @@
       status_generation <= '0;
     end else if (accept && !generation_change) begin
       status_index      <= result_index;
-      status_peak_valid <= result_peak_valid;
+      status_peak_valid <= result_judged;
       status_exponent   <= result_exponent;
       status_level      <= result_level;
       status_sum        <= result_sum;
@@ -146,7 +152,7 @@
   // ----------------------------------------------------------------
 
   always_ff @(posedge clk) begin
-    capture_peak_valid <= result_peak_valid;
+    capture_peak_valid <= result_judged;
     capture_error      <= signed_index;
     capture_k          <= result_k;
   end
@@ -211,7 +217,7 @@
   assign update            = apply_valid && !register_event;
   assign invalid_next      = invalid_count + 4'd1;
   assign enter_tracking    = update && !tracking && apply_peak_valid;
-  assign lose_lock         = update && tracking && !apply_peak_valid && (invalid_next == loss_count);
+  assign lose_lock         = update && tracking && !apply_peak_valid && (invalid_next >= loss_count);
   assign generation_change = register_event || enter_tracking || lose_lock;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -220,7 +226,6 @@
       generation     <= '0;
       new_generation <= 1'b0;
       invalid_count  <= '0;
-      locked         <= 1'b0;
     end else begin
       new_generation <= generation_change;
       if (generation_change) begin
@@ -230,20 +235,30 @@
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
+      locked <= tracking_next && result_judged;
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
