diff --git a/design.json b/design.json
index acf677f..fef429a 100644
--- a/design.json
+++ b/design.json
@@ -59,15 +59,17 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
-      "+test=lock",
-      "+test=first",
-      "+test=drift",
-      "+test=registers",
-      "+test=bursts",
-      "+test=reset_core",
-      "+test=reset_ring",
-      "+test=reset_both"
+      "+test=workload +cases=tests/cases/",
+      "+test=lock +cases=tests/cases/",
+      "+test=first +cases=tests/cases/",
+      "+test=drift +cases=tests/cases/",
+      "+test=registers +cases=tests/cases/",
+      "+test=bursts +cases=tests/cases/",
+      "+test=reset_core +cases=tests/cases/",
+      "+test=reset_ring +cases=tests/cases/",
+      "+test=reset_both +cases=tests/cases/",
+      "+test=masks +cases=tests/cases/",
+      "+test=masks_workload +cases=tests/cases/"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/model/test_model.py b/model/test_model.py
index ec9e989..952ea25 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -250,6 +250,86 @@ def test_offset_step():
     assert model.offset_step((1 << 63) - 1, 1) == (-(1 << 63), 1)
 
 
+# -- Source masks ----------------------------------------------------
+
+def test_source_word():
+    assert model.SOURCE_RESET == 0x3F3F0100
+    assert model.ID_VALUE == 0x54530101
+    assert model.source_word(0x33, 0x0C, 0x15, 0x2A) == 0x2A150C33
+    assert model.source_fields(0xFFFFFFFF) == dict(local=0x3F, remote=0x3F,
+                                                   local_mask=0x3F, remote_mask=0x3F)
+    assert model.source_fields(0xC0C0C0C0) == dict(local=0, remote=0, local_mask=0, remote_mask=0)
+    rng = numpy.random.default_rng(5)
+    for _ in range(200):
+        word = int(rng.integers(0, 1 << 32))
+        fields = model.source_fields(word)
+        assert model.source_word(**fields) == word & 0x3F3F3F3F
+    with pytest.raises(model.ModelError):
+        model.source_word(64, 1)
+
+
+def test_full_masks_are_equality():
+    for source in range(64):
+        for reference in range(64):
+            assert model.matches(source, reference, 0x3F) == (source == reference)
+            assert model.matches(source, reference, 0)
+
+
+def test_partial_masks():
+    inside = [s for s in range(64) if model.matches(s, 0x24, 0x3C)]
+    assert inside == [0x24, 0x25, 0x26, 0x27]
+    outside = [0x24 ^ (1 << b) for b in range(2, 6)]
+    assert not any(model.matches(s, 0x24, 0x3C) for s in outside)
+    assert [s for s in range(64) if model.matches(s, 0x3F, 0x15)] == \
+        [s for s in range(64) if s & 0x15 == 0x15]
+    assert model.source_hits(0x1A, 0x10, 0x18, 0x30, 0x38) == (True, True)
+    assert model.source_hits(0x12, 0x10, 0x18, 0x30, 0x38) == (True, False)
+    assert model.source_hits(0x22, 0x10, 0x18, 0x30, 0x38) == (False, False)
+
+
+def test_histogram_masks():
+    rng = numpy.random.default_rng(9)
+    tags = [(int(s), int(t)) for s, t in zip(rng.integers(0, 64, 3000),
+                                             rng.integers(0, 1 << 48, 3000))]
+    assert model.histogram(tags, 5, 9, 8, 256) == model.histogram(tags, 5, 9, 8, 256, 0x3F, 0x3F)
+
+    local, remote = model.histogram(tags, 0x10, 0x18, 30, 256, 0x30, 0x38)
+    assert sum(local) == sum(1 for s, _ in tags if s >> 4 == 1)
+    assert sum(remote) == sum(1 for s, _ in tags if s >> 3 == 3)
+
+    local, remote = model.histogram(tags, 7, 7, 8, 2048, 0, 0x3F)
+    assert sum(local) == len(tags) and sum(remote) == sum(1 for s, _ in tags if s == 7)
+    local, remote = model.histogram([(0x1B, 5 << 8)], 0x10, 0x18, 8, 256, 0x30, 0x38)
+    assert local[5] == remote[5] == 1 and sum(local) == sum(remote) == 1
+
+
+def test_tag_out_masks():
+    offset = (0x0123_4567_89AB << 16) | 0xFFFF
+    for source in range(64):
+        time = 0xFFFF_FFFF_0000 + source
+        out = model.tag_out(source, time, offset, 0x24, 0x3C)
+        if 0x24 <= source <= 0x27:
+            assert out == model.correct(time, offset)
+        else:
+            assert out == time
+        assert model.tag_out(source, time, offset, 0x24, 0) == model.correct(time, offset)
+        assert (model.tag_out(source, time, offset, 1) != time) == (source == 1)
+
+
+@pytest.mark.parametrize("length", range(0, 41))
+def test_burst_drops(length):
+    dropped = model.binner_drops(list(range(100, 100 + length)))
+    assert len(dropped) == max(0, (length - 7) // 2)
+
+
+def test_sustained_rate():
+    assert model.binner_drops(list(range(0, 20000, 2))) == []
+    assert model.binner_drops([c for c in range(3000) if c % 4 != 3 and c % 8 < 4]) == []
+    assert len(model.binner_drops(list(range(2000)))) == (2000 - 7) // 2
+    with pytest.raises(model.ModelError):
+        model.binner_drops([3, 3])
+
+
 # -- Tracking --------------------------------------------------------
 
 def tracking_state(drift=0, generation=9):
diff --git a/model/tsync_model.py b/model/tsync_model.py
index 1a4c55a..dda50c0 100644
--- a/model/tsync_model.py
+++ b/model/tsync_model.py
@@ -13,6 +13,11 @@ TABLE_UNITS = 2048
 ONE_POINT = 32767
 SQRT_HALF = 23170
 
+ID_VALUE = 0x54530101
+SOURCE_BITS = 6
+FULL_MASK = (1 << SOURCE_BITS) - 1
+BINNER_FIFO = 4
+
 
 class ModelError(ValueError):
     pass
@@ -340,6 +345,36 @@ def signed_index(index, n):
     return index if index < n // 2 else index - n
 
 
+# -- Sources ---------------------------------------------------------
+
+def source_word(local, remote, local_mask=FULL_MASK, remote_mask=FULL_MASK):
+    for name, value in (("local", local), ("remote", remote),
+                        ("local_mask", local_mask), ("remote_mask", remote_mask)):
+        _check_int(name, value, 0, FULL_MASK)
+    return local | remote << 8 | local_mask << 16 | remote_mask << 24
+
+
+def source_fields(word):
+    _check_int("SOURCE", word, 0, (1 << 32) - 1)
+    return dict(local=word & FULL_MASK, remote=(word >> 8) & FULL_MASK,
+                local_mask=(word >> 16) & FULL_MASK, remote_mask=(word >> 24) & FULL_MASK)
+
+
+def matches(source, reference, mask):
+    for name, value in (("source", source), ("reference", reference), ("mask", mask)):
+        _check_int(name, value, 0, FULL_MASK)
+    return ((source ^ reference) & mask) == 0
+
+
+def source_hits(source, local_source, remote_source, local_mask=FULL_MASK,
+                remote_mask=FULL_MASK):
+    return (matches(source, local_source, local_mask),
+            matches(source, remote_source, remote_mask))
+
+
+SOURCE_RESET = source_word(0, 1)
+
+
 # -- Binner ----------------------------------------------------------
 
 def bin_index(time, k, n):
@@ -349,20 +384,49 @@ def bin_index(time, k, n):
     return (time >> k) % n
 
 
-def histogram(tags, local_source, remote_source, k, n):
-    _check_int("local_source", local_source, 0, 63)
-    _check_int("remote_source", remote_source, 0, 63)
+def histogram(tags, local_source, remote_source, k, n,
+              local_mask=FULL_MASK, remote_mask=FULL_MASK):
+    source_word(local_source, remote_source, local_mask, remote_mask)
     local, remote = [0] * n, [0] * n
     for source, time in tags:
-        _check_int("source", source, 0, 63)
         position = bin_index(time, k, n)
-        if source == local_source:
+        local_hit, remote_hit = source_hits(source, local_source, remote_source,
+                                            local_mask, remote_mask)
+        if local_hit:
             local[position] = min(255, local[position] + 1)
-        if source == remote_source:
+        if remote_hit:
             remote[position] = min(255, remote[position] + 1)
     return local, remote
 
 
+def binner_drops(arrivals):
+    """Stage-2 cycles of matched tags in, the cycles of the dropped ones out."""
+    pending = sorted(set(arrivals))
+    for cycle in pending:
+        _check_int("arrival", cycle, 0, 1 << 62)
+    if len(pending) != len(arrivals):
+        raise ModelError("two matched tags in one cycle")
+
+    # A read in cycle r blocks r + 1, and its write takes the port in r + 3
+    arriving = set(pending)
+    queued, reads, dropped = 0, set(), []
+    cycle = pending[0] if pending else 0
+    last = pending[-1] if pending else -1
+    while cycle <= last or queued:
+        read = queued > 0 and cycle - 1 not in reads and cycle - 3 not in reads
+        if read:
+            reads.add(cycle)
+        if cycle in arriving:
+            if queued < BINNER_FIFO or read:
+                queued += 1
+            else:
+                dropped.append(cycle)
+        if read:
+            queued -= 1
+        cycle += 1
+    return dropped
+
+
 # -- Tag path and offset ---------------------------------------------
 
 def correct(time, offset):
@@ -372,6 +436,13 @@ def correct(time, offset):
     return (time + whole) & ((1 << TIME_BITS) - 1)
 
 
+def tag_out(source, time, offset, remote_source, remote_mask=FULL_MASK):
+    if matches(source, remote_source, remote_mask):
+        return correct(time, offset)
+    _check_int("time", time, 0, (1 << TIME_BITS) - 1)
+    return time
+
+
 def offset_step(offset, drift, track_delta=0, track_drift=None,
                 ring_offset=None, ring_drift=None):
     _check_int("offset", offset, -(1 << 63), (1 << 64) - 1)
diff --git a/rtl/tsync.sv b/rtl/tsync.sv
index 0637173..bbeb506 100644
--- a/rtl/tsync.sv
+++ b/rtl/tsync.sv
@@ -113,6 +113,8 @@ module tsync #(
   logic        config_change;
   logic [5:0]  local_source;
   logic [5:0]  remote_source;
+  logic [5:0]  local_mask;
+  logic [5:0]  remote_mask;
   logic [4:0]  k_acq;
   logic [4:0]  w_acq;
   logic [4:0]  k_trk;
@@ -150,6 +152,7 @@ module tsync #(
     .in_source      (tag_in_source),
     .in_time        (tag_in_time),
     .remote_source  (remote_source),
+    .remote_mask    (remote_mask),
     .offset_integer (offset[63:16]),
     .stage2_valid   (stage2_valid),
     .stage2_source  (stage2_source),
@@ -187,6 +190,8 @@ module tsync #(
     .tag_time          (stage2_time),
     .local_source      (local_source),
     .remote_source     (remote_source),
+    .local_mask        (local_mask),
+    .remote_mask       (remote_mask),
     .k_acq             (k_acq),
     .w_acq             (w_acq),
     .k_trk             (k_trk),
@@ -319,6 +324,8 @@ module tsync #(
     .config_change     (config_change),
     .local_source      (local_source),
     .remote_source     (remote_source),
+    .local_mask        (local_mask),
+    .remote_mask       (remote_mask),
     .k_acq             (k_acq),
     .w_acq             (w_acq),
     .k_trk             (k_trk),
diff --git a/rtl/tsync_binner.sv b/rtl/tsync_binner.sv
index caf05fe..f91de7f 100644
--- a/rtl/tsync_binner.sv
+++ b/rtl/tsync_binner.sv
@@ -11,6 +11,8 @@ module tsync_binner (
   input  logic [47:0] tag_time,
   input  logic [5:0]  local_source,
   input  logic [5:0]  remote_source,
+  input  logic [5:0]  local_mask,
+  input  logic [5:0]  remote_mask,
   input  logic [4:0]  k_acq,
   input  logic [4:0]  w_acq,
   input  logic [4:0]  k_trk,
@@ -130,8 +132,8 @@ module tsync_binner (
   // Tag match and bin index
   // ----------------------------------------------------------------
 
-  assign local_hit  = (tag_source == local_source);
-  assign remote_hit = (tag_source == remote_source);
+  assign local_hit  = (((tag_source ^ local_source) & local_mask) == 6'd0);
+  assign remote_hit = (((tag_source ^ remote_source) & remote_mask) == 6'd0);
   assign tag_match  = tag_valid && (local_hit || remote_hit);
 
   assign bin = 11'(tag_time >> current_k) & (current_small ? 11'h0ff : 11'h7ff);
diff --git a/rtl/tsync_regs.sv b/rtl/tsync_regs.sv
index cfa0dff..ac5e178 100644
--- a/rtl/tsync_regs.sv
+++ b/rtl/tsync_regs.sv
@@ -39,6 +39,8 @@ module tsync_regs #(
   output logic        config_change,
   output logic [5:0]  local_source,
   output logic [5:0]  remote_source,
+  output logic [5:0]  local_mask,
+  output logic [5:0]  remote_mask,
   output logic [4:0]  k_acq,
   output logic [4:0]  w_acq,
   output logic [4:0]  k_trk,
@@ -79,7 +81,7 @@ module tsync_regs #(
   localparam logic [6:0] ADDRESS_TWIDDLE_ADDRESS = 7'h0F;
   localparam logic [6:0] ADDRESS_TWIDDLE_DATA    = 7'h10;
 
-  localparam logic [31:0] ID_VALUE  = 32'h5453_0100;
+  localparam logic [31:0] ID_VALUE  = 32'h5453_0101;
 
   localparam logic [4:0]  W_ACQ_MIN = (LANES == 1) ? 5'd15 : 5'd14;
   localparam logic [4:0]  W_ACQ_MAX = 5'd20;
@@ -196,7 +198,7 @@ module tsync_regs #(
         read_value = {31'd0, enable};
       end
       ADDRESS_SOURCE: begin
-        read_value = {18'd0, remote_source, 2'd0, local_source};
+        read_value = {2'd0, remote_mask, 2'd0, local_mask, 2'd0, remote_source, 2'd0, local_source};
       end
       ADDRESS_ACQUIRE: begin
         rules_ok   = acquire_allowed;
@@ -328,9 +330,13 @@ module tsync_regs #(
     if (!rst_n) begin
       local_source  <= 6'd0;
       remote_source <= 6'd1;
+      local_mask    <= 6'h3f;
+      remote_mask   <= 6'h3f;
     end else if (source_write) begin
       local_source  <= cross_wdata[5:0];
       remote_source <= cross_wdata[13:8];
+      local_mask    <= cross_wdata[21:16];
+      remote_mask   <= cross_wdata[29:24];
     end
   end
 
diff --git a/rtl/tsync_tag_path.sv b/rtl/tsync_tag_path.sv
index c6b8d44..84bb643 100644
--- a/rtl/tsync_tag_path.sv
+++ b/rtl/tsync_tag_path.sv
@@ -9,6 +9,7 @@ module tsync_tag_path (
   input  logic [5:0]  in_source,
   input  logic [47:0] in_time,
   input  logic [5:0]  remote_source,
+  input  logic [5:0]  remote_mask,
   input  logic [47:0] offset_integer,
   output logic        stage2_valid,
   output logic [5:0]  stage2_source,
@@ -79,7 +80,7 @@ module tsync_tag_path (
   // Stage 2, corrected time
   // ----------------------------------------------------------------
 
-  assign remote = stage1_valid && (stage1_source == remote_source);
+  assign remote = stage1_valid && (((stage1_source ^ remote_source) & remote_mask) == 6'd0);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/tb/tsync_tb.sv b/tb/tsync_tb.sv
index f52f15c..b2482ae 100644
--- a/tb/tsync_tb.sv
+++ b/tb/tsync_tb.sv
@@ -42,8 +42,9 @@ module tsync_tb;
   localparam logic [6:0] TWIDDLE_ADDRESS = 7'h0F;
   localparam logic [6:0] TWIDDLE_DATA    = 7'h10;
 
-  localparam logic [31:0] ID_VALUE      = 32'h5453_0100;
-  localparam logic [31:0] SOURCE_RESET  = 32'h0000_0100;
+  localparam logic [31:0] ID_VALUE      = 32'h5453_0101;
+  localparam logic [31:0] SOURCE_RESET  = 32'h3F3F_0100;
+  localparam logic [31:0] SOURCE_FIELDS = 32'h3F3F_3F3F;
   localparam logic [31:0] ACQUIRE_RESET = LANES == 1 ? 32'h0000_0F0E : 32'h0000_0E0E;
   localparam logic [31:0] TRACK_RESET   = LANES == 1 ? 32'h0000_0C08 : 32'h0000_0B08;
   localparam logic [31:0] LOOP_RESET    = 32'h0403_0A02;
@@ -193,6 +194,8 @@ module tsync_tb;
     logic [47:0] time_in;
     logic [47:0] time_out;
     logic        known;
+    logic        moving;
+    logic [47:0] time_new;
     logic        probe;
     logic        in_case;
     logic [31:0] rel;
@@ -242,6 +245,7 @@ module tsync_tb;
   // Case files
   // ------------------------------------------------------------------
 
+  string        case_dir = "tests/cases/";
   logic [135:0] case_tags   [0:98303];
   logic [263:0] case_events [0:255];
   string        case_name;
@@ -266,8 +270,8 @@ module tsync_tb;
     case_name = name;
     for (int i = 0; i < 98304; i++) case_tags[i] = '1;
     for (int i = 0; i < 256; i++) case_events[i] = '1;
-    $readmemh({"tests/cases/", name, suffix, "_tags.hex"}, case_tags);
-    $readmemh({"tests/cases/", name, suffix, "_events.hex"}, case_events);
+    $readmemh({case_dir, name, suffix, "_tags.hex"}, case_tags);
+    $readmemh({case_dir, name, suffix, "_events.hex"}, case_events);
     if (case_events[0] === '1 || $isunknown(case_events[0])) fail({"no events in case ", name});
     ok_at.delete();
   endtask
@@ -281,8 +285,19 @@ module tsync_tb;
   int          free_matched = 50;
   logic [5:0]  free_local = 0;
   logic [5:0]  free_remote = 1;
+  logic [5:0]  free_local_mask = 6'h3F;
+  logic [5:0]  free_remote_mask = 6'h3F;
   logic [47:0] free_offset = 0;
   bit          free_sure = 1;
+
+  // tags across a SOURCE write, old or new remote rule
+  bit          moving = 0;
+  logic [5:0]  moving_remote = 1;
+  logic [5:0]  moving_mask = 6'h3F;
+  bit          moved = 0;
+
+  // directed tags, one per cycle, negative for an idle cycle
+  int          pattern [$];
   int          burst = 0;
   longint      every_from = -1;
   longint      every_to = -1;
@@ -296,21 +311,55 @@ module tsync_tb;
   longint      probe_sent = 0;
   logic [47:0] probe_reading = 0;
 
+  function automatic bit source_match(logic [5:0] source, logic [5:0] reference,
+                                      logic [5:0] mask);
+    return ((source ^ reference) & mask) == 6'd0;
+  endfunction
+
+  // an ID under the mask, or with one masked bit flipped just outside it
+  function automatic logic [5:0] near(logic [5:0] reference, logic [5:0] mask, bit outside);
+    logic [5:0] source;
+    int         flip;
+    if (mask == 6'h3F) return reference;
+    source = reference ^ (6'($urandom) & ~mask);
+    if (outside && mask != 0) begin
+      do flip = $urandom % 6; while (!mask[flip]);
+      source[flip] = !source[flip];
+    end
+    return source;
+  endfunction
+
+  function automatic tag_t make_tag(logic [5:0] source);
+    tag_t tag;
+    tag = '0;
+    tag.valid    = 1;
+    tag.source   = source;
+    tag.time_in  = {16'($urandom), 32'($urandom)};
+    tag.known    = free_sure;
+    tag.time_out = source_match(source, free_remote, free_remote_mask)
+                 ? tag.time_in + free_offset : tag.time_in;
+    tag.moving   = moving;
+    tag.time_new = source_match(source, moving_remote, moving_mask)
+                 ? tag.time_in + free_offset : tag.time_in;
+    return tag;
+  endfunction
+
   function automatic tag_t free_tag();
     tag_t tag;
     int   pick;
     tag = '0;
     if (burst > 0 || ($urandom % 100) < free_rate) begin
-      tag.valid = 1;
       pick = $urandom % 100;
       if (burst > 0 || pick < free_matched) begin
-        tag.source = ($urandom % 2) ? free_remote : free_local;
+        tag = make_tag(($urandom % 2) ? near(free_remote, free_remote_mask, 0)
+                                      : near(free_local, free_local_mask, 0));
+      end else if (pick < free_matched + (100 - free_matched) / 2
+                   && (free_local_mask != 6'h3F || free_remote_mask != 6'h3F)) begin
+        tag = make_tag(($urandom % 2) ? near(free_remote, free_remote_mask, 1)
+                                      : near(free_local, free_local_mask, 1));
       end else begin
-        tag.source = 6'($urandom);
+        tag = make_tag(6'($urandom));
       end
-      tag.time_in = {16'($urandom), 32'($urandom)};
-      tag.known   = free_sure;
-      tag.time_out = tag.source == free_remote ? tag.time_in + free_offset : tag.time_in;
     end
     return tag;
   endfunction
@@ -325,6 +374,15 @@ module tsync_tb;
       end else if (stage[4].valid) begin
         if (tag_out_source !== stage[4].source) begin
           fail($sformatf("tag_out_source %0d, expected %0d", tag_out_source, stage[4].source));
+        end else if (stage[4].moving && stage[4].time_out != stage[4].time_new
+                     && (tag_out_time === stage[4].time_new)) begin
+          moved = 1;
+          tags_checked++;
+        end else if (stage[4].moving && stage[4].time_out != stage[4].time_new
+                     && (tag_out_time !== stage[4].time_out || moved)) begin
+          fail($sformatf("tag_out_time %012x across a SOURCE write, old rule %012x, new %012x%s (source %0d)",
+                         tag_out_time, stage[4].time_out, stage[4].time_new,
+                         moved ? " after the new rule showed" : "", stage[4].source));
         end else if (stage[4].known && tag_out_time !== stage[4].time_out) begin
           fail($sformatf("tag_out_time %012x, expected %012x (source %0d, in %012x, case %s cycle %0d)",
                          tag_out_time, stage[4].time_out, stage[4].source, stage[4].time_in,
@@ -366,6 +424,11 @@ module tsync_tb;
       probe_request = 0;
       probe_sent    = cycle;
     end
+    if (!next.valid && pattern.size() > 0) begin
+      int source;
+      source = pattern.pop_front();
+      if (source >= 0) next = make_tag(6'(source));
+    end
     if (!next.valid && cycle >= every_from && cycle <= every_to && burst == 0) burst = 1;
     if (!next.valid && (free_rate > 0 || burst > 0)) next = free_tag();
     if (burst > 0) burst--;
@@ -443,6 +506,15 @@ module tsync_tb;
   realtime core_reset_start = 0;
   realtime core_reset_end = 0;
 
+  function automatic void source_defaults();
+    free_offset      = 0;
+    free_remote      = 1;
+    free_local       = 0;
+    free_local_mask  = 6'h3F;
+    free_remote_mask = 6'h3F;
+    moving           = 0;
+  endfunction
+
   task automatic power_on();
     rst_core_n = 0;
     rst_ring_n = 0;
@@ -454,9 +526,7 @@ module tsync_tb;
     @(negedge clk_core);
     rst_core_n   = 1;
     core_release = cycle;
-    free_offset  = 0;
-    free_remote  = 1;
-    free_local   = 0;
+    source_defaults();
     wait_ring(6);
   endtask
 
@@ -467,9 +537,7 @@ module tsync_tb;
     #(period_ns * phase);
     rst_core_n  = 0;
     core_reset_start = $realtime;
-    free_offset = 0;
-    free_remote = 1;
-    free_local  = 0;
+    source_defaults();
     #(CORE_RESET_MIN_NS);
     @(negedge clk_core);
     rst_core_n   = 1;
@@ -495,7 +563,7 @@ module tsync_tb;
   logic [31:0] twiddle [0:255];
 
   task automatic load_twiddles();
-    $readmemh("tests/cases/twiddle.hex", twiddle);
+    $readmemh({case_dir, "twiddle.hex"}, twiddle);
     ring_write(TWIDDLE_ADDRESS, 1);
     for (int m = 1; m < 256; m++) ring_write(TWIDDLE_DATA, twiddle[m]);
     expect_read(TWIDDLE_ADDRESS, 0);
@@ -831,7 +899,7 @@ module tsync_tb;
 
     // field widths
     ring_write(SOURCE, 32'hFFFF_FFFF);
-    expect_read(SOURCE, 32'h0000_3F3F);
+    expect_read(SOURCE, SOURCE_FIELDS);
     ring_write(SOURCE, SOURCE_RESET);
     ring_write(ACQUIRE, 32'hFFFF_F00E);
     expect_read(ACQUIRE, 32'h0000_100E);
@@ -1201,7 +1269,7 @@ module tsync_tb;
     logic [63:0] offset;
     offset = {32'($urandom), 32'($urandom)};
     free_sure = 0;
-    ring_write(SOURCE, {18'h0, 6'($urandom), 2'b0, 6'($urandom)});
+    ring_write(SOURCE, $urandom & SOURCE_FIELDS);
     ring_write(LOOP, {4'h0, 4'(($urandom % 15) + 1), 5'h0, 3'($urandom), 3'h0, 5'($urandom),
                       4'h0, 4'($urandom)});
     ring_write(OFFSET_LOW, offset[31:0]);
@@ -1232,9 +1300,7 @@ module tsync_tb;
           #(period_ns * 0.45);
           rst_core_n  = 0;
           rst_ring_n  = 0;
-          free_offset = 0;
-          free_remote = 1;
-          free_local  = 0;
+          source_defaults();
           free_sure   = 1;
           fork
             begin
@@ -1268,12 +1334,235 @@ module tsync_tb;
     end
   endtask
 
+  // ------------------------------------------------------------------
+  // Source masks
+  // ------------------------------------------------------------------
+
+  function automatic logic [31:0] source_word(logic [5:0] local_id, logic [5:0] remote_id,
+                                              logic [5:0] local_mask, logic [5:0] remote_mask);
+    return {2'b0, remote_mask, 2'b0, local_mask, 2'b0, remote_id, 2'b0, local_id};
+  endfunction
+
+  // tags during the write go unchecked
+  task automatic set_source(logic [5:0] local_id, logic [5:0] remote_id,
+                            logic [5:0] local_mask, logic [5:0] remote_mask);
+    free_sure = 0;
+    ring_write(SOURCE, source_word(local_id, remote_id, local_mask, remote_mask));
+    wait_core(8);
+    free_local       = local_id;
+    free_remote      = remote_id;
+    free_local_mask  = local_mask;
+    free_remote_mask = remote_mask;
+    free_sure        = 1;
+  endtask
+
+  // Drops of back-to-back stage-2 cycles into an idle binner. A read blocks
+  // the next cycle, and its write takes the port three cycles after it.
+  function automatic int expected_drops(bit matched [$]);
+    bit reads [$];
+    int queued;
+    int drops;
+    bit read;
+    queued = 0;
+    drops  = 0;
+    foreach (matched[c]) begin
+      read = queued > 0 && !(c >= 1 && reads[c - 1]) && !(c >= 3 && reads[c - 3]);
+      reads.push_back(read);
+      if (matched[c]) begin
+        if (queued < 4 || read) queued++;
+        else drops++;
+      end
+      if (read) queued--;
+    end
+    return drops;
+  endfunction
+
+  // The expected count must differ from that of equal-ID matching where
+  // asked, or an ignored mask would pass unseen.
+  task automatic burst_check(int sources [$], string label, bit differs = 1);
+    bit matched [$];
+    bit plain [$];
+    int expected;
+    foreach (sources[i]) begin
+      matched.push_back(source_match(6'(sources[i]), free_local, free_local_mask)
+                        || source_match(6'(sources[i]), free_remote, free_remote_mask));
+      plain.push_back(6'(sources[i]) == free_local || 6'(sources[i]) == free_remote);
+    end
+    expected = expected_drops(matched);
+    if (differs && expected == expected_drops(plain)) begin
+      fail($sformatf("burst %s tells the masks from equal IDs by nothing", label));
+    end
+    ring_write(COUNTS, 0);
+    @(negedge clk_core);
+    foreach (sources[i]) pattern.push_back(sources[i]);
+    wait_core(sources.size() + 40);
+    expect_read(COUNTS, expected, 32'h0000_00FF);
+  endtask
+
+  function automatic void near_sources(ref int sources [$], input int count,
+                                       input logic [5:0] reference, input logic [5:0] mask,
+                                       input bit outside);
+    sources.delete();
+    for (int i = 0; i < count; i++) begin
+      logic [5:0] source;
+      do source = near(reference, mask, outside);
+      while (outside && (source_match(source, free_local, free_local_mask)
+                         || source_match(source, free_remote, free_remote_mask)));
+      sources.push_back(int'(source));
+    end
+  endfunction
+
+  // matched and unmatched tags mixed at random
+  function automatic void mixed_sources(ref int sources [$], input int count);
+    sources.delete();
+    for (int i = 0; i < count; i++) begin
+      case ($urandom % 5)
+        0:       sources.push_back(int'(near(free_local, free_local_mask, 0)));
+        1:       sources.push_back(int'(near(free_remote, free_remote_mask, 0)));
+        2:       sources.push_back(int'(near(free_local, free_local_mask, 1)));
+        3:       sources.push_back(int'(near(free_remote, free_remote_mask, 1)));
+        default: sources.push_back(int'($urandom % 64));
+      endcase
+    end
+  endfunction
+
+  task automatic test_masks();
+    logic [31:0] data;
+    logic [31:0] word;
+    int          sources [$];
+    longint      written;
+    int          crossing [4] = '{6'h24, 6'h19, 6'h18, 6'h21};
+    logic [5:0]  settings [6][4] = '{'{6'h10, 6'h24, 6'h38, 6'h3C},
+                                     '{6'h05, 6'h2A, 6'h3F, 6'h15},
+                                     '{6'h10, 6'h14, 6'h38, 6'h2C},
+                                     '{6'h2B, 6'h3F, 6'h00, 6'h3F},
+                                     '{6'h00, 6'h31, 6'h3F, 6'h00},
+                                     '{6'h00, 6'h01, 6'h3F, 6'h3F}};
+
+    power_on();
+    check_reset_values();
+
+    // field layout, one bit at a time, then distinct masks
+    for (int i = 0; i < 32; i++) begin
+      ring_write(SOURCE, 32'h1 << i);
+      expect_read(SOURCE, (32'h1 << i) & SOURCE_FIELDS);
+    end
+    ring_write(SOURCE, 32'hFFFF_FFFF);
+    expect_read(SOURCE, SOURCE_FIELDS);
+    ring_write(SOURCE, 32'hEA55_CC33);
+    expect_read(SOURCE, 32'h2A15_0C33);
+    ring_write(SOURCE, 32'h152A_330C);
+    expect_read(SOURCE, 32'h152A_330C);
+
+    // a core reset restores the masks
+    core_reset();
+    wait_ring(8);
+    expect_read(SOURCE, SOURCE_RESET);
+    expect_read(ID, ID_VALUE);
+
+    // correction under each setting, every tag bit exact
+    free_rate    = 80;
+    free_matched = 45;
+    foreach (settings[i]) begin
+      set_source(settings[i][0], settings[i][1], settings[i][2], settings[i][3]);
+      set_offset({32'($urandom), 32'($urandom)});
+      wait_core(1500);
+    end
+
+    // bursts above the rate, each into an idle binner
+    free_rate = 0;
+    set_source(6'h10, 6'h24, 6'h38, 6'h3F);
+    wait_core(1200);
+    near_sources(sources, 21, free_local, free_local_mask, 0);
+    burst_check(sources, "local neighbours");
+    near_sources(sources, 21, free_local, free_local_mask, 1);
+    burst_check(sources, "outside the local mask", 0);
+    mixed_sources(sources, 48);
+    burst_check(sources, "local mixed", 0);
+
+    set_source(6'h00, 6'h24, 6'h3F, 6'h3C);
+    wait_core(1200);
+    near_sources(sources, 22, free_remote, free_remote_mask, 0);
+    burst_check(sources, "remote neighbours");
+    near_sources(sources, 22, free_remote, free_remote_mask, 1);
+    burst_check(sources, "outside the remote mask", 0);
+    mixed_sources(sources, 48);
+    burst_check(sources, "remote mixed", 0);
+
+    set_source(6'h2B, 6'h3F, 6'h00, 6'h3F);
+    wait_core(1200);
+    near_sources(sources, 23, 6'h00, 6'h00, 0);
+    burst_check(sources, "local mask zero");
+
+    set_source(6'h00, 6'h31, 6'h3F, 6'h00);
+    wait_core(1200);
+    near_sources(sources, 24, 6'h00, 6'h00, 0);
+    burst_check(sources, "remote mask zero");
+
+    // a tag that matches both sides is one tag for the rate
+    set_source(6'h10, 6'h14, 6'h38, 6'h2C);
+    wait_core(1200);
+    sources.delete();
+    for (int i = 0; i < 25; i++) sources.push_back(6'h14 + $urandom % 4);
+    burst_check(sources, "matching both");
+    for (int b = 6; b <= 12; b++) begin
+      sources.delete();
+      for (int i = 0; i < b; i++) sources.push_back(6'h14 + $urandom % 4);
+      burst_check(sources, "matching both, short", 0);
+    end
+    mixed_sources(sources, 64);
+    burst_check(sources, "both mixed", 0);
+
+    // SOURCE write under traffic, old rule then new
+    set_offset(64'h0000_7654_3210_0000);
+    set_source(6'h00, 6'h24, 6'h3F, 6'h3F);
+    moving_remote = 6'h18;
+    moving_mask   = 6'h38;
+    moved         = 0;
+    moving        = 1;
+    for (int i = 0; i < 400; i++) pattern.push_back(crossing[i % 4]);
+    wait_core(20);
+    ring_write(SOURCE, source_word(6'h00, 6'h18, 6'h3F, 6'h38));
+    wait_cycle(cycle + pattern.size() + 8);
+    moving = 0;
+    if (!moved) fail("tags never took the new remote rule");
+    free_remote      = 6'h18;
+    free_remote_mask = 6'h38;
+
+    // generations from mask-only and repeated writes
+    generation_step(SOURCE, source_word(6'h00, 6'h18, 6'h3F, 6'h3F), DONE, 1);
+    generation_step(SOURCE, source_word(6'h00, 6'h18, 6'h3F, 6'h3F), DONE, 1);
+    generation_step(SOURCE, source_word(6'h00, 6'h18, 6'h3E, 6'h3F), DONE, 1);
+    free_remote_mask = 6'h3F;
+    free_local_mask  = 6'h3E;
+
+    // The mask write abandons the window in flight, so the window that it
+    // opens closes one window length after it, not at the old close.
+    ring_write(COUNTS, 0);
+    wait_core(ACQUIRE_WINDOW / 2);
+    ring_write(SOURCE, source_word(6'h00, 6'h18, 6'h3F, 6'h0F));
+    written = cycle;
+    free_remote_mask = 6'h0F;
+    wait_core(ACQUIRE_WINDOW / 2 + 2000);
+    expect_read(COUNTS, 0, 32'h0000_FF00);
+    wait_cycle(written + ACQUIRE_WINDOW + 1000);
+    expect_read(COUNTS, 32'h0000_0100, 32'h0000_FF00);
+  endtask
+
+  task automatic test_masks_workload();
+    power_on();
+    load_twiddles();
+    play("masks_a", 0, 1);
+    play("masks_b", 0, 0);
+  endtask
+
   // ------------------------------------------------------------------
   // Run selection and watchdog
   // ------------------------------------------------------------------
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", case_dir));
     void'($value$plusargs("max_errors=%d", max_errors));
     case (test_name)
       "workload":   test_workload();
@@ -1285,6 +1574,8 @@ module tsync_tb;
       "reset_core": test_reset_core();
       "reset_ring": test_reset_ring();
       "reset_both": test_reset_both();
+      "masks":      test_masks();
+      "masks_workload": test_masks_workload();
       default:      fail({"unknown test ", test_name});
     endcase
     finish_run();
diff --git a/tests/cases/generate.py b/tests/cases/generate.py
index 952460f..91db2bb 100644
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -92,6 +92,19 @@ class Config:
     drift_shift: int = 10
     valid_shift: int = 3
     loss_count: int = 4
+    local_mask: int = model.FULL_MASK
+    remote_mask: int = model.FULL_MASK
+
+    def hits(self, source):
+        return model.source_hits(source, self.local_source, self.remote_source,
+                                 self.local_mask, self.remote_mask)
+
+    def matched(self, source):
+        return any(self.hits(source))
+
+    def source_word(self):
+        return model.source_word(self.local_source, self.remote_source,
+                                 self.local_mask, self.remote_mask)
 
     def track_config(self):
         return model.TrackConfig(offset_shift=self.offset_shift, drift_shift=self.drift_shift,
@@ -168,13 +181,56 @@ class Traffic:
                 return None
             return self.config.remote_source, self.remote_time(t, local)
         if self.rng.random() < self.unmatched:
-            source = self.rng.choice([s for s in range(64)
-                                      if s not in (self.config.local_source,
-                                                   self.config.remote_source)])
+            source = self.rng.choice([s for s in range(64) if not self.config.matched(s)])
             return source, self.rng.randrange(1 << 48)
         return None
 
 
+class MaskedTraffic(Traffic):
+    """Pairs spread over the IDs that match one side only, once in each span's
+    period. Free slots carry tags outside both masks, and every second slot of
+    the second half may carry a tag that matches both sides."""
+
+    def __init__(self, rng, config, spans, t0, true_offset, true_drift=0.0,
+                 unmatched=0.1, both=0.1, groups_from=None):
+        super().__init__(rng, config, spans[0][0], spans[-1][1], t0, true_offset,
+                         true_drift, unmatched)
+        self.spans = spans
+        self.both = both
+        groups = {}
+        for source in range(64):
+            groups.setdefault((groups_from or config).hits(source), []).append(source)
+        self.local_ids = groups[(True, False)]
+        self.remote_ids = groups[(False, True)]
+        self.both_ids = groups.get((True, True), [])
+        self.other_ids = groups[(False, False)]
+
+    def __call__(self, t, offset, force):
+        if force:
+            local = self.locals.get(t - 2, self.local_time(t))
+            return self.rng.choice(self.remote_ids), self.remote_time(t, local)
+        span = [(low, period) for low, high, period in self.spans if low <= t < high]
+        if not span:
+            return None
+        low, period = span[0]
+        phase = (t - low) % period
+        if phase == 0:
+            local = self.local_time(t)
+            self.locals[t] = local
+            return self.rng.choice(self.local_ids), local
+        if phase == 2:
+            local = self.locals.pop(t - 2, None)
+            if local is None:
+                return None
+            return self.rng.choice(self.remote_ids), self.remote_time(t, local)
+        draw = self.rng.random()
+        if phase % 2 == 0 and 2 * phase >= period and self.both_ids and draw < self.both:
+            return self.rng.choice(self.both_ids), self.rng.randrange(1 << 48)
+        if phase % 2 == 1 and draw < self.unmatched:
+            return self.rng.choice(self.other_ids), self.rng.randrange(1 << 48)
+        return None
+
+
 class Chain:
     """Traffic pieces that take over from one another at fixed cycles."""
 
@@ -285,7 +341,7 @@ class Case:
     # -- simulation --------------------------------------------------
 
     def matched(self, source):
-        return source in (self.config.local_source, self.config.remote_source)
+        return self.config.matched(source)
 
     def open_window(self, c):
         small = self.state.mode == "tracking"
@@ -309,7 +365,8 @@ class Case:
             self.skipped = min(255, self.skipped + 1)
             return
         local, remote = model.histogram(window["tags"], self.config.local_source,
-                                        self.config.remote_source, window["k"], n)
+                                        self.config.remote_source, window["k"], n,
+                                        self.config.local_mask, self.config.remote_mask)
         result = model.correlate(local, remote, self.table, self.config.valid_shift)
         update = c + self.facts.latency(window["small"])
         self.busy_until = update
@@ -363,8 +420,8 @@ class Case:
                         tag = None
                 if tag is not None:
                     source, time = tag
-                    out = model.correct(time, self.offset) \
-                        if source == self.config.remote_source else time
+                    out = model.tag_out(source, time, self.offset, self.config.remote_source,
+                                        self.config.remote_mask)
                     self.tags[t] = (source, time, out)
 
             if self.window and c == self.window["start"] + self.window["length"]:
@@ -755,16 +812,91 @@ def offset_during_correlation(lanes):
     return first, second
 
 
+def masks(lanes, trial=0):
+    """IDs spread under partial masks, four of them matching both sides, then
+    a tracking window with both masks zero."""
+    facts = FACTS[lanes]
+    # local 0x10 to 0x17, remote 0x04 to 0x07 and 0x14 to 0x17
+    config = settings(lanes, local_source=0x10, local_mask=0x38,
+                      remote_source=0x14, remote_mask=0x2C)
+    drift0 = 0x14000
+    rng = random.Random(61 + 100 * trial)
+    offset_written = 0x0000_0033_0000_0000
+    acquire_start = facts.write_window
+    acquire_close = acquire_start + (1 << config.w_acq)
+    track_start = acquire_close + facts.latency_2048 + facts.mode_window
+    track_end = track_start + 2 * (1 << config.w_trk)
+    truth = 0x33_0000 + 1_876_543.0
+    spans = [(300, acquire_close - 40, 16), (track_start - 40, track_end - 40, 8)]
+    traffic = MaskedTraffic(rng, config, spans, t0=0x0456_0000_0000, true_offset=truth,
+                            true_drift=drift0 / 65536.0 + 0.01)
+    first = Case("masks_a", lanes, config, ANCHOR_WRITE, traffic, 62 + 100 * trial,
+                 offset0=offset_written + drift0, drift0=drift0, first_window=acquire_start)
+    first.prologue = [(SOURCE, config.source_word()), (DRIFT, drift0), (CONTROL, 1)]
+    first.enable_from = 0
+    first.set_probe(offset_written + drift0)
+    first.read(150, SOURCE, config.source_word())
+
+    handoff = track_end + facts.latency_256 + 400
+    first.run(handoff)
+    first.fifo_check()
+    first.add_result_reads()
+    first.event(handoff, EVENT_HANDOFF)
+    first.keep_quiet(handoff - 300, handoff + 1)
+    first.quiet_check()
+    kinds = ["A" if not r["window"]["small"] else "T" if r["result"]["valid"] else "t"
+             for r in first.results if r["accepted"]]
+    # The second tracking window sees the first update land inside it, so its
+    # validity is left to the draw.
+    if "".join(kinds)[:2] != "AT" or len(kinds) != 3:
+        raise Unsuitable(f"results {kinds}")
+    both = [t for t, (source, _, _) in first.tags.items() if config.hits(source) == (True, True)]
+    assert len(both) > 100, "too few tags match both sides"
+
+    # second part: same loop state, both masks zero, one tracking window
+    zero = replace(config, local_mask=0, remote_mask=0)
+    state = model.generation_pulse(model.generation_pulse(
+        replace(first.state, drift=model._wrap_signed(first.drift, 32))))
+    offset_b = 0x0000_0066_0000_0000
+    window_end = facts.write_window + (1 << config.w_trk)
+    end = window_end + facts.latency_256 + 600
+    traffic_b = MaskedTraffic(random.Random(63 + 100 * trial), zero, [(300, window_end - 40, 8)],
+                              t0=0x0457_0000_0000, true_offset=whole(offset_b) + 1_000.0,
+                              true_drift=first.drift / 65536.0, groups_from=config)
+    second = Case("masks_b", lanes, zero, ANCHOR_WRITE, traffic_b, 64 + 100 * trial,
+                  offset0=offset_b + first.drift, drift0=first.drift, state=state,
+                  status=first.status, skipped=first.skipped,
+                  first_window=facts.write_window, learn_generation=False)
+    second.prologue = [(SOURCE, zero.source_word())]
+    second.enable_from = 0
+    second.set_probe(offset_b + first.drift)
+    second.read(150, SOURCE, zero.source_word())
+    finish(second, end)
+    assert any(r["accepted"] for r in second.results)
+    return first, second
+
+
 # ------------------------------------------------------------------
 # Main
 # ------------------------------------------------------------------
 
+BUILDERS = {
+    "workload": lambda lanes: [workload(lanes)],
+    "lock": lambda lanes: [lock(lanes)],
+    "first": lambda lanes: list(trials(first_after_reset, lanes)),
+    "drift": lambda lanes: [trials(drift_limit, lanes)],
+    "offset": lambda lanes: list(offset_during_correlation(lanes)),
+    "masks": lambda lanes: list(trials(masks, lanes)),
+}
+
 def main():
     parser = argparse.ArgumentParser(description="Writes the case files of the testbench.")
     parser.add_argument("--lanes", type=int, choices=sorted(FACTS), nargs="*", default=[1],
                         help="LANES of the design; files for one lane get the suffix _l1")
     parser.add_argument("--fact", action="append", default=[], metavar="NAME=CYCLES",
                         help="replace a cycle fact, for trials against a new design")
+    parser.add_argument("--case", choices=sorted(BUILDERS), nargs="*", default=list(BUILDERS),
+                        help="cases to write, all by default")
     arguments = parser.parse_args()
     for item in arguments.fact:
         name, value = item.split("=")
@@ -772,8 +904,7 @@ def main():
             FACTS[lanes] = replace(FACTS[lanes], **{name: int(value)})
     for lanes in arguments.lanes:
         suffix = "" if lanes == 2 else "_l1"
-        cases = [workload(lanes), lock(lanes), *trials(first_after_reset, lanes),
-                 trials(drift_limit, lanes), *offset_during_correlation(lanes)]
+        cases = [case for name in arguments.case for case in BUILDERS[name](lanes)]
         for case in cases:
             tags, events = case.write_files(suffix)
             print(f"{case.name + suffix:12s} {tags:6d} tags {events:4d} events")
