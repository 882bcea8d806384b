// ------------------------------------------------------------------
// tsync_internal_tb.sv    bench runs with checks on internal nets
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tsync_internal_tb;

  tsync_tb bench ();

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) $display("INTERNAL ERROR %0t: %s", $realtime, text);
  endfunction

  // ------------------------------------------------------------------
  // Judged from the first core reset on
  // ------------------------------------------------------------------

  bit armed = 0;

  always @(negedge bench.clk_core) begin
    if (!bench.dut.core_rst_n) armed = 1;
  end

  // ------------------------------------------------------------------
  // FFT datapath clock gate
  // ------------------------------------------------------------------

  logic busy_before        = 0;
  logic scan_before        = 0;
  bit   window_seen        = 0;
  int   windows            = 0;
  int   busy_cycles        = 0;
  int   idle_cycles        = 0;
  int   idle_between       = 0;
  int   gated_edges        = 0;
  int   idle_edges         = 0;
  int   idle_edges_between = 0;

  // The gate's latch is open while clk_core is low and busy is a clk_core
  // register, so busy at the falling edge decides the next gated edge.
  always @(negedge bench.clk_core) begin
    if (armed) begin
      if (bench.dut.u_fft.busy && !busy_before) windows++;
      if (bench.dut.u_fft.busy) begin
        busy_cycles++;
        window_seen = 1;
      end else begin
        idle_cycles++;
        if (window_seen) idle_between++;
      end
    end
    busy_before = bench.dut.u_fft.busy;
    scan_before = bench.scan_en;
  end

  always @(posedge bench.dut.u_fft.gated_clk) begin
    if (armed) begin
      gated_edges++;
      if (!busy_before && !scan_before) begin
        idle_edges++;
        if (window_seen) idle_edges_between++;
        fail($sformatf("FFT datapath clock rose while the engine was idle (%0d windows so far)",
                       windows));
      end
    end
  end

  // Every busy cycle must also be clocked
  always @(posedge bench.clk_core) begin
    if (armed && busy_before) begin
      #0.1;
      if (bench.dut.u_fft.gated_clk !== 1'b1) begin
        fail("FFT datapath clock stayed low while the engine was busy");
      end
    end
  end

  // ------------------------------------------------------------------
  // Register file write pulses across a core reset
  // ------------------------------------------------------------------

  logic [5:0] pulses;
  logic [5:0] pulses_after_edge = '0;
  int         resets            = 0;
  int         offset_resets     = 0;

  assign pulses = {bench.dut.u_regs.restart,
                   bench.dut.u_regs.config_change,
                   bench.dut.u_regs.counts_clear,
                   bench.dut.u_regs.ring_offset_write,
                   bench.dut.u_regs.ring_drift_write,
                   bench.dut.u_regs.twiddle_write};

  always @(posedge bench.clk_core) begin
    #0.1;
    pulses_after_edge = pulses;
  end

  // The core reset asserts asynchronously, so a pulse already up must
  // fall with it and not wait for the next clk_core edge.
  always @(negedge bench.rst_core_n) begin
    if (armed) begin
      resets++;
      if (pulses_after_edge[2]) offset_resets++;
      #0.1;
      if (pulses !== 6'b0) begin
        fail($sformatf("write pulses %06b (restart, config, counts, offset, drift, twiddle) still up in core reset",
                       pulses));
      end
    end
  end

  // ------------------------------------------------------------------
  // Summary
  // ------------------------------------------------------------------

  final begin
    $display("clock gate: %0d busy and %0d idle cycles (%0d after a window), %0d windows, %0d gated edges",
             busy_cycles, idle_cycles, idle_between, windows, gated_edges);
    $display("clock gate: %0d gated edges while idle, %0d of them after a window",
             idle_edges, idle_edges_between);
    $display("write pulses: %0d core resets, %0d of them on an offset commit pulse",
             resets, offset_resets);
    if (errors == 0 && idle_cycles > 0) begin
      $display("INTERNAL PASS");
    end else begin
      $display("INTERNAL FAIL: %0d errors, %0d idle cycles judged", errors, idle_cycles);
    end
  end

endmodule
