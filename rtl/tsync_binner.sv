// ------------------------------------------------------------------
// tsync_binner.sv    histogram binner with ping-pong banks
// ------------------------------------------------------------------

module tsync_binner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tag_valid,
  input  logic [5:0]  tag_source,
  input  logic [47:0] tag_time,
  input  logic [5:0]  local_source,
  input  logic [5:0]  remote_source,
  input  logic [4:0]  k_acq,
  input  logic [4:0]  w_acq,
  input  logic [4:0]  k_trk,
  input  logic [4:0]  w_trk,
  input  logic        tracking,
  input  logic [7:0]  generation,
  input  logic        new_generation,
  input  logic        window_taken,
  input  logic        counts_clear,
  output logic        window_close,
  output logic        window_small,
  output logic [4:0]  window_k,
  output logic [7:0]  window_generation,
  output logic        load_valid,
  output logic [8:0]  load_address,
  output logic [63:0] load_data,
  output logic        ready,
  output logic [7:0]  drops,
  output logic [7:0]  skipped
);

  localparam int TIMER_WIDTH  = 20;
  localparam int FIFO_DEPTH   = 4;

  // A closed bank rests this long before it is streamed, so that up to
  // four queued tags of its window (one read every two cycles, written
  // three cycles after the read) have reached it.
  localparam int DRAIN_CYCLES = 16;

  typedef enum logic [2:0] {
    BANK_CLEAR,
    BANK_COUNT,
    BANK_DRAIN,
    BANK_STREAM,
    BANK_ZERO
  } bank_state_t;

  // Queue entry: bank, word address, bin pair, local hit, remote hit
  localparam int ENTRY_WIDTH = 14;

  // Window in progress
  logic                    window_open;
  logic                    window_bank;
  logic                    current_small;
  logic [4:0]              current_k;
  logic [7:0]              current_generation;
  logic [TIMER_WIDTH-1:0]  current_mask;
  logic [TIMER_WIDTH-1:0]  window_timer;
  logic                    window_last;
  logic                    window_end;
  logic [4:0]              next_w;
  logic                    going_ready;
  logic                    want_open;
  logic                    open_window;
  logic                    open_bank;

  // Banks
  bank_state_t             bank_state [2];
  logic [8:0]              bank_count [2];
  logic [1:0]              zero_done;
  logic [1:0]              candidate;
  logic                    closed_bank;
  logic [8:0]              stream_last;
  logic                    stream_read;
  logic [1:0]              bank_select;
  logic [1:0]              bank_write;
  logic [8:0]              bank_address [2];
  logic [63:0]             bank_write_data [2];
  logic [63:0]             bank_read_data [2];

  // Tag match and input FIFO
  logic                    local_hit;
  logic                    remote_hit;
  logic                    tag_match;
  logic [10:0]             bin;
  logic [ENTRY_WIDTH-1:0]  tag_entry;
  logic [FIFO_DEPTH-1:0][ENTRY_WIDTH-1:0] fifo_entry;
  logic                    head_bank;
  logic [8:0]              head_address;
  logic [2:0]              fifo_count;
  logic                    fifo_full;
  logic                    push;
  logic                    drop;
  logic [1:0]              push_slot;

  // Read-modify-write
  logic                    read_go;
  logic                    read_forward;
  logic                    read_valid;
  logic [ENTRY_WIDTH-1:0]  read_entry;
  logic                    read_entry_forward;
  logic                    increment_valid;
  logic [ENTRY_WIDTH-1:0]  increment_entry;
  logic                    increment_forward;
  logic                    increment_bank;
  logic [8:0]              increment_address;
  logic [1:0]              increment_pair;
  logic                    increment_local;
  logic                    increment_remote;
  logic [63:0]             increment_source;
  logic [63:0]             increment_word;
  logic                    write_valid;
  logic                    write_bank;
  logic [8:0]              write_address;
  logic [63:0]             write_data;

  // Capture at the macro pins
  logic                    read_issued;
  logic                    capture_clk;
  logic [63:0]             capture_data [2];

  // Load stream
  logic                    load_first_valid;
  logic [8:0]              load_first_address;

  // ----------------------------------------------------------------
  // Tag match and bin index
  // ----------------------------------------------------------------

  assign local_hit  = (tag_source == local_source);
  assign remote_hit = (tag_source == remote_source);
  assign tag_match  = tag_valid && (local_hit || remote_hit);

  assign bin = 11'(tag_time >> current_k) & (current_small ? 11'h0ff : 11'h7ff);

  assign tag_entry = {window_bank, bin, local_hit, remote_hit};

  // ----------------------------------------------------------------
  // Input FIFO
  // ----------------------------------------------------------------

  // A read may not follow a read, nor meet a write at the port
  assign read_go   = (fifo_count != 3'd0) && !read_valid && !write_valid;
  assign fifo_full = (fifo_count == 3'(FIFO_DEPTH));
  assign push      = tag_match && window_open && !new_generation && (!fifo_full || read_go);
  assign drop      = tag_match && window_open && !new_generation && fifo_full && !read_go;
  assign push_slot = 2'(fifo_count - {2'b00, read_go});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
    end else if (new_generation) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count + {2'b00, push} - {2'b00, read_go};
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < FIFO_DEPTH; slot++) begin
      if (push && (push_slot == 2'(slot))) begin
        fifo_entry[slot] <= tag_entry;
      end else if (read_go && (slot < FIFO_DEPTH - 1)) begin
        fifo_entry[slot] <= fifo_entry[(slot + 1) % FIFO_DEPTH];
      end
    end
  end

  // ----------------------------------------------------------------
  // Read-modify-write pipeline
  // ----------------------------------------------------------------

  // The word read two cycles earlier is written one cycle after this
  // read, so a read of that word takes the pending write data instead.
  assign head_bank    = fifo_entry[0][13];
  assign head_address = fifo_entry[0][12:4];
  assign read_forward = increment_valid && (increment_bank == head_bank) && (increment_address == head_address);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid      <= 1'b0;
      increment_valid <= 1'b0;
      write_valid     <= 1'b0;
    end else begin
      read_valid      <= read_go && !new_generation;
      increment_valid <= read_valid && !new_generation;
      write_valid     <= increment_valid && !new_generation;
    end
  end

  always_ff @(posedge clk) begin
    read_entry         <= fifo_entry[0];
    read_entry_forward <= read_forward;
    increment_entry    <= read_entry;
    increment_forward  <= read_entry_forward;
  end

  // Saturating count increment
  assign {increment_bank, increment_address, increment_pair, increment_local, increment_remote} = increment_entry;
  assign increment_source = increment_forward ? write_data : capture_data[increment_bank];

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic       lane_hit;
    logic [7:0] lane_count;

    assign lane_hit   = (increment_pair == 2'(lane / 2)) && ((lane % 2 == 1) ? increment_remote : increment_local);
    assign lane_count = increment_source[8*lane +: 8];
    assign increment_word[8*lane +: 8] = (lane_hit && (lane_count != 8'hff)) ? lane_count + 8'd1 : lane_count;
  end

  always_ff @(posedge clk) begin
    if (increment_valid) begin
      write_bank    <= increment_bank;
      write_address <= increment_address;
      write_data    <= increment_word;
    end
  end

  // ----------------------------------------------------------------
  // Window timer
  // ----------------------------------------------------------------

  assign window_last = &(window_timer | ~current_mask);
  assign window_end  = window_open && window_last && !new_generation;
  assign next_w      = tracking ? w_trk : w_acq;

  for (genvar index = 0; index < 2; index++) begin : g_candidate
    assign zero_done[index] = (bank_state[index] == BANK_ZERO) && (bank_count[index] == 9'd511);
    assign candidate[index] = (bank_state[index] == BANK_CLEAR) || zero_done[index];
  end

  // A window opens at the close of the previous one, on a new generation,
  // or later as soon as a bank has been cleared.
  assign going_ready = !ready && zero_done[0] && zero_done[1];
  assign want_open   = (ready || going_ready) && (!window_open || window_end || new_generation);
  assign open_window = want_open && (candidate[0] || candidate[1]);
  assign open_bank   = !candidate[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready       <= 1'b0;
      window_open <= 1'b0;
      window_bank <= 1'b0;
    end else begin
      ready <= ready || going_ready;
      if (open_window) begin
        window_open <= 1'b1;
        window_bank <= open_bank;
      end else if (window_end || new_generation) begin
        window_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_window) begin
      window_timer       <= '0;
      current_small      <= tracking;
      current_k          <= tracking ? k_trk : k_acq;
      current_generation <= generation;
      for (int position = 0; position < TIMER_WIDTH; position++) begin
        current_mask[position] <= (5'(position) < next_w);
      end
    end else begin
      window_timer <= window_timer + 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Closed window
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_bank       <= 1'b0;
      window_small      <= 1'b0;
      window_k          <= '0;
      window_generation <= '0;
    end else if (window_end) begin
      closed_bank       <= window_bank;
      window_small      <= current_small;
      window_k          <= current_k;
      window_generation <= current_generation;
    end
  end

  assign stream_last = window_small ? 9'd63 : 9'd511;

  // ----------------------------------------------------------------
  // Bank states
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 2; index++) begin
        bank_state[index] <= BANK_ZERO;
        bank_count[index] <= '0;
      end
      window_close <= 1'b0;
    end else begin
      window_close <= 1'b0;
      for (int index = 0; index < 2; index++) begin
        if (open_window && (open_bank == 1'(index))) begin
          bank_state[index] <= BANK_COUNT;
          bank_count[index] <= '0;
        end else begin
          case (bank_state[index])
            BANK_COUNT: begin
              if (new_generation) begin
                bank_state[index] <= BANK_ZERO;
                bank_count[index] <= '0;
              end else if (window_end) begin
                bank_state[index] <= BANK_DRAIN;
                bank_count[index] <= '0;
              end
            end
            BANK_DRAIN: begin
              if (new_generation) begin
                bank_state[index] <= BANK_ZERO;
                bank_count[index] <= '0;
              end else if (bank_count[index] == 9'(DRAIN_CYCLES - 1)) begin
                bank_state[index] <= BANK_STREAM;
                bank_count[index] <= '0;
                window_close      <= 1'b1;
              end else begin
                bank_count[index] <= bank_count[index] + 9'd1;
              end
            end
            BANK_STREAM: begin
              if (new_generation || (window_close && !window_taken) || (bank_count[index] == stream_last)) begin
                bank_state[index] <= BANK_ZERO;
                bank_count[index] <= '0;
              end else begin
                bank_count[index] <= bank_count[index] + 9'd1;
              end
            end
            BANK_ZERO: begin
              if (bank_count[index] == 9'd511) begin
                bank_state[index] <= BANK_CLEAR;
              end
              bank_count[index] <= bank_count[index] + 9'd1;
            end
            default: begin
              bank_state[index] <= BANK_CLEAR;
            end
          endcase
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Bank ports
  // ----------------------------------------------------------------

  for (genvar index = 0; index < 2; index++) begin : g_port
    logic zeroing;
    logic streaming;
    logic rmw_read;
    logic rmw_write;

    assign zeroing   = (bank_state[index] == BANK_ZERO);
    assign streaming = (bank_state[index] == BANK_STREAM);
    assign rmw_read  = read_go && (head_bank == 1'(index));
    assign rmw_write = write_valid && (write_bank == 1'(index));

    assign bank_select[index]     = zeroing || streaming || rmw_read || rmw_write;
    assign bank_write[index]      = zeroing || rmw_write;
    assign bank_address[index]    = (zeroing || streaming) ? bank_count[index]
                                  : rmw_read ? head_address : write_address;
    assign bank_write_data[index] = zeroing ? 64'd0 : write_data;
  end

  tsync_sram_1p_512x64 u_bin_bank0 (
    .clk        (clk),
    .select     (bank_select[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  tsync_sram_1p_512x64 u_bin_bank1 (
    .clk        (clk),
    .select     (bank_select[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  // ----------------------------------------------------------------
  // Capture registers at the macro pins
  // ----------------------------------------------------------------

  // Read access ends about 6.6 ns into the cycle, so the pins go
  // straight into these registers and all logic waits a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= (bank_select[0] && !bank_write[0]) || (bank_select[1] && !bank_write[1]);
    end
  end

  tsync_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_issued),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data[0] <= bank_read_data[0];
    capture_data[1] <= bank_read_data[1];
  end

  // ----------------------------------------------------------------
  // Load stream
  // ----------------------------------------------------------------

  assign stream_read = (bank_state[0] == BANK_STREAM) || (bank_state[1] == BANK_STREAM);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_first_valid <= 1'b0;
      load_valid       <= 1'b0;
    end else begin
      load_first_valid <= stream_read && (!window_close || window_taken) && !new_generation;
      load_valid       <= load_first_valid && !new_generation;
    end
  end

  always_ff @(posedge clk) begin
    load_first_address <= bank_count[closed_bank];
    load_address       <= load_first_address;
  end

  assign load_data = closed_bank ? capture_data[1] : capture_data[0];

  // ----------------------------------------------------------------
  // Drop and skipped-window counters
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops   <= '0;
      skipped <= '0;
    end else if (counts_clear) begin
      drops   <= '0;
      skipped <= '0;
    end else begin
      if (drop && (drops != 8'hff)) begin
        drops <= drops + 8'd1;
      end
      if (window_close && !window_taken && !new_generation && (skipped != 8'hff)) begin
        skipped <= skipped + 8'd1;
      end
    end
  end

endmodule
