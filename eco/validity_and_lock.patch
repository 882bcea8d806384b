diff -ruN -x '*.hex' -x __pycache__ -x '*.pyc' -x .pytest_cache a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -69,7 +69,8 @@
       "+test=reset_ring +cases=tests/cases/",
       "+test=reset_both +cases=tests/cases/",
       "+test=masks +cases=tests/cases/",
-      "+test=masks_workload +cases=tests/cases/"
+      "+test=masks_workload +cases=tests/cases/",
+      "+test=invalid +cases=tests/cases/"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN -x '*.hex' -x __pycache__ -x '*.pyc' -x .pytest_cache a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -175,6 +175,29 @@
     assert model.peak_search([(0, 0)] * 4, 0) == (0, 0, 0, False)
 
 
+# A window with tags of one source only correlates to zero. Rounding still
+# leaves a peak that passes the peak test, and MEAN, the product of the two
+# totals, makes the result invalid. The testbench expects these words.
+@pytest.mark.parametrize("n, side, words", [
+    (2048, 0, (0, 8720, -7, 131206)),
+    (2048, 1, (256, 6448, -7, 131206)),
+    (256, 0, (128, 4992, -9, 23720)),
+])
+def test_one_side_invalid(n, side, words):
+    counts = [[0] * n, [0] * n]
+    counts[side][100] = 1
+    result = model.correlate(counts[0], counts[1], TABLE, 3)
+    assert (result["index"], result["level"], result["exponent"], result["sum_abs"]) == words
+    assert result["level"] * n > result["sum_abs"] << 3
+    assert result["mean"] == 0 and not result["valid"]
+
+
+def test_no_tags_invalid():
+    result = model.correlate([0] * 256, [0] * 256, TABLE, 3)
+    assert (result["index"], result["level"], result["exponent"], result["sum_abs"]) == (0, 0, 0, 0)
+    assert result["mean"] == 0 and not result["valid"]
+
+
 # -- Bank hash -------------------------------------------------------
 
 def distinct_banks(positions):
@@ -383,6 +406,18 @@
     assert state.generation == 0 and state.mode == "acquisition"
 
 
+def test_loss_count_lowered():
+    state = tracking_state()
+    for count in range(1, 4):
+        update = model.track_update(state, dict(index=0, valid=False), True, 8,
+                                    model.TrackConfig(loss_count=15))
+        state = update.state
+        assert state.invalid_count == count and state.mode == "tracking"
+    update = model.track_update(state, dict(index=0, valid=False), True, 8,
+                                model.TrackConfig(loss_count=2))
+    assert update.new_generation and update.state.mode == "acquisition"
+
+
 # -- Register rules --------------------------------------------------
 
 def test_config_rules():
diff -ruN -x '*.hex' -x __pycache__ -x '*.pyc' -x .pytest_cache a/model/tsync_model.py b/model/tsync_model.py
--- a/model/tsync_model.py
+++ b/model/tsync_model.py
@@ -333,6 +333,8 @@
     x, u, mean = separate(x)
     x, s_inverse = inverse(x, table)
     index, level, sum_abs, valid = peak_search(x, valid_shift)
