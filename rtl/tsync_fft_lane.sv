// ------------------------------------------------------------------
// tsync_fft_lane.sv    butterfly and separation lane
// ------------------------------------------------------------------

module tsync_fft_lane (
  input  logic        clk,
  input  logic [1:0]  mode,
  input  logic [1:0]  scale,
  input  logic [3:0]  shift,
  input  logic        self_pair,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [16:0] cosine,
  input  logic [16:0] sine,
  output logic [31:0] out0,
  output logic [31:0] out1,
  output logic [31:0] product
);

  localparam logic [1:0] MODE_FORWARD  = 2'd0;
  localparam logic [1:0] MODE_INVERSE  = 2'd1;
  localparam logic [1:0] MODE_SEPARATE = 2'd2;

  // ------------------------------------------------------------------
  // rounding
  // ------------------------------------------------------------------

  // code 0..2 divides by 2^(15+code), code 3 by 2^19
  function automatic logic [15:0] round_half_even(input logic [34:0] value, input logic [1:0] code);
    logic [15:0] quotient;
    logic        half;
    logic        sticky;
    case (code)
      2'd0: begin
        quotient = value[30:15];
        half     = value[14];
        sticky   = |value[13:0];
      end
      2'd1: begin
        quotient = value[31:16];
        half     = value[15];
        sticky   = |value[14:0];
      end
      2'd2: begin
        quotient = value[32:17];
        half     = value[16];
        sticky   = |value[15:0];
      end
      default: begin
        quotient = value[34:19];
        half     = value[18];
        sticky   = |value[17:0];
      end
    endcase
    return quotient + {15'd0, half & (sticky | quotient[0])};
  endfunction

  // ------------------------------------------------------------------
  // pass settings
  // ------------------------------------------------------------------

  // local copies cut the wide fanout from the sequencer; the settings change only between passes
  logic [1:0] pass_mode;
  logic [3:0] pass_shift;
  logic       keep_base0;
  logic       keep_base1;
  logic       keep_cross0;
  logic       negate1_re;
  logic       negate1_im;
  logic [1:0] round_code;

  always_ff @(posedge clk) begin
    pass_mode   <= mode;
    pass_shift  <= shift;
    keep_base0  <= mode != MODE_SEPARATE;
    keep_base1  <= mode == MODE_INVERSE;
    keep_cross0 <= mode != MODE_FORWARD;
    negate1_re  <= mode == MODE_INVERSE;
    negate1_im  <= mode != MODE_FORWARD;
    round_code  <= (mode == MODE_SEPARATE) ? 2'd3 : scale;
  end

  // ------------------------------------------------------------------
  // stage 1: sum, difference and multiplier operands
  // ------------------------------------------------------------------

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  assign a_re = a[15:0];
  assign a_im = a[31:16];
  assign b_re = b[15:0];
  assign b_im = b[31:16];

  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;

  assign sum_re        = a_re + b_re;
  assign sum_im        = a_im + b_im;
  assign difference_re = a_re - b_re;
  assign difference_im = a_im - b_im;

  // separation inputs, normalized; a pair with itself uses a twice
  logic signed [15:0] a_shifted_re;
  logic signed [15:0] a_shifted_im;
  logic signed [15:0] b_shifted_re;
  logic signed [15:0] b_shifted_im;
  logic signed [15:0] partner_re;
  logic signed [15:0] partner_im;

  assign a_shifted_re = a_re <<< pass_shift;
  assign a_shifted_im = a_im <<< pass_shift;
  assign b_shifted_re = b_re <<< pass_shift;
  assign b_shifted_im = b_im <<< pass_shift;
  assign partner_re   = self_pair ? a_shifted_re : b_shifted_re;
  assign partner_im   = self_pair ? a_shifted_im : b_shifted_im;

  // left sum a + conj(b) with its imaginary part negated, right difference a - conj(b)
  logic signed [16:0] left_re;
  logic signed [16:0] left_neg_im;
  logic signed [16:0] right_re;
  logic signed [16:0] right_im;

  assign left_re     = a_shifted_re + partner_re;
  assign left_neg_im = partner_im - a_shifted_im;
  assign right_re    = a_shifted_re - partner_re;
  assign right_im    = a_shifted_im + partner_im;

  logic signed [16:0] operand_a [4];
  logic signed [16:0] operand_b [4];
  logic signed [16:0] base_re;
  logic signed [16:0] base_im;

  // separation products are paired so the sums come out as -Qi and -Qr, in output order;
  // the pair of position 0 borrows the third multiplier for Re*Im of position 0 (the mean)
  always_comb begin
    case (pass_mode)
      MODE_SEPARATE: begin
        operand_a[0] = left_re;
        operand_b[0] = right_im;
        operand_a[1] = left_neg_im;
        operand_b[1] = right_re;
        operand_a[2] = self_pair ? 17'(b_re) : left_neg_im;
        operand_b[2] = self_pair ? 17'(b_im) : right_im;
        operand_a[3] = left_re;
        operand_b[3] = right_re;
        base_re      = 17'sd0;
        base_im      = 17'sd0;
      end
      MODE_INVERSE: begin
        operand_a[0] = 17'(b_re);
        operand_b[0] = cosine;
        operand_a[1] = 17'(b_im);
        operand_b[1] = sine;
        operand_a[2] = 17'(b_im);
        operand_b[2] = cosine;
        operand_a[3] = 17'(b_re);
        operand_b[3] = sine;
        base_re      = 17'(a_re);
        base_im      = 17'(a_im);
      end
      default: begin
        operand_a[0] = difference_re;
        operand_b[0] = cosine;
        operand_a[1] = difference_im;
        operand_b[1] = sine;
        operand_a[2] = difference_im;
        operand_b[2] = cosine;
        operand_a[3] = difference_re;
        operand_b[3] = sine;
        base_re      = sum_re;
        base_im      = sum_im;
      end
    endcase
  end

  logic signed [16:0] stage1_a [4];
  logic signed [16:0] stage1_b [4];
  logic signed [16:0] stage1_base_re;
  logic signed [16:0] stage1_base_im;
  logic               stage1_self;

  always_ff @(posedge clk) begin
    stage1_a       <= operand_a;
    stage1_b       <= operand_b;
    stage1_base_re <= base_re;
    stage1_base_im <= base_im;
    stage1_self    <= self_pair;
  end

  // ------------------------------------------------------------------
  // stage 2: Booth partial products compressed to carry-save form
  // ------------------------------------------------------------------

  localparam int WIDTH = 35;

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] first, input logic [WIDTH-1:0] second,
                                                  input logic [WIDTH-1:0] third);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum   = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {sum, carry};
  endfunction

  // radix-4 Booth rows; a negative row is complemented and its +1 collected in row 9, and
  // negate flips every digit, so the pair then sums to -a*b
  function automatic logic [2*WIDTH-1:0] multiply(input logic [16:0] multiplicand, input logic [16:0] multiplier,
                                                  input logic negate);
    logic [WIDTH-1:0] row [10];
    logic [WIDTH-1:0] single;
    logic [WIDTH-1:0] double;
    logic [WIDTH-1:0] magnitude;
    logic [18:0]      window;
    logic [2:0]       digit;
    logic             negative;
    logic [WIDTH-1:0] sum [5];
    logic [WIDTH-1:0] carry [5];
    logic [WIDTH-1:0] final_sum;
    logic [WIDTH-1:0] final_carry;
    single = WIDTH'($signed(multiplicand));
    double = single << 1;
    window = {multiplier[16], multiplier, 1'b0};
    row[9] = '0;
    for (int index = 0; index < 9; index++) begin
      digit     = window[2*index +: 3];
      negative  = digit[2] ^ negate;
      magnitude = (digit[1] ^ digit[0]) ? single : ((digit == 3'b011 || digit == 3'b100) ? double : '0);
      row[index]      = (negative ? ~magnitude : magnitude) << (2 * index);
      row[9][2*index] = negative;
    end
    {sum[0], carry[0]}       = compress(row[0], row[1], row[2]);
    {sum[1], carry[1]}       = compress(row[3], row[4], row[5]);
    {sum[2], carry[2]}       = compress(row[6], row[7], row[8]);
    {sum[3], carry[3]}       = compress(sum[0], carry[0], sum[1]);
    {sum[4], carry[4]}       = compress(carry[1], sum[2], carry[2]);
    {final_sum, final_carry} = compress(sum[3], carry[3], sum[4]);
    {final_sum, final_carry} = compress(final_sum, final_carry, carry[4]);
    {final_sum, final_carry} = compress(final_sum, final_carry, row[9]);
    return {final_sum, final_carry};
  endfunction

  logic [WIDTH-1:0] partial_sum [4];
  logic [WIDTH-1:0] partial_carry [4];

  // the fourth product enters negated, both sums then use the same adder
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      {partial_sum[k], partial_carry[k]} = multiply(stage1_a[k], stage1_b[k], k == 3);
    end
  end

  logic [WIDTH-1:0]   stage2_sum [4];
  logic [WIDTH-1:0]   stage2_carry [4];
  logic signed [16:0] stage2_base_re;
  logic signed [16:0] stage2_base_im;
  logic               stage2_self;

  always_ff @(posedge clk) begin
    stage2_sum     <= partial_sum;
    stage2_carry   <= partial_carry;
    stage2_base_re <= stage1_base_re;
    stage2_base_im <= stage1_base_im;
    stage2_self    <= stage1_self;
  end

  // ------------------------------------------------------------------
  // stage 3: product sums
  // ------------------------------------------------------------------

  logic [WIDTH-1:0] merged_sum [2];
  logic [WIDTH-1:0] merged_carry [2];
  logic [WIDTH-1:0] reduced_sum [2];
  logic [WIDTH-1:0] reduced_carry [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      {merged_sum[k], merged_carry[k]}   = compress(stage2_sum[2*k], stage2_carry[2*k], stage2_sum[2*k+1]);
      {reduced_sum[k], reduced_carry[k]} = compress(merged_sum[k], merged_carry[k], stage2_carry[2*k+1]);
    end
  end

  logic signed [34:0] cross_re;
  logic signed [34:0] cross_im;

  assign cross_re = reduced_sum[0] + reduced_carry[0];
  assign cross_im = reduced_sum[1] + reduced_carry[1];

  logic signed [34:0] stage3_re;
  logic signed [34:0] stage3_im;
  logic signed [16:0] stage3_base_re;
  logic signed [16:0] stage3_base_im;
  logic               stage3_self;

  always_ff @(posedge clk) begin
    stage3_re      <= cross_re;
    stage3_im      <= cross_im;
    stage3_base_re <= stage2_base_re;
    stage3_base_im <= stage2_base_im;
    stage3_self    <= stage2_self;
  end

  assign product = stage3_im[31:0];

  // ------------------------------------------------------------------
  // stage 4: output sums and rounding
  // ------------------------------------------------------------------

  logic signed [34:0] base_scaled_re;
  logic signed [34:0] base_scaled_im;

  assign base_scaled_re = 35'(stage3_base_re) <<< 15;
  assign base_scaled_im = 35'(stage3_base_im) <<< 15;

  logic signed [34:0] sum0_re;
  logic signed [34:0] sum0_im;
  logic signed [34:0] sum1_re;
  logic signed [34:0] sum1_im;

  logic signed [34:0] base0_re;
  logic signed [34:0] base0_im;
  logic signed [34:0] base1_re;
  logic signed [34:0] base1_im;
  logic signed [34:0] cross0_re;
  logic signed [34:0] cross0_im;

  assign base0_re  = keep_base0 ? base_scaled_re : 35'sd0;
  assign base0_im  = keep_base0 ? base_scaled_im : 35'sd0;
  assign base1_re  = keep_base1 ? base_scaled_re : 35'sd0;
  assign base1_im  = keep_base1 ? base_scaled_im : 35'sd0;
  assign cross0_re = keep_cross0 ? stage3_re : 35'sd0;
  assign cross0_im = keep_cross0 ? stage3_im : 35'sd0;

  assign sum0_re = base0_re + cross0_re;
  assign sum0_im = base0_im + cross0_im;
  assign sum1_re = negate1_re ? (base1_re - stage3_re) : (base1_re + stage3_re);
  assign sum1_im = negate1_im ? (base1_im - stage3_im) : (base1_im + stage3_im);

  logic [15:0] rounded0_re;
  logic [15:0] rounded0_im;
  logic [15:0] rounded1_re;
  logic [15:0] rounded1_im;

  assign rounded0_re = round_half_even(sum0_re, round_code);
  assign rounded0_im = round_half_even(sum0_im, round_code);
  assign rounded1_re = round_half_even(sum1_re, round_code);
  assign rounded1_im = round_half_even(sum1_im, round_code);

  // a pair with itself leaves only the real part, and position 0 becomes zero
  always_ff @(posedge clk) begin
    out0 <= {stage3_self ? 16'd0 : rounded0_im, rounded0_re};
    out1 <= stage3_self ? 32'd0 : {rounded1_im, rounded1_re};
  end

endmodule
