// ------------------------------------------------------------------
// tsync_ring.sv    register ring node, ring side of the crossing
// ------------------------------------------------------------------

module tsync_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  input  logic        core_reset_n,
  input  logic        cross_acknowledge,
  input  logic        cross_refused,
  input  logic [31:0] cross_rdata,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        cross_request,
  output logic        cross_write,
  output logic [6:0]  cross_address,
  output logic [31:0] cross_wdata
);

  // ----------------------------------------------------------------
  // Packet layout and status codes
  // ----------------------------------------------------------------

  localparam logic [3:0] COMMAND_BYTE      = 4'd1;
  localparam logic [3:0] WRITE_DATA_FIRST  = 4'd2;
  localparam logic [3:0] WRITE_START_BYTE  = 4'd5;
  localparam logic [3:0] READ_STATUS_BYTE  = 4'd10;
  localparam logic [3:0] WRITE_STATUS_BYTE = 4'd14;
  localparam logic [3:0] LAST_BYTE         = 4'd15;

  localparam logic [2:0] STATUS_PENDING    = 3'd0;
  localparam logic [2:0] STATUS_DONE       = 3'd1;
  localparam logic [2:0] STATUS_REFUSED    = 3'd2;
  localparam logic [2:0] STATUS_CORE_RESET = 3'd3;
  localparam logic [2:0] STATUS_BUSY       = 3'd4;

  logic        listening;
  logic [3:0]  position;
  logic        selected;
  logic        packet_write;
  logic        crossing_owned;
  logic        access_started;
  logic        awaiting_result;
  logic [2:0]  packet_status;
  logic [31:0] read_data;

  logic        core_ready;
  logic        acknowledge_sync;

  logic        byte_valid;
  logic        first_byte;
  logic        command_byte;
  logic        read_start;
  logic        write_start;
  logic        access_start;
  logic        crossing_idle;
  logic        raise_request;
  logic        status_byte;
  logic        read_data_byte;
  logic [2:0]  final_status;
  logic [7:0]  data_byte;
  logic [7:0]  out_data;

  // ----------------------------------------------------------------
  // Synchronizers
  // ----------------------------------------------------------------

  // Reads as core in reset until the core's reset is seen released
  tsync_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset_n),
    .q     (core_ready)
  );

  // Reads as acknowledged after a ring reset, so the crossing stays busy
  // until a low acknowledge has come through both stages.
  tsync_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_acknowledge),
    .q     (acknowledge_sync)
  );

  // ----------------------------------------------------------------
  // Byte position
  // ----------------------------------------------------------------

  assign byte_valid = listening && ring_in_valid;
  assign first_byte = byte_valid && (position == 4'd0);

  // A reset in mid-packet must not make the tail look like a header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      listening <= 1'b0;
    end else if (!ring_in_valid) begin
      listening <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 4'd0;
    end else if (!byte_valid) begin
      position <= 4'd0;
    end else if (position != LAST_BYTE) begin
      position <= position + 4'd1;
    end
  end

  // ----------------------------------------------------------------
  // Access decode
  // ----------------------------------------------------------------

  assign crossing_idle  = !cross_request && !acknowledge_sync;
  assign command_byte   = byte_valid && selected && (position == COMMAND_BYTE);
  assign read_start     = command_byte && !ring_in_data[7];
  assign write_start    = byte_valid && selected && packet_write && (position == WRITE_START_BYTE);
  assign access_start   = read_start || write_start;
  assign raise_request  = access_start && core_ready && crossing_idle && (read_start || crossing_owned);
  assign status_byte    = byte_valid && selected && (position == (packet_write ? WRITE_STATUS_BYTE : READ_STATUS_BYTE));
  assign read_data_byte = byte_valid && selected && !packet_write && (position > READ_STATUS_BYTE);

  // No result by the status byte only when clk_core is far too slow or stopped
  assign final_status = (packet_status == STATUS_PENDING) ? STATUS_BUSY : packet_status;

  // ----------------------------------------------------------------
  // Packet state
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected        <= 1'b0;
      packet_write    <= 1'b0;
      crossing_owned  <= 1'b0;
      access_started  <= 1'b0;
      awaiting_result <= 1'b0;
      packet_status   <= STATUS_PENDING;
    end else if (first_byte) begin
      selected        <= (ring_in_data == 8'd0);
      packet_write    <= 1'b0;
      crossing_owned  <= 1'b0;
      access_started  <= 1'b0;
      awaiting_result <= 1'b0;
      packet_status   <= STATUS_PENDING;
    end else if (status_byte) begin
      access_started  <= 1'b0;
      awaiting_result <= 1'b0;
      packet_status   <= final_status;
    end else begin
      if (command_byte) begin
        packet_write   <= ring_in_data[7];
        crossing_owned <= crossing_idle;
      end

      if (access_start) begin
        access_started <= 1'b1;
        if (!core_ready) begin
          packet_status <= STATUS_CORE_RESET;
        end else if (!raise_request) begin
          packet_status <= STATUS_BUSY;
        end else begin
          awaiting_result <= 1'b1;
        end
      end

      // A core reset seen at any time up to the status byte wins
      if (access_started && !core_ready) begin
        awaiting_result <= 1'b0;
        packet_status   <= STATUS_CORE_RESET;
      end else if (awaiting_result && cross_request && acknowledge_sync) begin
        awaiting_result <= 1'b0;
        packet_status   <= cross_refused ? STATUS_REFUSED : STATUS_DONE;
      end
    end
  end

  // Read result, sampled while the acknowledge holds it stable
  always_ff @(posedge clk) begin
    if (awaiting_result && cross_request && acknowledge_sync) begin
      read_data <= cross_rdata;
    end
  end

  // ----------------------------------------------------------------
  // Crossing request
  // ----------------------------------------------------------------

  // Withdrawn as soon as the core is seen in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_request <= 1'b0;
    end else if (cross_request && (!core_ready || acknowledge_sync)) begin
      cross_request <= 1'b0;
    end else if (raise_request) begin
      cross_request <= 1'b1;
    end
  end

  // Hold registers have no reset and load only while the crossing is idle,
  // so a ring reset lets the core finish with the original access or skip it.
  always_ff @(posedge clk) begin
    if (command_byte && crossing_idle) begin
      cross_write   <= ring_in_data[7];
      cross_address <= ring_in_data[6:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (byte_valid && selected && packet_write && crossing_owned && crossing_idle
          && (position == WRITE_DATA_FIRST + 4'(index))) begin
        cross_wdata[8*index +: 8] <= ring_in_data;
      end
    end
  end

  // ----------------------------------------------------------------
  // Ring output
  // ----------------------------------------------------------------

  always_comb begin
    case (position)
      4'd11:   data_byte = read_data[7:0];
      4'd12:   data_byte = read_data[15:8];
      4'd13:   data_byte = read_data[23:16];
      default: data_byte = read_data[31:24];
    endcase
  end

  always_comb begin
    out_data = ring_in_data;
    if (position == 4'd0) begin
      out_data = ring_in_data - 8'd1;
    end else if (status_byte) begin
      out_data = {5'd0, final_status};
    end else if (read_data_byte && (position < LAST_BYTE)) begin
      out_data = (packet_status == STATUS_DONE) ? data_byte : 8'd0;
    end
  end

  // Port registers reset synchronously to avoid tearing a byte seen east.
  // The data bus idles at zero between packets.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_valid <= byte_valid;
      ring_out_data  <= byte_valid ? out_data : 8'd0;
    end
  end

endmodule
