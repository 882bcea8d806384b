// ------------------------------------------------------------------
// tsync.sv    choshi-TSYNC macro top
// ------------------------------------------------------------------

module tsync #(
  parameter int LANES = 1
) (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,
  input  logic        scan_en,

  input  logic        tag_in_valid,
  input  logic [5:0]  tag_in_source,
  input  logic [47:0] tag_in_time,
  output logic        tag_out_valid,
  output logic [5:0]  tag_out_source,
  output logic [47:0] tag_out_time,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  logic core_rst_n;
  logic ring_rst_n;

  tsync_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .rst_n_sync (core_rst_n)
  );

  tsync_reset_sync u_ring_reset (
    .clk        (clk_ring),
    .rst_n      (rst_ring_n),
    .scan_en    (scan_en),
    .rst_n_sync (ring_rst_n)
  );

  // Chains are stitched at scan insertion
  assign scan_out = 4'b0000;

  // ----------------------------------------------------------------
  // Nets
  // ----------------------------------------------------------------

  // tag path
  logic        stage2_valid;
  logic [5:0]  stage2_source;
  logic [47:0] stage2_time;

  // offset
  logic [63:0] offset;
  logic [31:0] drift;

  // binner
  logic        window_close;
  logic        window_small;
  logic [4:0]  window_k;
  logic [7:0]  window_generation;
  logic        load_valid;
  logic [8:0]  load_address;
  logic [63:0] load_data;
  logic        ready;
  logic [7:0]  drops;
  logic [7:0]  skipped;

  // engine
  logic        window_taken;
  logic        busy;
  logic        result_valid;
  logic [10:0] result_index;
  logic [15:0] result_level;
  logic [7:0]  result_exponent;
  logic [26:0] result_sum;
  logic [31:0] result_mean;
  logic        result_peak_valid;
  logic        result_small;
  logic [4:0]  result_k;
  logic [7:0]  result_generation;

  // tracking
  logic        tracking;
  logic [7:0]  generation;
  logic        new_generation;
  logic        locked;
  logic        track_delta_valid;
  logic [63:0] track_delta;
  logic        track_drift_write;
  logic [31:0] track_drift_value;
  logic [10:0] status_index;
  logic        status_peak_valid;
  logic [7:0]  status_exponent;
  logic [15:0] status_level;
  logic [26:0] status_sum;
  logic [31:0] status_mean;
  logic [7:0]  status_generation;

  // registers
  logic        enable;
  logic        restart;
  logic        config_change;
  logic [5:0]  local_source;
  logic [5:0]  remote_source;
  logic [4:0]  k_acq;
  logic [4:0]  w_acq;
  logic [4:0]  k_trk;
  logic [4:0]  w_trk;
  logic [3:0]  offset_gain;
  logic [4:0]  drift_gain;
  logic [2:0]  valid_shift;
  logic [3:0]  loss_count;
  logic        counts_clear;
  logic        ring_offset_write;
  logic [63:0] ring_offset_value;
  logic        ring_drift_write;
  logic [31:0] ring_drift_value;
  logic        twiddle_write;
  logic [7:0]  twiddle_address;
  logic [31:0] twiddle_data;

  // crossing
  logic        cross_request;
  logic        cross_write;
  logic [6:0]  cross_address;
  logic [31:0] cross_wdata;
  logic        cross_acknowledge;
  logic        cross_refused;
  logic [31:0] cross_rdata;

  // ----------------------------------------------------------------
  // Tag path and offset
  // ----------------------------------------------------------------

  tsync_tag_path u_tag_path (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .in_valid       (tag_in_valid),
    .in_source      (tag_in_source),
    .in_time        (tag_in_time),
    .remote_source  (remote_source),
    .offset_integer (offset[63:16]),
    .stage2_valid   (stage2_valid),
    .stage2_source  (stage2_source),
    .stage2_time    (stage2_time),
    .out_valid      (tag_out_valid),
    .out_source     (tag_out_source),
    .out_time       (tag_out_time)
  );

  tsync_offset u_offset (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .ring_offset_write (ring_offset_write),
    .ring_offset_value (ring_offset_value),
    .ring_drift_write  (ring_drift_write),
    .ring_drift_value  (ring_drift_value),
    .track_delta_valid (track_delta_valid),
    .track_delta       (track_delta),
    .track_drift_write (track_drift_write),
    .track_drift_value (track_drift_value),
    .offset            (offset),
    .drift             (drift)
  );

  // ----------------------------------------------------------------
  // Binner and FFT engine
  // ----------------------------------------------------------------

  tsync_binner u_binner (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .tag_valid         (stage2_valid),
    .tag_source        (stage2_source),
    .tag_time          (stage2_time),
    .local_source      (local_source),
    .remote_source     (remote_source),
    .k_acq             (k_acq),
    .w_acq             (w_acq),
    .k_trk             (k_trk),
    .w_trk             (w_trk),
    .tracking          (tracking),
    .generation        (generation),
    .new_generation    (new_generation),
    .window_taken      (window_taken),
    .counts_clear      (counts_clear),
    .window_close      (window_close),
    .window_small      (window_small),
    .window_k          (window_k),
    .window_generation (window_generation),
    .load_valid        (load_valid),
    .load_address      (load_address),
    .load_data         (load_data),
    .ready             (ready),
    .drops             (drops),
    .skipped           (skipped)
  );

  tsync_fft #(
    .LANES (LANES)
  ) u_fft (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .enable            (enable),
    .abort             (new_generation),
    .window_close      (window_close),
    .window_small      (window_small),
    .window_k          (window_k),
    .window_generation (window_generation),
    .load_valid        (load_valid),
    .load_address      (load_address),
    .load_data         (load_data),
    .twiddle_write     (twiddle_write),
    .twiddle_address   (twiddle_address),
    .twiddle_data      (twiddle_data),
    .valid_shift       (valid_shift),
    .window_taken      (window_taken),
    .busy              (busy),
    .result_valid      (result_valid),
    .result_index      (result_index),
    .result_level      (result_level),
    .result_exponent   (result_exponent),
    .result_sum        (result_sum),
    .result_mean       (result_mean),
    .result_peak_valid (result_peak_valid),
    .result_small      (result_small),
    .result_k          (result_k),
    .result_generation (result_generation)
  );

  // ----------------------------------------------------------------
  // Tracking controller
  // ----------------------------------------------------------------

  tsync_track u_track (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .result_valid      (result_valid),
    .result_index      (result_index),
    .result_level      (result_level),
    .result_exponent   (result_exponent),
    .result_sum        (result_sum),
    .result_mean       (result_mean),
    .result_peak_valid (result_peak_valid),
    .result_small      (result_small),
    .result_k          (result_k),
    .result_generation (result_generation),
    .offset_gain       (offset_gain),
    .drift_gain        (drift_gain),
    .loss_count        (loss_count),
    .w_trk             (w_trk),
    .drift             (drift),
    .restart           (restart),
    .config_change     (config_change),
    .tracking          (tracking),
    .generation        (generation),
    .new_generation    (new_generation),
    .locked            (locked),
    .track_delta_valid (track_delta_valid),
    .track_delta       (track_delta),
    .track_drift_write (track_drift_write),
    .track_drift_value (track_drift_value),
    .status_index      (status_index),
    .status_peak_valid (status_peak_valid),
    .status_exponent   (status_exponent),
    .status_level      (status_level),
    .status_sum        (status_sum),
    .status_mean       (status_mean),
    .status_generation (status_generation)
  );

  // ----------------------------------------------------------------
  // Register file and ring node
  // ----------------------------------------------------------------

  tsync_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .cross_request     (cross_request),
    .cross_write       (cross_write),
    .cross_address     (cross_address),
    .cross_wdata       (cross_wdata),
    .ready             (ready),
    .tracking          (tracking),
    .locked            (locked),
    .busy              (busy),
    .generation        (generation),
    .status_index      (status_index),
    .status_peak_valid (status_peak_valid),
    .status_exponent   (status_exponent),
    .status_level      (status_level),
    .status_sum        (status_sum),
    .status_mean       (status_mean),
    .status_generation (status_generation),
    .drops             (drops),
    .skipped           (skipped),
    .offset            (offset),
    .drift             (drift),
    .cross_acknowledge (cross_acknowledge),
    .cross_refused     (cross_refused),
    .cross_rdata       (cross_rdata),
    .enable            (enable),
    .restart           (restart),
    .config_change     (config_change),
    .local_source      (local_source),
    .remote_source     (remote_source),
    .k_acq             (k_acq),
    .w_acq             (w_acq),
    .k_trk             (k_trk),
    .w_trk             (w_trk),
    .offset_gain       (offset_gain),
    .drift_gain        (drift_gain),
    .valid_shift       (valid_shift),
    .loss_count        (loss_count),
    .counts_clear      (counts_clear),
    .ring_offset_write (ring_offset_write),
    .ring_offset_value (ring_offset_value),
    .ring_drift_write  (ring_drift_write),
    .ring_drift_value  (ring_drift_value),
    .twiddle_write     (twiddle_write),
    .twiddle_address   (twiddle_address),
    .twiddle_data      (twiddle_data)
  );

  tsync_ring u_ring (
    .clk               (clk_ring),
    .rst_n             (ring_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .core_reset_n      (core_rst_n),
    .cross_acknowledge (cross_acknowledge),
    .cross_refused     (cross_refused),
    .cross_rdata       (cross_rdata),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .cross_request     (cross_request),
    .cross_write       (cross_write),
    .cross_address     (cross_address),
    .cross_wdata       (cross_wdata)
  );

endmodule
