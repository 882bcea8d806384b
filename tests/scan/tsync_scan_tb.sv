// ------------------------------------------------------------------
// tsync_scan_tb.sv    shift, load, capture and unload on the netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tsync_scan_tb;

  logic        clk_core   = 1'b0;
  logic        clk_ring   = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic        scan_en    = 1'b1;
  logic [3:0]  scan_in    = '0;
  logic [3:0]  scan_out;
  logic        tag_out_valid;
  logic [5:0]  tag_out_source;
  logic [47:0] tag_out_time;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  tsync dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (scan_en),
    .tag_in_valid   (1'b0),
    .tag_in_source  (6'd0),
    .tag_in_time    (48'd0),
    .tag_out_valid  (tag_out_valid),
    .tag_out_source (tag_out_source),
    .tag_out_time   (tag_out_time),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  `include "scan_chains.svh"

  int failures = 0;

  // ----------------------------------------------------------------
  // Shift cycle
  // ----------------------------------------------------------------

  // Both clocks rise together, as the tester drives them in shift mode.
  // The scan outputs are read at the start of the cycle, before the edge.
  task automatic shift_cycle(input logic [3:0] bits, output logic [3:0] seen);
    seen    = scan_out;
    scan_in = bits;
    #10;
    clk_core = 1'b1;
    clk_ring = 1'b1;
    #25;
    clk_core = 1'b0;
    clk_ring = 1'b0;
    #15;
  endtask

  // ----------------------------------------------------------------
  // Shift test
  // ----------------------------------------------------------------

  task automatic shift_test();
    int         cycles = 3 * MAX_LENGTH;
    logic [3:0] sent [];
    logic [3:0] seen;
    int         compared   [4] = '{0, 0, 0, 0};
    int         mismatches [4] = '{0, 0, 0, 0};
    int         first_miss [4] = '{-1, -1, -1, -1};

    sent = new[cycles];
    for (int t = 0; t < cycles; t++) begin
      sent[t] = 4'($urandom);
      shift_cycle(sent[t], seen);
      for (int c = 0; c < 4; c++) begin
        if (t >= LENGTH[c]) begin
          compared[c]++;
          if (seen[c] !== sent[t - LENGTH[c]][c]) begin
            mismatches[c]++;
            if (first_miss[c] < 0) first_miss[c] = t;
          end
        end
      end
    end

    for (int c = 0; c < 4; c++) begin
      if (mismatches[c] == 0) begin
        $display("shift chain %0d: %0d bits out equal the bits in %0d cycles earlier",
                 c, compared[c], LENGTH[c]);
      end else begin
        $display("SCAN FAIL shift chain %0d: %0d of %0d bits differ from scan_in[%0d] %0d cycles earlier, first in cycle %0d",
                 c, mismatches[c], compared[c], c, LENGTH[c], first_miss[c]);
        failures++;
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Load and unload
  // ----------------------------------------------------------------

  bit [FLOPS-1:0] load;
  bit [FLOPS-1:0] expected;
  bit [FLOPS-1:0] unloaded;

  // The bit shifted in at cycle t ends at position MAX_LENGTH - 1 - t,
  // and the bit read before edge t comes from position LENGTH - 1 - t.
  task automatic load_unload();
    logic [3:0] bits;
    logic [3:0] seen;
    for (int t = 0; t < MAX_LENGTH; t++) begin
      for (int c = 0; c < 4; c++) begin
        int position = MAX_LENGTH - 1 - t;
        bits[c] = position < LENGTH[c] ? load[START[c] + position] : 1'b0;
      end
      shift_cycle(bits, seen);
      for (int c = 0; c < 4; c++) begin
        int position = LENGTH[c] - 1 - t;
        if (position >= 0) unloaded[START[c] + position] = seen[c];
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Capture
  // ----------------------------------------------------------------

  // A flop that sees its reset pin low at any time in the capture cycle
  // reads 0. Otherwise it takes its D if its clock pin pulsed and keeps
  // the loaded bit if a closed clock gate held its clock low.
  bit [FLOPS-1:0] reset_seen;
  bit [FLOPS-1:0] clocked;
  bit [FLOPS-1:0] d_before;

  task automatic capture();
    #10;
    scan_en = 1'b0;
    #10;
    d_before   = flop_d;
    reset_seen = ~flop_reset;
    clk_core   = 1'b1;
    clk_ring   = 1'b1;
    #5;
    clocked    = flop_clock;
    reset_seen = reset_seen | ~flop_reset;
    #20;
    clk_core   = 1'b0;
    clk_ring   = 1'b0;
    #5;
    reset_seen = reset_seen | ~flop_reset;
    scan_en    = 1'b1;
    #5;
    reset_seen = reset_seen | ~flop_reset;
    expected   = ((clocked & d_before) | (~clocked & load)) & ~reset_seen;
  endtask

  // ----------------------------------------------------------------
  // Patterns
  // ----------------------------------------------------------------

  localparam int PATTERNS = 5;

  function automatic string pattern_name(int pattern);
    case (pattern)
      3:       return "0 in u_core_reset second stage";
      4:       return "0 in u_core_reset first stage";
      default: return "1 in every synchronizer flop";
    endcase
  endfunction

  function automatic bit [FLOPS-1:0] random_pattern(int pattern);
    bit [FLOPS-1:0] bits;
    for (int k = 0; k < FLOPS; k++) bits[k] = 1'($urandom);
    bits[CORE_FIRST]  = 1'b1;
    bits[CORE_SECOND] = 1'b1;
    bits[RING_FIRST]  = 1'b1;
    bits[RING_SECOND] = 1'b1;
    if (pattern == 3) bits[CORE_SECOND] = 1'b0;
    if (pattern == 4) bits[CORE_FIRST]  = 1'b0;
    return bits;
  endfunction

  function automatic int ones(bit [FLOPS-1:0] bits);
    int count = 0;
    for (int k = 0; k < FLOPS; k++) count += int'(bits[k]);
    return count;
  endfunction

  task automatic list_flops(string heading, bit [FLOPS-1:0] bits);
    int shown = 0;
    for (int k = 0; k < FLOPS && shown < 8; k++) begin
      if (bits[k]) begin
        $display("  %s: %s", heading, NAME[k]);
        shown++;
      end
    end
  endtask

  int held_behind_gates = 0;

  task automatic judge(int pattern, bit [FLOPS-1:0] loaded);
    bit [FLOPS-1:0] wrong       = unloaded ^ expected;
    bit [FLOPS-1:0] held        = GATED & ~clocked & ~reset_seen;
    bit [FLOPS-1:0] cleared     = reset_seen & loaded;
    bit [FLOPS-1:0] core_synced = CORE & SYNCHRONIZED;
    bit [FLOPS-1:0] changed     = clocked & ~reset_seen & (d_before ^ loaded);
    bit [3:0]       synchronizers;
    string          label = $sformatf("pattern %0d (%s)", pattern, pattern_name(pattern));

    synchronizers = {unloaded[RING_SECOND], unloaded[RING_FIRST],
                     unloaded[CORE_SECOND], unloaded[CORE_FIRST]};

    if ((~GATED & ~clocked) != '0) begin
      $display("SCAN FAIL %s: %0d flops without a clock gate saw no clock edge", label,
               ones(~GATED & ~clocked));
      failures++;
    end
    if (wrong != '0) begin
      $display("SCAN FAIL %s: %0d of %0d unloaded bits differ from the prediction", label,
               ones(wrong), FLOPS);
      list_flops("differs", wrong);
      failures++;
    end

    if (pattern < 3) begin
      held_behind_gates += ones(held);
      if (reset_seen != '0) begin
        $display("SCAN FAIL %s: the capture reset %0d flops", label, ones(reset_seen));
        list_flops("reset", reset_seen);
        failures++;
      end
      if (synchronizers != 4'b1111) begin
        $display("SCAN FAIL %s: synchronizer flops read %b after capture (ring second, ring first, core second, core first)",
                 label, synchronizers);
        failures++;
      end
      $display("%s: %0d bits unloaded as predicted, %0d flops clocked (%0d changed), %0d held behind a closed clock gate, no reset, synchronizer flops read %b",
               label, FLOPS - ones(wrong), ones(clocked), ones(changed), ones(held), synchronizers);
    end else begin
      if (reset_seen != core_synced || cleared == '0) begin
        $display("SCAN FAIL %s: %0d flops saw a reset, %0d clk_core flops have the synchronized core reset",
                 label, ones(reset_seen), ones(core_synced));
        list_flops("reset but not on the core reset", reset_seen & ~core_synced);
        list_flops("on the core reset but kept", core_synced & ~reset_seen);
        failures++;
      end else begin
        $display("%s: expected effect, the capture reset all %0d clk_core flops on the synchronized core reset, and %0d loaded ones read 0 after unload",
                 label, ones(reset_seen), ones(cleared));
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin
    bit [FLOPS-1:0] previous;
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("seed %0d, %0d flops, chain lengths %0d %0d %0d %0d", seed, FLOPS,
             LENGTH[0], LENGTH[1], LENGTH[2], LENGTH[3]);

    shift_test();

    load = random_pattern(0);
    load_unload();
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      if (flop_q != load) begin
        $display("SCAN FAIL pattern %0d: %0d flops do not hold the loaded bit before capture",
                 pattern, ones(flop_q ^ load));
        list_flops("not loaded", flop_q ^ load);
        failures++;
      end
      previous = load;
      capture();
      load = pattern + 1 < PATTERNS ? random_pattern(pattern + 1) : '0;
      load_unload();
      judge(pattern, previous);
    end

    if (held_behind_gates == 0) begin
      $display("SCAN FAIL no capture closed a clock gate, so no held register was checked");
      failures++;
    end

    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL %0d checks", failures);
    $finish;
  end

  initial begin
    #(20ms);
    $display("SCAN FAIL watchdog");
    $finish;
  end

endmodule