+    # An empty histogram has a zero total, so the mean is 0 and the result invalid.
+    valid = valid and mean != 0
     exponent = _check_signed("exponent", sum(s_forward) - u + sum(s_inverse), 8)
     return dict(index=index, level=level, exponent=exponent, sum_abs=sum_abs,
                 mean=mean, valid=valid, u=u, s_forward=s_forward,
diff -ruN -x '*.hex' -x __pycache__ -x '*.pyc' -x .pytest_cache a/rtl/tsync_fft.sv b/rtl/tsync_fft.sv
--- a/rtl/tsync_fft.sv
+++ b/rtl/tsync_fft.sv
@@ -291,6 +291,7 @@
     .start             (peak_start),
     .small_window      (result_small),
     .valid_shift       (valid_shift),
+    .mean              (result_mean),
     .sample_valid      (peak_sample),
     .sample_position_a (write_position_a),
     .sample_position_b (write_position_b),
diff -ruN -x '*.hex' -x __pycache__ -x '*.pyc' -x .pytest_cache a/rtl/tsync_peak.sv b/rtl/tsync_peak.sv
--- a/rtl/tsync_peak.sv
+++ b/rtl/tsync_peak.sv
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
diff -ruN -x '*.hex' -x __pycache__ -x '*.pyc' -x .pytest_cache a/rtl/tsync_track.sv b/rtl/tsync_track.sv
--- a/rtl/tsync_track.sv
+++ b/rtl/tsync_track.sv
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
diff -ruN -x '*.hex' -x __pycache__ -x '*.pyc' -x .pytest_cache a/tb/tsync_tb.sv b/tb/tsync_tb.sv
--- a/tb/tsync_tb.sv
+++ b/tb/tsync_tb.sv
@@ -22,6 +22,11 @@
   localparam int  FIRST_WINDOW      = 514;
   localparam int  BANK_CLEAR        = 512;
   localparam int  ACQUIRE_WINDOW    = LANES == 1 ? 1 << 15 : 1 << 14;
+  localparam int  TRACK_WINDOW      = LANES == 1 ? 1 << 12 : 1 << 11;
+
+  // cycles from window close to offset update, 5 after result_valid
+  localparam int  ACQUIRE_CYCLES    = LANES == 1 ? 24_275 : 13_011;
+  localparam int  TRACK_CYCLES      = LANES == 1 ? 2_403 : 1_379;
 
   // registers
   localparam logic [6:0] ID              = 7'h00;
@@ -48,6 +53,7 @@
   localparam logic [31:0] ACQUIRE_RESET = LANES == 1 ? 32'h0000_0F0E : 32'h0000_0E0E;
   localparam logic [31:0] TRACK_RESET   = LANES == 1 ? 32'h0000_0C08 : 32'h0000_0B08;
   localparam logic [31:0] LOOP_RESET    = 32'h0403_0A02;
+  localparam logic [31:0] STATUS_MASK   = 32'h0000_FF07;
 
   // ring status codes
   localparam logic [7:0] DONE     = 8'h01;
@@ -160,10 +166,12 @@
   int    max_errors = 30;
   int    tags_checked = 0;
   string test_name = "workload";
+  string section = "";
   bit    print_figures = 0;
 
   function automatic void fail(string text);
     errors++;
+    if (section != "") text = {section, ": ", text};
     if (errors <= max_errors) $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
   endfunction
 
@@ -197,6 +205,7 @@
     logic        moving;
     logic [47:0] time_new;
     logic        probe;
+    logic        watched;
     logic        in_case;
     logic [31:0] rel;
   } tag_t;
@@ -302,6 +311,18 @@
   longint      every_from = -1;
   longint      every_to = -1;
 
+  // single tags at chosen cycles
+  tag_t        planned [longint];
+
+  // a local tag every four cycles, its remote partner two cycles later
+  longint      paired_from = -1;
+  longint      paired_to = -1;
+  logic [47:0] paired_gap = 0;
+  logic [47:0] paired_local = 0;
+
+  // corrections of watched tags, by west-port cycle
+  logic [47:0] corrections [longint];
+
   // probe for the anchor of a case
   bit          probe_request = 0;
   longint      probe_cycle = 0;
@@ -392,6 +413,7 @@
             probe_reading = tag_out_time - stage[4].time_in;
             probe_seen    = 1;
           end
