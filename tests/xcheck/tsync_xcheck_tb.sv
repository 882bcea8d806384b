// ------------------------------------------------------------------
// tsync_xcheck_tb.sv    unknowns on outputs and control after reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

// Unpacked arrays keep their elements in the RTL. The Yosys elaboration
// packs each into one vector.
`ifdef XCHECK_ELABORATED
  `define BANK_STATE  u_binner.bank_state
  `define BANK_COUNT  u_binner.bank_count
  `define STAGE_VALID u_fft.u_ctrl.stage_valid
`else
  `define BANK_STATE  u_binner.bank_state[0], dut.u_binner.bank_state[1]
  `define BANK_COUNT  u_binner.bank_count[0], dut.u_binner.bank_count[1]
  `define STAGE_VALID u_fft.u_ctrl.stage_valid[0], dut.u_fft.u_ctrl.stage_valid[1], \
                      dut.u_fft.u_ctrl.stage_valid[2], dut.u_fft.u_ctrl.stage_valid[3], \
                      dut.u_fft.u_ctrl.stage_valid[4], dut.u_fft.u_ctrl.stage_valid[5], \
                      dut.u_fft.u_ctrl.stage_valid[6], dut.u_fft.u_ctrl.stage_valid[7]
`endif

`define WATCH(name, path) watch(name, ^{dut.path}, $sformatf("%h", {dut.path}))

