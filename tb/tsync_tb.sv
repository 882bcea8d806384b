// ------------------------------------------------------------------
// tsync_tb.sv    self-checking top-level testbench
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tsync_tb;

`ifdef TSYNC_LANES
  localparam int LANES = `TSYNC_LANES;
`else
  localparam int LANES = 1;
`endif

  // ------------------------------------------------------------------
  // Design facts
  // ------------------------------------------------------------------

  localparam real RING_PERIOD_NS    = 40.0;
  localparam real CORE_RESET_MIN_NS = 160.0;
  localparam real RING_RESET_MIN_NS = 80.0;
  localparam int  FIRST_WINDOW      = 514;
  localparam int  BANK_CLEAR        = 512;
  localparam int  ACQUIRE_WINDOW    = LANES == 1 ? 1 << 15 : 1 << 14;

  // registers
  localparam logic [6:0] ID              = 7'h00;
  localparam logic [6:0] CONTROL         = 7'h01;
  localparam logic [6:0] SOURCE          = 7'h02;
  localparam logic [6:0] ACQUIRE         = 7'h03;
  localparam logic [6:0] TRACK           = 7'h04;
  localparam logic [6:0] LOOP            = 7'h05;
  localparam logic [6:0] OFFSET_LOW      = 7'h06;
  localparam logic [6:0] OFFSET_HIGH     = 7'h07;
  localparam logic [6:0] DRIFT           = 7'h08;
  localparam logic [6:0] STATUS          = 7'h09;
  localparam logic [6:0] PEAK            = 7'h0A;
  localparam logic [6:0] LEVEL           = 7'h0B;
  localparam logic [6:0] MEAN            = 7'h0C;
  localparam logic [6:0] SUM             = 7'h0D;
  localparam logic [6:0] COUNTS          = 7'h0E;
  localparam logic [6:0] TWIDDLE_ADDRESS = 7'h0F;
  localparam logic [6:0] TWIDDLE_DATA    = 7'h10;

  localparam logic [31:0] ID_VALUE      = 32'h5453_0100;
  localparam logic [31:0] SOURCE_RESET  = 32'h0000_0100;
  localparam logic [31:0] ACQUIRE_RESET = LANES == 1 ? 32'h0000_0F0E : 32'h0000_0E0E;
  localparam logic [31:0] TRACK_RESET   = LANES == 1 ? 32'h0000_0C08 : 32'h0000_0B08;
  localparam logic [31:0] LOOP_RESET    = 32'h0403_0A02;

  // ring status codes
  localparam logic [7:0] DONE     = 8'h01;
  localparam logic [7:0] REFUSED  = 8'h02;
  localparam logic [7:0] IN_RESET = 8'h03;
  localparam logic [7:0] BUSY     = 8'h04;
  localparam logic [7:0] NO_REPLY = 8'hEE;

  // case events
  localparam logic [7:0] EVENT_WRITE   = 8'h01;
  localparam logic [7:0] EVENT_READ    = 8'h02;
  localparam logic [7:0] EVENT_RESULT  = 8'h03;
  localparam logic [7:0] EVENT_FIGURE  = 8'h04;
  localparam logic [7:0] EVENT_HANDOFF = 8'h05;
  localparam logic [7:0] EVENT_DROPS   = 8'h06;
  localparam logic [7:0] EVENT_ANCHOR  = 8'h07;
  localparam logic [7:0] EVENT_END     = 8'hFF;

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  logic    clk_core = 0;
  logic    clk_ring = 0;
  real     period_ns = 8.70;
  realtime core_rise = 0;
  realtime ring_rise = 0;
  bit      core_stopped = 0;

  // A stopped core clock skips its pulses, so it restarts on the same grid
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!core_stopped) begin
        core_rise = $realtime;
        clk_core  = 1;
      end
      #(period_ns / 2.0);
      clk_core  = 0;
    end
  end

  // The ring clock starts off phase so that its edges walk across the core's
  initial begin
    #3.1;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_rise = $realtime;
      clk_ring  = 1;
      #(RING_PERIOD_NS / 2.0);
      clk_ring  = 0;
    end
  end

  // ------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------

  logic        rst_core_n = 0;
  logic        rst_ring_n = 0;
  logic        scan_en = 0;
  logic [3:0]  scan_in = 0;
  logic [3:0]  scan_out;
  logic        tag_in_valid = 0;
  logic [5:0]  tag_in_source = 0;
  logic [47:0] tag_in_time = 0;
  logic        tag_out_valid;
  logic [5:0]  tag_out_source;
  logic [47:0] tag_out_time;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  tsync dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (scan_en),
    .tag_in_valid   (tag_in_valid),
    .tag_in_source  (tag_in_source),
    .tag_in_time    (tag_in_time),
    .tag_out_valid  (tag_out_valid),
    .tag_out_source (tag_out_source),
    .tag_out_time   (tag_out_time),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  tsync_ring_master u_ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------

  int    errors = 0;
  int    max_errors = 30;
  int    tags_checked = 0;
  string test_name = "workload";
  bit    print_figures = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= max_errors) $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
  endfunction

  task automatic finish_run();
    int total;
    repeat (8) @(negedge clk_ring);
    total = errors + u_ring.errors;
    $display("%s: %0d tags and %0d ring packets checked", test_name, tags_checked,
             u_ring.record_count);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, total);
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Tag path model
  // ------------------------------------------------------------------
  // The bench mirrors the two-flop reset synchronizer and the four tag
  // stages. Stage 4 is reset at a clock edge, so a reset never cuts a
  // tag that is already on the east pins.

  typedef struct packed {
    logic        valid;
    logic [5:0]  source;
    logic [47:0] time_in;
    logic [47:0] time_out;
    logic        known;
    logic        probe;
    logic        in_case;
    logic [31:0] rel;
  } tag_t;

  longint cycle = 0;
  logic   core_sync_first = 0;
  logic   core_sync_second = 0;
  tag_t   driven = '0;
  tag_t   stage [1:4];
  bit     checking = 0;

  initial for (int i = 1; i <= 4; i++) stage[i] = '0;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_sync_first  <= 0;
      core_sync_second <= 0;
    end else begin
      core_sync_first  <= 1;
      core_sync_second <= core_sync_first;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (!core_sync_second) begin
      for (int i = 1; i <= 4; i++) stage[i] <= '0;
    end else begin
      stage[1] <= driven;
      stage[2] <= stage[1];
      stage[3] <= stage[2];
      stage[4] <= stage[3];
    end
  end

  // port moves only at clock edges
  always @(tag_out_valid or tag_out_source or tag_out_time) begin
    if (checking && $realtime != core_rise) fail("tag_out changed between clock edges");
  end

  always @(ring_out_valid or ring_out_data) begin
    if (checking && $realtime != ring_rise) fail("ring_out changed between clock edges");
  end

  // ------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------

  logic [135:0] case_tags   [0:98303];
  logic [263:0] case_events [0:255];
  string        case_name;
  longint       anchor = 0;
  bit           case_active = 0;
  int           case_index = 0;
  bit           ok_at [longint];
  logic [7:0]   generation_base = 0;
  bit           figure_done [2];

  function automatic logic [31:0] tag_rel(int index);
    return case_tags[index][135:104];
  endfunction

  function automatic logic [31:0] event_arg(int index, int number);
    return case_events[index][223 - 32 * number -: 32];
  endfunction

  task automatic load_case(string name);
    string suffix;
    suffix = LANES == 1 ? "_l1" : "";
    case_name = name;
    for (int i = 0; i < 98304; i++) case_tags[i] = '1;
    for (int i = 0; i < 256; i++) case_events[i] = '1;
    $readmemh({"tests/cases/", name, suffix, "_tags.hex"}, case_tags);
    $readmemh({"tests/cases/", name, suffix, "_events.hex"}, case_events);
    if (case_events[0] === '1 || $isunknown(case_events[0])) fail({"no events in case ", name});
    ok_at.delete();
  endtask

  // ------------------------------------------------------------------
  // West port
  // ------------------------------------------------------------------

  // free traffic, checked against a known offset
  int          free_rate = 0;
  int          free_matched = 50;
  logic [5:0]  free_local = 0;
  logic [5:0]  free_remote = 1;
  logic [47:0] free_offset = 0;
  bit          free_sure = 1;
  int          burst = 0;
  longint      every_from = -1;
  longint      every_to = -1;

  // probe for the anchor of a case
  bit          probe_request = 0;
  longint      probe_cycle = 0;
  logic [5:0]  probe_source = 1;
  logic [47:0] probe_time = 0;
  bit          probe_seen = 0;
  longint      probe_sent = 0;
  logic [47:0] probe_reading = 0;

  function automatic tag_t free_tag();
    tag_t tag;
    int   pick;
    tag = '0;
    if (burst > 0 || ($urandom % 100) < free_rate) begin
      tag.valid = 1;
      pick = $urandom % 100;
      if (burst > 0 || pick < free_matched) begin
        tag.source = ($urandom % 2) ? free_remote : free_local;
      end else begin
        tag.source = 6'($urandom);
      end
      tag.time_in = {16'($urandom), 32'($urandom)};
      tag.known   = free_sure;
      tag.time_out = tag.source == free_remote ? tag.time_in + free_offset : tag.time_in;
    end
    return tag;
  endfunction

  always @(negedge clk_core) begin
    tag_t next;

    // east port of this cycle
    if (checking) begin
      if (tag_out_valid !== stage[4].valid) begin
        fail($sformatf("tag_out_valid %b, expected %b", tag_out_valid, stage[4].valid));
      end else if (stage[4].valid) begin
        if (tag_out_source !== stage[4].source) begin
          fail($sformatf("tag_out_source %0d, expected %0d", tag_out_source, stage[4].source));
        end else if (stage[4].known && tag_out_time !== stage[4].time_out) begin
          fail($sformatf("tag_out_time %012x, expected %012x (source %0d, in %012x, case %s cycle %0d)",
                         tag_out_time, stage[4].time_out, stage[4].source, stage[4].time_in,
                         stage[4].in_case ? case_name : "-", stage[4].rel));
        end else begin
          if (stage[4].probe) begin
            probe_reading = tag_out_time - stage[4].time_in;
            probe_seen    = 1;
          end
          if (stage[4].in_case) ok_at[longint'(stage[4].rel)] = 1;
          tags_checked++;
        end
      end
    end

    // west port of this cycle
    next = '0;
    if (case_active) begin
      while (tag_rel(case_index) != 32'hFFFF_FFFF && anchor + tag_rel(case_index) < cycle) begin
        fail($sformatf("case %s tag at %0d missed", case_name, tag_rel(case_index)));
        case_index++;
      end
      if (tag_rel(case_index) != 32'hFFFF_FFFF && anchor + tag_rel(case_index) == cycle) begin
        next.valid    = 1;
        next.source   = case_tags[case_index][101:96];
        next.time_in  = case_tags[case_index][95:48];
        next.time_out = case_tags[case_index][47:0];
        next.known    = 1;
        next.in_case  = 1;
        next.rel      = tag_rel(case_index);
        case_index++;
      end
    end
    if (!next.valid && probe_request && cycle >= probe_cycle) begin
      next.valid    = 1;
      next.source   = probe_source;
      next.time_in  = probe_time;
      next.probe    = 1;
      probe_request = 0;
      probe_sent    = cycle;
    end
    if (!next.valid && cycle >= every_from && cycle <= every_to && burst == 0) burst = 1;
    if (!next.valid && (free_rate > 0 || burst > 0)) next = free_tag();
    if (burst > 0) burst--;

    tag_in_valid  = next.valid;
    tag_in_source = next.valid ? next.source : 6'($urandom);
    tag_in_time   = next.valid ? next.time_in : {16'($urandom), 32'($urandom)};
    driven        = next;
  end

  // ------------------------------------------------------------------
  // Waiting
  // ------------------------------------------------------------------

  task automatic wait_cycle(longint target);
    while (cycle < target) @(negedge clk_core);
  endtask

  task automatic wait_core(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(negedge clk_ring);
  endtask

  // ------------------------------------------------------------------
  // Ring accesses
  // ------------------------------------------------------------------

  task automatic ring_write(input logic [6:0] address, input logic [31:0] data,
                            input logic [7:0] expected = DONE);
    logic [7:0]  status;
    logic [31:0] ignored;
    u_ring.access(1, address, data, 8'h00, status, ignored);
    if (status !== expected) begin
      fail($sformatf("write %02x <- %08x: status %02x, expected %02x",
                     address, data, status, expected));
    end
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [31:0] data,
                           input logic [7:0] expected = DONE);
    logic [7:0] status;
    u_ring.access(0, address, 0, 8'h00, status, data);
    if (status !== expected) begin
      fail($sformatf("read %02x: status %02x, expected %02x", address, status, expected));
    end else if (status !== DONE && data !== 0) begin
      fail($sformatf("read %02x answered %02x with data %08x", address, status, data));
    end
  endtask

  function automatic logic [31:0] with_generation(logic [6:0] address, logic [31:0] value);
    if (address == STATUS) value[15:8] = value[15:8] + generation_base;
    if (address == PEAK) value[31:24] = value[31:24] + generation_base;
    return value;
  endfunction

  task automatic expect_read(input logic [6:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    ring_read(address, data);
    expected = with_generation(address, expected);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %02x = %08x, expected %08x (mask %08x)",
                     address, data, expected, mask));
    end
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  longint  core_release = 0;
  realtime core_reset_start = 0;
  realtime core_reset_end = 0;

  task automatic power_on();
    rst_core_n = 0;
    rst_ring_n = 0;
    wait_ring(4);
    checking       = 1;
    u_ring.checking = 1;
    rst_ring_n     = 1;
    wait_ring(3);
    @(negedge clk_core);
    rst_core_n   = 1;
    core_release = cycle;
    free_offset  = 0;
    free_remote  = 1;
    free_local   = 0;
    wait_ring(6);
  endtask

  // Core reset at its minimum length from a point inside a cycle; the
  // release falls at a falling edge, which becomes the anchor cycle.
  task automatic core_reset(real phase = 0.3);
    @(posedge clk_core);
    #(period_ns * phase);
    rst_core_n  = 0;
    core_reset_start = $realtime;
    free_offset = 0;
    free_remote = 1;
    free_local  = 0;
    #(CORE_RESET_MIN_NS);
    @(negedge clk_core);
    rst_core_n   = 1;
    core_reset_end = $realtime;
    core_release = cycle;
    every_from   = cycle;
    every_to     = cycle + 4;
  endtask

  task automatic ring_reset(real phase = 0.3);
    @(posedge clk_ring);
    #(RING_PERIOD_NS * phase);
    rst_ring_n = 0;
    #(RING_RESET_MIN_NS);
    @(negedge clk_ring);
    rst_ring_n = 1;
  endtask

  // ------------------------------------------------------------------
  // Twiddle table
  // ------------------------------------------------------------------

  logic [31:0] twiddle [0:255];

  task automatic load_twiddles();
    $readmemh("tests/cases/twiddle.hex", twiddle);
    ring_write(TWIDDLE_ADDRESS, 1);
    for (int m = 1; m < 256; m++) ring_write(TWIDDLE_DATA, twiddle[m]);
    expect_read(TWIDDLE_ADDRESS, 0);
  endtask

  // ------------------------------------------------------------------
  // Case runner
  // ------------------------------------------------------------------

  // Offset write with a probe tag: the probe's correction tells the
  // cycle in which the written offset took effect.
  task automatic anchor_by_write(int index);
    logic [63:0] value;
    logic [63:0] sum;
    logic [31:0] drift;
    int          low;
    int          high;
    int          delay;
    bit          found;
    logic [31:0] word_0;
    logic [31:0] word_5;
    logic [31:0] word_6;

    word_0       = event_arg(index, 0);
    word_5       = event_arg(index, 5);
    word_6       = event_arg(index, 6);
    value        = {event_arg(index, 2), event_arg(index, 1)};
    drift        = event_arg(index, 3);
    probe_time   = {word_5[15:0], event_arg(index, 4)};
    low          = int'(word_5[31:16]);
    high         = int'(word_6[15:0]);
    delay        = int'(word_6[31:16]);
    probe_source = word_0[21:16];

    ring_write(OFFSET_LOW, value[31:0]);
    ring_write(OFFSET_HIGH, value[63:32]);
    probe_seen    = 0;
    probe_cycle   = cycle + delay;
    probe_request = 1;
    wait_cycle(probe_cycle + 8);
    if (!probe_seen) begin
      fail("probe tag did not return");
      return;
    end

    found = 0;
    for (int p = low; p <= high; p++) begin
      sum = value + 64'(p + 2) * {{32{drift[31]}}, drift};
      if (!found && sum[63:16] == probe_reading) begin
        found  = 1;
        anchor = probe_sent - p;
      end
    end
    if (!found) fail($sformatf("probe correction %012x fits no cycle", probe_reading));
  endtask

  task automatic run_case(output bit handoff);
    int          index;
    logic [31:0] rel;
    logic [7:0]  kind;
    logic [31:0] data;
    logic [6:0]  addresses [5];
    bit          learn;
    bit          reset_kind;

    handoff = 0;
    index   = 0;
    addresses = '{PEAK, LEVEL, MEAN, SUM, STATUS};

    // Writes before the anchor. A generation event clears a bank, so the
    // anchor waits until both banks are clear again.
    while (case_events[index][231:224] == EVENT_WRITE && case_events[index][263:232] == 0) begin
      ring_write(7'(event_arg(index, 0)), event_arg(index, 1), 8'(event_arg(index, 2)));
      index++;
    end
    if (index > 0) wait_core(BANK_CLEAR + 128);
    if (case_events[index][231:224] != EVENT_ANCHOR) begin
      fail("case without anchor");
      return;
    end
    data  = event_arg(index, 0);
    learn = data[8];
    reset_kind = data[7:0] == 0;
    if (reset_kind) begin
      anchor = core_release;
    end else begin
      anchor_by_write(index);
    end
    case_index  = 0;
    case_active = 1;
    index++;

    if (learn) begin
      wait_cycle(anchor + 100);
      ring_read(STATUS, data);
      generation_base = data[15:8];
      if (reset_kind && data[3:0] != 0) begin
        fail($sformatf("STATUS %08x right after reset", data));
      end
    end

    forever begin
      rel  = case_events[index][263:232];
      kind = case_events[index][231:224];
      if (rel == 32'hFFFF_FFFF) begin
        fail("case ends without END");
        case_active = 0;
        return;
      end
      wait_cycle(anchor + rel);

      case (kind)
        EVENT_WRITE: begin
          ring_write(7'(event_arg(index, 0)), event_arg(index, 1), 8'(event_arg(index, 2)));
          deadline(index, event_arg(index, 3));
        end
        EVENT_READ: begin
          expect_read(7'(event_arg(index, 0)), event_arg(index, 1), event_arg(index, 2));
          deadline(index, event_arg(index, 3));
        end
        EVENT_RESULT: begin
          for (int i = 0; i < 5; i++) begin
            expect_read(addresses[i], event_arg(index, i),
                        addresses[i] == STATUS ? 32'h0000_FF07 : 32'hFFFF_FFFF);
          end
          deadline(index, event_arg(index, 5));
        end
        EVENT_FIGURE: begin
          longint update;
          int     figure;
          figure = int'(event_arg(index, 0));
          update = longint'(event_arg(index, 2));
          if (!ok_at.exists(update - 2) || !ok_at.exists(update - 1)) begin
            fail($sformatf("offset update at %0d not seen at the ports", update));
          end else if (print_figures && !figure_done[figure]) begin
            figure_done[figure] = 1;
            if (figure == 0) begin
              $display("FIGURE acquire_cycles %0d", update - longint'(event_arg(index, 1)));
            end else begin
              $display("FIGURE track_cycles %0d", update - longint'(event_arg(index, 1)));
            end
          end
        end
        EVENT_DROPS: begin
          ring_read(COUNTS, data);
          if ((data & event_arg(index, 1)) !== (event_arg(index, 0) & event_arg(index, 1))) begin
            fail($sformatf("COUNTS %08x, expected %08x", data, event_arg(index, 0)));
          end
          if (print_figures) $display("FIGURE binner_drops %0d", data[7:0]);
        end
        EVENT_HANDOFF: begin
          wait_cycle(anchor + rel + 6);
          case_active = 0;
          handoff = 1;
          return;
        end
        EVENT_END: begin
          wait_cycle(anchor + rel + 6);
          if (tag_rel(case_index) != 32'hFFFF_FFFF) fail("case ended with tags left");
          case_active = 0;
          return;
        end
        default: fail($sformatf("unknown case event %02x", kind));
      endcase
      index++;
    end
  endtask

  task automatic deadline(int index, logic [31:0] rel);
    if (rel != 0 && cycle > anchor + rel) begin
      fail($sformatf("case event %0d finished at %0d, after its deadline %0d",
                     index, cycle - anchor, rel));
    end
  endtask

  task automatic play(string name, bit reset_anchor, bit expect_handoff);
    bit handoff;
    load_case(name);
    if (reset_anchor) core_reset();
    run_case(handoff);
    if (handoff != expect_handoff) fail($sformatf("case %s handoff %b", name, handoff));
  endtask

  // ------------------------------------------------------------------
  // Tests from case files
  // ------------------------------------------------------------------

  task automatic test_workload();
    print_figures = 1;
    power_on();
    load_twiddles();
    play("workload", 1, 0);
    $display("FIGURE lanes %0d", LANES);
  endtask

  task automatic test_lock();
    power_on();
    load_twiddles();
    play("lock", 1, 0);
  endtask

  task automatic test_first();
    power_on();
    load_twiddles();
    play("first_a", 1, 1);
    play("first_b", 1, 0);
  endtask

  task automatic test_drift();
    power_on();
    load_twiddles();
    play("drift", 0, 0);
  endtask

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------

  task automatic check_reset_values();
    expect_read(ID, ID_VALUE);
    expect_read(CONTROL, 0);
    expect_read(SOURCE, SOURCE_RESET);
    expect_read(ACQUIRE, ACQUIRE_RESET);
    expect_read(TRACK, TRACK_RESET);
    expect_read(LOOP, LOOP_RESET);
    expect_read(OFFSET_LOW, 0);
    expect_read(OFFSET_HIGH, 0);
    expect_read(DRIFT, 0);
    expect_read(TWIDDLE_ADDRESS, 0);
  endtask

  task automatic hop_check(logic [7:0] hop);
    logic [7:0]  status;
    logic [31:0] data;
    u_ring.access(1, CONTROL, 32'h0000_0001, hop, status, data);
    if (status !== 8'h00) fail($sformatf("write with hop %02x: status %02x", hop, status));
    u_ring.access(0, ID, 0, hop, status, data);
    if (status !== 8'h00 || data !== 0) begin
      fail($sformatf("read with hop %02x: status %02x data %08x", hop, status, data));
    end
  endtask

  // Write rules of ACQUIRE and TRACK, as the specification states them
  function automatic bit config_rule(int k_acq, int w_acq, int k_trk, int w_trk);
    longint correlation;
    longint left;
    correlation = LANES == 1 ? 30_000 : 15_000;
    if (w_acq < int'(ACQUIRE_RESET[12:8]) || w_acq > 20) return 0;
    if (w_trk < int'(TRACK_RESET[12:8]) || w_trk > 17) return 0;
    if (k_acq > k_trk + 6) return 0;
    left = (k_acq == 0 ? 0 : longint'(1) << (k_acq - 1))
         + (((longint'(1) << (w_acq - 1)) + correlation + (longint'(1) << (w_trk - 1))) >>> 3);
    return left <= 127 * (longint'(1) << k_trk);
  endfunction

  function automatic logic [31:0] window_word(int k, int w);
    return {19'h0, 5'(w), 3'h0, 5'(k)};
  endfunction

  task automatic generation_step(logic [6:0] address, logic [31:0] data, logic [7:0] status,
                                 int steps);
    logic [31:0] earlier;
    logic [31:0] later;
    ring_read(STATUS, earlier);
    ring_write(address, data, status);
    ring_read(STATUS, later);
    if (later[15:8] !== 8'(earlier[15:8] + steps)) begin
      fail($sformatf("write %02x <- %08x moved the generation from %0d to %0d",
                     address, data, earlier[15:8], later[15:8]));
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    int          boundary_acquire [2][2] = '{'{12, 15}, '{14, 18}};

    power_on();
    load_twiddles();
    play("offset_a", 0, 1);
    play("offset_b", 0, 0);

    core_reset();
    wait_ring(8);
    check_reset_values();

    // refused accesses
    ring_write(ID, 32'h1234_5678, REFUSED);
    for (int a = STATUS; a <= SUM; a++) ring_write(7'(a), 32'hFFFF_FFFF, REFUSED);
    ring_read(TWIDDLE_DATA, data, REFUSED);
    ring_read(7'h11, data, REFUSED);
    ring_write(7'h11, 32'h1, REFUSED);
    ring_read(7'h7F, data, REFUSED);
    ring_write(7'h7F, 32'h1, REFUSED);
    ring_write(LOOP, 32'h0003_0401, REFUSED);
    ring_write(ACQUIRE, 32'hFFFF_FFFF, REFUSED);
    ring_write(TRACK, 32'hFFFF_FFFF, REFUSED);
    expect_read(ID, ID_VALUE);
    expect_read(LOOP, LOOP_RESET);
    expect_read(ACQUIRE, ACQUIRE_RESET);
    expect_read(TRACK, TRACK_RESET);

    // drift rule: k_acq 10 passes with k_trk 8, then k_trk 4 is refused
    ring_write(ACQUIRE, {ACQUIRE_RESET[31:8], 8'h0A});
    ring_write(TRACK, {TRACK_RESET[31:8], 8'h04}, REFUSED);
    expect_read(TRACK, TRACK_RESET);
    expect_read(ACQUIRE, {ACQUIRE_RESET[31:8], 8'h0A});

    // drift rule near its boundary, TRACK swept under two ACQUIRE settings.
    // At one lane k_acq 12, w_acq 15 passes k_trk 6 with w_trk 12 by 26 and
    // refuses w_trk 13; k_acq 14, w_acq 18 passes k_trk 8 with w_trk 16 by 90.
    foreach (boundary_acquire[i]) begin
      int          k_acq;
      int          w_acq;
      logic [31:0] track;
      k_acq = boundary_acquire[i][0];
      w_acq = boundary_acquire[i][1];
      ring_write(ACQUIRE, window_word(k_acq, w_acq),
                 config_rule(k_acq, w_acq, 8, int'(TRACK_RESET[12:8])) ? DONE : REFUSED);
      track = TRACK_RESET;
      for (int k_trk = 4; k_trk <= 10; k_trk++) begin
        for (int w_trk = int'(TRACK_RESET[12:8]) - 1; w_trk <= 18; w_trk++) begin
          if (config_rule(k_acq, w_acq, k_trk, w_trk)) begin
            ring_write(TRACK, window_word(k_trk, w_trk));
            track = window_word(k_trk, w_trk);
          end else begin
            ring_write(TRACK, window_word(k_trk, w_trk), REFUSED);
          end
        end
      end
      expect_read(TRACK, track);
      ring_write(TRACK, TRACK_RESET);
    end

    // field widths
    ring_write(SOURCE, 32'hFFFF_FFFF);
    expect_read(SOURCE, 32'h0000_3F3F);
    ring_write(SOURCE, SOURCE_RESET);
    ring_write(ACQUIRE, 32'hFFFF_F00E);
    expect_read(ACQUIRE, 32'h0000_100E);
    ring_write(TRACK, 32'hFFFF_EC08);
    expect_read(TRACK, 32'h0000_0C08);
    ring_write(LOOP, 32'hFFFF_FFFF);
    expect_read(LOOP, 32'h0F07_1F0F);
    ring_write(TWIDDLE_ADDRESS, 32'hFFFF_FF12);
    expect_read(TWIDDLE_ADDRESS, 32'h0000_0012);
    ring_write(CONTROL, 32'hFFFF_FFFF);
    expect_read(CONTROL, 32'h0000_0001);
    ring_write(CONTROL, 32'h0000_0000);
    ring_write(CONTROL, 32'h0000_0001);
    ring_write(TWIDDLE_DATA, 32'h1111_2222, REFUSED);
    expect_read(TWIDDLE_ADDRESS, 32'h0000_0012);
    ring_write(CONTROL, 32'h0000_0000);
    expect_read(CONTROL, 0);

    // generations: accepted configuration writes and restart count, others do not
    generation_step(SOURCE, SOURCE_RESET, DONE, 1);
    generation_step(ACQUIRE, 32'h0000_100E, DONE, 1);
    generation_step(TRACK, 32'h0000_0C08, DONE, 1);
    generation_step(DRIFT, 0, DONE, 1);
    generation_step(OFFSET_HIGH, 0, DONE, 1);
    generation_step(CONTROL, 32'h0000_0002, DONE, 1);
    generation_step(OFFSET_LOW, 0, DONE, 0);
    generation_step(LOOP, 32'h0F07_1F0F, DONE, 0);
    generation_step(CONTROL, 32'h0000_0000, DONE, 0);
    generation_step(COUNTS, 0, DONE, 0);
    generation_step(TWIDDLE_ADDRESS, 32'h12, DONE, 0);
    generation_step(ACQUIRE, 32'h0000_150E, REFUSED, 0);
    generation_step(ID, 0, REFUSED, 0);

    // offset words: the low read captures the high word
    ring_write(OFFSET_LOW, 32'h89AB_CDEF);
    ring_write(OFFSET_HIGH, 32'h0123_4567);
    expect_read(OFFSET_LOW, 32'h89AB_CDEF);
    ring_write(OFFSET_LOW, 32'h0000_0000);
    ring_write(OFFSET_HIGH, 32'h7654_3210);
    expect_read(OFFSET_HIGH, 32'h0123_4567);
    expect_read(OFFSET_LOW, 32'h0000_0000);
    expect_read(OFFSET_HIGH, 32'h7654_3210);
    ring_write(DRIFT, 32'h8000_0001);
    expect_read(DRIFT, 32'h8000_0001);
    ring_write(DRIFT, 32'h0000_0000);
    ring_write(COUNTS, 32'h0);
    expect_read(COUNTS, 0, 32'h0000_00FF);

    // packets for other nodes pass unchanged but for the hop count
    hop_check(8'h01);
    hop_check(8'h02);
    hop_check(8'hFF);
    expect_read(CONTROL, 0);

    // crossing held up by a stopped core clock
    // The read raises the request and gets no result by its status byte. The
    // write after it finds the request still up, so it is answered busy and
    // must change nothing, although the core restarts during its transfer.
    ring_write(LOOP, 32'h0402_0503);
    @(negedge clk_core);
    core_stopped = 1;
    ring_read(ID, data, BUSY);
    fork
      ring_write(LOOP, 32'h0401_0604, BUSY);
      begin
        wait_ring(8);
        core_stopped = 0;
      end
    join
    expect_read(LOOP, 32'h0402_0503);
    expect_read(ID, ID_VALUE);
    ring_write(LOOP, LOOP_RESET);

    // a write that a core reset overlaps
    fork
      ring_write(LOOP, 32'h0402_0302, IN_RESET);
      begin
        wait_ring(5);
        core_reset(0.5);
      end
    join
    wait_ring(8);
    expect_read(LOOP, LOOP_RESET);
    ring_write(LOOP, 32'h0402_0302);
    expect_read(LOOP, 32'h0402_0302);

    // a write while the core is held in reset
    rst_core_n = 0;
    ring_write(LOOP, 32'h0401_0303, IN_RESET);
    ring_read(ID, data, IN_RESET);
    @(negedge clk_core);
    rst_core_n = 1;
    core_release = cycle;
    wait_ring(8);
    expect_read(LOOP, LOOP_RESET);
  endtask

  // ------------------------------------------------------------------
  // Binner rate
  // ------------------------------------------------------------------

  task automatic test_bursts();
    logic [31:0] data;
    longint      cleared;
    longint      closes;
    int          burst_lengths [6] = '{6, 7, 8, 9, 10, 40};

    power_on();
    free_rate    = 0;
    free_matched = 100;

    // one matched tag every two cycles loses nothing
    for (int i = 0; i < 3000; i++) begin
      @(negedge clk_core);
      if (i % 2 == 0) burst = 1;
    end
    wait_core(20);
    expect_read(COUNTS, 0, 32'h0000_00FF);

    // a burst of B back-to-back tags into an idle binner drops (B - 7) / 2
    foreach (burst_lengths[i]) begin
      ring_write(COUNTS, 0);
      @(negedge clk_core);
      burst = burst_lengths[i];
      wait_core(burst_lengths[i] + 40);
      expect_read(COUNTS, burst_lengths[i] < 7 ? 0 : (burst_lengths[i] - 7) / 2, 32'h0000_00FF);
    end

    // counters clear on any write
    ring_write(COUNTS, 32'hFFFF_FFFF);
    expect_read(COUNTS, 0, 32'h0000_FFFF);

    // drops saturate
    @(negedge clk_core);
    burst = 700;
    wait_core(720);
    expect_read(COUNTS, 32'h0000_00FF, 32'h0000_00FF);

    // skipped windows while the engine is disabled
    ring_write(COUNTS, 0);
    cleared = cycle;
    closes  = core_release + FIRST_WINDOW + ACQUIRE_WINDOW;
    while (closes < cleared + 200) closes += ACQUIRE_WINDOW;
    wait_cycle(closes + ACQUIRE_WINDOW + 300);
    expect_read(COUNTS, 32'h0000_0200, 32'h0000_FFFF);
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // Sets an offset with no drift and waits until the tag checks know it
  task automatic set_offset(logic [63:0] value);
    free_sure = 0;
    ring_write(DRIFT, 0);
    ring_write(OFFSET_LOW, value[31:0]);
    ring_write(OFFSET_HIGH, value[63:32]);
    wait_core(8);
    free_offset = value[63:16];
    free_sure   = 1;
  endtask

  // LOOP values that differ for every i below 64 and from the reset value
  function automatic logic [31:0] loop_word(int i, int salt);
    return {4'h0, 4'(1 + i % 15), 5'h0, 3'(salt % 8), 3'h0, 5'(i / 16 + 8 * (salt % 4)),
            4'h0, 4'(i % 16)};
  endfunction

  task automatic test_reset_core();
    logic [7:0]  status;
    logic [31:0] data;
    logic [31:0] value;

    power_on();
    free_rate    = 60;
    free_matched = 40;
    set_offset(64'h0000_1234_5678_0000);
    wait_core(200);

    // in mid-traffic, at several points in a cycle
    for (int i = 0; i < 4; i++) begin
      core_reset(0.15 + 0.2 * i);
      wait_core(40);
      set_offset(64'h0000_0ABC_0000_0000 + (64'(i) << 20));
      wait_core(40);
    end

    // a write packet against a reset in each core cycle of its transfer
    for (int i = 0; i < 52; i++) begin
      value = loop_word(i, 0);
      fork
        begin
          u_ring.access(1, LOOP, value, 8'h00, status, data);
        end
        begin
          wait_ring(6);
          wait_core(i);
          core_reset(0.4);
        end
      join
      if (i < 2 && status !== IN_RESET) begin
        fail($sformatf("core reset %0d cycles into a write: status %02x", i, status));
      end
      if (status !== DONE && status !== IN_RESET) begin
        fail($sformatf("core reset %0d cycles into a write: status %02x", i, status));
      end
      if (core_reset_start > u_ring.status_passed && status !== DONE) begin
        fail($sformatf("core reset after the status byte: status %02x", status));
      end
      wait_ring(8);
      expect_read(LOOP, LOOP_RESET);
    end

    // an offset commit against a core reset in each cycle around its access
    for (int i = 0; i < 16; i++) begin
      free_sure = 0;
      ring_write(DRIFT, 32'h0001_0000 + i);
      ring_write(OFFSET_LOW, 32'h5555_0000 + i);
      fork
        begin
          u_ring.access(1, OFFSET_HIGH, 32'h0000_0777 + i, 8'h00, status, data);
        end
        begin
          wait_ring(6);
          wait_core(i);
          core_reset(0.2 + 0.1 * (i % 7));
          free_sure = 1;
        end
      join
      if (status !== DONE && status !== IN_RESET) begin
        fail($sformatf("core reset %0d cycles into an offset commit: status %02x", i, status));
      end
      wait_ring(8);
      expect_read(OFFSET_LOW, 0);
      expect_read(OFFSET_HIGH, 0);
      expect_read(DRIFT, 0);
    end

    // writes whose transfer starts around a core reset
    for (int j = 0; j < 14; j++) begin
      realtime request;
      realtime released;
      value = loop_word(j, 1);
      fork
        begin
          wait_ring(4);
          core_reset(0.6);
        end
        begin
          wait_ring(j);
          u_ring.access(1, LOOP, value, 8'h00, status, data);
        end
      join
      request = u_ring.transfer_start;
      wait_ring(8);
      ring_read(LOOP, data);
      if (status === DONE) begin
        if (data !== value) fail($sformatf("write %0d reported done, LOOP %08x", j, data));
      end else if (status === IN_RESET) begin
        if (data !== LOOP_RESET) fail($sformatf("write %0d refused, LOOP %08x", j, data));
      end else begin
        fail($sformatf("write %0d near a core reset: status %02x", j, status));
      end
      // The ring side sees the core out of reset from the fourth clk_ring
      // edge after the second clk_core edge that follows the release.
      released = core_reset_end + 1.5 * period_ns;
      if (request > core_reset_start && request <= released + RING_PERIOD_NS
          && status !== IN_RESET) begin
        fail($sformatf("write %0d inside a core reset: status %02x", j, status));
      end
      if (request >= released + 4 * RING_PERIOD_NS && status !== DONE) begin
        fail($sformatf("write %0d after a core reset: status %02x", j, status));
      end
      ring_write(LOOP, LOOP_RESET);
    end
  endtask

  task automatic test_reset_ring();
    logic [7:0]  status;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] previous;

    power_on();
    free_rate    = 60;
    free_matched = 40;
    set_offset(64'hFFFF_F000_1234_0000);
    ring_write(LOOP, 32'h0402_0502);
    ring_write(TWIDDLE_ADDRESS, 32'h5A);
    previous = 32'h0402_0502;

    // in mid-traffic the tag path runs on
    ring_reset(0.5);
    wait_ring(4);
    expect_read(LOOP, previous);

    // in mid-packet: the tail is not passed on, the next packet is served
    fork
      begin
        u_ring.access(0, ID, 0, 8'h00, status, data);
      end
      begin
        wait_ring(7);
        ring_reset(0.2);
      end
    join
    if (status !== NO_REPLY) fail($sformatf("packet cut by a ring reset came back, status %02x", status));
    expect_read(ID, ID_VALUE);

    // a packet in the first cycle after the reset ends is not taken for a header
    @(posedge clk_ring);
    #(RING_PERIOD_NS * 0.3);
    rst_ring_n = 0;
    #(RING_RESET_MIN_NS);
    @(negedge clk_ring);
    rst_ring_n = 1;
    @(negedge clk_ring);
    u_ring.access(1, LOOP, 32'h0401_0601, 8'h00, status, data);
    if (status !== NO_REPLY) fail($sformatf("packet right after a ring reset came back, status %02x", status));
    expect_read(LOOP, previous);

    // with one idle cycle before it, the first packet is served
    @(posedge clk_ring);
    #(RING_PERIOD_NS * 0.3);
    rst_ring_n = 0;
    #(RING_RESET_MIN_NS);
    @(negedge clk_ring);
    rst_ring_n = 1;
    @(negedge clk_ring);
    @(negedge clk_ring);
    #1;
    u_ring.access(1, LOOP, 32'h0401_0701, 8'h00, status, data);
    if (status !== DONE) fail($sformatf("first packet after a ring reset, status %02x", status));
    previous = 32'h0401_0701;
    expect_read(LOOP, previous);

    // a ring reset in each core cycle of a transfer
    for (int i = 0; i < 48; i++) begin
      value = loop_word(i, 2);
      fork
        begin
          u_ring.access(1, LOOP, value, 8'h00, status, data);
        end
        begin
          wait_ring(6);
          wait_core(i);
          ring_reset(0.4);
        end
      join
      wait_ring(4);
      ring_read(LOOP, data);
      if (data !== value && data !== previous) begin
        fail($sformatf("ring reset %0d cycles into a write: LOOP %08x", i, data));
      end
      if (status === DONE && data !== value) fail("write reported done but lost");
      if (status !== DONE && status !== NO_REPLY) fail($sformatf("status %02x", status));
      expect_read(SOURCE, SOURCE_RESET);
      expect_read(TWIDDLE_ADDRESS, 32'h5A);
      value = loop_word(i, 3);
      ring_write(LOOP, value);
      expect_read(LOOP, value);
      previous = value;
    end
  endtask

  task automatic random_state();
    logic [63:0] offset;
    offset = {32'($urandom), 32'($urandom)};
    free_sure = 0;
    ring_write(SOURCE, {18'h0, 6'($urandom), 2'b0, 6'($urandom)});
    ring_write(LOOP, {4'h0, 4'(($urandom % 15) + 1), 5'h0, 3'($urandom), 3'h0, 5'($urandom),
                      4'h0, 4'($urandom)});
    ring_write(OFFSET_LOW, offset[31:0]);
    ring_write(OFFSET_HIGH, offset[63:32]);
    ring_write(DRIFT, $urandom);
    ring_write(TWIDDLE_ADDRESS, $urandom);
  endtask

  task automatic test_reset_both();
    logic [7:0]  status;
    logic [31:0] data;
    logic [31:0] value;

    power_on();
    free_rate    = 50;
    free_matched = 30;
    for (int i = 0; i < 48; i++) begin
      random_state();
      value = loop_word(i, 1);
      fork
        begin
          u_ring.access(1, LOOP, value, 8'h00, status, data);
        end
        begin
          wait_ring(6);
          wait_core(i);
          @(posedge clk_core);
          #(period_ns * 0.45);
          rst_core_n  = 0;
          rst_ring_n  = 0;
          free_offset = 0;
          free_remote = 1;
          free_local  = 0;
          free_sure   = 1;
          fork
            begin
              #(i % 2 ? RING_RESET_MIN_NS : CORE_RESET_MIN_NS + RING_PERIOD_NS);
              @(negedge clk_ring);
              rst_ring_n = 1;
            end
            begin
              #(CORE_RESET_MIN_NS);
              @(negedge clk_core);
              rst_core_n   = 1;
              core_release = cycle;
            end
          join
        end
      join
      if (status !== NO_REPLY && status !== IN_RESET && status !== DONE) begin
        fail($sformatf("both resets %0d cycles into a write: status %02x", i, status));
      end
      wait_ring(6);
      expect_read(LOOP, LOOP_RESET);
      expect_read(OFFSET_LOW, 0);
      expect_read(OFFSET_HIGH, 0);
      expect_read(DRIFT, 0);
      expect_read(SOURCE, SOURCE_RESET);
      if (i % 12 == 0) begin
        wait_cycle(core_release + FIRST_WINDOW + 8);
        check_reset_values();
        expect_read(STATUS, 32'h0000_0001, 32'h0000_000F);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Run selection and watchdog
  // ------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_errors=%d", max_errors));
    case (test_name)
      "workload":   test_workload();
      "lock":       test_lock();
      "first":      test_first();
      "drift":      test_drift();
      "registers":  test_registers();
      "bursts":     test_bursts();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      default:      fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  initial begin
    #3ms;
    fail("watchdog");
    finish_run();
  end

endmodule
