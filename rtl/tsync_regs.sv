// ------------------------------------------------------------------
// tsync_regs.sv    register file, core side of the crossing
// ------------------------------------------------------------------

module tsync_regs #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cross_request,
  input  logic        cross_write,
  input  logic [6:0]  cross_address,
  input  logic [31:0] cross_wdata,

  input  logic        ready,
  input  logic        tracking,
  input  logic        locked,
  input  logic        busy,
  input  logic [7:0]  generation,
  input  logic [10:0] status_index,
  input  logic        status_peak_valid,
  input  logic [7:0]  status_exponent,
  input  logic [15:0] status_level,
  input  logic [26:0] status_sum,
  input  logic [31:0] status_mean,
  input  logic [7:0]  status_generation,
  input  logic [7:0]  drops,
  input  logic [7:0]  skipped,
  input  logic [63:0] offset,
  input  logic [31:0] drift,

  output logic        cross_acknowledge,
  output logic        cross_refused,
  output logic [31:0] cross_rdata,

  output logic        enable,
  output logic        restart,
  output logic        config_change,
  output logic [5:0]  local_source,
  output logic [5:0]  remote_source,
  output logic [4:0]  k_acq,
  output logic [4:0]  w_acq,
  output logic [4:0]  k_trk,
  output logic [4:0]  w_trk,
  output logic [3:0]  offset_gain,
  output logic [4:0]  drift_gain,
  output logic [2:0]  valid_shift,
  output logic [3:0]  loss_count,
  output logic        counts_clear,
  output logic        ring_offset_write,
  output logic [63:0] ring_offset_value,
  output logic        ring_drift_write,
  output logic [31:0] ring_drift_value,
  output logic        twiddle_write,
  output logic [7:0]  twiddle_address,
  output logic [31:0] twiddle_data
);

  // ----------------------------------------------------------------
  // Register map and limits
  // ----------------------------------------------------------------

  localparam logic [6:0] ADDRESS_ID              = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL         = 7'h01;
  localparam logic [6:0] ADDRESS_SOURCE          = 7'h02;
  localparam logic [6:0] ADDRESS_ACQUIRE         = 7'h03;
  localparam logic [6:0] ADDRESS_TRACK           = 7'h04;
  localparam logic [6:0] ADDRESS_LOOP            = 7'h05;
  localparam logic [6:0] ADDRESS_OFFSET_LOW      = 7'h06;
  localparam logic [6:0] ADDRESS_OFFSET_HIGH     = 7'h07;
  localparam logic [6:0] ADDRESS_DRIFT           = 7'h08;
  localparam logic [6:0] ADDRESS_STATUS          = 7'h09;
  localparam logic [6:0] ADDRESS_PEAK            = 7'h0A;
  localparam logic [6:0] ADDRESS_LEVEL           = 7'h0B;
  localparam logic [6:0] ADDRESS_MEAN            = 7'h0C;
  localparam logic [6:0] ADDRESS_SUM             = 7'h0D;
  localparam logic [6:0] ADDRESS_COUNTS          = 7'h0E;
  localparam logic [6:0] ADDRESS_TWIDDLE_ADDRESS = 7'h0F;
  localparam logic [6:0] ADDRESS_TWIDDLE_DATA    = 7'h10;

  localparam logic [31:0] ID_VALUE  = 32'h5453_0100;

  localparam logic [4:0]  W_ACQ_MIN = (LANES == 1) ? 5'd15 : 5'd14;
  localparam logic [4:0]  W_ACQ_MAX = 5'd20;
  localparam logic [4:0]  W_TRK_MIN = (LANES == 1) ? 5'd12 : 5'd11;
  localparam logic [4:0]  W_TRK_MAX = 5'd17;

  localparam logic [16:0] DRIFT_C_EIGHTH = (LANES == 1) ? 17'd3750 : 17'd1875;

  // ----------------------------------------------------------------
  // Request synchronizer and handshake
  // ----------------------------------------------------------------

  logic request_sync;
  logic armed;
  logic access;

  // Reset value 1, so a request left up across a core reset is never
  // taken for a new one. The core acts only after seeing it low.
  tsync_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_request),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  assign access = armed && request_sync && !cross_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_acknowledge <= 1'b0;
    end else if (access) begin
      cross_acknowledge <= 1'b1;
    end else if (!request_sync) begin
      cross_acknowledge <= 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Write rules
  // ----------------------------------------------------------------

  // Window, alias and drift rules for one candidate set of fields. The drift
  // rule is evaluated in 17 bits for timing. Within the window limits 2^(w-1)
  // is a multiple of 8, so the shift by 3 applies term by term (C / 8 is
  // exact). With k_trk >= 10 and the alias rule met the drift rule always
  // holds, and below that k_acq <= 15, so no term overflows.
  function automatic logic config_allowed(
    input logic [4:0] candidate_k_acq,
    input logic [4:0] candidate_w_acq,
    input logic [4:0] candidate_k_trk,
    input logic [4:0] candidate_w_trk
  );
    logic        windows_ok;
    logic        alias_ok;
    logic [16:0] drift_left;
    logic [16:0] drift_right;
    logic        drift_ok;
    windows_ok  = (candidate_w_acq >= W_ACQ_MIN) && (candidate_w_acq <= W_ACQ_MAX)
               && (candidate_w_trk >= W_TRK_MIN) && (candidate_w_trk <= W_TRK_MAX);
    alias_ok    = ({1'b0, candidate_k_acq} <= ({1'b0, candidate_k_trk} + 6'd6));
    drift_left  = ((candidate_k_acq == 5'd0) ? 17'd0 : (17'd1 << (candidate_k_acq[3:0] - 4'd1)))
                + (17'd1 << (candidate_w_acq - 5'd4))
                + (17'd1 << (candidate_w_trk - 5'd4))
                + DRIFT_C_EIGHTH;
    drift_right = 17'd127 << candidate_k_trk[3:0];
    drift_ok    = (candidate_k_trk >= 5'd10) || (drift_left <= drift_right);
    config_allowed = windows_ok && alias_ok && drift_ok;
  endfunction

  // Both checks run in parallel, so the address decode stays off the path
  logic acquire_allowed;
  logic track_allowed;

  assign acquire_allowed = config_allowed(cross_wdata[4:0], cross_wdata[12:8], k_trk, w_trk);
  assign track_allowed   = config_allowed(k_acq, w_acq, cross_wdata[4:0], cross_wdata[12:8]);

  // ----------------------------------------------------------------
  // Access decode
  // ----------------------------------------------------------------

  logic        known;
  logic        readable;
  logic        writable;
  logic        rules_ok;
  logic        refuse;
  logic [31:0] read_value;
  logic [31:0] offset_high_capture;
  logic [31:0] offset_low_stage;
  logic [31:0] write_data;

  always_comb begin
    known      = 1'b1;
    readable   = 1'b1;
    writable   = 1'b1;
    rules_ok   = 1'b1;
    read_value = 32'd0;
    case (cross_address)
      ADDRESS_ID: begin
        writable   = 1'b0;
        read_value = ID_VALUE;
      end
      ADDRESS_CONTROL: begin
        read_value = {31'd0, enable};
      end
      ADDRESS_SOURCE: begin
        read_value = {18'd0, remote_source, 2'd0, local_source};
      end
      ADDRESS_ACQUIRE: begin
        rules_ok   = acquire_allowed;
        read_value = {19'd0, w_acq, 3'd0, k_acq};
      end
      ADDRESS_TRACK: begin
        rules_ok   = track_allowed;
        read_value = {19'd0, w_trk, 3'd0, k_trk};
      end
      ADDRESS_LOOP: begin
        rules_ok   = (cross_wdata[27:24] != 4'd0);
        read_value = {4'd0, loss_count, 5'd0, valid_shift, 3'd0, drift_gain, 4'd0, offset_gain};
      end
      ADDRESS_OFFSET_LOW: begin
        read_value = offset[31:0];
      end
      ADDRESS_OFFSET_HIGH: begin
        read_value = offset_high_capture;
      end
      ADDRESS_DRIFT: begin
        read_value = drift;
      end
      ADDRESS_STATUS: begin
        writable   = 1'b0;
        read_value = {16'd0, generation, 4'd0, busy, locked, tracking, ready};
      end
      ADDRESS_PEAK: begin
        writable   = 1'b0;
        read_value = {status_generation, status_exponent, 3'd0, status_peak_valid, 1'b0, status_index};
      end
      ADDRESS_LEVEL: begin
        writable   = 1'b0;
        read_value = {{16{status_level[15]}}, status_level};
      end
      ADDRESS_MEAN: begin
        writable   = 1'b0;
        read_value = status_mean;
      end
      ADDRESS_SUM: begin
        writable   = 1'b0;
        read_value = {5'd0, status_sum};
      end
      ADDRESS_COUNTS: begin
        read_value = {16'd0, skipped, drops};
      end
      ADDRESS_TWIDDLE_ADDRESS: begin
        read_value = {24'd0, twiddle_address};
      end
      ADDRESS_TWIDDLE_DATA: begin
        readable   = 1'b0;
        rules_ok   = !enable;
      end
      default: begin
        known      = 1'b0;
      end
    endcase
  end

  assign refuse = !known || (cross_write ? !(writable && rules_ok) : !readable);

  // ----------------------------------------------------------------
  // Write enables
  // ----------------------------------------------------------------

  // Each enable carries only its own rule, to keep the rule checks off
  // the enables of the other registers.
  logic write_strobe;
  logic control_write;
  logic source_write;
  logic acquire_write;
  logic track_write;
  logic loop_write;
  logic offset_low_write;
  logic offset_high_write;
  logic drift_write;
  logic counts_write;
  logic twiddle_address_write;
  logic twiddle_data_write;

  assign write_strobe          = access && cross_write;
  assign control_write         = write_strobe && (cross_address == ADDRESS_CONTROL);
  assign source_write          = write_strobe && (cross_address == ADDRESS_SOURCE);
  assign acquire_write         = write_strobe && (cross_address == ADDRESS_ACQUIRE) && acquire_allowed;
  assign track_write           = write_strobe && (cross_address == ADDRESS_TRACK) && track_allowed;
  assign loop_write            = write_strobe && (cross_address == ADDRESS_LOOP) && (cross_wdata[27:24] != 4'd0);
  assign offset_low_write      = write_strobe && (cross_address == ADDRESS_OFFSET_LOW);
  assign offset_high_write     = write_strobe && (cross_address == ADDRESS_OFFSET_HIGH);
  assign drift_write           = write_strobe && (cross_address == ADDRESS_DRIFT);
  assign counts_write          = write_strobe && (cross_address == ADDRESS_COUNTS);
  assign twiddle_address_write = write_strobe && (cross_address == ADDRESS_TWIDDLE_ADDRESS);
  assign twiddle_data_write    = write_strobe && (cross_address == ADDRESS_TWIDDLE_DATA) && !enable;

  // ----------------------------------------------------------------
  // Handshake result
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_refused <= 1'b0;
      cross_rdata   <= 32'd0;
    end else if (access) begin
      cross_refused <= refuse;
      cross_rdata   <= (cross_write || refuse) ? 32'd0 : read_value;
    end
  end

  // Reading the low word freezes the high word of the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_high_capture <= 32'd0;
    end else if (access && !cross_write && (cross_address == ADDRESS_OFFSET_LOW)) begin
      offset_high_capture <= offset[63:32];
    end
  end

  // ----------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (control_write) begin
      enable <= cross_wdata[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_source  <= 6'd0;
      remote_source <= 6'd1;
    end else if (source_write) begin
      local_source  <= cross_wdata[5:0];
      remote_source <= cross_wdata[13:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k_acq <= 5'd14;
      w_acq <= W_ACQ_MIN;
    end else if (acquire_write) begin
      k_acq <= cross_wdata[4:0];
      w_acq <= cross_wdata[12:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k_trk <= 5'd8;
      w_trk <= W_TRK_MIN;
    end else if (track_write) begin
      k_trk <= cross_wdata[4:0];
      w_trk <= cross_wdata[12:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_gain <= 4'd2;
      drift_gain  <= 5'd10;
      valid_shift <= 3'd3;
      loss_count  <= 4'd4;
    end else if (loop_write) begin
      offset_gain <= cross_wdata[3:0];
      drift_gain  <= cross_wdata[12:8];
      valid_shift <= cross_wdata[18:16];
      loss_count  <= cross_wdata[27:24];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_low_stage <= 32'd0;
    end else if (offset_low_write) begin
      offset_low_stage <= cross_wdata;
    end
  end

  // Shared by the offset commit, the drift write and the twiddle write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= 32'd0;
    end else if (write_strobe) begin
      write_data <= cross_wdata;
    end
  end

  // The address advances one cycle after the write pulse, so the pulse
  // carries the address of its own entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_address <= 8'd0;
    end else if (twiddle_address_write) begin
      twiddle_address <= cross_wdata[7:0];
    end else if (twiddle_write) begin
      twiddle_address <= twiddle_address + 8'd1;
    end
  end

  // ----------------------------------------------------------------
  // Write pulses
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart           <= 1'b0;
      config_change     <= 1'b0;
      counts_clear      <= 1'b0;
      ring_offset_write <= 1'b0;
      ring_drift_write  <= 1'b0;
      twiddle_write     <= 1'b0;
    end else begin
      restart           <= control_write && cross_wdata[1];
      config_change     <= source_write || acquire_write || track_write || offset_high_write || drift_write;
      counts_clear      <= counts_write;
      ring_offset_write <= offset_high_write;
      ring_drift_write  <= drift_write;
      twiddle_write     <= twiddle_data_write;
    end
  end

  assign ring_offset_value = {write_data, offset_low_stage};
  assign ring_drift_value  = write_data;
  assign twiddle_data      = write_data;

endmodule
