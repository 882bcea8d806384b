// ------------------------------------------------------------------
// tsync_fft.sv    FFT correlation engine
// ------------------------------------------------------------------

module tsync_fft #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        abort,

  input  logic        window_close,
  input  logic        window_small,
  input  logic [4:0]  window_k,
  input  logic [7:0]  window_generation,
  input  logic        load_valid,
  input  logic [8:0]  load_address,
  input  logic [63:0] load_data,

  input  logic        twiddle_write,
  input  logic [7:0]  twiddle_address,
  input  logic [31:0] twiddle_data,

  input  logic [2:0]  valid_shift,

  output logic        window_taken,
  output logic        busy,

  output logic        result_valid,
  output logic [10:0] result_index,
  output logic [15:0] result_level,
  output logic [7:0]  result_exponent,
  output logic [26:0] result_sum,
  output logic [31:0] result_mean,
  output logic        result_peak_valid,
  output logic        result_small,
  output logic [4:0]  result_k,
  output logic [7:0]  result_generation
);

  // ------------------------------------------------------------------
  // datapath clock
  // ------------------------------------------------------------------

  logic gated_clk;

  tsync_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ------------------------------------------------------------------
  // sequencer
  // ------------------------------------------------------------------

  logic                   flush;
  logic                   load_write;
  logic [LANES-1:0]       read_valid;
  logic [LANES-1:0][10:0] read_position_a;
  logic [LANES-1:0][10:0] read_position_b;
  logic                   twiddle_read;
  logic [9:0]             twiddle_index;
  logic                   twiddle_rotate;
  logic [1:0]             lane_mode;
  logic [1:0]             lane_scale;
  logic [3:0]             lane_shift;
  logic [LANES-1:0]       lane_self;
  logic [LANES-1:0][31:0] lane_result0;
  logic [LANES-1:0][31:0] lane_result1;
  logic [LANES-1:0][31:0] lane_product;
  logic [LANES-1:0]       write_valid;
  logic [LANES-1:0][10:0] write_position_a;
  logic [LANES-1:0][10:0] write_position_b;
  logic                   peak_start;
  logic [LANES-1:0]       peak_sample;
  logic                   peak_last;

  tsync_fft_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .enable            (enable),
    .abort             (abort),
    .window_close      (window_close),
    .window_small      (window_small),
    .window_k          (window_k),
    .window_generation (window_generation),
    .load_valid        (load_valid),
    .load_data         (load_data),
    .window_taken      (window_taken),
    .load_write        (load_write),
    .busy              (busy),
    .flush             (flush),
    .read_valid        (read_valid),
    .read_position_a   (read_position_a),
    .read_position_b   (read_position_b),
    .twiddle_read      (twiddle_read),
    .twiddle_index     (twiddle_index),
    .twiddle_rotate    (twiddle_rotate),
    .lane_mode         (lane_mode),
    .lane_scale        (lane_scale),
    .lane_shift        (lane_shift),
    .lane_self         (lane_self),
    .lane_result0      (lane_result0),
    .lane_result1      (lane_result1),
    .lane_product      (lane_product),
    .write_valid       (write_valid),
    .write_position_a  (write_position_a),
    .write_position_b  (write_position_b),
    .peak_start        (peak_start),
    .peak_sample       (peak_sample),
    .peak_last         (peak_last),
    .peak_done         (result_valid),
    .result_small      (result_small),
    .result_k          (result_k),
    .result_generation (result_generation),
    .result_exponent   (result_exponent),
    .result_mean       (result_mean)
  );

  // ------------------------------------------------------------------
  // sample banks and crossbars
  // ------------------------------------------------------------------

  logic [3:0]             bank_read;
  logic [3:0][8:0]        bank_read_address;
  logic [3:0][31:0]       bank_read_data;
  logic [3:0]             bank_write;
  logic [3:0][8:0]        bank_write_address;
  logic [3:0][31:0]       bank_write_data;
  logic [LANES-1:0][31:0] operand_a;
  logic [LANES-1:0][31:0] operand_b;

  tsync_fft_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk                (clk),
    .gated_clk          (gated_clk),
    .rst_n              (rst_n),
    .flush              (flush),
    .read_valid         (read_valid),
    .read_position_a    (read_position_a),
    .read_position_b    (read_position_b),
    .write_valid        (write_valid),
    .write_position_a   (write_position_a),
    .write_position_b   (write_position_b),
    .result0            (lane_result0),
    .result1            (lane_result1),
    .load_write         (load_write),
    .load_address       (load_address),
    .load_data          (load_data),
    .bank_read          (bank_read),
    .bank_read_address  (bank_read_address),
    .bank_read_data     (bank_read_data),
    .bank_write         (bank_write),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .operand_a          (operand_a),
    .operand_b          (operand_b)
  );

  tsync_sram_2p_512x32 u_fft_bank0 (
    .clk           (clk),
    .read          (bank_read[0]),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_read_data[0]),
    .write         (bank_write[0]),
    .write_address (bank_write_address[0]),
    .write_data    (bank_write_data[0])
  );

  tsync_sram_2p_512x32 u_fft_bank1 (
    .clk           (clk),
    .read          (bank_read[1]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_read_data[1]),
    .write         (bank_write[1]),
    .write_address (bank_write_address[1]),
    .write_data    (bank_write_data[1])
  );

  tsync_sram_2p_512x32 u_fft_bank2 (
    .clk           (clk),
    .read          (bank_read[2]),
    .read_address  (bank_read_address[2]),
    .read_data     (bank_read_data[2]),
    .write         (bank_write[2]),
    .write_address (bank_write_address[2]),
    .write_data    (bank_write_data[2])
  );

  tsync_sram_2p_512x32 u_fft_bank3 (
    .clk           (clk),
    .read          (bank_read[3]),
    .read_address  (bank_read_address[3]),
    .read_data     (bank_read_data[3]),
    .write         (bank_write[3]),
    .write_address (bank_write_address[3]),
    .write_data    (bank_write_data[3])
  );

  // ------------------------------------------------------------------
  // twiddle table
  // ------------------------------------------------------------------

  logic                   table_select;
  logic                   table_write;
  logic [7:0]             table_address;
  logic [31:0]            table_write_data;
  logic [31:0]            table_read_data;
  logic [LANES-1:0][16:0] cosine;
  logic [LANES-1:0][16:0] sine;

  tsync_twiddle #(
    .LANES (LANES)
  ) u_twiddle_read (
    .clk             (clk),
    .gated_clk       (gated_clk),
    .rst_n           (rst_n),
    .twiddle_write   (twiddle_write),
    .twiddle_address (twiddle_address),
    .twiddle_data    (twiddle_data),
    .read            (twiddle_read),
    .index           (twiddle_index),
    .rotate          (twiddle_rotate),
    .sram_select     (table_select),
    .sram_write      (table_write),
    .sram_address    (table_address),
    .sram_write_data (table_write_data),
    .sram_read_data  (table_read_data),
    .cosine          (cosine),
    .sine            (sine)
  );

  tsync_sram_1p_256x32 u_twiddle (
    .clk        (clk),
    .select     (table_select),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  // ------------------------------------------------------------------
  // lanes
  // ------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tsync_fft_lane u_lane (
      .clk       (gated_clk),
      .mode      (lane_mode),
      .scale     (lane_scale),
      .shift     (lane_shift),
      .self_pair (lane_self[lane]),
      .a         (operand_a[lane]),
      .b         (operand_b[lane]),
      .cosine    (cosine[lane]),
      .sine      (sine[lane]),
      .out0      (lane_result0[lane]),
      .out1      (lane_result1[lane]),
      .product   (lane_product[lane])
    );
  end

  // ------------------------------------------------------------------
  // peak search
  // ------------------------------------------------------------------

  logic [LANES-1:0][15:0] real0;
  logic [LANES-1:0][15:0] real1;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      real0[lane] = lane_result0[lane][15:0];
      real1[lane] = lane_result1[lane][15:0];
    end
  end

  tsync_peak #(
    .LANES (LANES)
  ) u_peak (
    .clk               (clk),
    .gated_clk         (gated_clk),
    .rst_n             (rst_n),
    .clear             (flush),
    .start             (peak_start),
    .small_window      (result_small),
    .valid_shift       (valid_shift),
    .sample_valid      (peak_sample),
    .sample_position_a (write_position_a),
    .sample_position_b (write_position_b),
    .sample_a          (real0),
    .sample_b          (real1),
    .sample_last       (peak_last),
    .done              (result_valid),
    .index             (result_index),
    .level             (result_level),
    .sum               (result_sum),
    .peak_valid        (result_peak_valid)
  );

endmodule
