// ------------------------------------------------------------------
// tsync_fft_ctrl.sv    FFT engine sequencer
// ------------------------------------------------------------------

module tsync_fft_ctrl #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   enable,
  input  logic                   abort,

  input  logic                   window_close,
  input  logic                   window_small,
  input  logic [4:0]             window_k,
  input  logic [7:0]             window_generation,
  input  logic                   load_valid,
  input  logic [63:0]            load_data,
  output logic                   window_taken,
  output logic                   load_write,
  output logic                   busy,
  output logic                   flush,

  output logic [LANES-1:0]       read_valid,
  output logic [LANES-1:0][10:0] read_position_a,
  output logic [LANES-1:0][10:0] read_position_b,
  output logic                   twiddle_read,
  output logic [9:0]             twiddle_index,
  output logic                   twiddle_rotate,

  output logic [1:0]             lane_mode,
  output logic [1:0]             lane_scale,
  output logic [3:0]             lane_shift,
  output logic [LANES-1:0]       lane_self,
  input  logic [LANES-1:0][31:0] lane_result0,
  input  logic [LANES-1:0][31:0] lane_result1,
  input  logic [LANES-1:0][31:0] lane_product,

  output logic [LANES-1:0]       write_valid,
  output logic [LANES-1:0][10:0] write_position_a,
  output logic [LANES-1:0][10:0] write_position_b,

  output logic                   peak_start,
  output logic [LANES-1:0]       peak_sample,
  output logic                   peak_last,
  input  logic                   peak_done,

  output logic                   result_small,
  output logic [4:0]             result_k,
  output logic [7:0]             result_generation,
  output logic [7:0]             result_exponent,
  output logic [31:0]            result_mean
);

  localparam logic [1:0] MODE_FORWARD  = 2'd0;
  localparam logic [1:0] MODE_INVERSE  = 2'd1;
  localparam logic [1:0] MODE_SEPARATE = 2'd2;

  // issue to write-position register, matching the read, crossbar and lane latency
  localparam int DEPTH = 8;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    RUN,
    DRAIN,
    FINISH
  } state_t;

  // ------------------------------------------------------------------
  // operation positions
  // ------------------------------------------------------------------

  function automatic logic [10:0] reverse(input logic [10:0] value, input logic small_window);
    logic [10:0] result;
    result = '0;
    for (int i = 0; i < 11; i++) begin
      if (small_window) begin
        if (i < 8) begin
          result[7-i] = value[i];
        end
      end else begin
        result[10-i] = value[i];
      end
    end
    return result;
  endfunction

  typedef struct packed {
    logic [LANES-1:0]       valid;
    logic [LANES-1:0][10:0] position_a;
    logic [LANES-1:0][10:0] position_b;
  } operation_t;

  // butterflies of one cycle differ in bit level and, with two lanes, in the bit next to it
  function automatic operation_t locate(input logic [1:0] mode, input logic [3:0] level,
                                        input logic small_window, input logic [9:0] count);
    operation_t  operation;
    logic [3:0]  top;
    logic [3:0]  low;
    logic [10:0] low_mask;
    logic [10:0] spread;
    logic [10:0] span;
    logic [10:0] neighbour;
    logic [10:0] pair;
    logic [10:0] mirror;
    top       = small_window ? 4'd7 : 4'd10;
    low       = (LANES > 1 && level == top) ? level - 4'd1 : level;
    low_mask  = (11'd1 << low) - 11'd1;
    span      = 11'd1 << level;
    neighbour = (level == top) ? (11'd1 << (level - 4'd1)) : (11'd1 << (level + 4'd1));
    if (LANES > 1) begin
      spread = ((11'(count) & ~low_mask) << 2) | (11'(count) & low_mask);
    end else begin
      spread = ((11'(count) & ~low_mask) << 1) | (11'(count) & low_mask);
    end
    // separation pair k = count + 1; the pair with itself (k = N/2) takes position 0 as partner
    pair   = 11'(count) + 11'd1;
    mirror = reverse(11'(-pair), small_window);
    if (pair == (small_window ? 11'd128 : 11'd1024)) begin
      mirror = 11'd0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (mode == MODE_SEPARATE) begin
        operation.valid[lane]      = (LANES == 1) || (count[0] == lane[0]);
        operation.position_a[lane] = reverse(pair, small_window);
        operation.position_b[lane] = mirror;
      end else begin
        operation.valid[lane]      = 1'b1;
        operation.position_a[lane] = (lane > 0) ? (spread | neighbour) : spread;
        operation.position_b[lane] = operation.position_a[lane] | span;
      end
    end
    return operation;
  endfunction

  // twiddle of the first lane in 2048ths of a turn
  function automatic logic [9:0] angle(input logic [3:0] level, input logic small_window, input logic [9:0] count);
    logic [3:0]  low;
    logic [10:0] low_mask;
    low      = (LANES > 1 && level == (small_window ? 4'd7 : 4'd10)) ? level - 4'd1 : level;
    low_mask = (11'd1 << low) - 11'd1;
    return 10'((11'(count) & low_mask) << (4'd10 - level));
  endfunction

  // ------------------------------------------------------------------
  // state
  // ------------------------------------------------------------------

  state_t     state;
  logic [1:0] mode;
  logic [3:0] level;
  logic [9:0] count;
  logic       pass_start;
  logic       pass_setup;
  logic       stage_valid [DEPTH];
  logic [DEPTH-1:0][9:0] stage_count;

  logic [3:0] top_level;
  logic [9:0] last_count;
  logic [9:0] last_load;
  logic [9:0] self_count;
  logic       final_pass;
  logic       issue;
  logic       drained;

  assign top_level  = result_small ? 4'd7 : 4'd10;
  assign last_load  = result_small ? 10'd63 : 10'd511;
  assign self_count = result_small ? 10'd127 : 10'd1023;
  assign last_count = (mode == MODE_SEPARATE || LANES == 1) ? self_count : (result_small ? 10'd63 : 10'd511);
  assign final_pass = mode == MODE_INVERSE && level == top_level;
  assign issue      = state == RUN;

  // the next pass may issue while the last operation sits in the final stage, because its
  // bank write lands one cycle before the first new read; pass settings follow one cycle
  // later, after the last operation has left the lanes
  always_comb begin
    drained = 1'b1;
    for (int stage = 0; stage < DEPTH - 1; stage++) begin
      drained = drained & ~stage_valid[stage];
    end
  end

  assign busy         = state != IDLE;
  assign window_taken = window_close && enable && !busy && !abort;
  assign flush        = busy && (abort || !enable);
  assign load_write   = state == LOAD && load_valid && !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      mode       <= MODE_FORWARD;
      level      <= '0;
      count      <= '0;
      pass_start <= 1'b0;
    end else if (flush) begin
      state      <= IDLE;
      pass_start <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      case (state)
        IDLE: begin
          if (window_taken) begin
            state <= LOAD;
            count <= '0;
          end
        end
        LOAD: begin
          if (load_valid) begin
            count <= count + 10'd1;
            if (count == last_load) begin
              state      <= RUN;
              mode       <= MODE_FORWARD;
              level      <= top_level;
              count      <= '0;
              pass_start <= 1'b1;
            end
          end
        end
        RUN: begin
          count <= count + 10'd1;
          if (count == last_count) begin
            state <= final_pass ? FINISH : DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            state      <= RUN;
            count      <= '0;
            pass_start <= 1'b1;
            case (mode)
              MODE_FORWARD: begin
                if (level == 4'd0) begin
                  mode <= MODE_SEPARATE;
                end else begin
                  level <= level - 4'd1;
                end
              end
              MODE_SEPARATE: begin
                mode  <= MODE_INVERSE;
                level <= 4'd0;
              end
              default: begin
                level <= level + 4'd1;
              end
            endcase
          end
        end
        default: begin
          if (peak_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_setup <= 1'b0;
    end else begin
      pass_setup <= pass_start && !flush;
    end
  end

  // ------------------------------------------------------------------
  // issue and operation delay line
  // ------------------------------------------------------------------

  operation_t issued;

  assign issued = locate(mode, level, result_small, count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= '0;
      twiddle_read <= 1'b0;
      for (int stage = 0; stage < DEPTH; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else if (flush) begin
      read_valid   <= '0;
      twiddle_read <= 1'b0;
      for (int stage = 0; stage < DEPTH; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      read_valid     <= issue ? issued.valid : '0;
      twiddle_read   <= issue && mode != MODE_SEPARATE;
      stage_valid[0] <= issue;
      for (int stage = 1; stage < DEPTH; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_position_a <= issued.position_a;
    read_position_b <= issued.position_b;
    twiddle_index   <= angle(level, result_small, count);
    twiddle_rotate  <= level == top_level;
    stage_count[0]  <= count;
    for (int stage = 1; stage < DEPTH; stage++) begin
      stage_count[stage] <= stage_count[stage-1];
    end
  end

  // ------------------------------------------------------------------
  // lane control
  // ------------------------------------------------------------------

  assign lane_mode = mode;

  // the pair of position 0 is the last of the separation pass and falls on the last lane
  logic [LANES-1:0] next_self;

  always_comb begin
    next_self          = '0;
    next_self[LANES-1] = stage_valid[3] && mode == MODE_SEPARATE && stage_count[3] == self_count;
  end

  always_ff @(posedge clk) begin
    lane_self <= next_self;
  end

  // ------------------------------------------------------------------
  // write positions, aligned with the lane results
  // ------------------------------------------------------------------

  operation_t       retired;
  logic [LANES-1:0] retired_valid;

  assign retired       = locate(mode, level, result_small, stage_count[DEPTH-1]);
  assign retired_valid = stage_valid[DEPTH-1] ? retired.valid : '0;

  logic exclude_origin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= '0;
      peak_sample <= '0;
      peak_last   <= 1'b0;
    end else if (flush) begin
      write_valid <= '0;
      peak_sample <= '0;
      peak_last   <= 1'b0;
    end else begin
      write_valid <= retired_valid;
      peak_sample <= final_pass ? retired_valid : '0;
      peak_last   <= final_pass && stage_valid[DEPTH-1] && stage_count[DEPTH-1] == last_count;
    end
  end

  always_ff @(posedge clk) begin
    write_position_a <= retired.position_a;
    write_position_b <= retired.position_b;
    exclude_origin   <= mode == MODE_FORWARD && level == 4'd0 && stage_count[DEPTH-1] == 10'd0;
  end

  assign peak_start = pass_start && final_pass;

  // ------------------------------------------------------------------
  // per-pass maximum
  // ------------------------------------------------------------------

  // an OR of the magnitudes has the leading one of the largest, which is all scale and shift need

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  logic [15:0] written;

  // position 0 is left out after the last forward pass because it only feeds the mean
  always_comb begin
    written = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (write_valid[lane]) begin
        if (!(lane == 0 && exclude_origin)) begin
          written = written | magnitude(lane_result0[lane][15:0]) | magnitude(lane_result0[lane][31:16]);
        end
        written = written | magnitude(lane_result1[lane][15:0]) | magnitude(lane_result1[lane][31:16]);
      end
    end
    if (load_write) begin
      for (int bin = 0; bin < 8; bin++) begin
        written = written | {3'd0, load_data[8*bin +: 8], 5'd0};
      end
    end
  end

  logic [15:0] maximum;

  always_ff @(posedge clk) begin
    if (window_taken || pass_setup) begin
      maximum <= '0;
    end else begin
      maximum <= maximum | written;
    end
  end

  // ------------------------------------------------------------------
  // block exponent, scale and normalization shift
  // ------------------------------------------------------------------

  logic [1:0] next_scale;
  logic [3:0] next_shift;

  assign next_scale = (|maximum[15:14]) ? 2'd2 : (maximum[13] ? 2'd1 : 2'd0);

  always_comb begin
    next_shift = '0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (maximum[bit_index]) begin
        next_shift = 4'(14 - bit_index);
      end
    end
    if (maximum[15]) begin
      next_shift = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (window_taken) begin
      result_small      <= window_small;
      result_k          <= window_k;
      result_generation <= window_generation;
      result_exponent   <= '0;
      lane_scale        <= '0;
      lane_shift        <= '0;
    end else if (pass_setup) begin
      if (mode == MODE_SEPARATE) begin
        lane_shift      <= next_shift;
        result_exponent <= result_exponent - 8'(next_shift);
      end else begin
        lane_scale      <= next_scale;
        result_exponent <= result_exponent + 8'(next_scale);
      end
    end
  end

  // ------------------------------------------------------------------
  // mean level from the pair of position 0
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (stage_valid[DEPTH-1] && mode == MODE_SEPARATE && stage_count[DEPTH-1] == self_count) begin
      result_mean <= lane_product[LANES-1];
    end
  end

endmodule