+          if (stage[4].watched) corrections[longint'(stage[4].rel)] = tag_out_time - stage[4].time_in;
           if (stage[4].in_case) ok_at[longint'(stage[4].rel)] = 1;
           tags_checked++;
         end
@@ -424,6 +446,22 @@
       probe_request = 0;
       probe_sent    = cycle;
     end
+    if (!next.valid && planned.exists(cycle)) begin
+      next = planned[cycle];
+      planned.delete(cycle);
+    end
+    if (!next.valid && cycle >= paired_from && cycle < paired_to) begin
+      if ((cycle - paired_from) % 4 == 0) begin
+        paired_local = 48'd1_000_000_000 + 48'(cycle) * 48'd8_700 + 48'($urandom % (1 << 22));
+        next.valid   = 1;
+        next.source  = 0;
+        next.time_in = paired_local;
+      end else if ((cycle - paired_from) % 4 == 2) begin
+        next.valid   = 1;
+        next.source  = 1;
+        next.time_in = paired_local - paired_gap;
+      end
+    end
     if (!next.valid && pattern.size() > 0) begin
       int source;
       source = pattern.pop_front();
@@ -1557,6 +1595,295 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Invalid results
+  // ------------------------------------------------------------------
+
+  int crossing_delay = 0;
+
+  // bench cycle that the first clk_core rise after time t begins
+  function automatic longint rise_after(realtime t);
+    return cycle + longint'($floor((t - core_rise) / period_ns)) + 1;
+  endfunction
+
+  function automatic logic [47:0] bin_time(int bin, int k, int points);
+    return ((48'd7 * 48'(points) + 48'(bin)) << k) + (48'd1 << (k - 1));
+  endfunction
+
+  function automatic void plan_tag(longint at, logic [5:0] source, logic [47:0] time_in);
+    tag_t tag;
+    if (at <= cycle) fail($sformatf("tag planned for cycle %0d, already past", at));
+    tag          = '0;
+    tag.valid    = 1;
+    tag.source   = source;
+    tag.time_in  = time_in;
+    tag.time_out = time_in;
+    tag.known    = 1;
+    planned[at]  = tag;
+  endfunction
+
+  // Expected generations count from here, so that an earlier fault does
+  // not show again in every later read.
+  task automatic generation_from(int expected);
+    logic [31:0] data;
+    ring_read(STATUS, data);
+    generation_base = data[15:8] - 8'(expected);
+  endtask
+
+  task automatic expect_result(logic [31:0] peak, logic [31:0] level, logic [31:0] mean,
+                               logic [31:0] sum);
+    expect_read(PEAK, peak);
+    expect_read(LEVEL, level);
+    expect_read(MEAN, mean);
+    expect_read(SUM, sum);
+  endtask
+
+  // The register file writes in a fixed cycle after the first clk_core rise
+  // that follows the request point, because no edges of the two clocks meet
+  // in simulation. The delay is measured at the ports: a drift write of
+  // 1 ps per cycle in cycle C corrects a remote tag on the west pins in
+  // cycle t by t - C ps.
+  task automatic measure_crossing();
+    realtime request;
+    longint  first_rise;
+    longint  written;
+    longint  from;
+    bit      found;
+
+    corrections.delete();
+    @(negedge clk_ring);
+    request    = $realtime + 6.5 * RING_PERIOD_NS;
+    first_rise = rise_after(request);
+    from       = cycle + 2;
+    for (longint c = from; c < from + 90; c++) begin
+      tag_t tag;
+      tag         = '0;
+      tag.valid   = 1;
+      tag.source  = 1;
+      tag.time_in = 48'h0000_1000_0000;
+      tag.watched = 1;
+      tag.rel     = 32'(c);
+      planned[c]  = tag;
+    end
+    ring_write(DRIFT, 32'h0001_0000);
+    wait_cycle(from + 100);
+
+    found   = 0;
+    written = 0;
+    foreach (corrections[c]) begin
+      if (!found && corrections[c] != 0) begin
+        found   = 1;
+        written = c - longint'(corrections[c]);
+      end
+    end
+    if (!found || corrections.size() != 90) begin
+      fail($sformatf("drift write seen in %0d of 90 tags", found ? corrections.size() : 0));
+      return;
+    end
+    foreach (corrections[c]) begin
+      if (corrections[c] != (c > written ? 48'(c - written) : 48'd0)) begin
+        fail($sformatf("tag of cycle %0d corrected by %0d ps, drift written in cycle %0d",
+                       c, corrections[c], written));
+      end
+    end
+
+    // at most four clk_core cycles from the request point
+    crossing_delay = int'(written - first_rise);
+    if (crossing_delay < 1 || crossing_delay > 4) begin
+      fail($sformatf("ring write in cycle %0d, %0d cycles after the first rise past its request point",
+                     written, crossing_delay));
+    end
+  endtask
+
+  // The packet starts at the next falling clk_ring edge, so its request
+  // point is the rising edge 6.5 ring periods later.
+  task automatic timed_write(input logic [6:0] address, input logic [31:0] data,
+                             input longint earliest, input longint latest, output longint written);
+    realtime request;
+    do begin
+      @(negedge clk_ring);
+      request = $realtime + 6.5 * RING_PERIOD_NS;
+      written = rise_after(request) + crossing_delay;
+    end while (written < earliest);
+    if (written > latest) begin
+      fail($sformatf("no ring edge writes %02x in cycles %0d to %0d", address, earliest, latest));
+    end
+    ring_write(address, data);
+    if (u_ring.transfer_start > request + 0.01 || u_ring.transfer_start < request - 0.01) begin
+      fail($sformatf("request point at %0t, planned for %0t", u_ring.transfer_start, request));
+    end
+  endtask
+
+  // Core reset released so that a timed write can fall in cycles low to
+  // high after the release. Each cycle of delay moves the core's edges by
+  // 8.7 ns against the ring's 40 ns, so a fit comes within five cycles.
+  task automatic core_reset_for(longint low, longint high);
+    realtime earlier;
+    realtime last;
+    realtime request;
+
+    @(posedge clk_core);
+    #(period_ns * 0.3);
+    rst_core_n = 0;
+    source_defaults();
+    #(CORE_RESET_MIN_NS);
+    forever begin
+      @(negedge clk_core);
+      earlier = $realtime + period_ns * (real'(low - crossing_delay) - 1.5);
+      last    = $realtime + period_ns * (real'(high - crossing_delay) - 0.5);
+      request = ring_rise + RING_PERIOD_NS * $ceil((earlier - ring_rise) / RING_PERIOD_NS);
+      if (request < last) break;
+    end
+    rst_core_n   = 1;
+    core_release = cycle;
+  endtask
+
+  // Acquisition and tracking windows with a single tag of one source or none
+  // are invalid: MEAN, the product of the two totals, is 0. The expected
+  // words are those of the reference model.
+  task automatic check_empty_windows();
+    longint start;
+    longint result;
+    longint written;
+    logic [31:0] offset_low;
+    logic [31:0] offset_high;
+
+    section = "empty windows";
+    core_reset();
+    ring_write(CONTROL, 32'h0000_0001);
+    ring_write(LOOP, 32'h0203_0A02);
+
+    // local tag alone
+    start = core_release + FIRST_WINDOW;
+    plan_tag(start + 1000, 6'd0, bin_time(100, 14, 2048));
+    result = start + ACQUIRE_WINDOW + ACQUIRE_CYCLES - 5;
+    wait_cycle(result + 100);
+    expect_result(32'h00F9_0000, 8720, 0, 131_206);
+    expect_read(STATUS, 32'h0000_0001, STATUS_MASK);
+    expect_read(OFFSET_LOW, 0);
+    expect_read(OFFSET_HIGH, 0);
+
+    // remote tag alone, in a window opened by a restart
+    timed_write(CONTROL, 32'h0000_0003, cycle, cycle + 1000, written);
+    generation_from(1);
+    start = written + 2;
+    plan_tag(start + 1000, 6'd1, bin_time(100, 14, 2048));
+    result = start + ACQUIRE_WINDOW + ACQUIRE_CYCLES - 5;
+    wait_cycle(result + 100);
+    expect_result(32'h01F9_0100, 6448, 0, 131_206);
+    expect_read(STATUS, 32'h0000_0101, STATUS_MASK);
+    expect_read(OFFSET_LOW, 0);
+    expect_read(OFFSET_HIGH, 0);
+
+    // acquisition from pairs
+    timed_write(CONTROL, 32'h0000_0003, cycle, cycle + 1000, written);
+    generation_from(2);
+    start       = written + 2;
+    paired_gap  = 48'd3_212_000;
+    paired_from = start;
+    paired_to   = start + ACQUIRE_WINDOW - 8;
+    result      = start + ACQUIRE_WINDOW + ACQUIRE_CYCLES - 5;
+    plan_tag(result + 1000, 6'd0, bin_time(100, 8, 256));
+    wait_cycle(result + 100);
+    expect_read(PEAK, 32'h0200_1000, 32'hFF00_1000);
+    expect_read(STATUS, 32'h0000_0307, STATUS_MASK);
+    ring_read(OFFSET_LOW, offset_low);
+    ring_read(OFFSET_HIGH, offset_high);
+
+    // local tag alone in tracking: no update, one toward the loss count of 2
+    result += 6 + TRACK_WINDOW + TRACK_CYCLES - 5;
+    wait_cycle(result + 100);
+    expect_result(32'h03F7_0080, 4992, 0, 23_720);
+    expect_read(STATUS, 32'h0000_0303, STATUS_MASK);
+    expect_read(DRIFT, 0);
+    expect_read(OFFSET_LOW, offset_low);
+    expect_read(OFFSET_HIGH, offset_high);
+
+    // no tags: the second invalid result ends tracking
+    result += TRACK_WINDOW;
+    wait_cycle(result + 100);
+    expect_result(32'h0300_0000, 0, 0, 0);
+    expect_read(STATUS, 32'h0000_0401, STATUS_MASK);
+    expect_read(OFFSET_LOW, offset_low);
+    expect_read(OFFSET_HIGH, offset_high);
+    generation_base = 0;
+  endtask
+
+  // The first tracking window gets no tags. With its result_valid in cycle
+  // R, the register file writes DRIFT with the value held in R + 2 or
+  // R + 3, which drops the update but keeps the result, so locked clears.
+  // The window that the write opens is passed on to the next check.
+  task automatic check_dropped_update(output longint next_start);
+    longint start;
+    longint result;
+    longint track_result;
+    longint written;
+    int     rel;
+    logic [31:0] offset_low;
+    logic [31:0] offset_high;
+
+    section = "dropped update";
+    rel = FIRST_WINDOW + ACQUIRE_WINDOW + ACQUIRE_CYCLES + 1 + TRACK_WINDOW + TRACK_CYCLES - 5;
+    core_reset_for(rel + 2, rel + 3);
+    ring_write(CONTROL, 32'h0000_0001);
+    ring_write(LOOP, 32'h0F03_0A02);
+
+    start       = core_release + FIRST_WINDOW;
+    paired_gap  = 48'd3_212_000;
+    paired_from = start;
+    paired_to   = start + ACQUIRE_WINDOW - 8;
+    result      = start + ACQUIRE_WINDOW + ACQUIRE_CYCLES - 5;
+    wait_cycle(result + 100);
+    expect_read(STATUS, 32'h0000_0107, STATUS_MASK);
+    ring_read(OFFSET_LOW, offset_low);
+    ring_read(OFFSET_HIGH, offset_high);
+
+    track_result = core_release + rel;
+    wait_cycle(track_result - 400);
+    expect_read(STATUS, 32'h0000_0107, STATUS_MASK);
+    timed_write(DRIFT, 0, track_result + 2, track_result + 3, written);
+    wait_cycle(track_result + 100);
+    expect_result(32'h0100_0000, 0, 0, 0);
+    expect_read(STATUS, 32'h0000_0203, STATUS_MASK);
+    expect_read(DRIFT, 0);
+    expect_read(OFFSET_LOW, offset_low);
+    expect_read(OFFSET_HIGH, offset_high);
+    next_start = written + 2;
+  endtask
+
+  // Three invalid results under loss count 15, then loss count 2: the
+  // next invalid result ends tracking.
+  task automatic check_lowered_loss(longint start);
+    longint result;
+
+    section = "lowered loss count";
+    for (int i = 1; i <= 3; i++) begin
+      result = start + i * TRACK_WINDOW + TRACK_CYCLES - 5;
+      wait_cycle(result + 100);
+      expect_read(PEAK, 32'h0200_0000);
+      expect_read(STATUS, 32'h0000_0203, STATUS_MASK);
+    end
+    ring_write(LOOP, 32'h0203_0A02);
+
+    result += TRACK_WINDOW;
+    wait_cycle(result - 200);
+    expect_read(STATUS, 32'h0000_0203, STATUS_MASK);
+    wait_cycle(result + 100);
+    expect_read(PEAK, 32'h0200_0000);
+    expect_read(STATUS, 32'h0000_0301, STATUS_MASK);
+  endtask
+
+  task automatic test_invalid();
+    longint start;
+    power_on();
+    load_twiddles();
+    measure_crossing();
+    check_empty_windows();
+    check_dropped_update(start);
+    check_lowered_loss(start);
+    section = "";
+  endtask
+
+  // ------------------------------------------------------------------
   // Run selection and watchdog
   // ------------------------------------------------------------------
 
@@ -1576,6 +1903,7 @@
       "reset_both": test_reset_both();
       "masks":      test_masks();
       "masks_workload": test_masks_workload();
+      "invalid":    test_invalid();
       default:      fail({"unknown test ", test_name});
     endcase
     finish_run();