module tsync_xcheck_tb;

  logic        clk_core   = 1'b0;
  logic        clk_ring   = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_ring_n = 1'b1;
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
    .scan_en        (1'b0),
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
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  always #4.35 clk_core = ~clk_core;
  always #20   clk_ring = ~clk_ring;

  int failures = 0;

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------

  // The valid outputs must be 0 from the first rising edge of their
  // clock after the reset falls. The tag data are undefined while
  // tag_out_valid is 0, and ring_out_data is 0x00 between packets.
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
  int port_faults        = 0;
  int core_samples       = 0;
  int ring_samples       = 0;
  int tag_data_undefined = 0;

  initial begin
    @(posedge clk_core);
    core_armed = 1'b1;
  end

  initial begin
    @(posedge clk_ring);
    ring_armed = 1'b1;
  end

  task automatic port_fault(string text);
    if (port_faults < 10) $display("XCHECK FAIL at %0t ns: %s", $time, text);
    port_faults++;
  endtask

  always @(negedge clk_core) begin
    if (core_armed) begin
      core_samples++;
      if (tag_out_valid !== 1'b0 && tag_out_valid !== 1'b1) port_fault("tag_out_valid is unknown");
      else if (tag_out_valid && (^{tag_out_source, tag_out_time}) === 1'bx)
        port_fault("tag_out data unknown while tag_out_valid is 1");
      else if (!tag_out_valid && (^{tag_out_source, tag_out_time}) === 1'bx)
        tag_data_undefined++;
      if (scan_out !== 4'b0000) port_fault($sformatf("scan_out is %b", scan_out));
    end
  end

  always @(negedge clk_ring) begin
    if (ring_armed) begin
      ring_samples++;
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) port_fault("ring_out_valid is unknown");
      else if (!ring_out_valid && ring_out_data !== 8'h00)
        port_fault($sformatf("ring_out_data is %h between packets", ring_out_data));
    end
  end

  // ----------------------------------------------------------------
  // Internal control
  // ----------------------------------------------------------------

  string when;
  int    watched;
  int    unknown;

  task automatic watch(string name, logic reduced, string value);
    watched++;
    if (reduced === 1'bx) begin
      $display("XCHECK FAIL %s: %s is %s", when, name, value);
      unknown++;
    end
  endtask

  task automatic check_control(string moment);
    when    = moment;
    watched = 0;
    unknown = 0;

    // resets and synchronizers
    `WATCH("core_rst_n",                       core_rst_n);
    `WATCH("ring_rst_n",                       ring_rst_n);
    `WATCH("u_core_reset.first_stage",         u_core_reset.first_stage);
    `WATCH("u_core_reset.second_stage",        u_core_reset.second_stage);
    `WATCH("u_ring_reset.first_stage",         u_ring_reset.first_stage);
    `WATCH("u_ring_reset.second_stage",        u_ring_reset.second_stage);
    `WATCH("u_regs.u_request_sync.q",          u_regs.u_request_sync.q);
    `WATCH("u_ring.u_acknowledge_sync.q",      u_ring.u_acknowledge_sync.q);
    `WATCH("u_ring.u_core_reset_sync.q",       u_ring.u_core_reset_sync.q);

    // tag path and offset
    `WATCH("u_tag_path.stage1_valid",          u_tag_path.stage1_valid);
    `WATCH("stage2_valid",                     stage2_valid);
    `WATCH("u_tag_path.stage3_valid",          u_tag_path.stage3_valid);
    `WATCH("offset",                           offset);
    `WATCH("drift",                            drift);

    // binner
    `WATCH("u_binner.bank_state",              `BANK_STATE);
    `WATCH("u_binner.bank_count",              `BANK_COUNT);
    `WATCH("u_binner.window_open",             u_binner.window_open);
    `WATCH("u_binner.window_bank",             u_binner.window_bank);
    `WATCH("u_binner.closed_bank",             u_binner.closed_bank);
    `WATCH("u_binner.fifo_count",              u_binner.fifo_count);
    `WATCH("u_binner.read_valid",              u_binner.read_valid);
    `WATCH("u_binner.increment_valid",         u_binner.increment_valid);
    `WATCH("u_binner.write_valid",             u_binner.write_valid);
    `WATCH("u_binner.read_issued",             u_binner.read_issued);
    `WATCH("u_binner.load_first_valid",        u_binner.load_first_valid);
    `WATCH("u_binner.u_capture_gate.enable",   u_binner.u_capture_gate.enable);
    `WATCH("ready",                            ready);
    `WATCH("window_close",                     window_close);
    `WATCH("window_small",                     window_small);
    `WATCH("window_k",                         window_k);
    `WATCH("window_generation",                window_generation);
    `WATCH("load_valid",                       load_valid);
    `WATCH("drops",                            drops);
    `WATCH("skipped",                          skipped);

    // FFT engine
    `WATCH("u_fft.u_ctrl.state",               u_fft.u_ctrl.state);
    `WATCH("u_fft.u_ctrl.mode",                u_fft.u_ctrl.mode);
    `WATCH("u_fft.u_ctrl.level",               u_fft.u_ctrl.level);
    `WATCH("u_fft.u_ctrl.count",               u_fft.u_ctrl.count);
    `WATCH("u_fft.u_ctrl.pass_start",          u_fft.u_ctrl.pass_start);
    `WATCH("u_fft.u_ctrl.pass_setup",          u_fft.u_ctrl.pass_setup);
    `WATCH("u_fft.u_ctrl.stage_valid",         `STAGE_VALID);
    `WATCH("u_fft.u_ctrl.read_valid",          u_fft.u_ctrl.read_valid);
    `WATCH("u_fft.u_ctrl.write_valid",         u_fft.u_ctrl.write_valid);
    `WATCH("u_fft.u_ctrl.twiddle_read",        u_fft.u_ctrl.twiddle_read);
    `WATCH("u_fft.u_ctrl.peak_sample",         u_fft.u_ctrl.peak_sample);
    `WATCH("u_fft.u_ctrl.peak_last",           u_fft.u_ctrl.peak_last);
    `WATCH("u_fft.u_xbar.bank_read",           u_fft.u_xbar.bank_read);
    `WATCH("u_fft.u_xbar.bank_write",          u_fft.u_xbar.bank_write);
    `WATCH("u_fft.u_xbar.load_pending",        u_fft.u_xbar.load_pending);
    `WATCH("u_fft.u_peak.valid1",              u_fft.u_peak.valid1);
    `WATCH("u_fft.u_peak.any2",                u_fft.u_peak.any2);
    `WATCH("u_fft.u_peak.last1",               u_fft.u_peak.last1);
    `WATCH("u_fft.u_peak.last2",               u_fft.u_peak.last2);
    `WATCH("u_fft.u_peak.last3",               u_fft.u_peak.last3);
    `WATCH("u_fft.u_peak.done",                u_fft.u_peak.done);
    `WATCH("u_fft.u_twiddle_read.sram_select", u_fft.u_twiddle_read.sram_select);
    `WATCH("u_fft.u_twiddle_read.sram_write",  u_fft.u_twiddle_read.sram_write);
    `WATCH("u_fft.u_clock_gate.enable",        u_fft.u_clock_gate.enable);
    `WATCH("busy",                             busy);
    `WATCH("window_taken",                     window_taken);
    `WATCH("result_valid",                     result_valid);

    // tracking controller
    `WATCH("tracking",                         tracking);
    `WATCH("locked",                           locked);
    `WATCH("generation",                       generation);
    `WATCH("new_generation",                   new_generation);
    `WATCH("u_track.invalid_count",            u_track.invalid_count);
    `WATCH("u_track.capture_valid",            u_track.capture_valid);
    `WATCH("u_track.shift_valid",              u_track.shift_valid);
    `WATCH("u_track.step_valid",               u_track.step_valid);
    `WATCH("u_track.apply_valid",              u_track.apply_valid);
    `WATCH("u_track.delta_pending",            u_track.delta_pending);
    `WATCH("u_track.drift_pending",            u_track.drift_pending);
    `WATCH("track_delta_valid",                track_delta_valid);
    `WATCH("track_drift_write",                track_drift_write);
    `WATCH("status_peak_valid",                status_peak_valid);
    `WATCH("status_generation",                status_generation);

    // register file
    `WATCH("enable",                           enable);
    `WATCH("restart",                          restart);
    `WATCH("config_change",                    config_change);
    `WATCH("counts_clear",                     counts_clear);
    `WATCH("u_regs.armed",                     u_regs.armed);
    `WATCH("local_source",                     local_source);
    `WATCH("remote_source",                    remote_source);
`ifdef XCHECK_SOURCE_MASKS
    `WATCH("local_mask",                       local_mask);
    `WATCH("remote_mask",                      remote_mask);
`endif
    `WATCH("k_acq",                            k_acq);
    `WATCH("w_acq",                            w_acq);
    `WATCH("k_trk",                            k_trk);
    `WATCH("w_trk",                            w_trk);
    `WATCH("offset_gain",                      offset_gain);
    `WATCH("drift_gain",                       drift_gain);
    `WATCH("valid_shift",                      valid_shift);
    `WATCH("loss_count",                       loss_count);
    `WATCH("ring_offset_write",                ring_offset_write);
    `WATCH("ring_drift_write",                 ring_drift_write);
    `WATCH("twiddle_write",                    twiddle_write);
    `WATCH("cross_acknowledge",                cross_acknowledge);
    `WATCH("cross_refused",                    cross_refused);

    // ring node
    `WATCH("u_ring.listening",                 u_ring.listening);
    `WATCH("u_ring.position",                  u_ring.position);
    `WATCH("u_ring.selected",                  u_ring.selected);
    `WATCH("u_ring.packet_write",              u_ring.packet_write);
    `WATCH("u_ring.crossing_owned",            u_ring.crossing_owned);
    `WATCH("u_ring.access_started",            u_ring.access_started);
    `WATCH("u_ring.awaiting_result",           u_ring.awaiting_result);
    `WATCH("u_ring.packet_status",             u_ring.packet_status);
    `WATCH("cross_request",                    cross_request);

    $display("%s: %0d control signals watched, %0d unknown", moment, watched, unknown);
    failures += unknown;
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  // The resets fall 1 ns into the run, so that the asynchronous resets
  // see an edge ahead of the first clock edge. Both are held for 200 ns,
  // above the minima of 160 and 80 ns, and released together. The binner
  // clears its banks in 512 cycles.
  initial begin
    #1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #190;
    check_control("in reset");
    #10;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;

    repeat (8) @(posedge clk_core);
    #1;
    check_control("8 clk_core cycles after release");

    repeat (600) @(posedge clk_core);
    #1;
    check_control("608 clk_core cycles after release");
    $display("ready is %b after 608 cycles", dut.ready);

    $display("ports: %0d clk_core and %0d clk_ring samples, %0d faults, tag data undefined while invalid in %0d samples",
             core_samples, ring_samples, port_faults, tag_data_undefined);
    failures += port_faults;

    if (failures == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL %0d unknowns", failures);
    $finish;
  end

endmodule
