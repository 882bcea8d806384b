// ------------------------------------------------------------------
// tsync_ring_master.sv    register ring master and node monitor
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tsync_ring_master (
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  localparam int  RECORDS      = 64;
  localparam real RING_HALF_NS = 20.0;

  int         errors = 0;
  bit         checking = 0;
  longint     ring_cycle = 0;
  bit         busy = 0;
  realtime    transfer_start = 0;
  realtime    status_passed = 0;

  // ------------------------------------------------------------------
  // Node model
  // ------------------------------------------------------------------
  // The node registers the ring once. After its own reset it passes
  // nothing until it has sampled ring_in_valid low.

  logic       sync_first = 0;
  logic       sync_second = 0;
  logic       armed = 0;
  int         position = 0;
  logic       acting = 0;
  logic       writing = 0;
  logic       model_valid = 0;
  logic [7:0] model_data = 0;
  logic       model_node = 0;
  int         model_position = 0;

  always @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      sync_first  <= 0;
      sync_second <= 0;
    end else begin
      sync_first  <= 1;
      sync_second <= sync_first;
    end
  end

  always @(posedge clk_ring) begin
    ring_cycle <= ring_cycle + 1;
    if (!sync_second) begin
      model_valid <= 0;
      armed       <= 0;
      position    <= 0;
    end else begin
      if (armed && ring_in_valid) begin
        logic now_acting;
        logic now_writing;
        now_acting  = position == 0 ? ring_in_data == 8'h00 : acting;
        now_writing = position == 1 ? ring_in_data[7] : writing;
        acting         <= now_acting;
        writing        <= now_writing;
        model_valid    <= 1;
        model_data     <= position == 0 ? ring_in_data - 8'd1 : ring_in_data;
        model_node     <= now_acting && position >= 2
                          && (now_writing ? position == 14 : position >= 10 && position <= 14);
        model_position <= position;
        position       <= position + 1;
      end else begin
        model_valid <= 0;
        position    <= 0;
      end
      if (!ring_in_valid) armed <= 1;
    end
  end

  // ------------------------------------------------------------------
  // Output monitor
  // ------------------------------------------------------------------

  longint     record_start [RECORDS];
  logic [7:0] record_byte  [RECORDS][15];
  int         record_count = 0;

  always @(negedge clk_ring) begin
    if (checking) begin
      if (ring_out_valid !== model_valid) begin
        report($sformatf("ring_out_valid %b, expected %b (ring cycle %0d)",
                         ring_out_valid, model_valid, ring_cycle));
      end else if (model_valid) begin
        int slot;
        if (model_position == 0) begin
          slot = record_count % RECORDS;
          record_start[slot] = ring_cycle;
          for (int i = 0; i < 15; i++) record_byte[slot][i] = 8'hEE;
          record_count++;
        end
        slot = (record_count - 1) % RECORDS;
        if (model_node) begin
          if (model_position < 15) record_byte[slot][model_position] = ring_out_data;
        end else begin
          if (ring_out_data !== model_data) begin
            report($sformatf("ring_out_data %02x, expected %02x at byte %0d (ring cycle %0d)",
                             ring_out_data, model_data, model_position, ring_cycle));
          end
          if (model_position < 15) record_byte[slot][model_position] = ring_out_data;
        end
      end
    end
  end

  function automatic void report(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t ring: %s", $realtime, text);
  endfunction

  // ------------------------------------------------------------------
  // Master
  // ------------------------------------------------------------------

  initial begin
    ring_in_valid = 0;
    ring_in_data  = 0;
  end

  // Sends one packet starting at the next falling edge and leaves one idle
  // cycle. Status 8'hEE means that no packet came back.
  task automatic access(input bit write, input logic [6:0] address, input logic [31:0] data,
                        input logic [7:0] hop, output logic [7:0] status,
                        output logic [31:0] read_data);
    logic [7:0] bytes [15];
    longint     start;
    int         slot;
    bit         found;

    wait (!busy);
    busy = 1;
    for (int i = 0; i < 15; i++) bytes[i] = 8'h00;
    bytes[0] = hop;
    bytes[1] = {write, address};
    if (write) {bytes[5], bytes[4], bytes[3], bytes[2]} = data;

    @(negedge clk_ring);
    start = ring_cycle;
    for (int i = 0; i < 15; i++) begin
      if (i > 0) @(negedge clk_ring);
      ring_in_valid = 1;
      ring_in_data  = bytes[i];
      if (i == (write ? 5 : 1)) transfer_start = $realtime + RING_HALF_NS;
      if (i == 14) status_passed = $realtime + RING_HALF_NS;
    end
    @(negedge clk_ring);
    ring_in_valid = 0;
    ring_in_data  = 0;
    #1;

    found = 0;
    for (int back = 1; back <= 4 && back <= record_count; back++) begin
      slot = (record_count - back) % RECORDS;
      if (!found && record_start[slot] == start + 1) begin
        found = 1;
        for (int i = 0; i < 15; i++) bytes[i] = record_byte[slot][i];
      end
    end
    if (!found) begin
      status    = 8'hEE;
      read_data = 32'hEEEE_EEEE;
    end else if (write) begin
      status    = bytes[14];
      read_data = 0;
    end else begin
      status    = bytes[10];
      read_data = {bytes[14], bytes[13], bytes[12], bytes[11]};
    end
    busy = 0;
  endtask

  // Drives ring_in for one cycle, for packets cut short on purpose
  task automatic drive(input logic valid, input logic [7:0] data);
    @(negedge clk_ring);
    ring_in_valid = valid;
    ring_in_data  = data;
  endtask

endmodule
