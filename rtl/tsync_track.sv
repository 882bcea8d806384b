// ------------------------------------------------------------------
// tsync_track.sv    acquisition and tracking loop controller
// ------------------------------------------------------------------

module tsync_track (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        result_valid,
  input  logic [10:0] result_index,
  input  logic [15:0] result_level,
  input  logic [7:0]  result_exponent,
  input  logic [26:0] result_sum,
  input  logic [31:0] result_mean,
  input  logic        result_peak_valid,
  input  logic        result_small,
  input  logic [4:0]  result_k,
  input  logic [7:0]  result_generation,
  input  logic [3:0]  offset_gain,
  input  logic [4:0]  drift_gain,
  input  logic [3:0]  loss_count,
  input  logic [4:0]  w_trk,
  input  logic [31:0] drift,
  input  logic        restart,
  input  logic        config_change,
  output logic        tracking,
  output logic [7:0]  generation,
  output logic        new_generation,
  output logic        locked,
  output logic        track_delta_valid,
  output logic [63:0] track_delta,
  output logic        track_drift_write,
  output logic [31:0] track_drift_value,
  output logic [10:0] status_index,
  output logic        status_peak_valid,
  output logic [7:0]  status_exponent,
  output logic [15:0] status_level,
  output logic [26:0] status_sum,
  output logic [31:0] status_mean,
  output logic [7:0]  status_generation
);

  localparam int STEP_WIDTH = 34;

  logic                         register_event;
  logic                         accept;
  logic                         update;
  logic                         enter_tracking;
  logic                         lose_lock;
  logic                         generation_change;
  logic [3:0]                   invalid_count;
  logic [3:0]                   invalid_next;
  logic signed [11:0]           signed_index;

  logic                         capture_valid;
  logic                         capture_peak_valid;
  logic signed [11:0]           capture_error;
  logic [4:0]                   capture_k;

  logic                         shift_valid;
  logic                         shift_peak_valid;
  logic signed [11:0]           shift_error;
  logic [5:0]                   shift_offset;
  logic signed [7:0]            shift_drift;

  logic                         step_valid;
  logic                         step_peak_valid;
  logic signed [11:0]           step_error;
  logic [5:0]                   step_offset;
  logic signed [STEP_WIDTH-1:0] step_drift;

  logic                         apply_valid;
  logic                         apply_peak_valid;
  logic                         delta_pending;
  logic                         drift_pending;

  logic signed [63:0]           wide_error;
  logic [5:0]                   drift_left;
  logic [5:0]                   drift_right;
  logic signed [63:0]           drift_shifted;
  logic                         drift_overflow;
  logic signed [STEP_WIDTH-1:0] drift_clamped;
  logic signed [STEP_WIDTH:0]   drift_sum;
  logic                         drift_saturate;
  logic [31:0]                  drift_limited;

  // ----------------------------------------------------------------
  // Result acceptance
  // ----------------------------------------------------------------

  assign register_event = restart | config_change;
  assign accept         = result_valid && (result_generation == generation) && !register_event;

  // Signed bin offset, p = index or index - N
  assign signed_index = result_small ? 12'(signed'(result_index[7:0])) : 12'(signed'(result_index[10:0]));

  // ----------------------------------------------------------------
  // Status of the last accepted result
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_index      <= '0;
      status_peak_valid <= 1'b0;
      status_exponent   <= '0;
      status_level      <= '0;
      status_sum        <= '0;
      status_mean       <= '0;
      status_generation <= '0;
    end else if (accept && !generation_change) begin
      status_index      <= result_index;
      status_peak_valid <= result_peak_valid;
      status_exponent   <= result_exponent;
      status_level      <= result_level;
      status_sum        <= result_sum;
      status_mean       <= result_mean;
      status_generation <= result_generation;
    end
  end

  // ----------------------------------------------------------------
  // Update pipeline valid bits
  // ----------------------------------------------------------------

  // A generation change kills every update still in flight, because
  // such an update was measured against the previous generation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      shift_valid   <= 1'b0;
      step_valid    <= 1'b0;
      apply_valid   <= 1'b0;
      delta_pending <= 1'b0;
      drift_pending <= 1'b0;
    end else begin
      capture_valid <= accept && !generation_change;
      shift_valid   <= capture_valid && !generation_change;
      step_valid    <= shift_valid && !generation_change;
      apply_valid   <= step_valid && !generation_change;
      delta_pending <= step_valid && !generation_change && step_peak_valid;
      drift_pending <= step_valid && !generation_change && step_peak_valid && tracking;
    end
  end

  // ----------------------------------------------------------------
  // Capture
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    capture_peak_valid <= result_peak_valid;
    capture_error      <= signed_index;
    capture_k          <= result_k;
  end

  // ----------------------------------------------------------------
  // Shift counts
  // ----------------------------------------------------------------

  // Offset shift is k + 16 - g, at least 1, so the offset error is exact.
  // Drift shift is k + 16 - g_drift - w_trk and may be negative.
  always_ff @(posedge clk) begin
    shift_peak_valid <= capture_peak_valid;
    shift_error      <= capture_error;
    shift_offset     <= 6'd16 + 6'(capture_k) - (tracking ? 6'(offset_gain) : 6'd0);
    shift_drift      <= 8'sd16 + 8'(capture_k) - 8'(drift_gain) - 8'(w_trk);
  end

  // ----------------------------------------------------------------
  // Drift step, clamped to 34 bits
  // ----------------------------------------------------------------

  assign wide_error = 64'(shift_error);

  assign drift_left    = shift_drift[5:0];
  assign drift_right   = 6'(-shift_drift);
  assign drift_shifted = shift_drift[7] ? (wide_error >>> drift_right) : (wide_error << drift_left);

  assign drift_overflow = (drift_shifted[63:STEP_WIDTH-1] != {(64-STEP_WIDTH+1){drift_shifted[63]}});
  assign drift_clamped  = drift_overflow ? {drift_shifted[63], {(STEP_WIDTH-1){~drift_shifted[63]}}}
                                         : drift_shifted[STEP_WIDTH-1:0];

  always_ff @(posedge clk) begin
    step_peak_valid <= shift_peak_valid;
    step_error      <= shift_error;
    step_offset     <= shift_offset;
    step_drift      <= drift_clamped;
  end

  // ----------------------------------------------------------------
  // Offset delta and saturated drift
  // ----------------------------------------------------------------

  assign drift_sum      = (STEP_WIDTH+1)'(signed'(drift)) + (STEP_WIDTH+1)'(step_drift);
  assign drift_saturate = (drift_sum[STEP_WIDTH:31] != {(STEP_WIDTH-30){drift_sum[STEP_WIDTH]}});
  assign drift_limited  = drift_saturate ? {drift_sum[STEP_WIDTH], {31{~drift_sum[STEP_WIDTH]}}}
                                         : drift_sum[31:0];

  always_ff @(posedge clk) begin
    apply_peak_valid  <= step_peak_valid;
    track_delta       <= 64'(step_error) << step_offset;
    track_drift_value <= drift_limited;
  end

  // A register write in the apply cycle wins over the update
  assign track_delta_valid = delta_pending && !register_event;
  assign track_drift_write = drift_pending && !register_event;

  // ----------------------------------------------------------------
  // Mode, generation and loss of lock
  // ----------------------------------------------------------------

  assign update            = apply_valid && !register_event;
  assign invalid_next      = invalid_count + 4'd1;
  assign enter_tracking    = update && !tracking && apply_peak_valid;
  assign lose_lock         = update && tracking && !apply_peak_valid && (invalid_next == loss_count);
  assign generation_change = register_event || enter_tracking || lose_lock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking       <= 1'b0;
      generation     <= '0;
      new_generation <= 1'b0;
      invalid_count  <= '0;
      locked         <= 1'b0;
    end else begin
      new_generation <= generation_change;
      if (generation_change) begin
        generation <= generation + 8'd1;
      end

      if (restart) begin
        tracking      <= 1'b0;
        invalid_count <= '0;
        locked        <= 1'b0;
      end else if (update && apply_peak_valid) begin
        tracking      <= 1'b1;
        invalid_count <= '0;
        locked        <= 1'b1;
      end else if (lose_lock) begin
        tracking      <= 1'b0;
        invalid_count <= '0;
        locked        <= 1'b0;
      end else if (update && tracking) begin
        invalid_count <= invalid_next;
        locked        <= 1'b0;
      end
    end
  end

endmodule
